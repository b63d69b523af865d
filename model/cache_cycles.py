from collections import deque

import wbe_model as model

MISS_DEPTH = 8
TILES_OUT = 4
BURSTS_OUT = 8
TILE_BEATS = 32
ISSUE_TO_FIFO = 17


class CacheCycles:
    """Cycle by cycle model of wbe_tex_cache and wbe_axi_rd with the bench's
    memory. Policy "lru" is release 3.0's replacement, "recent" the rule that
    keeps lines used in the current or the previous output line."""

    def __init__(self, policy="recent", read_latency=41, queue_depth=32,
                 display=None, fifo_words=512, grid_beats=65):
        assert policy in ("lru", "recent")
        self.policy = policy
        self.read_latency = read_latency     # AR handshake to first beat taken
        self.queue_depth = queue_depth
        self.display = display
        self.fifo_words = fifo_words
        self.grid_beats = grid_beats          # grid burst at each band start

    def victim(self, set_number, valid, pins, order, recent, before, sol):
        ways = [4 * set_number + way for way in range(4)]
        for line in ways:
            if not valid[line]:
                return line
        if self.policy == "lru":
            line = min(ways, key=lambda line: order[line])
            return None if pins[line] else line
        free = [line for line in ways if not pins[line]]
        if not free:
            return None
        oldest = min(free, key=lambda line: order[line])

        # Until a probe with sol commits, recent holds the previous output
        # line's marks, so that probe judges on them alone.
        if not recent[oldest] and (sol or not before[oldest]):
            return oldest
        return max(free, key=lambda line: order[line])

    def run(self, footprints, width, band_lines=16):
        """Band figures as BAND_CYCLES counts them, for footprints given as
        the tile tags of each pixel in raster order."""
        total = len(footprints)
        band_pixels = band_lines * width

        # LINES
        valid = [False] * 64
        present = [False] * 64
        pins = [0] * 64
        order = [0] * 64
        recent = [False] * 64
        before = [False] * 64
        tag_of = [None] * 64
        line_of_tag = {}

        # QUEUES AND BUS
        queue = deque()
        misses = []
        miss_head = 0
        miss_request = 0
        memory = deque()                     # [first beat ready, beats, beats sent, is tile]
        skid = deque()
        rvalid = False
        rready = True
        arvalid = False
        ar_tile = False
        tiles_out = 0
        bursts_out = 0
        grid_pending = 0

        # GATHER AND ISSUE
        gather_beat = 0
        gather_full = False
        write_second = False
        gather_row = 0
        issue_first = False

        # PROBE
        probe_valid = False
        probe = None
        hold = False
        offered = 0
        last_accept = -2
        touch = 1

        # FIGURES
        issued = 0
        reads = 0
        credit_waits = 0
        starts = []
        waits_before = []
        line_fills = [0] * ((total + width - 1) // width)
        self.pinned_waits = 0

        cycle = 0
        while issued < total:
            # bus and gather, combinational
            read_accept = rvalid and rready
            beat_tile = memory[0][3] if read_accept else None
            pop = False
            beat_take = False
            if skid:
                beat_take = skid[0] and not gather_full
                pop = beat_take or not skid[0]
            start_write = not issue_first and gather_full

            # issue decision
            head_ready = bool(queue) and all(present[line] for line in queue[0][1])
            credit = True
            if self.display is not None:
                while reads < total and self.display.read_cycle(reads) <= cycle:
                    reads += 1
                credit = self.fifo_words - (issued - reads) >= 2
            start_read = not issue_first and not gather_full and head_ready and credit
            if not issue_first and not gather_full and head_ready and not credit:
                credit_waits += 1
            fill_complete = start_write and write_second and gather_row == 3

            # probe and commit
            commit = False
            plan = None
            sol = False
            queue_full = len(queue) >= self.queue_depth
            if probe_valid:
                sol = probe % width == 0
                sof = probe == 0
                plan = []
                for tag in footprints[probe]:
                    line = line_of_tag.get(tag)
                    if line is not None and valid[line]:
                        plan.append((line, False))
                        continue
                    set_number = model.spec_set(tag[1], tag[2])
                    line = self.victim(set_number, valid, pins, order, recent, before, sol)
                    if line is None:
                        plan = None
                        break
                    plan.append((line, True))
                if plan is None:
                    self.pinned_waits += 1
                else:
                    new = sum(1 for _, miss in plan if miss)
                    miss_count = len(misses) - miss_head
                    commit = not queue_full \
                        and (new == 0 or miss_count <= MISS_DEPTH - 4) \
                        and (not sof or (not queue and miss_count == 0))

            # address channel
            load = False
            load_tile = False
            if not arvalid and bursts_out < BURSTS_OUT:
                if grid_pending:
                    load = True
                elif miss_request < len(misses) and tiles_out < TILES_OUT:
                    load = load_tile = True

            # memory
            if arvalid:
                beats = TILE_BEATS if ar_tile else self.grid_beats
                memory.append([cycle + self.read_latency - 1, beats, 0, ar_tile])
            burst_done = False
            if read_accept:
                memory[0][2] += 1
                if memory[0][2] == memory[0][1]:
                    memory.popleft()
                    burst_done = True
            if not rvalid or rready:
                rvalid = bool(memory) and cycle >= memory[0][0]

            # read manager
            skid_next = len(skid) + read_accept - pop
            if pop:
                skid.popleft()
            if read_accept:
                skid.append(beat_tile)
            rready = skid_next != 2
            if burst_done:
                bursts_out -= 1
                if beat_tile:
                    tiles_out -= 1
            arvalid = False
            if load:
                arvalid = True
                ar_tile = load_tile
                bursts_out += 1
                if load_tile:
                    tiles_out += 1
                    miss_request += 1
                else:
                    grid_pending -= 1

            # gather buffer
            if start_write:
                if write_second:
                    gather_row = (gather_row + 1) & 3
                    gather_full = False
                write_second = not write_second
            if beat_take:
                gather_beat = (gather_beat + 1) & 7
                if gather_beat == 0:
                    gather_full = True
            if fill_complete:
                present[misses[miss_head]] = True
                miss_head += 1

            # issue
            if issue_first:
                for line in queue.popleft()[1]:
                    pins[line] -= 1
            if start_read:
                starts.append(cycle)
                waits_before.append(credit_waits)
                issued += 1
            issue_first = start_read

            # commit
            if commit:
                if sol:
                    before = recent
                    recent = [False] * 64
                lines = []
                for (line, miss), tag in zip(plan, footprints[probe]):
                    if miss:
                        if tag_of[line] is not None:
                            line_of_tag.pop(tag_of[line], None)
                        tag_of[line] = tag
                        line_of_tag[tag] = line
                        valid[line] = True
                        present[line] = False
                        misses.append(line)
                        line_fills[probe // width] += 1
                    order[line] = touch
                    pins[line] += 1
                    recent[line] = True
                    lines.append(line)
                touch += 1
                queue.append((probe, lines))
                if probe % band_pixels == 0 and self.grid_beats:
                    grid_pending += 1

            # front end
            accept = offered < total and not hold and cycle >= last_accept + 2
            hold = probe_valid and not commit
            if accept:
                probe = offered
                offered += 1
                last_accept = cycle
            probe_valid = accept or (probe_valid and not commit)

            cycle += 1
            if cycle > 50_000_000:
                raise RuntimeError("cycle model does not finish")

        # BAND FIGURES
        # A band counts from its first issue to its last FIFO write, less the
        # cycles in which only FIFO credit held its pixels.
        self.line_fills = line_fills
        self.band_cycles = []
        self.band_fills = []
        lines_total = total // width
        for band in range(0, lines_total, band_lines):
            end = min(lines_total, band + band_lines)
            first = band * width
            last = end * width - 1
            held = waits_before[last] - waits_before[first]
            self.band_cycles.append(starts[last] + ISSUE_TO_FIFO - starts[first] - held)
            self.band_fills.append(sum(line_fills[band:end]))
        return self.band_cycles
