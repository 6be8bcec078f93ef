#!/usr/bin/env python3
"""Error of the global-route estimate against extraction, stage by stage along the correlation paths, by net class.

Reads two stage tables written by scripts/correlation_nets.tcl on the same path table, one under the estimate and
one under the extraction, and the final DEF for each net's routed length. A stage is a driver pin on a path: the
driving cell's delay and its net's delay to the next cell. Stages are paired by path and driver pin; a stage found
under one parasitic set and not the other (the path took another branch) is counted and left out of the classes.
usage: scripts/correlation_classes.py ESTIMATE.tsv EXTRACTED.tsv FINAL.def [--over PATHS] [--paths TABLE]
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_rc_fit import def_lengths  # noqa: E402

NAME = "correlation_classes"
COLUMNS = ["path", "endpoint", "driver", "net", "master", "loads", "wire_ff", "delay_ps"]


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_stages(path):
    """Stages of a table, keyed by path index and driver pin"""
    stages = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            row = dict(zip(COLUMNS, fields))
            try:
                row["path"] = int(row["path"])
                row["loads"] = int(row["loads"])
                row["wire_ff"] = float(row["wire_ff"])
                row["delay_ps"] = float(row["delay_ps"])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            stages[(row["path"], row["driver"])] = row
    if not stages:
        fail(f"{path}: no stages")
    return stages


def drive_value(master):
    """Drive strength of a standard cell from its name (x1, x1p5, xp33 ...), or None"""
    found = re.search(r"x(p?)(\d+)(?:p(\d+))?f?$", master.split("_")[0])
    if master == "port" or not found:
        return None
    if found.group(1):
        return float("0." + found.group(2))
    return float(found.group(2) + ("." + found.group(3) if found.group(3) else ""))


def drive(master):
    """Drive class of a driver, or its kind where it has no drive in its name"""
    if master == "port":
        return "port"
    value = drive_value(master)
    if value is None:
        return "other"
    if value <= 1:
        return "x1 and under"
    if value <= 2:
        return "x2"
    if value <= 4:
        return "x3 to x4"
    return "x5 and over"


def wire_per_drive_class(pair):
    value = drive_value(pair["master"])
    if value is None:
        return "no drive"
    ratio = pair["wire_estimate"] / value
    for top, label in ((1.5, "under 1.5 fF"), (3, "1.5 to 3 fF"), (6, "3 to 6 fF")):
        if ratio < top:
            return label
    return "6 fF and over"


def load_class(loads):
    for top, label in ((1, "1"), (4, "2 to 4"), (8, "5 to 8"), (16, "9 to 16"), (24, "17 to 24")):
        if loads <= top:
            return label
    return "over 24"


def length_class(length):
    for top, label in ((5, "under 5 um"), (10, "5 to 10 um"), (20, "10 to 20 um"), (50, "20 to 50 um")):
        if length < top:
            return label
    return "50 um and over"


ORDER = {
    "loads": ["1", "2 to 4", "5 to 8", "9 to 16", "17 to 24", "over 24"],
    "driver": ["x1 and under", "x2", "x3 to x4", "x5 and over", "port", "other"],
    "length": ["under 5 um", "5 to 10 um", "10 to 20 um", "20 to 50 um", "50 um and over"],
    "wire a unit of drive": ["under 1.5 fF", "1.5 to 3 fF", "3 to 6 fF", "6 fF and over", "no drive"],
}


def table(title, pairs, key):
    """One RST table: per class, stages, mean delays, mean error in ps and in percent of the extracted delay"""
    groups = {}
    for pair in pairs:
        groups.setdefault(key(pair), []).append(pair)
    rows = []
    for label in ORDER[title]:
        group = groups.get(label, [])
        if not group:
            continue
        estimate = sum(p["estimate"] for p in group) / len(group)
        extracted = sum(p["extracted"] for p in group) / len(group)
        wire_estimate = sum(p["wire_estimate"] for p in group) / len(group)
        wire_extracted = sum(p["wire_extracted"] for p in group) / len(group)
        errors = [p["estimate"] - p["extracted"] for p in group]
        rows.append([label, f"{len(group):,}", f"{estimate:.1f}", f"{extracted:.1f}", f"{estimate - extracted:+.2f}",
                     f"{100.0 * (estimate - extracted) / extracted:+.1f}%" if extracted else "n/a",
                     f"{min(errors):+.1f} / {max(errors):+.1f}", f"{wire_estimate:.2f} / {wire_extracted:.2f}"])
    heads = [f"{title}", "stages", "estimate ps", "extracted ps", "error ps", "error", "least / most ps",
             "wire fF, est. / extr."]
    widths = [max(len(str(row[i])) for row in rows + [heads]) for i in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("deffile")
    parser.add_argument("--over", default="", help="endpoints whose paths are listed net by net, comma separated")
    args = parser.parse_args()
    for path in (args.estimate, args.extracted, args.deffile):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    estimate = read_stages(args.estimate)
    extracted = read_stages(args.extracted)
    lengths = def_lengths(args.deffile)
    pairs = []
    unpaired = 0
    for key, row in estimate.items():
        other = extracted.get(key)
        if other is None:
            unpaired += 1
            continue
        layers = lengths.get(row["net"].replace("\\", ""), {})
        length = sum(value for layer, value in layers.items() if layer.startswith("M"))
        pairs.append({"path": row["path"], "endpoint": row["endpoint"], "driver": row["driver"], "net": row["net"],
                      "master": row["master"], "loads": row["loads"], "length": length,
                      "estimate": row["delay_ps"], "extracted": other["delay_ps"],
                      "wire_estimate": row["wire_ff"], "wire_extracted": other["wire_ff"]})
    unpaired += sum(1 for key in extracted if key not in estimate)
    paths = len({p["path"] for p in pairs})
    say(f"{len(pairs)} stages paired on {paths} paths, {unpaired} found under one parasitic set only")
    print()
    print(table("loads", pairs, lambda p: load_class(p["loads"])))
    print()
    print(table("driver", pairs, lambda p: drive(p["master"])))
    print()
    print(table("length", pairs, lambda p: length_class(p["length"])))
    print()
    print(table("wire a unit of drive", pairs, wire_per_drive_class))
    for name in [n for n in args.over.split(",") if n]:
        chosen = [p for p in pairs if p["endpoint"] == name]
        if not chosen:
            fail(f"no stages end at {name}")
        print()
        say(f"path to {name}, net by net (delay ps estimate / extracted, wire fF estimate / extracted)")
        for p in chosen:
            print(f"  {p['master']:<28} {p['loads']:>3} loads {p['length']:7.1f} um  "
                  f"{p['estimate']:7.2f} / {p['extracted']:7.2f} ps  {p['estimate'] - p['extracted']:+6.2f}  "
                  f"{p['wire_estimate']:6.2f} / {p['wire_extracted']:6.2f} fF  {p['net']}")
        total_e = sum(p["estimate"] for p in chosen)
        total_x = sum(p["extracted"] for p in chosen)
        say(f"  sum {total_e:.1f} / {total_x:.1f} ps, {100.0 * (total_e - total_x) / total_x:+.2f}%")


if __name__ == "__main__":
    main()
