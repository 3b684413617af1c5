#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from scan_in[i] to scan_out[i]."""

import re
import sys
from collections import defaultdict

CHAIN_COUNT = 12
BALANCE = 1.10
# buffers and inverters between two chain members: hold repair on the routed
# layout puts up to six buffers after a scan input port
SEARCH_DEPTH = 32
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDFH")
SYNC_FIRST_STAGE = re.compile(r"u_\w*sync\.stage1\b")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    masters = {}
    outputs = {}
    loads = defaultdict(list)
    for master, name, pins in INSTANCE.findall(text):
        if master == "module":
            continue
        masters[name] = master
        for pin, net in PIN.findall(pins):
            if pin in OUTPUT_PINS:
                outputs[(name, pin)] = net
            else:
                loads[net].append((name, pin))
    return masters, outputs, loads


def next_stage(net, masters, outputs, loads):
    """Scan inputs and ports that net reaches through buffers and inverters,
    each as (kind, name, inversions)."""
    found = []
    frontier = [(net, 0)]
    for _ in range(SEARCH_DEPTH):
        further = []
        for net, inversions in frontier:
            if net.startswith("scan_out["):
                found.append(("port", net, inversions))
            for name, pin in loads.get(net, []):
                master = masters[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif master.startswith(("BUF", "HB")) and pin == "A":
                    further.append((outputs.get((name, "Y"), ""), inversions))
                elif master.startswith(("INV", "CKINV")) and pin == "A":
                    further.append((outputs.get((name, "Y"), ""), inversions + 1))
        frontier = further
    return found


def trace(chain, masters, outputs, loads):
    """Flops of one chain in shift order, its inversions, and its end."""
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    while True:
        found = next_stage(net, masters, outputs, loads)
        if len(found) != 1:
            what = "ends nowhere" if not found else f"forks to {[entry[1] for entry in found]}"
            return flops, inversions, f"after {len(flops)} flops {what}"
        kind, name, buffer_inversions = found[0]
        inversions += buffer_inversions
        if kind == "port":
            return flops, inversions, name
        flops.append(name)
        inversions += 1
        net = outputs.get((name, "QN"), "")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py NETLIST.v CHAIN_TABLE")
    masters, outputs, loads = read_netlist(sys.argv[1])
    failures = []

    lengths = []
    chained = set()
    table = []
    for chain in range(CHAIN_COUNT):
        flops, inversions, end = trace(chain, masters, outputs, loads)
        print(f"chain {chain}: {len(flops)} flops, {inversions} inversions, ends at {end}")
        if end != f"scan_out[{chain}]":
            failures.append(f"chain {chain} ends at {end}, not scan_out[{chain}]")
        if flops and SYNC_FIRST_STAGE.search(flops[-1]):
            failures.append(f"chain {chain} ends on synchronizer stage {flops[-1]}")
        if chained & set(flops):
            failures.append(f"chain {chain} shares flops with another chain")
        chained |= set(flops)
        lengths.append(len(flops))
        end_bit = re.fullmatch(r"scan_out\[(\d+)\]", end)
        table.append(f"{chain} {len(flops)} {inversions % 2} {end_bit.group(1) if end_bit else -1}")

    flops = {name for name, master in masters.items() if FLOP.match(master)}
    unchained = sorted(flops - chained)
    print(f"FIGURE scan_flops {len(flops)}")
    print(f"FIGURE scan_chain_min {min(lengths)}")
    print(f"FIGURE scan_chain_max {max(lengths)}")
    if unchained:
        failures.append(f"{len(unchained)} flops on no chain, such as {unchained[0]}")
    if min(lengths) == 0 or max(lengths) > BALANCE * min(lengths):
        failures.append(f"chains of {min(lengths)} to {max(lengths)} flops differ by more than 10%")

    # one line a chain for the shift: chain, length, odd inversions, output bit
    with open(sys.argv[2], "w") as file:
        file.write("\n".join(table) + "\n")
    for failure in failures:
        print(f"scan_chains: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("scan_chains: PASS")


if __name__ == "__main__":
    main()
