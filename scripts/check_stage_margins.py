#!/usr/bin/env python3
"""Setup slack lost from each stage to the extracted final layout"""

import argparse
import math
import os
import re
import subprocess
import sys

NAME = "check_stage_margins"
STAGES = ("place", "cts", "global_route")
KEYS = {"place": "place_setup_margin", "cts": "clock_setup_margin", "global_route": "global_route_setup_margin"}


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def dump(database, table, estimate, spef, log, ideal=False):
    environment = dict(os.environ, CHECK_NAME=NAME, CHECK_DB=database, CHECK_TABLE=table, CHECK_CORNER="SS",
                       CHECK_MODE="func", CHECK_ESTIMATE=estimate, CHECK_SPEF=spef,
                       CHECK_IDEAL_CLOCKS="1" if ideal else "0")
    environment.setdefault("FLOW_TECH", "build/tech/tech.tcl")
    threads = environment.get("CHECK_THREADS", "2")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit",
                                 "scripts/check_stage_margins.tcl"], stdout=handle, stderr=subprocess.STDOUT,
                                env=environment)
    with open(log) as handle:
        for line in handle:
            if line.startswith(NAME + ":"):
                print(line.rstrip())
    if result.returncode != 0 or not os.path.isfile(table):
        fail(f"no slack table from {database}, see {log}")


