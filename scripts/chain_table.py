#!/usr/bin/env python3
"""Prints the scan-chain table of the integration notes from a run's layout facts and chain order."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts", help="layout facts written after the scan stitch (global_place.facts)")
    parser.add_argument("chains", help="chain order from the flow (scan_chains.txt)")
    arguments = parser.parse_args()

    lengths = {}
    latches = {}
    pins = {}
    for line in Path(arguments.facts).read_text().splitlines():
        key, *values = line.split()
        if key == "chain":
            lengths[int(values[0])] = int(values[1])
            latches[int(values[0])] = int(values[2])
        elif key == "pin" and values[0].startswith(("scan_in[", "scan_out[")):
            pins[values[0]] = float(values[2])

    # lockup positions, as the count of flops ahead of each latch
    order = {}
    for line in Path(arguments.chains).read_text().splitlines():
        chain, name = line.split()
        order.setdefault(int(chain), []).append(name)

    problems = []
    if not lengths:
        problems.append("no chain lines in the facts")
    rows = []
    notes = []
    for chain in sorted(lengths):
        names = order.get(chain, [])
        flops = [name for name in names if not name.startswith("scan_lockup_")]
        if len(flops) != lengths[chain]:
            problems.append(f"chain {chain}: {len(flops)} flops in the order, {lengths[chain]} in the facts")
        ahead = [sum(not other.startswith("scan_lockup_") for other in names[:index])
                 for index, name in enumerate(names) if name.startswith("scan_lockup_")]
        if len(ahead) != latches[chain]:
            problems.append(f"chain {chain}: {len(ahead)} lockups in the order, {latches[chain]} in the facts")
        for scan_pin in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if scan_pin not in pins:
                problems.append(f"no position for {scan_pin}")
        rows.append((str(chain), f"{pins.get(f'scan_in[{chain}]', 0.0):.2f}",
                     f"{pins.get(f'scan_out[{chain}]', 0.0):.2f}", str(lengths[chain]), str(latches[chain])))
        if ahead:
            notes.append(f"chain {chain}: lockup latches after flops {', '.join(map(str, ahead))}")

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    header = ("chain", "scan_in x", "scan_out x", "flops", "latches")
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    for note in notes:
        print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
