import math
import sys
from multiprocessing import Pool

import wbe_model as model

SIZE = 512
WIDTH = 1024
LINE_BUDGET = 945
BAND_BUDGET = 37000

# SYNTHETIC LINES

def band_tiles(density, angle, phase, lines=48, width=WIDTH, origin=None, face=0):
    """Tile tags of every pixel of a straight view at density output pixels
    per texel, lines at angle degrees to face x, successive lines one pixel
    apart across it, the first line phase texels below a tile row edge."""
    along = (math.cos(math.radians(angle)), math.sin(math.radians(angle)))
    across = (-along[1], along[0])
    length = width / density
    if origin is None:
        centre = SIZE / 2
        origin = (centre - along[0] * length / 2, centre - along[1] * length / 2)
        origin = (origin[0], math.floor(origin[1] / 8) * 8 + phase)
    footprints = []
    for line in range(lines):
        for px in range(width):
            u = origin[0] + (px * along[0] + line * across[0]) / density
            v = origin[1] + (px * along[1] + line * across[1]) / density
            x0, y0, _, _ = model.footprint(int(math.floor(u * 64)), int(math.floor(v * 64)))
            footprints.append(model.footprint_tiles(face, x0, y0, SIZE))
    return footprints


def line_occupancy(footprints, width, set_index=model.spec_set):
    """Per line: tiles touched, tiles spanned along the line, fullest set."""
    figures = []
    for start in range(0, len(footprints), width):
        tiles = set()
        for tags in footprints[start:start + width]:
            tiles.update(tags)
        sets = {}
        for _, ex, ey in tiles:
            key = set_index(ex, ey)
            sets[key] = sets.get(key, 0) + 1
        columns = max(ex for _, ex, _ in tiles) - min(ex for _, ex, _ in tiles) + 1
        rows = max(ey for _, _, ey in tiles) - min(ey for _, _, ey in tiles) + 1
        figures.append((len(tiles), max(columns, rows), max(sets.values())))
    return figures


# (A) BANK READS

