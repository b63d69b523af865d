#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Flops per scan chain, from the stitching's chain list")
    parser.add_argument("chains", help="chain list: number, kind (flop or lockup), instance")
    parser.add_argument("--count", type=int, required=True, help="chains that the netlist has")
    parser.add_argument("--out", required=True, help="one length a line, in hex, chain 0 first")
    options = parser.parse_args()

    lengths = [0] * options.count
    with open(options.chains) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or fields[1] not in ("flop", "lockup"):
                sys.exit(f"{options.chains}:{number}: not a chain entry: {line.rstrip()}")
            chain = int(fields[0])
            if chain >= options.count:
                sys.exit(f"{options.chains}:{number}: chain {chain}, but the netlist has {options.count}")

            # A lockup latch passes its bit in the same cycle, so only flops add to the shift length
            if fields[1] == "flop":
                lengths[chain] += 1

    empty = [str(chain) for chain, length in enumerate(lengths) if length == 0]
    if empty:
        sys.exit(f"{options.chains}: no flops in chain {', '.join(empty)}")

    with open(options.out, "w") as handle:
        handle.writelines(f"{length:x}\n" for length in lengths)
    print(f"{options.count} chains, {sum(lengths)} flops, longest {max(lengths)}")


if __name__ == "__main__":
    main()
