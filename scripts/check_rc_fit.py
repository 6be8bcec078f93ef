#!/usr/bin/env python3
"""Layer RC fitted to extraction"""

import argparse
import os
import re
import subprocess
import sys

import numpy

NAME = "check_rc_fit"
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def def_lengths(path):
    """Wire length per layer of every routed signal net in a DEF, in um"""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not nets:
        fail(f"{path}: no units or NETS section")
    scale = float(units.group(1))
    lengths = {}
    for statement in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or "ROUTED" not in statement or "USE SIGNAL" not in statement and "USE CLOCK" not in statement:
            continue
        net = unescape(head.group(1))
        per_layer = lengths.setdefault(net, {})
        connections = re.split(r"\+\s*(?:ROUTED|USE)\b", statement)[0]
        per_layer["pins"] = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections))
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            layer = segment.split()[0]
            vias = re.findall(r"\)\s*([A-Za-z]\w*)", segment)
            per_layer["via"] = per_layer.get("via", 0.0) + len(vias)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            last = None
            for x, y in points:
                if last is not None:
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    per_layer[layer] = per_layer.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / scale
                else:
                    x, y = float(x), float(y)
                last = (x, y)
    return lengths


def global_route_lengths(path):
    """Global-route length of every net on each layer, in um, from the wire capacitance at 1 fF/um"""
    lengths = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[0] != "net" or not set(header[1:]) <= set(LAYERS):
            fail(f"{path}: unparsed header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line")
            if "nan" in fields[1:]:
                continue
            lengths[unescape(fields[0])] = {layer: float(value) / 1e-15 for layer, value in zip(header[1:], fields[1:])}
    if not lengths:
        fail(f"{path}: no nets")
    return lengths


