#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py : chain list against netlist, and shift results
# ============================================================================

import argparse
import re
import sys

CHAINS = 16


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

# Each line holds a chain's number, its flop count and its flops from
# scan_in to scan_out. Every listed flop must be a scan flop of the netlist,
# and every scan flop of the netlist must be listed once.
def lengths(args):
    chains = {}
    for number, line in enumerate(read_lines(args.chains), 1):
        words = line.split()
        if not words:
            continue
        if len(words) < 3 or not words[0].isdigit() or not words[1].isdigit():
            fail(f"{args.chains}:{number}: unparsed line")
        chain, count, flops = int(words[0]), int(words[1]), [unescape(word) for word in words[2:]]
        if count != len(flops):
            fail(f"chain {chain} announces {count} flops and lists {len(flops)}")
        if chain in chains:
            fail(f"chain {chain} is listed twice")
        chains[chain] = flops
    if sorted(chains) != list(range(CHAINS)):
        fail(f"chains {sorted(chains)} listed, 0 to {CHAINS - 1} expected")

    netlist = set()
    instance = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\(")
    for line in read_lines(args.netlist):
        match = instance.match(line)
        if match:
            name = match.group(2)
            netlist.add(name[1:] if name.startswith("\\") else name)
    if not netlist:
        fail(f"no scan flop found in {args.netlist}")

    listed = [flop for flops in chains.values() for flop in flops]
    missing = [flop for flop in listed if flop not in netlist]
    if missing:
        fail(f"{len(missing)} listed flops are not scan flops of the netlist, first {missing[0]}")
    if len(set(listed)) != len(listed):
        fail("a flop is listed more than once")
    if len(listed) != len(netlist):
        fail(f"{len(netlist)} scan flops in the netlist, {len(listed)} on chains")
    print(" ".join(f"+length{chain}={len(chains[chain])}" for chain in range(CHAINS)))


# ----------------------------------------------------------------------------
# Shift results
# ----------------------------------------------------------------------------

def report(args):
    lines = read_lines(args.log)
    chain_pattern = re.compile(r"SCAN chain (\d+) length (\d+) compared (\d+) mismatches (\d+)$")
    results = {}
    figure = None
    done = False
    for line in lines:
        if line.startswith("SCAN chain "):
            match = chain_pattern.match(line)
            if not match:
                fail(f"unparsed line: {line}")
            chain, length, compared, mismatches = map(int, match.groups())
            results[chain] = (length, compared, mismatches)
            print(line)
        elif line.startswith("SCAN mismatch") or line.startswith("SCAN FAIL"):
            print(line)
        elif line.startswith("FIGURE scan_chains_failed "):
            figure = int(line.split()[2])
        elif line == "SCAN DONE":
            done = True
        elif line.startswith("SCAN"):
            fail(f"unparsed line: {line}")

    if figure is not None:
        print(f"FIGURE scan_chains_failed {figure}")
    if args.status != 0:
        fail(f"the simulation exited with status {args.status}")
    if not done or figure is None or sorted(results) != list(range(CHAINS)):
        fail("the bench report is incomplete")
    bad = [chain for chain, (length, compared, mismatches) in results.items()
           if mismatches or compared < length or length == 0]
    if bad or figure:
        fail(f"chains {bad} do not shift")
    flops = sum(length for length, _, _ in results.values())
    print(f"PASS scan_shift {CHAINS} chains, {flops} flops, every chain shifts at 40 ns")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chain_list = commands.add_parser("lengths")
    chain_list.add_argument("chains")
    chain_list.add_argument("netlist")
    results = commands.add_parser("report")
    results.add_argument("log")
    results.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    if args.command == "lengths":
        lengths(args)
    else:
        report(args)


if __name__ == "__main__":
    main()
