#!/usr/bin/env python3
import argparse
import csv
import math
import sys

# Chains are numbered by domain in this order, and where domains must share a chain the core's come last
DOMAIN_ORDER = ["PCLK", "clk_pix", "clk_core"]


def serpentine(flops, band):
    """Flops in bands across the die, each band walked in the other direction from the last."""
    def key(flop):
        row = int(flop["y"] // band)
        return (row, flop["x"] if row % 2 == 0 else -flop["x"], flop["y"])
    return sorted(flops, key=key)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True, help="name, x, y, domain, first stage")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--band", type=float, default=50.0)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.flops) as handle:
        flops = [dict(name=row[0], x=float(row[1]), y=float(row[2]), domain=row[3], first=row[4] == "1")
                 for row in csv.reader(handle, delimiter="\t")]
    unknown = sorted({flop["domain"] for flop in flops} - set(DOMAIN_ORDER))
    if unknown:
        sys.exit(f"scan_stitch: flops on clocks outside the known domains: {', '.join(unknown)}")

    domains = [domain for domain in DOMAIN_ORDER if any(flop["domain"] == domain for flop in flops)]
    counts = {domain: sum(flop["domain"] == domain for flop in flops) for domain in domains}
    if len(flops) < 2 * options.chains:
        sys.exit(f"scan_stitch: {len(flops)} flops are too few for {options.chains} chains")

    # Each domain gets chains of its own in proportion to its flops, so that no chain changes clock
    shares = {domain: max(1, round(options.chains * counts[domain] / len(flops))) for domain in domains}
    largest = max(domains, key=lambda domain: counts[domain])
    shares[largest] += options.chains - sum(shares.values())
    pure = shares[largest] >= 1 and all(
        math.ceil(counts[domain] / shares[domain]) <= options.max_length for domain in domains)

    chains = []
    if pure:
        for domain in domains:
            order = serpentine([flop for flop in flops if flop["domain"] == domain], options.band)
            cuts = [number * len(order) // shares[domain] for number in range(shares[domain] + 1)]
            chains += [order[cuts[number]:cuts[number + 1]] for number in range(shares[domain])]
    else:
        # Otherwise the domains follow each other along the chains, with a lockup latch at each change
        order = []
        for domain in domains:
            order += serpentine([flop for flop in flops if flop["domain"] == domain], options.band)
        cuts = [number * len(order) // options.chains for number in range(options.chains + 1)]
        chains = [order[cuts[number]:cuts[number + 1]] for number in range(options.chains)]
    longest = max(len(chain) for chain in chains)
    if longest > options.max_length:
        sys.exit(f"scan_stitch: {len(flops)} flops need a chain of {longest}, over {options.max_length}")

    for chain in chains:
        # A chain must not end on a synchronizer's first stage: the nearest other flop of its domain goes last
        if chain[-1]["first"]:
            domain = chain[-1]["domain"]
            spare = next(index for index in range(len(chain) - 2, -1, -1)
                         if not chain[index]["first"] and chain[index]["domain"] == domain)
            chain.append(chain.pop(spare))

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
    sizes = [len(chain) for chain in chains]
    print(f"scan stitch: {len(flops)} flops in {len(chains)} chains of {min(sizes)} to {max(sizes)}, "
          f"{lockups} lockup latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
