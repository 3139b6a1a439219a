#!/usr/bin/env python3
# Scan chains traced through the netlist

import argparse
import re

from netlist import Netlist, fail, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", required=True, help="chain list written by the stitching step")
parser.add_argument("--chains", type=int, required=True, help="chain count of the flow settings")
parser.add_argument("--package", required=True, help="SystemVerilog package of lengths and polarities to write")
parser.add_argument("lef", nargs="+")
arguments = parser.parse_args()

print(f"scan chains: reading {arguments.netlist}", flush=True)
masters = read_lef(arguments.lef)
netlist = Netlist(arguments.netlist)
netlist.index(masters)
print(f"scan chains: {len(netlist.instances)} instances read", flush=True)


def is_scan_flop(master):
    return "SI" in masters[master].pins and "SE" in masters[master].pins


def next_stage(net, parity):
    """Follow a net through buffers and inverters to scan inputs and scan outputs."""
    found = []
    frontier = [(net, parity, 0)]
    seen = set()
    while frontier:
        net, parity, hops = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, parity, hops))
        for name, pin in netlist.loads.get(net, []):
            if name == "assign":
                frontier.append((pin, parity, hops))
                continue
            master, pins = netlist.instances[name]
            if pin == "SI" and is_scan_flop(master):
                found.append(("flop", name, parity, hops))
            elif pin == "A" and re.match(r"(BUF|HB)", master) and "Y" in pins:
                frontier.append((pins["Y"], parity, hops + 1))
            elif pin == "A" and re.match(r"(INV|CKINVDC)", master) and "Y" in pins:
                frontier.append((pins["Y"], parity ^ 1, hops + 1))
    return found


# Read the chain list that the stitching step wrote
listed = {}
try:
    with open(arguments.report) as handle:
        for line in handle:
            match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s+(.*)$", line.strip())
            if not match:
                fail(f"scan chains: unread line in {arguments.report}: {line[:80]}")
            names = [a or b for a, b in re.findall(r"\{([^}]*)\}|(\S+)", match.group(4))]
            if len(names) != int(match.group(3)):
                fail(f"scan chains: chain {match.group(1)} lists {len(names)} flops, not {match.group(3)}")
            listed[int(match.group(1))] = (match.group(2), names)
except OSError as error:
    fail(f"scan chains: {error}")

# Check the chain count against the settings and the ports
scan_inputs = sorted(port for port in netlist.ports if port.startswith("scan_in["))
if len(listed) != arguments.chains or len(scan_inputs) != arguments.chains:
    fail(f"scan chains: {arguments.chains} chains set, {len(listed)} listed, {len(scan_inputs)} scan inputs")

# Trace each chain from its scan input to its scan output
lengths = []
polarities = []
faults = 0
on_chain = set()
for chain in range(arguments.chains):
    domain, names = listed[chain]
    traced = []
    net, parity = f"scan_in[{chain}]", 0
    inserted = 0
    end = None
    while end is None:
        found = next_stage(net, parity)
        where = traced[-1] if traced else f"scan_in[{chain}]"
        if len(found) != 1:
            targets = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
            print(f"scan chains: chain {chain} FAIL after {where}: reaches {targets}")
            break
        kind, name, parity, hops = found[0]
        inserted += hops
        if kind == "port":
            end = name
            break
        if name in on_chain:
            print(f"scan chains: chain {chain} FAIL: {name} is reached twice")
            break
        on_chain.add(name)
        traced.append(name)
        master, pins = netlist.instances[name]
        if "QN" in pins:
            net, parity = pins["QN"], parity ^ 1
        else:
            net = pins.get("Q")
        if net is None:
            print(f"scan chains: chain {chain} FAIL: the output of {name} is open")
            break
    if end != f"scan_out[{chain}]":
        print(f"scan chains: chain {chain} FAIL: ends at {end}")
        faults += 1
        lengths.append(0)
        polarities.append(0)
        continue

    # Compare the traced order with the listed one
    if traced != names:
        first = next((index for index, (a, b) in enumerate(zip(traced, names)) if a != b), min(len(traced), len(names)))
        print(f"scan chains: chain {chain} FAIL: traced order leaves the list at flop {first} "
              f"({traced[first] if first < len(traced) else 'end'} against {names[first] if first < len(names) else 'end'})")
        faults += 1
    sense = "inverting" if parity else "non-inverting"
    print(f"scan chains: chain {chain:2d} on {domain:8s} {len(traced):5d} flops, {inserted} buffers or inverters, {sense}")
    lengths.append(len(traced))
    polarities.append(parity)

# Every scan flop must sit on a chain
scan_flops = {name for name, (master, _) in netlist.instances.items() if master in masters and is_scan_flop(master)}
off_chain = sorted(scan_flops - on_chain)
print(f"scan chains: {len(on_chain)} of {len(scan_flops)} scan flops on chains")
if off_chain:
    print(f"scan chains: FAIL: {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    faults += 1

with open(arguments.package, "w") as handle:
    handle.write("package scan_chains_pkg;\n")
    handle.write(f"  localparam int CHAIN_COUNT = {arguments.chains};\n")
    handle.write(f"  localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
    handle.write(f"  localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, polarities))}}};\n")
    handle.write("endpackage\n")

if faults:
    fail(f"scan chains: FAIL, {faults} faults")
print(f"scan chains: PASS, {arguments.chains} chains traced as listed")
