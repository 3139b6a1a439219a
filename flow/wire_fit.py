#!/usr/bin/env python3
"""Wire values against extraction"""

import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]

# Layer resistance of the kit's setRC.tcl (ohm per um), which the estimate adds to the vias
KIT_RESISTANCE = [70.4175, 46.2311, 36.3251, 20.3083, 19.3005, 11.8619, 12.5311]


def fail(message):
    print(f"wire-fit: FAIL, {message}")
    sys.exit(1)


def read_def_lengths(path):
    """Wire length per routing layer (um) and via count per cut layer of each signal net."""
    print(f"wire-fit: reading routed wires of {path}")
    nets = {}
    units = None
    in_nets = False
    name = None
    layer = None
    point = None
    with open(path) as channel:
        for line in channel:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            index = 0
            if words[0] == "-":
                name = words[1].replace("\\", "")
                nets[name] = [0.0] * len(LAYERS) + [0] * len(CUTS)
                layer = None
                index = 2
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = words[index + 1]
                    point = None
                    index += 2
                    continue
                if word == "(" and layer is not None:
                    x, y = words[index + 1], words[index + 2]
                    end = words.index(")", index)
                    x = point[0] if x == "*" else float(x)
                    y = point[1] if y == "*" else float(y)
                    if point is not None and layer in LAYERS:
                        nets[name][LAYERS.index(layer)] += (abs(x - point[0]) + abs(y - point[1])) / units
                    point = (x, y)
                    index = end + 1
                    continue
                if word == "RECT":
                    index = words.index(")", index) + 1
                    continue
                match = re.fullmatch(r"VIA(\d)(\d)", word)
                if match and int(match.group(1)) <= len(CUTS):
                    nets[name][len(LAYERS) + int(match.group(1)) - 1] += 1
                index += 1
    if units is None or not nets:
        fail(f"no units or no nets in {path}")
    print(f"wire-fit: {len(nets)} nets")
    return nets


