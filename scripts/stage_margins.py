#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_margins.py : stage setup slack against the extracted final
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

ROOT    = Path(__file__).resolve().parent.parent
STAGES  = ["place", "cts", "groute"]
FINAL   = "final"
FIGURE  = "setup_wns_ps_slow"
NUMBER  = r"[-+]?\d+(?:\.\d+)?"

# A stage summary written this many seconds after the final one comes from a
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


def main():
    parser = argparse.ArgumentParser(
        description="Check each stage's SS setup WNS against the extracted WNS of the final stage.")
    parser.add_argument("result_dir", type=Path, help="result folder of a level, such as build/sts_lane")
    parser.add_argument("--margins", type=Path, default=ROOT / "flow" / "margins.tcl")
    parser.add_argument("--report", type=Path, help="file that also receives the table")
    args = parser.parse_args()

    level    = Path(os.path.abspath(args.result_dir)).name
    problems = []
    margins  = read_margins(args.margins, problems)

    summary = {stage: args.result_dir / f"{stage}_summary.txt" for stage in STAGES + [FINAL]}
    wns     = {stage: read_wns(path, problems) for stage, path in summary.items()}

    # Stages of another run
    if summary[FINAL].is_file():
        final_time = summary[FINAL].stat().st_mtime
        for stage in STAGES:
            if summary[stage].is_file():
                later = summary[stage].stat().st_mtime - final_time
                if later > LATER_RUN_S:
                    problems.append(f"{summary[stage].name} was written {later / 60:.0f} min after "
                                    f"{summary[FINAL].name}, so it is not from the final run")

    # Gap to the extracted WNS
    lines = [f"stage margins of {level}, SS setup WNS in ps, against {shown(summary[FINAL])}",
             f"margins {shown(args.margins)}",
             "",
             f"{'stage':<8} {'wns':>8} {'final':>8} {'gap':>8} {'margin':>8}  verdict"]
    for stage in STAGES:
        margin = margins.get(stage)
        if wns[stage] is None or wns[FINAL] is None or margin is None:
            lines.append(f"{stage:<8} {'-':>8} {'-':>8} {'-':>8} {'-':>8}  not judged")
            continue
        gap = abs(wns[stage] - wns[FINAL])
        verdict = "ok"
        if gap > margin:
            verdict = "FAIL"
            problems.append(f"{stage} lies {gap:.1f} ps from the final WNS, outside its {margin:g} ps")
        lines.append(f"{stage:<8} {wns[stage]:>+8.1f} {wns[FINAL]:>+8.1f} {gap:>8.1f} {margin:>8.1f}  {verdict}")

    lines.append("")
    if problems:
        lines.append(f"STAGE MARGINS FAIL ({level}): " + "; ".join(problems))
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
