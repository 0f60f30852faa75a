#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_margins.py : stage setup slack against the routed extraction
# ----------------------------------------------------------------------------
# Each stage before detailed routing is compared with the route stage's WNS on
# extracted parasitics, taken before any repair after routing, since those
# repairs close the very gap that a margin bounds. A pending row whose key is
# the check's name and whose reason begins with the missed stages ("groute"
# or "place, groute") leaves the check OPEN instead of FAIL. A listed stage
# that lies within its margin fails, so that no row outlives its miss.

import argparse
import os
import re
import sys
from pathlib import Path

ROOT    = Path(__file__).resolve().parent.parent
STAGES  = ["place", "cts", "groute"]
ROUTED  = "route"
FIGURE  = "setup_wns_ps_slow"
NUMBER  = r"[-+]?\d+(?:\.\d+)?"

# A stage summary written this many seconds after the routed one comes from a
# later run. The allowance keeps files checked out together from tripping it.
LATER_RUN_S = 60


def shown(path):
    path = Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def read_margins(path, problems):
    margins = {}
    if not path.is_file():
        problems.append(f"missing margins file '{shown(path)}'")
        return margins
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(rf"set\s+margin\((\w+)\)\s+({NUMBER})", line)
        if not match:
            problems.append(f"{shown(path)}:{number}: unparsed line '{line}'")
            continue
        margins[match[1]] = float(match[2])
    for stage in STAGES:
        if stage not in margins:
            problems.append(f"{shown(path)} sets no margin({stage})")
    return margins


def read_wns(path, problems):
    if not path.is_file():
        problems.append(f"missing summary '{shown(path)}'")
        return None
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(rf"(\w+)\s+({NUMBER})", line)
        if not match:
            problems.append(f"{shown(path)}:{number}: unparsed line '{line}'")
            continue
        figures[match[1]] = float(match[2])
    if FIGURE not in figures:
        problems.append(f"{shown(path)} has no {FIGURE}")
        return None
    return figures[FIGURE]


def read_pending(path, key, problems):
    listed = {}
    if path is None:
        return listed
    if not path.is_file():
        problems.append(f"missing pending file '{shown(path)}'")
        return listed
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if name != key:
            continue
        reason = reason.strip()
        match = re.match(rf"((?:{'|'.join(STAGES)})(?:\s*,\s*(?:{'|'.join(STAGES)}))*)\b", reason)
        if not match:
            problems.append(f"the row {key} in {shown(path)} does not begin with the stages that miss")
            continue
        for stage in re.split(r"\s*,\s*", match[1]):
            listed[stage] = reason
    return listed


def main():
    parser = argparse.ArgumentParser(
        description="Check each stage's SS setup WNS against the routed, extracted WNS before repair.")
    parser.add_argument("result_dir", type=Path, help="result folder of a level, such as build/sts_lane")
    parser.add_argument("--margins", type=Path, default=ROOT / "flow" / "margins.tcl")
    parser.add_argument("--report", type=Path, help="file that also receives the table")
    parser.add_argument("--pending", type=Path, help="pending file whose KEY row lists known misses")
    parser.add_argument("--key", default="stage-margins", help="row name in the pending file")
    args = parser.parse_args()

    level    = Path(os.path.abspath(args.result_dir)).name
    problems = []
    margins  = read_margins(args.margins, problems)
    listed   = read_pending(args.pending, args.key, problems)
    open_    = []

    summary = {stage: args.result_dir / f"{stage}_summary.txt" for stage in STAGES + [ROUTED]}
    wns     = {stage: read_wns(path, problems) for stage, path in summary.items()}

    # Stages of another run
    if summary[ROUTED].is_file():
        routed_time = summary[ROUTED].stat().st_mtime
        for stage in STAGES:
            if summary[stage].is_file():
                later = summary[stage].stat().st_mtime - routed_time
                if later > LATER_RUN_S:
                    problems.append(f"{summary[stage].name} was written {later / 60:.0f} min after "
                                    f"{summary[ROUTED].name}, so it is not from the routed run")

    # Gap to the extracted WNS
    lines = [f"stage margins of {level}, SS setup WNS in ps, against the routed extraction "
             f"before repair ({shown(summary[ROUTED])})",
             f"margins {shown(args.margins)}",
             "",
             f"{'stage':<8} {'wns':>8} {'routed':>8} {'gap':>8} {'margin':>8}  verdict"]
    for stage in STAGES:
        margin = margins.get(stage)
        if wns[stage] is None or wns[ROUTED] is None or margin is None:
            lines.append(f"{stage:<8} {'-':>8} {'-':>8} {'-':>8} {'-':>8}  not judged")
            continue
        gap = abs(wns[stage] - wns[ROUTED])
        verdict = "ok"
        miss = f"{stage} lies {gap:.1f} ps from the routed WNS, outside its {margin:g} ps"
        if gap > margin and stage in listed:
            verdict = "OPEN"
            open_.append(f"{miss} (listed under {args.key})")
        elif gap > margin:
            verdict = "FAIL"
            problems.append(miss)
        elif stage in listed:
            verdict = "FAIL"
            problems.append(f"{stage} is listed under {args.key} in {shown(args.pending)} but lies "
                            f"{gap:.1f} ps from the routed WNS, within its {margin:g} ps: remove it from the row")
        lines.append(f"{stage:<8} {wns[stage]:>+8.1f} {wns[ROUTED]:>+8.1f} {gap:>8.1f} {margin:>8.1f}  {verdict}")

    lines.append("")
    if problems:
        lines.append(f"STAGE MARGINS FAIL ({level}): " + "; ".join(problems + open_))
    elif open_:
        lines.append(f"STAGE MARGINS OPEN ({level}): " + "; ".join(open_))
    else:
        lines.append(f"STAGE MARGINS PASS ({level}): {', '.join(STAGES)} within their margins")

    text = "\n".join(lines)
    print(text)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
