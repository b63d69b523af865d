from fractions import Fraction

# CUBE GEOMETRY

# Face axes as signed unit vectors (major axis, sc axis, tc axis).
FACE_AXES = (
    ((1, 0, 0), (0, 0, -1), (0, -1, 0)),
    ((-1, 0, 0), (0, 0, 1), (0, -1, 0)),
    ((0, 1, 0), (1, 0, 0), (0, 0, 1)),
    ((0, -1, 0), (1, 0, 0), (0, 0, -1)),
    ((0, 0, 1), (1, 0, 0), (0, -1, 0)),
    ((0, 0, -1), (-1, 0, 0), (0, -1, 0)),
)
FACE_NAMES = ("+X", "-X", "+Y", "-Y", "+Z", "-Z")
SIDES = ("left", "right", "top", "bottom")
LEFT, RIGHT, TOP, BOTTOM = range(4)


def dot(first, second):
    return sum(a * b for a, b in zip(first, second))


def scale(vector, factor):
    return tuple(factor * a for a in vector)


def add(*vectors):
    return tuple(sum(parts) for parts in zip(*vectors))


def face_of_axis(axis):
    for face, axes in enumerate(FACE_AXES):
        if axes[0] == tuple(axis):
            return face
    raise ValueError(axis)


def side_of(x, y, size):
    if x < 0:
        return LEFT
    if x >= size:
        return RIGHT
    if y < 0:
        return TOP
    return BOTTOM


def fold(face, x, y, size):
    """Neighbour texel that lies at extended texel (x, y) once the neighbour
    face is folded flat into the plane of this face."""
    major, s_axis, t_axis = FACE_AXES[face]
    sc = Fraction(2 * x + 1, size) - 1
    tc = Fraction(2 * y + 1, size) - 1
    side = side_of(x, y, size)
    if side == LEFT:
        depth = -1 - sc
        point = add(scale(major, 1 - depth), scale(s_axis, -1), scale(t_axis, tc))
        normal = scale(s_axis, -1)
    elif side == RIGHT:
        depth = sc - 1
        point = add(scale(major, 1 - depth), s_axis, scale(t_axis, tc))
        normal = s_axis
    elif side == TOP:
        depth = -1 - tc
        point = add(scale(major, 1 - depth), scale(s_axis, sc), scale(t_axis, -1))
        normal = scale(t_axis, -1)
    else:
        depth = tc - 1
        point = add(scale(major, 1 - depth), scale(s_axis, sc), t_axis)
        normal = t_axis
    neighbour = face_of_axis(normal)
    n_major, n_s, n_t = FACE_AXES[neighbour]
    assert dot(point, n_major) == 1
    nx = (dot(point, n_s) + 1) * size / 2 - Fraction(1, 2)
    ny = (dot(point, n_t) + 1) * size / 2 - Fraction(1, 2)
    assert nx.denominator == 1 and ny.denominator == 1
    assert 0 <= nx < size and 0 <= ny < size
    return neighbour, int(nx), int(ny)


def place_in_tile(code, sx, sy):
    swap, flip_x, flip_y = (code >> 2) & 1, (code >> 1) & 1, code & 1
    a, b = (sy, sx) if swap else (sx, sy)
    return (7 - a if flip_x else a), (7 - b if flip_y else b)


class EdgeMap:
    """Affine texel map of one face side, x' = ax x + bx y + cx, likewise y'."""

    def __init__(self, face, side, neighbour, coefficients, code):
        self.face = face
        self.side = side
        self.neighbour = neighbour
        self.coefficients = coefficients
        self.code = code

    def texel(self, x, y, size):
        (ax, bx, cx0, cx1), (ay, by, cy0, cy1) = self.coefficients
        return (self.neighbour,
                ax * x + bx * y + cx0 + cx1 * size,
                ay * x + by * y + cy0 + cy1 * size)

    def formula(self):
        def term(a, b, c0, c1):
            parts = [(c1, "N"), (a, "x"), (b, "y"), (c0, "")]
            parts = [(value, name) for value, name in parts if value]
            parts.sort(key=lambda part: part[0] < 0)
            text = ""
            for value, name in parts:
                digits = name if abs(value) == 1 and name else str(abs(value)) + name
                text += ("-" if value < 0 else "+") + digits
            return text.lstrip("+") or "0"
        (ax, bx, cx0, cx1), (ay, by, cy0, cy1) = self.coefficients
        return "(%s, %s)" % (term(ax, bx, cx0, cx1), term(ay, by, cy0, cy1))


