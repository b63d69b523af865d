#!/usr/bin/env python3
"""Case pins: footprints that find all four lines of a cache set pinned by the queue when the set's next tile comes."""
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases  # noqa: E402
import wbe_model as model  # noqa: E402

FACE = 0
FACE_SIZE = 9
WIDTH = 16
HEIGHT = 192
LINE_CLOCKS = 480          # pixel clocks a line, over the 16 fills that a line needs
STEP = 32                  # texels a pixel along the line, four tile columns
ROW_STEP = 8               # texels a line down, one tile row
START = 4.5                # first footprint in the middle of tile (0, 0)
SCALE = 16000              # major component of every node
SWEEP_DOWN = 3             # first node row of the downward sweep
SWEEP_UP = 8               # first node row of the upward sweep


# Node rows 0 to 2 hold the first footprint's place, so lines 0 to 31 need one
# tile and fill the FIFO in the vertical blanking. Every later line is then
# made while the engine waits for FIFO credit, with the footprint queue full.
# From node row 3 each line sweeps one tile row, one new tile a pixel, four
# columns apart, so a line gives four sets four tiles each and the next line's
# row brings each of them a fifth while the queue still pins the four. Rows
# 0 to 63 go down, then back up from row 63. Sets change group with tile row
# bits 2 and 3, and the first line of a group finds its sets unpinned, so the
# upward half holds the sets that the downward half misses.
#
# All nodes have one major component, so the place moves linearly across a
# cell. Node column 1 and node row 7 lie beyond the face and are only
# interpolated towards.
def nodes(i, j):
    major, s_axis, t_axis = model.FACE_AXES[FACE]
    size = 1 << FACE_SIZE
    if j < SWEEP_DOWN:
        u, v = START, START
    elif j < SWEEP_UP:
        u, v = START + 16 * STEP * i, START + 16 * ROW_STEP * (j - SWEEP_DOWN)
    else:
        u, v = START + 16 * STEP * i, size - 8 + START - 16 * ROW_STEP * (j - SWEEP_UP)
    sc = 2 * u / size - 1
    tc = 2 * v / size - 1
    dx, dy, dz = (int(round(SCALE * (a + sc * s + tc * t))) for a, s, t in zip(major, s_axis, t_axis))
    return model.pack_node(dx, dy, dz, 4095, 0)


class PinnedTiming(model.CacheTiming):
    """The model's cache timing, counting by set the probes that find every way pinned."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.held = collections.Counter()

    def probe(self, need, tags, recency, pins):
        plan = super().probe(need, tags, recency, pins)
        if plan is None:
            for tag in need:
                s = self.set_index(tag[1], tag[2])
                if tag not in tags[s] and all(pins[s]) and None not in tags[s]:
                    self.held[s] += 1
        return plan


def case():
    return gen_cases.Case("pins", WIDTH, HEIGHT, HEIGHT, FACE_SIZE, nodes, frames=1, pattern=9,
                          h_timing=(WIDTH, 8, 16, LINE_CLOCKS - WIDTH - 24), v_timing=(HEIGHT, 1, 2, 6))


def main():
    pins = case()
    tiles = pins.write()
    shapes = collections.Counter(len(need) for need in tiles)
    timing = PinnedTiming(display=model.Display(pins.h_timing, pins.v_timing))
    result = timing.run(tiles, pins.width, grid_beats=pins.width // 16 + 1)
    print(f"pins: {len(tiles)} footprints ("
          + ", ".join(f"{count} need {size}" for size, count in sorted(shapes.items()))
          + f" tiles), fills {result.fills}, low water {result.low_water}, underflow "
          + ("none" if result.underflow is None else f"at word {result.underflow}"))
    print("probe cycles held by four pinned ways, by set: " + " ".join(f"{s}:{timing.held[s]}" for s in range(16)))


if __name__ == "__main__":
    main()