def read_census(size):
    """Bank reads per footprint with extended tiles, and with taps read from
    their source faces' own tiles, over every face, side and corner."""
    extended = {}
    source = {}
    positions = sorted(set(range(-2, 6)) | set(range(size // 2, size // 2 + 8))
                       | set(range(size - 6, size - 1)))
    positions = [p for p in positions if -2 <= p <= size - 2]
    for face in range(6):
        for y0 in positions:
            for x0 in positions:
                taps = [(i, j) for j in range(4) for i in range(4)
                        if not (not 0 <= x0 + i < size and not 0 <= y0 + j < size)]
                corner_count = 16 - len(taps)
                reads = model.bank_reads(x0, y0, taps)
                for tag in model.footprint_tiles(face, x0, y0, size):
                    _, tile_x, tile_y, _ = model.source_tile(*tag, size)
                    assert 0 <= tile_x < size // 8 and 0 <= tile_y < size // 8
                extended[reads] = extended.get(reads, 0) + 1

                banks = {}
                for i, j in taps:
                    f, x, y = (face, x0 + i, y0 + j)
                    if not (0 <= x < size and 0 <= y < size):
                        f, x, y = model.EDGE_TABLE[(face, model.side_of(x, y, size))].texel(x, y, size)
                    bank = model.bank_of(x & 7, y & 7)
                    banks.setdefault(bank, set()).add((f, x, y))
                worst = max(len(words) for words in banks.values())
                source[worst] = source.get(worst, 0) + 1

                if corner_count:
                    corner_x = [x0 + i for i in range(4) if not 0 <= x0 + i < size]
                    corner_y = [y0 + j for j in range(4) if not 0 <= y0 + j < size]
                    assert len({x < 0 for x in corner_x}) == 1
                    assert len({y < 0 for y in corner_y}) == 1
                    own_x = 0 if corner_x[0] < 0 else size - 1
                    own_y = 0 if corner_y[0] < 0 else size - 1
                    beyond_x = -1 if corner_x[0] < 0 else size
                    beyond_y = -1 if corner_y[0] < 0 else size
                    for x, y in ((own_x, own_y), (beyond_x, own_y), (own_x, beyond_y)):
                        assert x0 <= x <= x0 + 3 and y0 <= y <= y0 + 3
    return extended, source


# (B) SET INDEX

def planned_set(ex, ey):
    """The first plan's index, ex XOR (x ey) in GF(16)."""
    ey &= 15
    return (ex & 15) ^ ((ey << 1) & 0xE) ^ ((ey >> 3) & 1) * 3


SET_INDEXES = {"spec": model.spec_set, "planned": planned_set}


def line_tiles(density, angle, origin):
    tiles = set()
    for tags in band_tiles(density, angle, 0, lines=1, origin=origin):
        tiles.update(tags)
    return sorted(tiles)


def line_population(density, angles, origins_per_angle, seed=1):
    """Tiles of single lines at several places on the face for each angle."""
    import random
    generator = random.Random(seed)
    population = []
    for angle in angles:
        along = (math.cos(math.radians(angle)), math.sin(math.radians(angle)))
        length = WIDTH / density
        for _ in range(origins_per_angle):
            origin = (SIZE / 2 - along[0] * length / 2 + generator.uniform(-40, 40),
                      SIZE / 2 - along[1] * length / 2 + generator.uniform(-40, 40))
            population.append((angle, line_tiles(density, angle, origin)))
    return population


def fullest_sets(population, set_index):
    """Fullest set of each line."""
    fullest = []
    for _, tiles in population:
        counts = {}
        for _, ex, ey in tiles:
            key = set_index(ex, ey)
            counts[key] = counts.get(key, 0) + 1
        fullest.append(max(counts.values()))
    return fullest


def search_linear(population):
    """Every index ex[3:0] XOR M ey[3:0] with M invertible over GF(2): the
    fullest set over the population, and the sum of ways over four."""
    import itertools
    import numpy
    bits = numpy.array([(ex & 15) | (ey & 15) << 4 for _, tiles in population
                        for _, ex, ey in tiles])
    owner = numpy.concatenate([numpy.full(len(tiles), line)
                               for line, (_, tiles) in enumerate(population)])
    lines = len(population)
    matrices = []
    for columns in itertools.product(range(1, 16), repeat=4):
        span = {0}
        for column in columns:
            span |= {value ^ column for value in span}
        if len(span) == 16:
            matrices.append(columns)
    matrices = numpy.array(matrices)
    results = []
    for start in range(0, len(matrices), 1024):
        batch = matrices[start:start + 1024]
        sets = numpy.repeat((bits & 15)[None, :], len(batch), axis=0)
        for bit in range(4):
            sets ^= ((bits >> (4 + bit)) & 1)[None, :] * batch[:, bit][:, None]
        index = (numpy.arange(len(batch))[:, None] * lines + owner[None, :]) * 16 + sets
        counts = numpy.bincount(index.ravel(), minlength=len(batch) * lines * 16)
        counts = counts.reshape(len(batch), lines, 16)
        worst = counts.max(axis=(1, 2))
        excess = numpy.clip(counts - 4, 0, None).sum(axis=(1, 2))
        results += [(int(w), int(e), tuple(int(c) for c in m)) for w, e, m in zip(worst, excess, batch)]
    results.sort()
    return results


def report_set_index(pool):
    print("Fullest set of one line at 4.5 px/texel, 90 angles (2 degree steps), 6 places each")
    population = line_population(4.5, range(0, 180, 2), 6)
    print("  tiles a line touches: at most %d" % max(len(tiles) for _, tiles in population))
    for name, set_index in SET_INDEXES.items():
        fullest = fullest_sets(population, set_index)
        by_angle = {}
        for (angle, _), ways in zip(population, fullest):
            by_angle[angle] = max(by_angle.get(angle, 0), ways)
        over = sorted(angle for angle, ways in by_angle.items() if ways > 4)
        print("  %-8s fullest %2d ways, sum over four %4d, angles over four: %d of 90 (%s)" % (
            name, max(fullest), sum(max(0, w - 4) for w in fullest), len(over),
            ",".join(str(a) for a in over)))
    results = search_linear(population)
    best = results[0]
    print("  search over %d invertible M: best fullest %d ways (sum over four %d), M columns %s;"
          " none at four" % (len(results), best[0], best[1], best[2]))
    print("\nWarm bands at 4.5 px/texel against set index (worst of phases 2 and 6)")
    print("%8s %8s %10s %10s" % ("angle", "index", "band cyc", "line lost"))
    jobs = [(4.5, angle, phase, 24, 32, name) for angle in (0, 22.5, 30, 45, 90, 135, 160)
            for name in SET_INDEXES for phase in (2, 6)]
    rows = {}
    for args, result, _ in pool.map(simulate, jobs):
        key = (args[1], args[5])
        old = rows.get(key, (0, 0))
        rows[key] = (max(old[0], max(result.band_cycles[1:])), max(old[1], max(result.line_lost[16:])))
    for (angle, name), (band, lost) in sorted(rows.items()):
        print("%8s %8s %10d %10d" % (angle, name, band, lost))
    print()


# (B, C) LINES AND ENVELOPE

def simulate(arguments):
    density, angle, phase, latency, depth, index = arguments
    footprints = band_tiles(density, angle, phase)
    timing = model.CacheTiming(set_index=SET_INDEXES[index], axi_latency=latency, queue_depth=depth)
    result = timing.run(footprints, WIDTH)
    return arguments, result, line_occupancy(footprints, WIDTH, SET_INDEXES[index])


def report_lines(pool, latency, depth):
    print("Lines at 4.5 px/texel, spec index (N = 512, W = 1024, three bands from cold,"
          " AXI latency %d, footprint queue %d)" % (latency, depth))
    print("%-14s %5s %5s %5s %7s %6s %12s %18s %9s" % (
        "line", "phase", "tiles", "span", "fullest", "fills", "band fills", "band cycles", "line lost"))
    scenarios = [("face x", 0), ("face y", 90), ("diagonal", 45), ("anti-diagonal", 135),
                 ("slope 5", 5), ("slope 10", 10), ("slope 22.5", 22.5), ("slope 30", 30),
                 ("slope 60", 60), ("slope 80", 80), ("slope 160", 160)]
    phases = (0, 2, 4, 5, 6)
    jobs = [(4.5, angle, phase, latency, depth, "spec") for _, angle in scenarios for phase in phases]
    results = {args[:3]: (result, occupancy) for args, result, occupancy in pool.map(simulate, jobs)}
    for name, angle in scenarios:
        worst = None
        for phase in phases:
            result, occupancy = results[(4.5, angle, phase)]
            key = (max(result.band_cycles[1:]), max(result.line_lost[16:]))
            if worst is None or key > worst[0]:
                worst = (key, phase, result, occupancy)
        _, phase, result, occupancy = worst
        print("%-14s %5d %5d %5d %7d %6d %12s %18s %9d" % (
            name, phase, max(o[0] for o in occupancy), max(o[1] for o in occupancy),
            max(o[2] for o in occupancy), result.fills,
            "/".join(str(f) for f in result.band_fills),
            "/".join(str(c) for c in result.band_cycles), max(result.line_lost[16:])))
    print("worst phase shown; band fills and cycles: cold band, then two warm bands;"
          " line lost: worst warm line\n")


def report_envelope(pool, latency, depth, index):
    print("Envelope, %s index (warm bands, worst of phases 2 and 6; budgets %d cycles a band,"
          " under %d lost a line)" % (index, BAND_BUDGET, LINE_BUDGET))
    print("%8s %6s %5s %10s %10s %6s" % ("px/tex", "angle", "span", "band cyc", "line lost", "holds"))
    jobs = [(density, angle, phase, latency, depth, index)
            for density in (4.0, 4.5, 5.0, 5.5, 6.0, 7.0)
            for angle in (0, 15, 22.5, 30, 45, 60, 90, 135, 160) for phase in (2, 6)]
    rows = {}
    for args, result, occupancy in pool.map(simulate, jobs):
        key = args[:2]
        old = rows.get(key, (0, 0, 0))
        rows[key] = (max(old[0], max(result.band_cycles[1:])), max(old[1], max(result.line_lost[16:])),
                     max(old[2], max(o[1] for o in occupancy)))
    for (density, angle), (band, lost, span) in sorted(rows.items(), key=lambda r: (r[0][1], r[0][0])):
        holds = band <= BAND_BUDGET and lost < LINE_BUDGET
        print("%8.1f %6s %5d %10d %10d %6s" % (density, angle, span, band, lost, "yes" if holds else "no"))
    print("span: tiles along the line and its footprint (columns, or rows for steep lines)\n")


def report_latency(pool):
    print("Worst warm line along face x at 4.5 px/texel against AXI latency and footprint queue")
    print("%8s %6s %10s %10s" % ("latency", "queue", "line lost", "band cyc"))
    jobs = [(4.5, 0, phase, latency, depth, "spec") for latency in (16, 24, 40, 64)
            for depth in (16, 32, 48) for phase in (0, 5)]
    rows = {}
    for args, result, _ in pool.map(simulate, jobs):
        key = args[3:5]
        old = rows.get(key, (0, 0))
        rows[key] = (max(old[0], max(result.line_lost[16:])), max(old[1], max(result.band_cycles[1:])))
    for (latency, depth), (lost, band) in sorted(rows.items()):
        print("%8d %6d %10d %10d" % (latency, depth, lost, band))
    print()


# (D) WORKLOAD

def report_cases(names):
    import gen_cases
    print("Cases (display coupled, AXI latency 24, footprint queue 32)")
    for name in names:
        case = gen_cases.CASES[name]()
        _, _, tiles = case.build(expect=False)
        result = gen_cases.timing_figures(case, tiles)
        print("  %-10s fills %s, band cycles %s, worst line lost after line 0 %d, FIFO low water %d, %s" % (
            name, "/".join(str(f) for f in result.band_fills),
            "/".join(str(c) for c in result.band_cycles), max(result.line_lost[1:] or [0]), result.low_water,
            "no underflow" if result.underflow is None else "underflow at word %d" % result.underflow))
    print()


def main(parts):
    latency, depth = 24, 32
    parts = parts or ["reads", "index", "lines", "envelope", "latency", "workload"]
    if "reads" in parts:
        print("Bank reads per footprint, every face, side and corner position")
        for size in (8, 512):
            extended, source = read_census(size)
            print("  N = %d: extended tiles %s; taps read from source faces %s" % (
                size, dict(sorted(extended.items())), dict(sorted(source.items()))))
        print()
    with Pool(2) as pool:
        if "index" in parts:
            report_set_index(pool)
        if "lines" in parts:
            report_lines(pool, latency, depth)
        if "envelope" in parts:
            for index in SET_INDEXES:
                report_envelope(pool, latency, depth, index)
        if "latency" in parts:
            report_latency(pool)
    if "workload" in parts:
        report_cases(["workload"])


if __name__ == "__main__":
    main(sys.argv[1:])