def fit_side(face, side):
    """Fit the affine map of one side from the fold at two face sizes."""
    fits = []
    for size in (8, 512):
        base_x, base_y = {LEFT: (-1, 1), RIGHT: (size, 1),
                          TOP: (1, -1), BOTTOM: (1, size)}[side]
        step_x = -1 if side == LEFT else 1
        step_y = -1 if side == TOP else 1
        base = fold(face, base_x, base_y, size)
        along_x = fold(face, base_x + step_x, base_y, size)
        along_y = fold(face, base_x, base_y + step_y, size)
        axes = []
        for index in (1, 2):
            a = (along_x[index] - base[index]) * step_x
            b = (along_y[index] - base[index]) * step_y
            axes.append((a, b, base[index] - a * base_x - b * base_y))
        fits.append((base[0], axes))
    (neighbour, small), (_, large) = fits
    coefficients = []
    for (a, b, c_small), (a_large, b_large, c_large) in zip(small, large):
        assert (a, b) == (a_large, b_large)
        c1 = (c_large - c_small) // (512 - 8)
        coefficients.append((a, b, c_small - 8 * c1, c1))
    return neighbour, tuple(coefficients)


def side_tiles(side, size):
    """Extended tiles (ex, ey) along one side, corners excluded."""
    count = size // 8
    if side == LEFT:
        return [(-1, ty) for ty in range(count)]
    if side == RIGHT:
        return [(count, ty) for ty in range(count)]
    if side == TOP:
        return [(tx, -1) for tx in range(count)]
    return [(tx, count) for tx in range(count)]


def derive_edge_table(sizes=(8, 16, 64, 512)):
    """Fold every face side, fit its texel map, and check that every extended
    tile maps onto one aligned neighbour tile under one fill order code."""
    table = {}
    for face in range(6):
        for side in range(4):
            neighbour, coefficients = fit_side(face, side)
            codes = set()
            for size in sizes:
                edge = EdgeMap(face, side, neighbour, coefficients, None)
                for ex, ey in side_tiles(side, size):
                    source_tiles = set()
                    places = {}
                    for ly in range(8):
                        for lx in range(8):
                            x, y = 8 * ex + lx, 8 * ey + ly
                            folded = fold(face, x, y, size)
                            assert folded == edge.texel(x, y, size)
                            _, sx, sy = folded
                            source_tiles.add((sx >> 3, sy >> 3))
                            places[(sx & 7, sy & 7)] = (lx, ly)
                    assert len(source_tiles) == 1
                    matching = [code for code in range(8)
                                if all(place_in_tile(code, sx, sy) == place
                                       for (sx, sy), place in places.items())]
                    assert len(matching) == 1
                    codes.add(matching[0])
            assert len(codes) == 1
            table[(face, side)] = EdgeMap(face, side, neighbour, coefficients, codes.pop())
    return table


EDGE_TABLE = derive_edge_table()


def source_tile(face, ex, ey, size):
    """Source face, tile and fill order code of extended tile (ex, ey)."""
    count = size // 8
    outside_x = ex < 0 or ex >= count
    outside_y = ey < 0 or ey >= count
    if not outside_x and not outside_y:
        return face, ex, ey, 0
    assert not (outside_x and outside_y)
    edge = EDGE_TABLE[(face, side_of(8 * ex, 8 * ey, size))]
    neighbour, x, y = edge.texel(8 * ex, 8 * ey, size)
    return neighbour, x >> 3, y >> 3, edge.code


# PIXEL ARITHMETIC

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def pack_node(dx, dy, dz, weight, zone):
    return ((dx & 0xFFFF) | (dy & 0xFFFF) << 16 | (dz & 0xFFFF) << 32
            | (weight & 0xFFF) << 48 | (zone & 0xF) << 60)


def unpack_node(word):
    return (sign_extend(word, 16), sign_extend(word >> 16, 16),
            sign_extend(word >> 32, 16), (word >> 48) & 0xFFF, (word >> 60) & 0xF)


def select_face(direction):
    dx, dy, dz = direction
    if abs(dx) >= abs(dy) and abs(dx) >= abs(dz):
        return 0 if dx >= 0 else 1
    if abs(dy) >= abs(dz):
        return 2 if dy >= 0 else 3
    return 4 if dz >= 0 else 5


