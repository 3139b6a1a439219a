#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import re
from collections import Counter

from netlist import Netlist, fail, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, in percent")
parser.add_argument("lef", nargs="+")
arguments = parser.parse_args()

print(f"slvt: reading {arguments.netlist}", flush=True)
masters = read_lef(arguments.lef)
netlist = Netlist(arguments.netlist)

# Standard cells are of class CORE, ties included; taps, fill, decap and macros are set aside
counted = Counter()
aside = Counter()
for name, (master_name, _) in netlist.instances.items():
    master = masters.get(master_name)
    if master is None:
        fail(f"slvt: FAIL, {name} is of {master_name}, which no LEF defines")
    if master.kind not in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
        aside[master.kind or "no class"] += 1
        continue
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master_name)
    if not match:
        fail(f"slvt: FAIL, no flavour in the name of {master_name} ({name})")
    counted[match.group(1)] += 1

total = sum(counted.values())
if total == 0:
    fail("slvt: FAIL, no standard cells counted")
share = 100.0 * counted["SL"] / total
print(f"slvt: {total} standard cells: {counted['L']} LVT, {counted['R']} RVT, {counted['SL']} SLVT")
print("slvt: set aside: " + (", ".join(f"{count} {kind}" for kind, count in sorted(aside.items())) or "nothing"))
verdict = "PASS" if share <= arguments.limit else "FAIL"
print(f"slvt: {verdict}, SLVT share {share:.2f}% against a limit of {arguments.limit:g}%")
if verdict != "PASS":
    raise SystemExit(1)
