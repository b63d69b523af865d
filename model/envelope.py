import argparse
import math
import random
import time
from multiprocessing import Pool

import wbe_model as model
from cache_cycles import CacheCycles

POLICIES = ("lru", "recent")
WIDTH = 1024
LINES = 48
FACE_SIZE = 9
DENSITIES = (5.5, 6.0)
SPACINGS = ("0.5 px", "1 px", "0.4 texel", "1 texel")


def linear_tiles(origin, pixel_step, line_step, width, lines, face=0):
    """Tile tags of every pixel of a view whose face coordinates move by
    pixel_step along a line and by line_step from one line to the next."""
    size = 1 << FACE_SIZE
    footprints = []
    for py in range(lines):
        for px in range(width):
            u = origin[0] + px * pixel_step[0] + py * line_step[0]
            v = origin[1] + px * pixel_step[1] + py * line_step[1]
            x0, y0, _, _ = model.footprint(int(math.floor(u * 64)), int(math.floor(v * 64)))
            footprints.append(model.footprint_tiles(face, x0, y0, size))
    return footprints


# POPULATION

def views():
    """Three bands of linear views around the centre of face 0: lines along
    face x or face y, both directions, slopes k/16 for |k| <= 10, two
    densities, four line spacings and two random phases each."""
    generator = random.Random(7)
    population = []
    for axis in ("x", "y"):
        for direction in (1, -1):
            for k in range(-10, 11):
                for density in DENSITIES:
                    for spacing in SPACINGS:
                        for _ in range(2):
                            phase = (round(generator.uniform(0, 8), 2), round(generator.uniform(0, 8), 2))
                            population.append((axis, direction, k, density, spacing, phase))
    return population


def view_tiles(view):
    axis, direction, k, density, spacing, phase = view
    angle = math.atan(k / 16)
    along = (direction * math.cos(angle), direction * math.sin(angle))
    across = (-along[1], along[0])
    if axis == "y":
        along = (along[1], along[0])
        across = (across[1], across[0])
    gap = {"0.5 px": 0.5 / density, "1 px": 1 / density, "0.4 texel": 0.4, "1 texel": 1.0}[spacing]
    pixel_step = (along[0] / density, along[1] / density)
    line_step = (across[0] * gap, across[1] * gap)

    # The middle pixel of the middle line lands near the face centre, and
    # the origin is moved to the phase within its tile.
    centre_x = 256 - pixel_step[0] * WIDTH / 2 - line_step[0] * LINES / 2
    centre_y = 256 - pixel_step[1] * WIDTH / 2 - line_step[1] * LINES / 2
    origin = (math.floor(centre_x / 8) * 8 + phase[0], math.floor(centre_y / 8) * 8 + phase[1])
    return linear_tiles(origin, pixel_step, line_step, WIDTH, LINES)


def run_view(arguments):
    view, latency, queue_depth = arguments
    footprints = view_tiles(view)
    out = {}
    for policy in POLICIES:
        cache = CacheCycles(policy, latency, queue_depth)
        bands = cache.run(footprints, WIDTH)
        worst = max(range(len(bands)), key=lambda band: bands[band])
        out[policy] = (bands[worst], worst, cache.band_fills[worst])
    return view, out


def describe(view):
    axis, direction, k, density, spacing, phase = view
    return "along %s%s, slope %d/16, %.1f px/texel, lines %s apart, phase (%.2f, %.2f)" % (
        "-" if direction < 0 else "+", axis, k, density, spacing, *phase)


def report_population(latency, queue_depth, jobs):
    population = views()
    with Pool(jobs) as pool:
        results = pool.map(run_view, [(view, latency, queue_depth) for view in population], chunksize=4)
    print("Worst band of %d views, three bands each from cold, L = %d, queue %d" % (
        len(population), latency, queue_depth))
    for policy in POLICIES:
        for axis in ("x", "y", None):
            chosen = [(out[policy], view) for view, out in results if axis is None or view[0] == axis]
            (cycles, band, fills), view = max(chosen)
            over = sum(1 for (figure, _, _), _ in chosen if figure > 37000)
            print("  %-6s %-4s %6d cycles, band %d, %3d fills, %4d views over 37,000: %s" % (
                policy, axis or "all", cycles, band, fills, over, describe(view)))


# CASES

def case_views(name):
    """Footprints of each view of a case, and the display timing."""
    display = model.Display((1024, 24, 136, 160), (768, 3, 6, 29))
    if name == "workload":
        import gen_cases
        case = gen_cases.workload()
        _, _, footprints = case.build(expect=False)
        return [footprints], model.Display(case.h_timing, case.v_timing)
    if name == "slope -1/2":
        return [linear_tiles((27.41, 109.83), (0.1626, -0.0813), (0.0407, 0.0813), WIDTH, 64)], display
    if name == "slope 1/4":
        return [linear_tiles((60.5, 40.5), (0.16, 0.04), (-0.04, 0.16), WIDTH, 768, face=4)], display

    # slope -5/8 at six places on +Z
    angle = math.atan(-5 / 8)
    pixel_step = (math.cos(angle) / 5.5, math.sin(angle) / 5.5)
    line_step = (-math.sin(angle) * 0.4, math.cos(angle) * 0.4)
    places = [linear_tiles((x, 300.0 + y), pixel_step, line_step, WIDTH, 64, face=4)
              for x in (60.5, 100.3) for y in (0.5, 3.7, 6.2)]
    return places, display


def run_case(arguments):
    name, policy, latency, queue_depth = arguments
    places, display = case_views(name)
    worst = (0, 0, 0)
    for footprints in places:
        cache = CacheCycles(policy, latency, queue_depth, display=display)
        bands = cache.run(footprints, WIDTH)
        band = max(range(len(bands)), key=lambda band: bands[band])
        worst = max(worst, (bands[band], band, cache.band_fills[band]))
    return arguments, len(places), worst


def report_cases(latency, queue_depth, jobs):
    names = ("workload", "slope -1/2", "slope 1/4", "slope -5/8")
    work = [(name, policy, latency, queue_depth) for name in names for policy in POLICIES]
    with Pool(jobs) as pool:
        results = pool.map(run_case, work)
    print("Worst band of each case with the display's reads, L = %d, queue %d" % (latency, queue_depth))
    for (name, policy, _, _), count, (cycles, band, fills) in results:
        print("  %-10s %-6s %6d cycles, band %2d, %3d fills%s" % (
            name, policy, cycles, band, fills, ", worst of %d views" % count if count > 1 else ""))


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("latency", type=int, help="read latency L in core cycles")
    parser.add_argument("--queue", type=int, default=32, help="footprint queue depth")
    parser.add_argument("--jobs", type=int, default=6, choices=range(1, 7), help="processes")
    parser.add_argument("--cases", action="store_true", help="the workload and three views near the envelope")
    arguments = parser.parse_args()
    start = time.time()
    if arguments.cases:
        report_cases(arguments.latency, arguments.queue, arguments.jobs)
    else:
        report_population(arguments.latency, arguments.queue, arguments.jobs)
    print("%.0f s" % (time.time() - start))
