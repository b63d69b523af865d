import math
import os
import sys

import wbe_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
GRID_BASE = 0x0010_0000
FACE_AREA = 0x0100_0000
STANDARD_H = (1024, 24, 136, 160)
STANDARD_V = (768, 3, 6, 29)

# DIRECTIONS

def face_point(face, u, v, size):
    """Direction of face coordinate (u, v) in texels, on the face's plane."""
    major, s_axis, t_axis = model.FACE_AXES[face]
    sc = 2 * u / size - 1
    tc = 2 * v / size - 1
    return tuple(a + sc * s + tc * t for a, s, t in zip(major, s_axis, t_axis))


def node_word(direction, weight=4095, zone=0):
    largest = max(abs(a) for a in direction)
    dx, dy, dz = (int(round(32767 * a / largest)) for a in direction)
    return model.pack_node(dx, dy, dz, weight, zone)


def rotation(yaw, pitch, roll):
    """Camera to world: roll about the view axis, pitch about x, yaw about y."""
    cy, sy = math.cos(math.radians(yaw)), math.sin(math.radians(yaw))
    cp, sp = math.cos(math.radians(pitch)), math.sin(math.radians(pitch))
    cr, sr = math.cos(math.radians(roll)), math.sin(math.radians(roll))

    def apply(vector):
        x, y, z = vector
        x, y = x * cr - y * sr, x * sr + y * cr
        y, z = y * cp - z * sp, y * sp + z * cp
        x, z = x * cy + z * sy, -x * sy + z * cy
        return x, y, z
    return apply


def camera(width, height, focal, yaw, pitch, roll, warp=0.0):
    """Pinhole camera looking along +Z at zero angles (image y down), with a
    radial warp term."""
    turn = rotation(yaw, pitch, roll)

    def direction(px, py):
        x = (px - width / 2) / focal
        y = (py - height / 2) / focal
        stretch = 1 + warp * (x * x + y * y)
        return turn((x * stretch, -y * stretch, 1.0))
    return direction


def plane(face, size, origin, density, angle, row_spacing=None):
    """Affine view of a face plane: density output pixels per texel along the
    line at angle degrees to face x, rows spaced as listed (texels)."""
    along = (math.cos(math.radians(angle)), math.sin(math.radians(angle)))
    across = (-along[1], along[0])

    def direction(px, py):
        if row_spacing is None:
            offset = py / density
        else:
            row, fraction = divmod(py, 16)
            offset = sum(row_spacing[:row]) + fraction / 16 * row_spacing[row]
        u = origin[0] + px / density * along[0] + offset * across[0]
        v = origin[1] + px / density * along[1] + offset * across[1]
        return face_point(face, u, v, size)
    return direction


def linear(face, size, origin, pixel_step, line_step):
    """Face coordinates that move by pixel_step (texels) from one pixel to the
    next along a line and by line_step from one line to the next."""

    def direction(px, py):
        u = origin[0] + px * pixel_step[0] + py * line_step[0]
        v = origin[1] + px * pixel_step[1] + py * line_step[1]
        return face_point(face, u, v, size)
    return direction


# CURVES AND COLOUR

def gamma_curves(gammas=(0.8, 1.0, 1.25), gain=1.0):
    return [[min(0xFFFF, int(round(gain * 0xFFFF * (entry / 511) ** gamma)))
             for entry in range(512)] for gamma in gammas]


def identity_colour():
    matrix = [[[1024 if i == k else 0 for k in range(3)] for i in range(3)] for zone in range(16)]
    offset = [[0, 0, 0] for zone in range(16)]
    return matrix, offset


# CASE FILES

