#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# Domains follow each other along the chains in this order, the core's last
DOMAIN_ORDER = ["PCLK", "clk_pix", "clk_core"]


def serpentine(flops, band):
    """Flops in bands across the die, each band walked in the other direction from the last."""
    def key(flop):
        row = int(flop["y"] // band)
        return (row, flop["x"] if row % 2 == 0 else -flop["x"], flop["y"])
    return sorted(flops, key=key)


def gather(order, pattern):
    """Flops whose names match the pattern with the same first group follow each other, in their walk's order, from
    where the first of them stands."""
    if not pattern:
        return order
    expression = re.compile(pattern)
    members = {}
    for flop in order:
        match = expression.search(flop["name"].replace("\\", ""))
        if match:
            members.setdefault(match.group(1), []).append(flop)
    placed = set()
    gathered = []
    for flop in order:
        match = expression.search(flop["name"].replace("\\", ""))
        if not match:
            gathered.append(flop)
        elif match.group(1) not in placed:
            placed.add(match.group(1))
            gathered += members[match.group(1)]
    return gathered


def distance(first, second):
    return abs(first["x"] - second["x"]) + abs(first["y"] - second["y"])


def segments(chain):
    """Start and end of each run of one domain in a chain."""
    start = 0
    for index in range(1, len(chain) + 1):
        if index == len(chain) or chain[index]["domain"] != chain[start]["domain"]:
            yield start, index
            start = index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True, help="name, x, y, domain, first stage")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--balance", type=float, required=True,
                        help="largest spread of chain lengths, as a share of the longest")
    parser.add_argument("--band", type=float, default=50.0)
    parser.add_argument("--group", default="",
                        help="regular expression: flops with the same first group stay together along a chain")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.flops) as handle:
        flops = [dict(name=row[0], x=float(row[1]), y=float(row[2]), domain=row[3], first=row[4] == "1")
                 for row in csv.reader(handle, delimiter="\t")]
    unknown = sorted({flop["domain"] for flop in flops} - set(DOMAIN_ORDER))
    if unknown:
        sys.exit(f"scan_stitch: flops on clocks outside the known domains: {', '.join(unknown)}")
    if len(flops) < 2 * options.chains:
        sys.exit(f"scan_stitch: {len(flops)} flops are too few for {options.chains} chains")

    # ORDER
    # Each domain is walked by location, and starts from the end nearer to where the last one stopped, so that a
    # chain crosses the die once at a domain change
    order = []
    for domain in DOMAIN_ORDER:
        walk = gather(serpentine([flop for flop in flops if flop["domain"] == domain], options.band), options.group)
        if order and walk and distance(order[-1], walk[-1]) < distance(order[-1], walk[0]):
            walk.reverse()
        order += walk

    # CHAINS
    # Equal cuts of the whole order, so that the chains differ by one flop at most. The small domains share the
    # first chain with the core, through a lockup latch at each change.
    cuts = [number * len(order) // options.chains for number in range(options.chains + 1)]
    chains = [order[cuts[number]:cuts[number + 1]] for number in range(options.chains)]
    sizes = [len(chain) for chain in chains]
    if max(sizes) > options.max_length:
        sys.exit(f"scan_stitch: {len(flops)} flops need a chain of {max(sizes)}, over {options.max_length}")
    if max(sizes) - min(sizes) > options.balance * max(sizes):
        sys.exit(f"scan_stitch: chains of {min(sizes)} to {max(sizes)}, over a spread of {options.balance:.1%}")

    # SYNCHRONIZERS
    # A synchronizer's first stage may feed only its second stage and scan inputs behind a scan mux. It therefore
    # never ends a run of its domain, where a lockup latch or scan_out would read it: the nearest other flop of
    # the run goes last instead.
    for number, chain in enumerate(chains):
        for start, end in list(segments(chain)):
            if not chain[end - 1]["first"]:
                continue
            other = next((index for index in range(end - 2, start - 1, -1) if not chain[index]["first"]), None)
            if other is None:
                sys.exit(f"scan_stitch: chain {number} has a run of synchronizer first stages alone")
            chain.insert(end - 1, chain.pop(other))

    lockups = 0
    with open(options.out, "w") as handle:
        for number, chain in enumerate(chains):
            previous = None
            for flop in chain:
                if previous is not None and flop["domain"] != previous["domain"]:
                    handle.write(f"{number}\tlockup\t{previous['name']}\n")
                    lockups += 1
                handle.write(f"{number}\tflop\t{flop['name']}\n")
                previous = flop
    print(f"scan stitch: {len(flops)} flops in {len(chains)} chains of {min(sizes)} to {max(sizes)}, "
          f"{lockups} lockup latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
