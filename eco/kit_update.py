#!/usr/bin/env python3
"""Kit update views"""

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

CAPACITANCE_FACTORS = {1: 1.08, 2: 1.08, 3: 1.08, 4: 1.08, 5: 1.05, 6: 1.05, 7: 1.05}

# Wire values that are not given per layer cannot tell which layer a wire takes, so they get the larger factor
MIXED_WIRE_FACTOR = max(CAPACITANCE_FACTORS.values())

CELL_NAME = re.compile(r"^(?P<base>.+?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<flavour>[A-Z]+)$")
FLAVOUR_NAME = re.compile(r"_ASAP7_75t_([A-Z]+)$")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_cells(path):
    """Cells of one Liberty file with their kind: flop, latch, clock_gate, logic or physical."""
    cells = {}
    name = None
    with open_text(path) as lines:
        for line in lines:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
            if match:
                name = match.group(1)
                cells[name] = "physical"
                continue
            if name is None:
                continue
            if re.match(r"(ff|ff_bank)\s*\(", text):
                cells[name] = "flop"
            elif re.match(r"(latch|latch_bank)\s*\(", text) and cells[name] != "flop":
                cells[name] = "latch"
            elif text.startswith("clock_gating_integrated_cell"):
                cells[name] = "clock_gate"
            elif text.startswith("function") and cells[name] == "physical":
                cells[name] = "logic"
    return cells


def drive_value(drive):
    whole, _, fraction = drive.partition("p")
    return float(f"{whole or 0}.{fraction or 0}")