def spef_totals(path):
    """Total capacitance (fF) and the sum of resistances (ohm) of every net in a SPEF"""
    names = {}
    caps = {}
    resistances = {}
    c_scale = 1.0
    r_scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                c_scale = float(fields[1]) * {"FF": 1.0, "PF": 1e3}[fields[2].upper()]
            elif key == "*R_UNIT":
                r_scale = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2].upper()]
            elif key.startswith("*") and key[1:].isdigit() and section == "names":
                names[key] = unescape(fields[1])
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                net = names.get(fields[1], unescape(fields[1]))
                caps[net] = float(fields[2]) * c_scale
                resistances[net] = 0.0
                section = None
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                section = None
            elif section == "res" and len(fields) >= 4:
                resistances[net] += float(fields[3]) * r_scale
    if not caps:
        fail(f"{path}: no *D_NET found")
    return caps, resistances


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer RC to extraction and write set_layer_rc lines")
    parser.add_argument("database", help="routed database")
    parser.add_argument("spef", help="its extracted SPEF")
    parser.add_argument("--base", default="build/tech/layer_rc.tcl", help="layer RC that the fit replaces")
    parser.add_argument("--out", default="build/checks/layer_rc_fitted.tcl")
    parser.add_argument("--min-nets", type=int, default=1000, help="fewest nets that a fit may rest on")
    parser.add_argument("--lengths", default="",
                        help="global-route length of each net per layer (scripts/rc_fit_lengths.tcl), for the capacitance")
    parser.add_argument("--run", default="", help="name of the run whose extraction this is, for the header")
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    for path in (args.database, args.spef, args.base):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    # DEF of the routed database
    work = "build/checks/rc_fit"
    os.makedirs(work, exist_ok=True)
    definition = os.path.join(work, "rc_fit.def")
    script = os.path.join(work, "rc_fit_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{args.database}}}\nwrite_def {{{definition}}}\n")
    say(f"writing the DEF of {args.database}")
    if subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                      stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode != 0:
        fail("write_def failed")

    lengths = def_lengths(definition)
    caps, resistances = spef_totals(args.spef)
    nets = sorted(net for net in lengths if net in caps and sum(lengths[net].get(layer, 0.0) for layer in LAYERS) > 1.0)
    estimated = {}
    if args.lengths:
        estimated = global_route_lengths(args.lengths)
        nets = [net for net in nets if net in estimated]
    if len(nets) < args.min_nets:
        fail(f"only {len(nets)} routed nets found in both the DEF and the SPEF")
    say(f"{len(nets)} routed nets in both")

    # Least squares per layer over all nets: capacitance in fF/um, resistance in kohm/um as the flow's units. The
    # resistance fit takes the via count as one more column, so that vias on short nets don't load the layers.
    matrix = numpy.array([[lengths[net].get(layer, 0.0) for layer in LAYERS] for net in nets])
    vias = numpy.array([[lengths[net].get("via", 0.0)] for net in nets])
    used = [i for i, layer in enumerate(LAYERS) if matrix[:, i].sum() > 0.01 * matrix.sum()]
    # The estimate multiplies each layer's figure by the global route's length, not the detailed route's. Where
    # global-route lengths are given, the capacitance is fitted on them, and each layer's resistance, fitted on the
    # detailed route's lengths, is scaled by the ratio of the two lengths on that layer.
    estimate_matrix = matrix
    if estimated:
        estimate_matrix = numpy.array([[estimated[net].get(layer, 0.0) for layer in LAYERS] for net in nets])
        for index in used:
            say(f"{LAYERS[index]}: detailed route {matrix[:, index].sum():.0f} um, "
                f"global route {estimate_matrix[:, index].sum():.0f} um")
    # The estimate runs a wire on M2 from every pin to the centre of its global-route cell, and a detailed route
    # reaches most pins by a via, so short nets came out up to a quarter heavy. The capacitance is therefore fitted
    # with the pin count as one more column, and that per-pin figure, which the estimate cannot hold, is folded into
    # M2 at the ratio of pins to M2 global-route length over all nets.
    pins = numpy.array([[lengths[net]["pins"]] for net in nets], dtype=float)
    capacitance_columns = estimate_matrix[:, used]
    if estimated:
        capacitance_columns = numpy.hstack([capacitance_columns, pins])
    fitted = {}
    detailed = {}
    for kind, columns, values in (("capacitance", capacitance_columns, [caps[net] for net in nets]),
                                  ("resistance", numpy.hstack([matrix[:, used], vias]),
                                   [resistances[net] / 1000.0 for net in nets])):
        solution, _, _, _ = numpy.linalg.lstsq(columns, numpy.array(values), rcond=None)
        for index, value in zip(used, solution):
            if value <= 0:
                fail(f"{kind} of {LAYERS[index]} fitted to {value:.4g}")
            if kind == "resistance":
                detailed.setdefault(LAYERS[index], value)
            if kind == "resistance" and estimated:
                value *= matrix[:, index].sum() / estimate_matrix[:, index].sum()
            fitted.setdefault(LAYERS[index], {})[kind] = value
        residual = numpy.array(values) - columns @ solution
        say(f"{kind}: relative residual {numpy.linalg.norm(residual) / numpy.linalg.norm(values):.3f}")
        # the residual of the nets that run mostly on one layer tells where a layer's figure fits poorly
        totals = columns[:, :len(used)].sum(axis=1)
        for position, index in enumerate(used):
            mostly = columns[:, position] > 0.8 * totals
            if mostly.sum() >= 20:
                part = numpy.array(values)[mostly]
                say(f"  {kind} {LAYERS[index]}: {mostly.sum()} nets mostly on it, relative residual "
                    f"{numpy.linalg.norm(residual[mostly]) / numpy.linalg.norm(part):.3f}, estimate/extracted "
                    f"{(part - residual[mostly]).sum() / part.sum():.3f}")
        if kind == "resistance":
            say(f"mean via resistance {1000.0 * solution[-1]:.2f} ohm")
        if kind == "capacitance" and estimated:
            if "M2" not in fitted:
                fail("no M2 capacitance to fold the per-pin figure into")
            fold = solution[-1] * pins.sum() / estimate_matrix[:, LAYERS.index("M2")].sum()
            say(f"capacitance per pin {solution[-1]:.4f} fF, M2 {fitted['M2']['capacitance']:.4f} -> "
                f"{fitted['M2']['capacitance'] + fold:.4f} fF/um with it folded in")
            fitted["M2"]["capacitance"] += fold
            if fitted["M2"]["capacitance"] <= 0:
                fail(f"M2 capacitance folded to {fitted['M2']['capacitance']:.4g}")

    # Keep the base lines of layers not fitted and replace the others. The placement estimate multiplies a Steiner
    # length, close to the detailed route's, so its signal wire takes the extracted capacitance and the fitted
    # resistance per um of detailed route; the clock wire takes the fitted M5, the tree's layer.
    routed = {layer: matrix[:, LAYERS.index(layer)].sum() for layer in fitted}
    average = {"capacitance": sum(caps[net] for net in nets) / matrix[:, used].sum(),
               "resistance": sum(detailed[layer] * routed[layer] for layer in fitted) / sum(routed.values())}
    source = f"the extraction of run {args.run}" if args.run else f"{args.spef}"
    lines = [f"# Layer RC fitted to {source} ({len(nets)} routed nets): least squares of each net's",
             "# capacitance on its length per layer " + ("in a global route of the routed database (the lengths that"
             if estimated else "in the detailed route (the DEF)."),
             *(["# the estimate multiplies) with the pin count as one more column, folded into M2, and of its",
                "# resistance on the detailed route's lengths, vias as one more column, scaled on each layer by the",
                "# detailed over the global route's length."] if estimated else []),
             "# Generated by scripts/check_rc_fit.py (make own-rc-fit); the unfitted lines are the platform's."]
    for line in open(args.base):
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        wire = re.match(r"set_wire_rc -(signal|clock) ", line)
        if match and match.group(1) in fitted:
            layer = match.group(1)
            values = fitted[layer]
            say(f"{layer}: resistance {float(match.group(2)):.4g} -> {values['resistance']:.4g} kohm/um, "
                f"capacitance {float(match.group(3)):.4g} -> {values['capacitance']:.4g} fF/um")
            lines.append(f"set_layer_rc -layer {layer} -resistance {values['resistance']:.5E} "
                         f"-capacitance {values['capacitance']:.5E}")
        elif wire and wire.group(1) == "signal":
            lines.append(f"set_wire_rc -signal -resistance {average['resistance']:.5E} "
                         f"-capacitance {average['capacitance']:.5E}")
        elif wire and "M5" in fitted:
            lines.append(f"set_wire_rc -clock -resistance {fitted['M5']['resistance']:.5E} "
                         f"-capacitance {fitted['M5']['capacitance']:.5E}")
        elif not line.startswith("#"):
            lines.append(line.rstrip("\n"))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"PASS wrote {args.out} for {len(fitted)} layers")


if __name__ == "__main__":
    main()
