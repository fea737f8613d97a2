#!/usr/bin/env python3
"""Check a scan shift trace against the chains that the stitch scripts recorded."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# The top passes scan_in[2b + j] through its own head flop, chain j of bank b and its own tail
# flop, so chains 0 to 15 are the banks' with the top's recorded flops added.
BANKS = 8
BANK_CHAINS = 2


def recorded_lengths(path):
    lengths = Counter()
    for line in Path(path).read_text().splitlines():
        if line.strip():
            lengths[int(line.split()[0])] += 1
    if not lengths:
        sys.exit(f"scan_check: no chain in {path}")
    return lengths


def scan_flops(paths):
    """Scan flops of each module in the netlists"""
    counts = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^module (\w+)(.*?)^endmodule", text, re.M | re.S):
            counts[name] = len(re.findall(r"^\s*SDFH\w+\s", body, re.M))
    return counts


def read_trace(path):
    lines = Path(path).read_text().splitlines()
    header = re.fullmatch(r"chains (\d+) cycles (\d+)", lines[0])
    if not header:
        sys.exit(f"scan_check: {path} has no header")
    chains, cycles = int(header.group(1)), int(header.group(2))
    inputs, outputs = [], []
    for line in lines[1:]:
        cycle, bits_in, bits_out = line.split()
        if int(cycle) != len(inputs) or len(bits_in) != chains or len(bits_out) != chains:
            sys.exit(f"scan_check: unparsed trace line '{line}'")
        # bit strings print the highest chain first
        inputs.append(bits_in[::-1])
        outputs.append(bits_out[::-1])
    if len(inputs) != cycles:
        sys.exit(f"scan_check: trace ends after {len(inputs)} of {cycles} cycles")
    return chains, inputs, outputs


def matches(inputs, outputs, chain, delay, inverted, source=None):
    """Lines from delay on give back the input of chain source delay lines earlier"""
    source = chain if source is None else source
    for cycle in range(delay, len(outputs)):
        want = inputs[cycle - delay][source]
        if inverted:
            want = "1" if want == "0" else "0"
        if outputs[cycle][chain] != want:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--bank-chains", help="scan_chains.txt of the bank, for the top")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--margin", type=int, default=64)
    args = parser.parse_args()

    # Every scan flop of a netlist must be in its level's record.
    flops = scan_flops(args.netlist)
    level = next(iter(flops))
    expected = recorded_lengths(args.chains)
    records = [(level, sum(expected.values()))]
    if args.bank_chains:
        bank = recorded_lengths(args.bank_chains)
        records.append(("htm_bank", sum(bank.values())))
    failed = 0
    for module, recorded in records:
        print(f"SCAN {module}: {flops.get(module, 0)} scan flops in the netlist, {recorded} in the record")
        if flops.get(module, 0) != recorded:
            failed += 1

    if args.bank_chains:
        for number in range(BANKS):
            for chain in range(BANK_CHAINS):
                expected[number * BANK_CHAINS + chain] += bank[chain]

    chains, inputs, outputs = read_trace(args.trace)
    if sorted(expected) != list(range(chains)):
        sys.exit(f"scan_check: the netlist has {chains} chains, the record "
                 f"{sorted(expected)}")
    if max(expected.values()) + args.margin > len(inputs):
        sys.exit("scan_check: trace too short for the longest chain")

    for chain in range(chains):
        length = expected[chain]
        inverted = length % 2 == 1
        if matches(inputs, outputs, chain, length, inverted):
            print(f"SCAN chain {chain}: {length} flops, "
                  f"{'inverted' if inverted else 'true'} output, shifts correctly")
            continue
        failed += 1
        found = [f"scan_in[{source}] after {delay} {'inverted' if inv else 'true'}"
                 for source in range(chains)
                 for delay in range(len(inputs) - args.margin)
                 for inv in (False, True)
                 if matches(inputs, outputs, chain, delay, inv, source)]
        tail = "".join(line[chain] for line in outputs[-16:])
        print(f"SCAN chain {chain}: FAIL, expected {length} flops "
              f"({'inverted' if inverted else 'true'}); "
              f"shift seen: {', '.join(found) if found else 'none'}; last outputs {tail}")

    if failed:
        print(f"SCAN FAIL: {failed} faults")
        sys.exit(1)
    print(f"SCAN PASS: {chains} chains, {len(inputs)} shift cycles")


if __name__ == "__main__":
    main()