def liberty_files(kit, corner):
    files = sorted((kit / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{corner}_nldm_*.lib*"))
    if not files:
        sys.exit(f"kit_update: no Liberty files for corner {corner} under {kit}")
    return files


def banned_cells(kit, corner):
    """Banned cells, each with its kind and the cells that may replace it, nearest first."""
    cells = {}
    for path in liberty_files(kit, corner):
        found = read_cells(path)
        print(f"kit_update: {path.name}: {len(found)} cells")
        cells.update(found)

    banned = {}

    # Ban SLVT flip-flops, latches and latch-based clock gates; the same cell in LVT, then RVT, replaces each
    for name, kind in sorted(cells.items()):
        if kind in ("flop", "latch", "clock_gate") and name.endswith("_ASAP7_75t_SL"):
            stem = name[: -len("SL")]
            banned[name] = (kind, [stem + flavour for flavour in ("L", "R") if stem + flavour in cells])

    # Group logic by function and flavour, and ban the lowest drive where a function has more than one
    groups = {}
    unparsed = []
    for name, kind in cells.items():
        if kind != "logic":
            continue
        match = CELL_NAME.match(name)
        if not match:
            unparsed.append(name)
            continue
        key = (match.group("base"), match.group("flavour"))
        groups.setdefault(key, []).append((drive_value(match.group("drive")), match.group("variant"), name))
    for (base, flavour), members in sorted(groups.items()):
        if len(members) < 2:
            continue
        members.sort()
        lowest = members[0][0]
        for drive, variant, name in members:
            if drive == lowest:
                banned[name] = ("lowest_drive", [other for value, _, other in members if value > lowest])

    if unparsed:
        print(f"kit_update: {len(unparsed)} logic cells without a drive suffix, never banned: {' '.join(sorted(unparsed)[:8])}")
    return cells, banned


def scale_rc_script(source, target):
    """Copy the layer RC script with every wire capacitance scaled."""
    scaled = 0
    with open(source) as lines, open(target, "w") as out:
        out.write(f"# Layer RC after the kit update, from {source}\n")
        for line in lines:
            words = line.split()
            if words and words[0] in ("set_layer_rc", "set_wire_rc") and "-capacitance" in words:
                if words[0] == "set_layer_rc":
                    if "-layer" not in words:
                        sys.exit(f"kit_update: capacitance on a line without a layer: {line.strip()}")
                    layer = words[words.index("-layer") + 1]
                    level = int(re.fullmatch(r"M(\d+)", layer).group(1))
                    factor = CAPACITANCE_FACTORS.get(level, 1.0)
                else:
                    factor = MIXED_WIRE_FACTOR
                position = words.index("-capacitance") + 1
                words[position] = f"{float(words[position]) * factor:.5E}"
                line = " ".join(words) + "\n"
                scaled += 1
            out.write(line)
    print(f"kit_update: {target.name}: {scaled} capacitance values scaled")
    if scaled == 0:
        sys.exit("kit_update: no capacitance found in the layer RC script")


def scale_rules(source, target):
    """Copy the extraction rules with the coupling and fringe capacitance of M1 to M7 scaled.

    Rows of a capacitance table are spacing, coupling, fringe and resistance. Rows of a RESOVER table hold widths,
    spacings and resistance only, so those tables are copied as they are.
    """
    level = None
    resistance_only = False
    in_table = False
    counts = {}
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            words = line.split()
            if words[:1] == ["Metal"]:
                level = int(words[1])
                resistance_only = words[2] == "RESOVER"
            elif words[:2] == ["DIST", "count"]:
                in_table = True
            elif words[:2] == ["END", "DIST"]:
                in_table = False
            elif in_table and len(words) == 4 and not resistance_only and level in CAPACITANCE_FACTORS:
                factor = CAPACITANCE_FACTORS[level]
                for column in (1, 2):
                    value = float(words[column])
                    if value != 0.0:
                        words[column] = f"{value * factor:g}"
                        counts[level] = counts.get(level, 0) + 1
                line = " ".join(words) + "\n"
            out.write(line)
    for level in sorted(CAPACITANCE_FACTORS):
        print(f"kit_update: {target.name}: M{level} {counts.get(level, 0)} capacitance entries times {CAPACITANCE_FACTORS[level]}")
        if counts.get(level, 0) == 0:
            sys.exit(f"kit_update: no capacitance entry found for M{level}")


def kit_liberty(corner):
    """Liberty files that the flow reads at a corner, from the flow's own list."""
    lister = Path(__file__).resolve().parent.parent / "flow" / "kit_list.tcl"
    listed = subprocess.run(["tclsh", str(lister), "liberty", corner], capture_output=True, text=True)
    if listed.returncode != 0 or not listed.stdout.split():
        sys.exit(f"kit_update: no Liberty list for corner {corner}: {listed.stderr.strip()}")
    return [Path(name) for name in listed.stdout.split()]


def write_liberty_views(banned, corners, target_dir):
    """Copy the flow's standard cell Liberty of each corner with every banned cell marked dont_use."""
    target_dir.mkdir(parents=True, exist_ok=True)
    for corner in corners:
        marked = 0
        for source in kit_liberty(corner):
            if not source.name.startswith("asap7sc7p5t_"):
                continue
            target = target_dir / source.name
            writer = gzip.open(target, "wt", compresslevel=1) if target.suffix == ".gz" else open(target, "w")
            with open_text(source) as lines, writer as out:
                for line in lines:
                    out.write(line)
                    match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                    if match and match.group(1) in banned:
                        out.write("    dont_use : true;\n")
                        marked += 1
        print(f"kit_update: {corner} Liberty views: {marked} banned cells marked dont_use")
        if marked == 0:
            sys.exit(f"kit_update: no banned cell found in the {corner} Liberty")


def main():
    parser = argparse.ArgumentParser(description="Derive the kit update's views from the installed kit")
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--views", default="SS,TT,FF", help="corners whose Liberty views are written")
    args = parser.parse_args()
    args.out_dir.mkdir(parents=True, exist_ok=True)

    # Banned cells
    cells, banned = banned_cells(args.kit, args.corner)
    counts = {}
    for name, (kind, _) in banned.items():
        flavour = FLAVOUR_NAME.search(name).group(1)
        counts[(kind, flavour)] = counts.get((kind, flavour), 0) + 1
    with open(args.out_dir / "banned.txt", "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(banned)))
    with open(args.out_dir / "banned.tsv", "w") as out:
        for name in sorted(banned):
            kind, replacements = banned[name]
            out.write(f"{name}\t{kind}\t{' '.join(replacements)}\n")
    with open(args.out_dir / "banned_counts.rpt", "w") as out:
        for (kind, flavour), count in sorted(counts.items()):
            line = f"banned {kind:12s} {flavour:5s} {count:4d}"
            print(f"kit_update: {line}")
            out.write(line + "\n")
        total = f"banned total {len(banned)} of {len(cells)} cells"
        print(f"kit_update: {total}")
        out.write(total + "\n")
    stranded = [name for name, (_, replacements) in banned.items() if not replacements]
    if stranded:
        sys.exit(f"kit_update: no replacement for {' '.join(sorted(stranded))}")

    # Layer RC and extraction rules
    scale_rc_script(args.kit / "setRC.tcl", args.out_dir / "setRC.tcl")
    scale_rules(args.kit / "rcx_patterns.rules", args.out_dir / "rcx_patterns.rules")

    # Liberty views with the banned cells barred
    write_liberty_views(banned, args.views.split(","), args.out_dir / "lib")


if __name__ == "__main__":
    main()