def read_spef_totals(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    print(f"wire-fit: reading parasitics of {path}")
    names = {}
    totals = {}
    section = None
    net = None
    cap_scale = None
    res_scale = None
    scales = {"PF": 1000.0, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1000.0}
    with open(path) as channel:
        for line in channel:
            if line.startswith("*C_UNIT"):
                words = line.split()
                cap_scale = float(words[1]) * scales[words[2]]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                res_scale = float(words[1]) * scales[words[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                totals[net] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    totals[net][1] += float(words[3]) * res_scale
    if cap_scale is None or res_scale is None or not totals:
        fail(f"no units or no nets in {path}")
    print(f"wire-fit: {len(totals)} nets")
    return totals


def fit(def_path, spef_path):
    lengths = read_def_lengths(def_path)
    totals = read_spef_totals(spef_path)
    names = [name for name in lengths if name in totals and sum(lengths[name][: len(LAYERS)]) > 1.0]
    if len(names) < 1000:
        fail(f"only {len(names)} nets are both routed and extracted")
    matrix = numpy.array([lengths[name] for name in names])
    caps = numpy.array([totals[name][0] for name in names])
    resistances = numpy.array([totals[name][1] for name in names])

    # Fit capacitance on layer lengths and one via term, resistance on layer lengths and vias by cut
    used = [i for i in range(len(LAYERS)) if matrix[:, i].sum() > 100.0]
    cap_columns = numpy.column_stack([matrix[:, used], matrix[:, len(LAYERS):].sum(axis=1)])
    cap_fit = numpy.linalg.lstsq(cap_columns, caps, rcond=None)[0]
    cuts = [i for i in range(len(CUTS)) if matrix[:, len(LAYERS) + i].sum() > 100]
    res_columns = numpy.column_stack([matrix[:, used], matrix[:, [len(LAYERS) + i for i in cuts]]])
    res_fit = numpy.linalg.lstsq(res_columns, resistances, rcond=None)[0]
    cap_error = numpy.abs(cap_columns @ cap_fit - caps).sum() / caps.sum()
    res_error = numpy.abs(res_columns @ res_fit - resistances).sum() / resistances.sum()

    print(f"wire-fit: {len(names)} nets, {matrix[:, :len(LAYERS)].sum():.0f} um of wire")
    print(f"{'layer':6} {'length_um':>10} {'share':>6} {'c_fF_per_um':>12} {'r_ohm_per_um':>13}")
    total = matrix[:, :len(LAYERS)].sum()
    for column, index in enumerate(used):
        print(f"{LAYERS[index]:6} {matrix[:, index].sum():10.0f} {matrix[:, index].sum() / total:6.3f} "
              f"{cap_fit[column]:12.4f} {res_fit[column]:13.2f}")
    print(f"via    {matrix[:, len(LAYERS):].sum():10.0f}        {cap_fit[-1]:12.4f}")
    for column, index in enumerate(cuts):
        print(f"{CUTS[index]:6} {matrix[:, len(LAYERS) + index].sum():10.0f} {'':6} {'':12} "
              f"{res_fit[len(used) + column]:13.2f}")
    print(f"wire-fit: mean error {100 * cap_error:.1f}% of capacitance, {100 * res_error:.1f}% of resistance")


def guides(extract_path, estimate_path, layer_dir):
    """Layer values that make the estimate on the guides meet the extraction, net by net, in the least squares."""
    extract = read_spef_totals(extract_path)
    estimate = read_spef_totals(estimate_path)
    lengths = {layer: read_spef_totals(f"{layer_dir}/{layer}_slow.spef") for layer in LAYERS[1:]}
    names = [name for name in extract if name in estimate and all(name in lengths[layer] for layer in lengths)]
    if len(names) < 1000:
        fail(f"only {len(names)} nets are in every file")
    matrix = numpy.array([[lengths[layer][name][0] for layer in lengths] for name in names])
    caps = numpy.array([extract[name][0] for name in names])
    resistances = numpy.array([extract[name][1] for name in names])
    cap_fit = numpy.linalg.lstsq(matrix, caps, rcond=None)[0]

    # Take the via resistance of the estimate off before the fit, since the layer files hold no vias
    # The unit files give 1 fF and 1 kohm per um, so the capacitance column is the length in um.
    estimated_layers = matrix @ numpy.array(KIT_RESISTANCE[1:])
    vias = numpy.array([estimate[name][1] for name in names]) - estimated_layers
    res_fit = numpy.linalg.lstsq(matrix, resistances - vias, rcond=None)[0]
    print(f"wire-fit: {len(names)} nets, {matrix.sum():.0f} um of guides")
    print(f"{'layer':6} {'guide_um':>10} {'c_fF_per_um':>12} {'r_ohm_per_um':>13}")
    for column, layer in enumerate(lengths):
        print(f"{layer:6} {matrix[:, column].sum():10.0f} {cap_fit[column]:12.4f} {res_fit[column]:13.2f}")


def compare(estimate_path, extract_path):
    """Net by net, the estimate against the extraction, over all nets or the nets of the worst paths."""
    estimate = read_spef_totals(estimate_path)
    extract = read_spef_totals(extract_path)
    names = [name for name in extract if name in estimate and extract[name][0] > 0.0]
    if len(names) < 1000:
        fail(f"only {len(names)} nets are in both files")
    for kind, column, unit in (("capacitance", 0, "fF"), ("resistance", 1, "ohm")):
        estimated = numpy.array([estimate[name][column] for name in names])
        extracted = numpy.array([extract[name][column] for name in names])
        ratio = estimated.sum() / extracted.sum()
        print(f"wire-fit: {kind} {estimated.sum():.0f} {unit} estimated, {extracted.sum():.0f} {unit} "
              f"extracted over {len(names)} nets, ratio {ratio:.3f}")
        order = numpy.argsort(-extracted)[:2000]
        print(f"wire-fit: {kind} ratio over the 2,000 largest nets "
              f"{estimated[order].sum() / extracted[order].sum():.3f}")


def ends(extract_path, *estimate_paths):
    """Slack of the 20 worst extracted ends under each estimate."""
    tables = []
    for path in (extract_path,) + estimate_paths:
        table = {}
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if len(words) != 2:
                    fail(f"line not understood in {path}: {line.strip()}")
                table[words[0]] = float(words[1])
        if not table:
            fail(f"no ends in {path}")
        tables.append(table)
    worst = sorted(tables[0], key=tables[0].get)[:20]
    print("end " + " ".join(path for path in (extract_path,) + estimate_paths))
    for end in worst:
        values = [f"{table[end]:.1f}" if end in table else "missing" for table in tables]
        print(end, " ".join(values))
    for path, table in zip(estimate_paths, tables[1:]):
        common = [end for end in tables[0] if end in table]
        differences = numpy.array([table[end] - tables[0][end] for end in worst if end in table])
        print(f"wire-fit: {path}: worst 20 differ by {differences.mean():+.1f} ps on average, "
              f"{numpy.abs(differences).max():.1f} ps at most, over {len(common)} common ends")


if __name__ == "__main__":
    commands = {"fit": fit, "guides": guides, "compare": compare, "ends": ends}
    if len(sys.argv) < 3 or sys.argv[1] not in commands:
        fail("usage: wire_fit.py fit DEF SPEF | guides EXTRACT.spef ESTIMATE.spef LAYER_DIR | "
             "compare ESTIMATE.spef EXTRACT.spef | ends EXTRACT ESTIMATE...")
    commands[sys.argv[1]](*sys.argv[2:])