class Case:
    def __init__(self, name, width, height, lines, face_size, nodes, frames=1,
                 pattern=0, colour=None, curves=None, h_timing=STANDARD_H,
                 v_timing=STANDARD_V):
        self.name = name
        self.width = width
        self.height = height
        self.lines = lines
        self.face_size = face_size
        self.nodes = nodes
        self.frames = frames
        self.pattern = pattern
        self.colour = colour or identity_colour()
        self.curves = curves or gamma_curves()
        self.h_timing = h_timing
        self.v_timing = v_timing
        size = 1 << face_size
        self.face_base = [FACE_AREA + face * max(256, 4 * size * size) for face in range(6)]

    def grid(self):
        words = {}
        for j in range(self.height // 16 + 1):
            for i in range(self.width // 16 + 1):
                words[128 * j + i] = self.nodes(i, j)
        return words

    def writes(self):
        writes = [(0x000C, self.height << 16 | self.width),
                  (0x0014, self.face_size),
                  (0x0010, GRID_BASE)]
        writes += [(0x0020 + 4 * face, base) for face, base in enumerate(self.face_base)]
        matrix, offset = self.colour
        for zone in range(16):
            for entry in range(9):
                writes.append((0x0400 + 64 * zone + 4 * entry,
                               matrix[zone][entry // 3][entry % 3] & 0xFFF))
            for channel in range(3):
                writes.append((0x0400 + 64 * zone + 4 * (9 + channel),
                               offset[zone][channel] & 0xFFF))
        for channel, curve in enumerate(self.curves):
            writes += [(0x1000 + 0x800 * channel + 4 * entry, value)
                       for entry, value in enumerate(curve)]
        if self.h_timing != STANDARD_H:
            active, front, sync, back = self.h_timing
            writes += [(0x8010, front << 16 | active), (0x8014, back << 16 | sync)]
        if self.v_timing != STANDARD_V:
            active, front, sync, back = self.v_timing
            writes += [(0x8018, front << 16 | active), (0x801C, back << 16 | sync)]
        return writes

    def build(self, expect=True):
        grid = self.grid()
        memory = {GRID_BASE + 8 * index: word for index, word in grid.items()}
        config = model.Config.from_writes(self.writes())
        assert (config.width, config.height) == (self.width, self.height)
        assert config.h_timing == self.h_timing and config.v_timing == self.v_timing
        engine = model.Engine(config, memory)
        words = []
        for frame in range(self.frames if expect else 0):
            words += engine.frame(self.pattern + frame, self.lines)
        size = 1 << self.face_size
        tiles = []
        for py in range(self.lines):
            for px in range(self.width):
                face, x0, y0 = engine.sample(px, py)[:3]
                tiles.append(model.footprint_tiles(face, x0, y0, size))
        return grid, words, tiles

    def write(self):
        grid, expect, tiles = self.build()
        folder = os.path.join(CASES_DIR, self.name)
        os.makedirs(folder, exist_ok=True)
        params = [self.width, self.height, self.lines, self.face_size] + self.face_base \
            + [GRID_BASE, self.pattern, self.frames]
        write_hex(os.path.join(folder, "params.hex"), params, 8)
        words = [address << 32 | data for address, data in self.writes()] + [0xFFFFFFFFFFFF]
        write_hex(os.path.join(folder, "regs.hex"), words, 12)
        rows = self.height // 16 + 1
        write_hex(os.path.join(folder, "grid.hex"),
                  [grid.get(index, 0) for index in range(128 * rows)], 16)
        write_hex(os.path.join(folder, "expect.hex"), [word & 0x3FFFFFFF for word in expect], 8)
        return tiles


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def timing_figures(case, tiles):
    display = model.Display(case.h_timing, case.v_timing)
    grid_beats = case.width // 16 + 1
    result = model.CacheTiming(display=display).run(tiles, case.width, grid_beats=grid_beats)
    return result


# CASES

def small():
    width, height, size = 128, 32, 128
    view = camera(width, height, focal=256, yaw=12, pitch=-6, roll=4, warp=0.06)

    def nodes(i, j):
        weight = 4095 if i <= 4 else 4095 - 700 * (i - 4)
        zone = (i >= 4) + 2 * (j >= 1)
        return node_word(view(16 * i, 16 * j), weight, zone)
    return Case("small", width, height, height, 7, nodes, frames=2, pattern=3,
                h_timing=(128, 8, 16, 24), v_timing=(32, 3, 2, 5))


def edges():
    """Nodes at the 24 face corners and along two edges (face size 512)."""
    size = 512
    width, height = 176, 176
    near = {False: (1.25, 0.25), True: (size - 1.25, size - 0.25)}
    combinations = ((0, 0), (0, 1), (1, 0), (1, 1))
    order = ((1, 1, 1), (1, 1, -1), (1, -1, -1), (1, -1, 1),
             (-1, -1, 1), (-1, -1, -1), (-1, 1, -1), (-1, 1, 1))
    rows = []
    for corner in order:
        row = []
        for axis in range(3):
            normal = [0, 0, 0]
            normal[axis] = corner[axis]
            face = model.face_of_axis(normal)
            _, s_axis, t_axis = model.FACE_AXES[face]
            high_x = model.dot(corner, s_axis) > 0
            high_y = model.dot(corner, t_axis) > 0
            for a, b in combinations:
                row.append(face_point(face, near[high_x][a], near[high_y][b], size))
        rows.append(row)

    # along face y beside the rotated -X edge column of +Y, then along the
    # rotated top edge of +X
    step = 16 / 4.5
    rows.append([face_point(2, 1.25, 100.3 + step * i, size) for i in range(12)])
    rows.append([face_point(2, 0.25, 100.3 + step * i, size) for i in range(12)])
    rows.append([face_point(0, 200.2 + step * i, 1.25, size) for i in range(12)])
    rows.append([face_point(0, 200.2 + step * i, 0.25, size) for i in range(12)])

    def nodes(i, j):
        return node_word(rows[j][i])
    return Case("edges", width, height, height, 9, nodes, pattern=1,
                h_timing=(176, 16, 32, 96), v_timing=(176, 2, 2, 4))


def workload():
    """Band 0 along face x of +X at 4.5 px/texel, starting across tile rows 0
    and 1; band 1 along the top edge of +X against the rotated +Y."""
    size = 512
    spacing = [6.4, 1.15] + [16 / 4.5] * 47
    view = plane(0, size, origin=(400.3, 7.85), density=4.5, angle=180, row_spacing=spacing)

    def nodes(i, j):
        return node_word(view(16 * i, 16 * j))
    return Case("workload", 1024, 768, 32, 9, nodes, pattern=2)


def smallface():
    width, height = 128, 96
    focal = (width / 2) / math.tan(math.radians(20))
    view = camera(width, height, focal, yaw=5, pitch=84, roll=10)

    def nodes(i, j):
        return node_word(view(16 * i, 16 * j))
    return Case("smallface", width, height, height, 6, nodes, frames=2, pattern=5,
                h_timing=(128, 8, 16, 24), v_timing=(96, 2, 2, 4))


def diagonal():
    size = 512
    length = 1024 / 4.5 / math.sqrt(2)
    view = plane(4, size, origin=(256 - length / 2 + 0.3, 256 - length / 2 - 3.1), density=4.5, angle=45)

    def nodes(i, j):
        return node_word(view(16 * i, 16 * j))
    return Case("diagonal", 1024, 16, 16, 9, nodes, pattern=4, v_timing=(16, 1, 1, 2))


def evict():
    """A spiral across several faces, 11 texels across and 8 down per pixel,
    so that queued footprints need more than four lines of one set."""
    width, height = 64, 16

    def direction(px, py):
        theta = math.radians(-70 + 2.0 * px)
        phi = math.radians(-40 + 1.5 * px + 0.5 * py)
        return (math.sin(theta) * math.cos(phi), math.sin(phi), math.cos(theta) * math.cos(phi))

    def nodes(i, j):
        return node_word(direction(16 * i, 16 * j))
    return Case("evict", width, height, height, 9, nodes, pattern=6,
                h_timing=(64, 1000, 1000, 1600), v_timing=(16, 1, 1, 2))


def color():
    width, height = 256, 16
    view = plane(4, 512, origin=(120.4, 180.7), density=3.0, angle=15)
    matrix, offset = identity_colour()
    for zone in range(16):
        for i in range(3):
            for k in range(3):
                if i == k:
                    matrix[zone][i][k] = 768 + 64 * ((3 * zone) % 9)
                else:
                    matrix[zone][i][k] = (((7 * zone + 3 * i + 5 * k) % 15) - 7) * 70
            offset[zone][i] = (((5 * zone + 7 * i) % 13) - 6) * 110
    matrix[3][0][0] = matrix[3][1][1] = 1900
    matrix[9][2][2] = -300
    matrix[12][1][0] = 2047
    matrix[12][1][1] = -2048

    def nodes(i, j):
        weight = 4095 - 150 * ((3 * i + j) % 11)
        return node_word(view(16 * i, 16 * j), weight, (i + 5 * j) % 16)
    return Case("color", width, height, height, 9, nodes, pattern=7,
                colour=(matrix, offset), curves=gamma_curves((0.45, 1.8, 2.4), gain=1.06),
                h_timing=(256, 16, 32, 48), v_timing=(16, 1, 1, 2))


def underflow():
    view = plane(4, 512, origin=(10.2, 120.6), density=1.5, angle=8)

    def nodes(i, j):
        return node_word(view(16 * i, 16 * j))
    return Case("underflow", 1024, 16, 16, 9, nodes, pattern=8, v_timing=(16, 1, 1, 2))


def frames():
    """Face buffers A: +Y of a 64-texel face at 5 output pixels per texel, with
    a display line only 16 clocks longer than the frame's width."""
    view = plane(2, 64, origin=(20.3, 24.6), density=5.0, angle=10)

    def nodes(i, j):
        return node_word(view(16 * i, 16 * j))
    return Case("frames", 64, 32, 32, 6, nodes, pattern=9,
                h_timing=(64, 4, 8, 4), v_timing=(32, 2, 2, 40))


def frames_swap():
    """The frames of case frames from face buffers B, whose texels carry
    another pattern."""
    case = frames()
    case.name = "frames_swap"
    case.pattern = 10
    case.face_base = [base + 0x0080_0000 for base in case.face_base]
    return case


def figures_grid():
    """A 64x16 frame, two grid rows, for a stopped engine that is given a
    taller frame."""
    view = plane(2, 64, origin=(12.3, 20.6), density=4.0, angle=5)

    def nodes(i, j):
        return node_word(view(16 * i, 16 * j))
    return Case("figures_grid", 64, 16, 16, 6, nodes, pattern=11,
                h_timing=(64, 8, 8, 96), v_timing=(16, 1, 2, 13))


def figures_low():
    """A 16x16 frame that reaches the FIFO whole in the vertical blanking."""
    view = plane(4, 32, origin=(8.4, 9.3), density=4.0, angle=20)

    def nodes(i, j):
        return node_word(view(16 * i, 16 * j))
    return Case("figures_low", 16, 16, 16, 5, nodes, pattern=12,
                h_timing=(16, 4, 8, 36), v_timing=(16, 2, 2, 40))


def figures_floor():
    """16x48 on +Y of a 32-texel face, lines at -0.24 rad and 4.6 output
    pixels a texel, with display lines of 328 clocks, so that FIFO credit
    holds the issue stage most of each line."""
    view = plane(2, 32, origin=(21.3, 19.7), density=4.6, angle=math.degrees(-0.24))

    def nodes(i, j):
        return node_word(view(16 * i, 16 * j))
    return Case("figures_floor", 16, 48, 48, 5, nodes, pattern=13,
                h_timing=(16, 4, 8, 300), v_timing=(48, 2, 2, 8))


def figures_latency():
    """1024x64 on +X at 5.5 output pixels a texel along a slope of -1/2,
    lines half a pixel spacing apart."""
    view = linear(0, 512, origin=(27.41, 109.83), pixel_step=(0.1626, -0.0813),
                  line_step=(0.0407, 0.0813))

    def nodes(i, j):
        return node_word(view(16 * i, 16 * j))
    return Case("figures_latency", 1024, 64, 64, 9, nodes, pattern=14,
                v_timing=(64, 3, 6, 29))


def figures_quarter():
    """Lines 272 to 335 of a 1024x768 view of +Z at 6 output pixels a texel,
    slope 1/4 in both directions from (60.5, 40.5)."""
    pixel_step = (0.16, 0.04)
    line_step = (-0.04, 0.16)
    first_line = 272
    origin = (60.5 + first_line * line_step[0], 40.5 + first_line * line_step[1])
    view = linear(4, 512, origin, pixel_step, line_step)

    def nodes(i, j):
        return node_word(view(16 * i, 16 * j))
    return Case("figures_quarter", 1024, 64, 64, 9, nodes, pattern=15,
                v_timing=(64, 3, 6, 29))


def figures_steep():
    """1024x64 on +Z at 5.5 output pixels a texel along a slope of -5/8, the
    envelope's largest drift, with lines 0.4 texel apart."""
    along = (8 / math.sqrt(89), -5 / math.sqrt(89))
    pixel_step = (along[0] / 5.5, along[1] / 5.5)
    line_step = (-0.4 * along[1], 0.4 * along[0])
    view = linear(4, 512, (100.5, 303.3), pixel_step, line_step)

    def nodes(i, j):
        return node_word(view(16 * i, 16 * j))
    return Case("figures_steep", 1024, 64, 64, 9, nodes, pattern=16,
                v_timing=(64, 3, 6, 29))


def figures_row():
    """256x32 on +Z, 1.95 texels a pixel along face x. Band 0 moves from tile
    row 1 to tile row 0, half a texel a line, and band 1 stays on row 0,
    whose 63 tiles fill four ways of every set but one."""
    size = 512

    def direction(px, py):
        v = 12.0 - 0.5 * py if py < 16 else 4.0
        return face_point(4, 1.6 + 1.95 * px, v, size)

    def nodes(i, j):
        return node_word(direction(16 * i, 16 * j))
    return Case("figures_row", 256, 32, 32, 9, nodes, pattern=17,
                h_timing=(256, 8, 16, 1120), v_timing=(32, 2, 2, 4))


def figures_start():
    """1024x32 on -X at 5.5 output pixels a texel along a slope of 1/2,
    lines 0.4 texel apart. When line 29 starts, the least recently used
    tile of set 7 was last used in line 27."""
    view = linear(1, 512, origin=(50.3, 100.5), pixel_step=(0.16262, 0.08131), line_step=(0.0, 0.4))

    def nodes(i, j):
        return node_word(view(16 * i, 16 * j))
    return Case("figures_start", 1024, 32, 32, 9, nodes, pattern=18, v_timing=(32, 3, 6, 29))


CASES = {"small": small, "edges": edges, "workload": workload, "smallface": smallface,
         "diagonal": diagonal, "evict": evict, "color": color, "underflow": underflow,
         "frames": frames, "frames_swap": frames_swap,
         "figures_grid": figures_grid, "figures_low": figures_low, "figures_floor": figures_floor,
         "figures_latency": figures_latency, "figures_quarter": figures_quarter,
         "figures_steep": figures_steep, "figures_row": figures_row, "figures_start": figures_start}


def main(names):
    for name in names or list(CASES):
        case = CASES[name]()
        tiles = case.write()
        result = timing_figures(case, tiles)
        print("%-10s %4dx%-4d L=%-3d F=%d  fills %s  band cycles %s  worst line lost %d"
              " (after line 0)  low water %d  pinned holds %d  evictions %d  underflow %s" % (
                  name, case.width, case.height, case.lines, case.frames,
                  "/".join(str(f) for f in result.band_fills),
                  "/".join(str(c) for c in result.band_cycles), max(result.line_lost[1:] or [0]),
                  result.low_water, result.pinned_holds, result.evictions,
                  "none" if result.underflow is None else "at word %d" % result.underflow))


if __name__ == "__main__":
    main(sys.argv[1:])
