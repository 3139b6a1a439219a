#!/usr/bin/env python3
# Banned cells of the kit update

import argparse
from collections import Counter

from netlist import Netlist, fail, read_lef

KINDS = ("flop", "latch", "clock_gate", "lowest_drive")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--banned", required=True, help="banned.tsv of the derived kit update")
parser.add_argument("lef", nargs="+")
arguments = parser.parse_args()

# Read the banned list
print(f"banned: reading {arguments.banned}", flush=True)
banned = {}
try:
    with open(arguments.banned) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in KINDS:
                fail(f"banned: FAIL, line {number} of {arguments.banned} is not understood: {line.strip()}")
            banned[fields[0]] = fields[1]
except OSError as error:
    fail(f"banned: FAIL, cannot read the banned list: {error}")
if not banned:
    fail(f"banned: FAIL, no banned cell in {arguments.banned}")
print(f"banned: {len(banned)} banned cells, " + ", ".join(
    f"{sum(1 for kind in banned.values() if kind == name)} {name}" for name in KINDS))

# Count the netlist's instances of banned cells, by kind and by cell
print(f"banned: reading {arguments.netlist}", flush=True)
masters = read_lef(arguments.lef)
netlist = Netlist(arguments.netlist)
by_kind = Counter()
by_cell = Counter()
for name, (master_name, _) in netlist.instances.items():
    if master_name not in masters:
        fail(f"banned: FAIL, {name} is of {master_name}, which no LEF defines")
    if master_name in banned:
        by_kind[banned[master_name]] += 1
        by_cell[master_name] += 1

total = sum(by_kind.values())
print(f"banned: {len(netlist.instances)} instances read")
print("banned: by kind: " + ", ".join(f"{by_kind[kind]} {kind}" for kind in KINDS))
for cell, count in by_cell.most_common(8):
    print(f"banned:   {cell} {count}")
if total > 0:
    print(f"banned: FAIL, {total} banned instances")
    raise SystemExit(1)
print("banned: PASS, no banned instance")