def project(direction, face_size):
    """Face and face coordinates with 6 fraction bits (u64, v64)."""
    size = 1 << face_size
    face = select_face(direction)
    major, s_axis, t_axis = FACE_AXES[face]
    m = abs(dot(direction, major))
    if m == 0:
        return 0, 32 * size, 32 * size
    shift = 0
    while (m << shift) < (1 << 23):
        shift += 1
    reciprocal = (1 << 47) // (m << shift)
    sc = dot(direction, s_axis)
    tc = dot(direction, t_axis)
    u64 = clamp(((sc << shift) * reciprocal + (1 << 47)) >> (42 - face_size), 0, 64 * size - 1)
    v64 = clamp(((tc << shift) * reciprocal + (1 << 47)) >> (42 - face_size), 0, 64 * size - 1)
    return face, u64, v64


def footprint(u64, v64):
    """Top-left tap and phases."""
    p = u64 - 32
    q = v64 - 32
    return (p >> 6) - 1, (q >> 6) - 1, p & 63, q & 63


def texel(face, x, y, pattern):
    red = (3 * x + 5 * y + 170 * face + 37 * pattern) & 1023
    green = ((7 * x) ^ (11 * y) ^ (64 * face) ^ (5 * pattern)) & 1023
    blue = (3 * (x * y + 13 * face + 101 * pattern)) & 1023
    return red, green, blue


def extended_texel(face, x, y, size, pattern):
    """Texel at an extended coordinate beyond at most one edge."""
    if 0 <= x < size and 0 <= y < size:
        return texel(face, x, y, pattern)
    neighbour, nx, ny = EDGE_TABLE[(face, side_of(x, y, size))].texel(x, y, size)
    return texel(neighbour, nx, ny, pattern)


def corner_value(face, x, y, size, pattern):
    corner_x = 0 if x < 0 else size - 1
    corner_y = 0 if y < 0 else size - 1
    own = texel(face, corner_x, corner_y, pattern)
    across_x = extended_texel(face, -1 if x < 0 else size, corner_y, size, pattern)
    across_y = extended_texel(face, corner_x, -1 if y < 0 else size, size, pattern)
    return tuple(((a + b + c) * 683) >> 11 for a, b, c in zip(own, across_x, across_y))


def footprint_taps(face, x0, y0, size, pattern):
    """16 taps, index 4 j + i, as (R, G, B)."""
    taps = []
    for j in range(4):
        for i in range(4):
            x, y = x0 + i, y0 + j
            outside_x = x < 0 or x >= size
            outside_y = y < 0 or y >= size
            if outside_x and outside_y:
                taps.append(corner_value(face, x, y, size, pattern))
            else:
                taps.append(extended_texel(face, x, y, size, pattern))
    return taps


def cubic_weights(phase):
    f = phase
    w0 = (-f ** 3 + 128 * f * f - 4096 * f + 256) >> 9
    w2 = (-3 * f ** 3 + 256 * f * f + 4096 * f + 256) >> 9
    w3 = (f ** 3 - 64 * f * f + 256) >> 9
    return w0, 1024 - w0 - w2 - w3, w2, w3


WEIGHTS = [cubic_weights(phase) for phase in range(64)]


def bicubic(taps, phx, phy):
    wx = WEIGHTS[phx]
    wy = WEIGHTS[phy]
    result = []
    for channel in range(3):
        rows = []
        for j in range(4):
            total = sum(wx[i] * taps[4 * j + i][channel] for i in range(4))
            rows.append((total + 64) >> 7)
        total = sum(wy[j] * rows[j] for j in range(4))
        result.append(clamp((total + 4096) >> 13, 0, 1023))
    return result


def curve_lookup(curve, x):
    index = x >> 3
    e0 = curve[index]
    e1 = curve[min(index + 1, 511)]
    f = x & 7
    y = (e0 * (8 - f) + e1 * f + 4) >> 3
    return min(1023, (y + 32) >> 6)


# REGISTERS