def read_table(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                slacks[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not slacks:
        fail(f"{path} is empty")
    return slacks


def flow_margin(folder, key):
    """A margin that the block's flow settings set, in ps"""
    for name in sorted(os.listdir(folder)) if os.path.isdir(folder) else []:
        if name.endswith(".tcl"):
            with open(os.path.join(folder, name)) as handle:
                match = re.search(rf"^set block\({key}\)\s+(-?[0-9.]+)", handle.read(), re.M)
            if match:
                return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description="Setup slack lost between each stage and the extracted final layout")
    parser.add_argument("final", help="final database (.odb), or a slack table (.tsv) with --tables")
    parser.add_argument("stages", nargs="+", help="STAGE=DATABASE for place, cts, global_route (or tables)")
    parser.add_argument("--spef", default="", help="SPEF of the final database; extracted if left out")
    parser.add_argument("--tables", action="store_true", help="read slack tables instead of databases")
    parser.add_argument("--cts-margin", type=float, help="post-clock-tree margin in ps; default from the flow")
    parser.add_argument("--out", default="build/checks/stage_margins")
    parser.add_argument("--near", type=float, default=50.0,
                        help="endpoints that end within this slack (ps) after extraction, or within it of the least "
                             "extracted slack where that is higher, count for the margins")
    parser.add_argument("--run", default="", help="name of the run, written into the margins file")
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    os.makedirs(args.out, exist_ok=True)

    stages = {}
    for item in args.stages:
        stage, _, path = item.partition("=")
        if stage not in STAGES or not path:
            fail(f"unparsed stage argument {item}, expected STAGE=FILE with STAGE one of {', '.join(STAGES)}")
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
        stages[stage] = path
    if "cts" not in stages:
        fail("no post-clock-tree database given")
    if not os.path.isfile(args.final):
        fail(f"cannot read {args.final}")

    # slack of every endpoint: estimates at the stages, extraction at the end
    if args.tables:
        final_table = args.final
        tables = stages
    else:
        spef = args.spef
        if not spef:
            result = subprocess.run(["bash", "-c", f'CHECK_NAME={NAME}; source scripts/check_env.sh; '
                                                   f'check_spef "{args.final}"'], capture_output=True, text=True)
            spef = result.stdout.strip()
            if result.returncode != 0 or not spef:
                fail(f"no extraction of {args.final}: {result.stderr.strip()}")
        say(f"final {args.final} with {spef}")
        final_table = os.path.join(args.out, "final.tsv")
        dump(args.final, final_table, "", spef, os.path.join(args.out, "final.log"))
        tables = {}
        for stage, database in stages.items():
            say(f"{stage} {database}")
            tables[stage] = os.path.join(args.out, f"{stage}.tsv")
            estimate = "global_route" if stage == "global_route" else ""
            # placement is timed with ideal clocks, as the flow sees it before the tree
            dump(database, tables[stage], estimate, "", os.path.join(args.out, f"{stage}.log"), stage == "place")
    final = read_table(final_table)

    # Loss of each endpoint, positive where the stage was optimistic. A stage's margin is the worst loss over the
    # endpoints that end near critical after extraction, rounded up to 5 ps: an endpoint that ends with more slack
    # needed no margin, and repair at a later stage may have won back what the earlier lost. Near critical is under
    # --near, or within --near of the least extracted slack where the block ends with more than that, so that a
    # block that meets timing with room to spare still has endpoints for the margins to rest on.
    least = min(final.values())
    bound = max(args.near, least + args.near)
    near = {name for name, slack in final.items() if slack < bound}
    say(f"{len(near)} endpoints end under {bound:g} ps after extraction (least slack {least:+.1f} ps, "
        f"near-critical window {args.near:g} ps)")
    proposed = {}
    for stage in STAGES:
        if stage not in tables:
            continue
        slacks = read_table(tables[stage])
        common = sorted(set(slacks) & set(final))
        if len(common) < 0.9 * len(final):
            fail(f"{stage}: only {len(common)} of {len(final)} final endpoints found at this stage")
        losses = sorted(slacks[name] - final[name] for name in common)
        worst = max(common, key=lambda name: slacks[name] - final[name])
        percentile = losses[min(len(losses) - 1, int(0.99 * len(losses)))]
        say(f"{stage}: {len(common)} endpoints, loss mean {sum(losses) / len(losses):+.1f} ps, "
            f"99th percentile {percentile:+.1f} ps, worst {losses[-1]:+.1f} ps at {worst}")
        near_losses = sorted(slacks[name] - final[name] for name in common if name in near)
        if not near_losses:
            fail(f"{stage}: no endpoint ends under {bound:g} ps, so the margin has nothing to rest on")
        near_worst = max((name for name in common if name in near), key=lambda name: slacks[name] - final[name])
        proposed[stage] = max(0, 5 * math.ceil(near_losses[-1] / 5.0))
        say(f"{stage}: {len(near_losses)} near-critical endpoints, loss mean "
            f"{sum(near_losses) / len(near_losses):+.1f} ps, 99th percentile "
            f"{near_losses[min(len(near_losses) - 1, int(0.99 * len(near_losses)))]:+.1f} ps, "
            f"worst {near_losses[-1]:+.1f} ps at {near_worst}")

    # the margins that this block's losses call for
    margins = os.path.join(args.out, "stage_margins.tcl")
    with open(margins, "w") as handle:
        handle.write("# Setup margins of each stage in ps: the worst loss to extraction over endpoints that ended under "
                     f"{bound:g} ps,\n# rounded up to 5 ps. Generated by scripts/check_stage_margins.py"
                     + (f" from run {args.run}" if args.run else "") + ".\n")
        for stage, value in proposed.items():
            handle.write(f"set block({KEYS[stage]}) {value}\n")
    say(f"wrote {margins}: " + ", ".join(f"{stage} {value} ps" for stage, value in proposed.items()))

    # no endpoint that meets the post-clock-tree margin may fail after extraction
    margin = args.cts_margin
    source = "the command line"
    if margin is None:
        margin = flow_margin(os.environ.get("FLOW_BLOCK", "flow/vlsu"), KEYS["cts"])
        source = f"the flow's block({KEYS['cts']})"
    if margin is None:
        fail(f"no post-clock-tree margin is set in the flow (block({KEYS['cts']})) or given")
    cts = read_table(tables["cts"])
    escaped = sorted((final[name], name, cts[name]) for name in set(cts) & set(final)
                     if cts[name] >= margin and final[name] < 0)
    for slack, name, before in escaped[:10]:
        say(f"  escaped: {name}, {before:+.1f} ps after the tree, {slack:+.1f} ps extracted")
    line = f"{len(escaped)} endpoints meet the {margin:g} ps post-clock-tree margin from {source} and fail after extraction"
    if escaped:
        fail(line)
    say(f"PASS {line}")


if __name__ == "__main__":
    main()