class Config:
    """Engine and display settings as the register writes leave them."""

    def __init__(self):
        self.width = 1024
        self.height = 768
        self.face_size = 9
        self.grid_base = 0
        self.face_base = [0] * 6
        self.matrix = [[[1024 if i == k else 0 for k in range(3)] for i in range(3)]
                       for zone in range(16)]
        self.offset = [[0, 0, 0] for zone in range(16)]
        self.curves = [[None] * 512 for channel in range(3)]
        self.h_timing = (1024, 24, 136, 160)
        self.v_timing = (768, 3, 6, 29)

    @classmethod
    def from_writes(cls, writes):
        config = cls()
        for address, data in writes:
            config.write(address, data)
        return config

    def write(self, address, data):
        if address == 0x000C:
            self.width = data & 0x7FF
            self.height = (data >> 16) & 0x3FF
        elif address == 0x0010:
            self.grid_base = data & 0xFFFFFC00
        elif address == 0x0014:
            self.face_size = data & 0xF
        elif 0x0020 <= address <= 0x0034:
            self.face_base[(address - 0x20) >> 2] = data & 0xFFFFFF00
        elif 0x0400 <= address <= 0x07FC:
            zone = (address >> 6) & 15
            entry = (address >> 2) & 15
            value = sign_extend(data, 12)
            if entry < 9:
                self.matrix[zone][entry // 3][entry % 3] = value
            elif entry < 12:
                self.offset[zone][entry - 9] = value
        elif 0x1000 <= address <= 0x27FC:
            channel = (address - 0x1000) >> 11
            self.curves[channel][(address >> 2) & 511] = data & 0xFFFF
        elif address == 0x8010:
            self.h_timing = (data & 0x7FF, (data >> 16) & 0x7FF) + self.h_timing[2:]
        elif address == 0x8014:
            self.h_timing = self.h_timing[:2] + (data & 0x7FF, (data >> 16) & 0x7FF)
        elif address == 0x8018:
            self.v_timing = (data & 0x7FF, (data >> 16) & 0x7FF) + self.v_timing[2:]
        elif address == 0x801C:
            self.v_timing = self.v_timing[:2] + (data & 0x7FF, (data >> 16) & 0x7FF)


# ENGINE

class Engine:
    """Bit-exact pixel path: grid nodes in external memory to FIFO words."""

    def __init__(self, config, memory):
        self.config = config
        self.memory = memory
        self.size = 1 << config.face_size

    def node(self, i, j):
        return unpack_node(self.memory.get(self.config.grid_base + 1024 * j + 8 * i, 0))

    def interpolate(self, px, py):
        cx, cy = px >> 4, py >> 4
        fx, fy = px & 15, py & 15
        n00, n10 = self.node(cx, cy), self.node(cx + 1, cy)
        n01, n11 = self.node(cx, cy + 1), self.node(cx + 1, cy + 1)
        direction = []
        for k in range(3):
            a = n00[k] * (16 - fx) + n10[k] * fx
            b = n01[k] * (16 - fx) + n11[k] * fx
            direction.append(a * (16 - fy) + b * fy)
        a = n00[3] * (16 - fx) + n10[3] * fx
        b = n01[3] * (16 - fx) + n11[3] * fx
        weight = (a * (16 - fy) + b * fy + 128) >> 8
        zone = self.node(cx if fx < 8 else cx + 1, cy if fy < 8 else cy + 1)[4]
        return tuple(direction), weight, zone

    def sample(self, px, py):
        """Face, top-left tap and phases of one pixel's footprint."""
        direction, weight, zone = self.interpolate(px, py)
        face, u64, v64 = project(direction, self.config.face_size)
        x0, y0, phx, phy = footprint(u64, v64)
        return face, x0, y0, phx, phy, weight, zone

    def colour(self, filtered, weight, zone):
        config = self.config
        blended = [(c * weight + 2048) >> 12 for c in filtered]
        out = []
        for i in range(3):
            total = sum(config.matrix[zone][i][k] * blended[k] for k in range(3))
            x = clamp(((total + 128) >> 8) + config.offset[zone][i], 0, 4095)
            out.append(curve_lookup(config.curves[i], x))
        return out

    def pixel(self, px, py, pattern):
        face, x0, y0, phx, phy, weight, zone = self.sample(px, py)
        taps = footprint_taps(face, x0, y0, self.size, pattern)
        red, green, blue = self.colour(bicubic(taps, phx, phy), weight, zone)
        return red | green << 10 | blue << 20

    def frame(self, pattern, lines=None):
        """FIFO words of one frame, raster order, with sof and sol."""
        config = self.config
        if any(entry is None for curve in config.curves for entry in curve):
            raise ValueError("curves not written")
        words = []
        for py in range(config.height if lines is None else lines):
            for px in range(config.width):
                word = self.pixel(px, py, pattern)
                if px == 0:
                    word |= 1 << 30
                    if py == 0:
                        word |= 1 << 31
                words.append(word)
        return words


# TILE CACHE AND TIMING

SET_COLUMNS = (4, 12, 2, 7)


def spec_set(ex, ey):
    value = ex & 15
    for bit, column in enumerate(SET_COLUMNS):
        if (ey >> bit) & 1:
            value ^= column
    return value


def footprint_tiles(face, x0, y0, size):
    """Tags {face, ex, ey} of tiles 0 to 3 that non-corner taps use."""
    count = size // 8
    tiles = []
    for y in (y0, y0 + 3):
        for x in (x0, x0 + 3):
            ex, ey = x >> 3, y >> 3
            corner = (ex < 0 or ex >= count) and (ey < 0 or ey >= count)
            if not corner and (face, ex, ey) not in tiles:
                tiles.append((face, ex, ey))
    return tiles


def bank_of(x, y):
    return ((x + 2 * ((y >> 1) & 1)) & 3) + 4 * (y & 1)


def bank_reads(x0, y0, taps):
    """Bank reads for the listed taps (i, j) of a footprint: per row pair, the
    largest number of taps that share one bank."""
    reads = 0
    for pair in (0, 2):
        banks = {}
        for i, j in taps:
            if j in (pair, pair + 1):
                bank = bank_of(x0 + i, y0 + j)
                banks[bank] = banks.get(bank, 0) + 1
        reads += max(banks.values(), default=0)
    return reads


class Display:
    """Read side of the FIFO in core cycles, counted from the frame token at
    the first line of vertical blanking."""

    def __init__(self, h_timing, v_timing, core_mhz=125, pixel_mhz=65):
        self.h_active = h_timing[0]
        self.line_clocks = sum(h_timing)
        self.blank_lines = sum(v_timing[1:])
        self.core_mhz = core_mhz
        self.pixel_mhz = pixel_mhz

    def read_cycle(self, index):
        line, column = divmod(index, self.h_active)
        clocks = (self.blank_lines + line) * self.line_clocks + column
        return (clocks * self.core_mhz) // self.pixel_mhz + 1


class CacheTiming:
    """Cycle model of the probe, tags, fills, bank port and FIFO credit."""

    def __init__(self, set_index=spec_set, queue_depth=32, miss_depth=8,
                 axi_latency=24, outstanding=4, display=None, fifo_words=512):
        self.set_index = set_index
        self.queue_depth = queue_depth
        self.miss_depth = miss_depth
        self.axi_latency = axi_latency
        self.outstanding = outstanding
        self.display = display
        self.fifo_words = fifo_words

    def probe(self, need, tags, recency, pins):
        """Ways for one footprint's tiles, or None when a set has every way
        pinned."""
        plan = []
        taken = set()
        for tag in need:
            s = self.set_index(tag[1], tag[2])
            if tag in tags[s]:
                plan.append((s, tags[s].index(tag), False))
                continue
            empty = [w for w in range(4) if tags[s][w] is None and (s, w) not in taken]
            if empty:
                way = empty[0]
            else:
                free = [w for w in range(4) if pins[s][w] == 0 and (s, w) not in taken]
                if not free:
                    return None
                way = min(free, key=lambda w: (recency[s][w], w))
                if self.recent[s][way] or self.before[s][way]:
                    way = max(free, key=lambda w: (recency[s][w], w))
            taken.add((s, way))
            plan.append((s, way, True))
        return plan

    def run(self, footprints, line_width, band_lines=16, grid_beats=0):
        """footprints: tile tags of each pixel in issue order."""
        from collections import deque
        total = len(footprints)
        tags = [[None] * 4 for _ in range(16)]
        present = [[False] * 4 for _ in range(16)]
        recency = [[0] * 4 for _ in range(16)]
        pins = [[0] * 4 for _ in range(16)]
        self.recent = [[False] * 4 for _ in range(16)]     # used in this output line
        self.before = [[False] * 4 for _ in range(16)]     # used in the line before
        queue = deque()
        misses = deque()
        in_flight = []
        beats = deque()
        line_fills = [0] * ((total + line_width - 1) // line_width)
        issue_cycles = []
        credit_cycles = []
        display = self.display
        band_pixels = band_lines * line_width

        probed = issued = written = reads = 0
        next_probe = next_beat = 0
        gather = 0
        gather_owner = None
        second_read = False
        second_write = False
        low_water = self.fifo_words
        underflow = None
        pinned_holds = evictions = 0
        touch = 0
        cycle = 0
        while issued < total or in_flight:
            # display reads
            if display is not None:
                while written < issued and issue_cycles[written] + 16 <= cycle:
                    written += 1
                while reads < total and display.read_cycle(reads) <= cycle:
                    if written <= reads and underflow is None:
                        underflow = reads
                    reads += 1
                    low_water = min(low_water, written - reads)

            # read data channel
            if beats and gather < 8 and not second_write and beats[0][1] <= cycle \
                    and next_beat <= cycle:
                owner, _ = beats.popleft()
                next_beat = cycle + 1
                if owner is not None:
                    gather += 1
                    gather_owner = owner

            # read address channel
            if misses and len(in_flight) < self.outstanding:
                owner = misses.popleft()
                in_flight.append(owner)
                start = cycle + self.axi_latency
                beats.extend((owner, start + k) for k in range(32))

            # bank port
            if second_read:
                second_read = False
            elif second_write:
                second_write = False
                gather = 0
                gather_owner[2] += 1
                if gather_owner[2] == 4:
                    present[gather_owner[0]][gather_owner[1]] = True
                    in_flight.remove(gather_owner)
            elif gather == 8:
                second_write = True
            elif queue:
                head = queue[0]
                ready = all(present[s][w] for s, w in head)
                credit = display is None or \
                    self.fifo_words - (issued - reads) >= 2
                if ready and credit:
                    queue.popleft()
                    for s, w in head:
                        pins[s][w] -= 1
                    issue_cycles.append(cycle)
                    issued += 1
                    second_read = True
                elif ready:
                    credit_cycles.append(cycle)

            # tag probe
            if probed < total and cycle >= next_probe and len(queue) < self.queue_depth - 2:
                need = footprints[probed]

                # The first footprint of an output line copies the previous
                # line's marks to before ahead of each try, so that it judges
                # on those alone.
                first = probed % line_width == 0
                if first:
                    self.before = [row[:] for row in self.recent]
                plan = self.probe(need, tags, recency, pins)
                if plan is None:
                    pinned_holds += 1
                else:
                    new = sum(1 for _, _, miss in plan if miss)
                    if len(misses) + new > self.miss_depth:
                        plan = None

                if plan is not None:
                    if first:
                        self.recent = [[False] * 4 for _ in range(16)]
                    touch += 1
                    for (s, w, miss), tag in zip(plan, need):
                        if miss:
                            evictions += tags[s][w] is not None
                            tags[s][w] = tag
                            present[s][w] = False
                            misses.append([s, w, 0])
                            line_fills[probed // line_width] += 1
                        recency[s][w] = touch
                        self.recent[s][w] = True
                        pins[s][w] += 1
                    queue.append(plan and [(s, w) for s, w, _ in plan])
                    if probed % band_pixels == 0 and grid_beats:
                        beats.extend((None, cycle + self.axi_latency + k)
                                     for k in range(grid_beats))
                    probed += 1
                    next_probe = cycle + 2

            cycle += 1
            if cycle > 100_000_000:
                raise RuntimeError("timing model does not finish")

        result = TimingResult(issue_cycles, credit_cycles, line_fills, line_width,
                              band_lines, low_water, underflow)
        result.pinned_holds = pinned_holds
        result.evictions = evictions
        return result


class TimingResult:
    """Fills, lost cycles per line, band figures as BAND_CYCLES counts them."""

    def __init__(self, issue_cycles, credit_cycles, line_fills, line_width,
                 band_lines, low_water, underflow):
        from bisect import bisect_left
        self.fills = sum(line_fills)
        self.line_fills = line_fills
        self.low_water = low_water
        self.underflow = underflow

        def held(first, last):
            return bisect_left(credit_cycles, last) - bisect_left(credit_cycles, first)

        lines = len(issue_cycles) // line_width
        starts = [issue_cycles[line * line_width] for line in range(lines)]
        starts.append(issue_cycles[-1] + 2)
        self.line_lost = [starts[line + 1] - starts[line] - held(starts[line], starts[line + 1])
                          - 2 * line_width for line in range(lines)]
        self.band_cycles = []
        self.band_fills = []
        for band in range(0, lines, band_lines):
            end = min(lines, band + band_lines)
            first = starts[band]
            last = issue_cycles[end * line_width - 1] + 16
            self.band_cycles.append(last - first - held(first, last))
            self.band_fills.append(sum(line_fills[band:end]))
