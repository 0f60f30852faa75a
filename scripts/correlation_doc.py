#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# correlation_doc.py : correlation document from the check reports
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap
from pathlib import Path

ROOT   = Path(__file__).resolve().parent.parent
NUMBER = r"[-+]?\d+(?:\.\d+)?"
LEVELS = [("sts_lane", "Lane"), ("sts_top", "Top")]
STAGES = [("place", "placement"), ("cts", "clock tree"), ("groute", "global route")]

# A generated estimate matches the report's own columns to their printed digits.
R_TOLERANCE = 0.006
C_TOLERANCE = 0.00006


class ReportError(Exception):
    pass


def shown(path):
    path = Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def read_lines(path):
    if not path.is_file():
        raise ReportError(f"missing file '{shown(path)}'")
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"empty file '{shown(path)}'")
    return lines


def number(text):
    return None if text == "-" else float(text)


# ----------------------------------------------------------------------------
# RC correlation report
# ----------------------------------------------------------------------------

def read_rc(path, level):
    lines = read_lines(path)
    report = {"rows": [], "path": path}

    match = re.fullmatch(rf"RC correlation of (\w+), (\d+) signal nets over ({NUMBER}) um", lines[0])
    if not match:
        raise ReportError(f"{shown(path)}:1: unparsed title '{lines[0]}'")
    if match[1] != level:
        raise ReportError(f"{shown(path)} is a report of '{match[1]}', not of {level}")
    report["nets"] = int(match[2])
    report["length"] = float(match[3])

    value = rf"({NUMBER}|-)"
    row = re.compile(rf"(M\d+|signal|clock)\s+(\d+)\s+{value}\s+{value}\s+{value}\s+{value}\s+{value}\s+{value}\s+(.+)")
    for line_number, line in enumerate(lines[1:], 2):
        if line.startswith("database "):
            report["database"] = line.split(" ", 1)[1]
        elif line.startswith("estimate "):
            report["estimate"] = line.split(" ", 1)[1]
        elif re.match(r"(M\d+|signal|clock)\s", line):
            found = row.fullmatch(line.strip())
            if not found:
                raise ReportError(f"{shown(path)}:{line_number}: unparsed row '{line}'")
            name, nets, r_est, r_ext, r_err, c_est, c_ext, c_err, verdict = found.groups()
            report["rows"].append({
                "layer": name, "nets": int(nets),
                "r_est": number(r_est), "r_ext": number(r_ext), "r_err": number(r_err),
                "c_est": number(c_est), "c_ext": number(c_ext), "c_err": number(c_err),
                "verdict": verdict.strip()})
        elif line.startswith("fit scatter"):
            found = re.fullmatch(rf"fit scatter by net: R ({NUMBER})%, C ({NUMBER})% rms", line)
            if not found:
                raise ReportError(f"{shown(path)}:{line_number}: unparsed line '{line}'")
            report["scatter"] = (float(found[1]), float(found[2]))
        elif line.startswith("limits:"):
            found = re.fullmatch(rf"limits: R ({NUMBER})%, C ({NUMBER})%, at least (\d+) nets a layer", line)
            if not found:
                raise ReportError(f"{shown(path)}:{line_number}: unparsed line '{line}'")
            report["r_limit"], report["c_limit"], report["min_nets"] = \
                float(found[1]), float(found[2]), int(found[3])
        elif line.startswith("RC CORRELATION"):
            found = re.fullmatch(rf"RC CORRELATION (PASS|FAIL) \({level}\): (.+)", line)
            if not found:
                raise ReportError(f"{shown(path)}:{line_number}: unparsed verdict '{line}'")
            report["verdict"], report["verdict_text"] = found[1], found[2]

    for key, what in [("database", "database line"), ("estimate", "estimate line"),
                      ("r_limit", "limits line"), ("verdict", "verdict")]:
        if key not in report:
            raise ReportError(f"{shown(path)} has no {what}")
    report["layers"] = [row for row in report["rows"] if row["layer"].startswith("M")]
    if not report["layers"]:
        raise ReportError(f"{shown(path)} has no layer rows")
    return report


def routed_layers(level):
    """M2 to the level's top routing layer, as flow/tech.tcl sets them."""
    path = ROOT / "flow" / "tech.tcl"
    text = "\n".join(read_lines(path))
    low = re.search(r"tech\(layer,min\)\s+M(\d+)", text)
    high = re.search(rf"tech\(layer,max,{level}\)\s+M(\d+)", text)
    if not low or not high:
        raise ReportError(f"{shown(path)} sets no routing layers for {level}")
    return [f"M{index}" for index in range(int(low[1]), int(high[1]) + 1)]


def check_layers(report, level):
    found = [row["layer"] for row in report["layers"]]
    wanted = routed_layers(level)
    if found != wanted:
        raise ReportError(f"{shown(report['path'])} has layers {' '.join(found)}, "
                          f"but {level} routes on {' '.join(wanted)}")


# ----------------------------------------------------------------------------
# Stage margins report and margins file
# ----------------------------------------------------------------------------

def read_margins_report(path, level):
    lines = read_lines(path)
    report = {"rows": {}, "path": path}

    match = re.fullmatch(r"stage margins of (\w+), SS setup WNS in ps, against the routed extraction "
                         r"before repair \((\S+)\)", lines[0])
    if not match:
        raise ReportError(f"{shown(path)}:1: unparsed title '{lines[0]}'")
    if match[1] != level:
        raise ReportError(f"{shown(path)} is a report of '{match[1]}', not of {level}")
    report["final"] = match[2]

    value = rf"({NUMBER}|-)"
    row = re.compile(rf"(\w+)\s+{value}\s+{value}\s+{value}\s+{value}\s+(ok|OPEN|FAIL|not judged)")
    stages = [stage for stage, _ in STAGES]
    for line_number, line in enumerate(lines[1:], 2):
        words = line.split()
        if words and words[0] in stages:
            found = row.fullmatch(line.strip())
            if not found:
                raise ReportError(f"{shown(path)}:{line_number}: unparsed row '{line}'")
            stage, wns, final, gap, margin, verdict = found.groups()
            report["rows"][stage] = {"wns": number(wns), "final": number(final), "gap": number(gap),
                                     "margin": number(margin), "verdict": verdict}
        elif line.startswith("STAGE MARGINS"):
            found = re.fullmatch(rf"STAGE MARGINS (PASS|OPEN|FAIL) \({level}\): (.+)", line)
            if not found:
                raise ReportError(f"{shown(path)}:{line_number}: unparsed verdict '{line}'")
            report["verdict"], report["verdict_text"] = found[1], found[2]

    missing = [stage for stage in stages if stage not in report["rows"]]
    if missing:
        raise ReportError(f"{shown(path)} has no row for {', '.join(missing)}")
    if "verdict" not in report:
        raise ReportError(f"{shown(path)} has no verdict")
    return report


def read_margins_file(path):
    margins = {}
    for line_number, line in enumerate(read_lines(path), 1):
        found = re.fullmatch(rf"\s*set\s+margin\((\w+)\)\s+({NUMBER})\s*", line)
        if found:
            margins[found[1]] = float(found[2])
    missing = [stage for stage, _ in STAGES if stage not in margins]
    if missing:
        raise ReportError(f"{shown(path)} sets no margin for {', '.join(missing)}")
    return margins


# ----------------------------------------------------------------------------
# Estimate behind a report
# ----------------------------------------------------------------------------

def read_layer_rc(path):
    """Per-layer R in ohm/um and C in fF/um from set_layer_rc lines."""
    values = {}
    for line in path.read_text().splitlines():
        found = re.match(rf"\s*set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+({NUMBER}(?:[eE][-+]?\d+)?)"
                         rf"\s+-capacitance\s+({NUMBER}(?:[eE][-+]?\d+)?)", line)
        if found:
            values[found[1]] = (float(found[2]) * 1e3, float(found[3]))
    return values


def matches(report, values):
    for row in report["layers"]:
        if row["layer"] not in values:
            return False
        resistance, capacitance = values[row["layer"]]
        if abs(resistance - row["r_est"]) > R_TOLERANCE or abs(capacitance - row["c_est"]) > C_TOLERANCE:
            return False
    return True


def fit_header(path):
    """Generator, basis and method lines of a fitted estimate."""
    lines = []
    for line in path.read_text().splitlines():
        if not line.startswith("#"):
            break
        text = line.lstrip("#").strip()
        if text and not text.startswith("---") and " : " not in text:
            lines.append(text)
    return lines


def estimate_text(level, report):
    fit = ROOT / "flow" / f"rc_fit_{level}.tcl"
    if not fit.is_file():
        raise ReportError(f"missing fitted estimate '{shown(fit)}'")
    header = " ".join(fit_header(fit))
    if matches(report, read_layer_rc(fit)):
        return (f"The estimate judged here is the fitted one of ``flow/rc_fit_{level}.tcl``, which "
                f"``flow/tech.tcl`` puts in place of the kit's values for this level. Its header "
                f"reads: {header}")

    kit = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "setRC.tcl"
    if kit.is_file() and matches(report, read_layer_rc(kit)):
        return (f"The estimate judged here is the kit's per-layer values (the platform's "
                f"``setRC.tcl``), which the run still used. The fitted estimate of "
                f"``flow/rc_fit_{level}.tcl`` now takes their place for this level and is not "
                f"judged by this report. Its header reads: {header}")
    raise ReportError(f"{shown(report['path'])}: the estimate columns match neither "
                      f"'{shown(fit)}' nor the kit's setRC.tcl")


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def paragraph(text):
    return textwrap.fill(text, 78, break_on_hyphens=False) + "\n"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def signed(value, digits=1):
    return "\\-" if value is None else f"{value:+.{digits}f}"


def plain(value, digits):
    return "\\-" if value is None else f"{value:.{digits}f}"


def rc_section(index, level, title, report):
    lines = []
    top_layer = report["layers"][-1]["layer"]
    heading = f"{index}.1 Wire RC by layer"
    lines += [heading, "-" * len(heading), ""]
    lines += [paragraph(f"The table compares the flow's wire estimate with OpenRCX on the {report['nets']:,} "
              f"signal nets longer than {report['length']:g} um of the routed {title.lower()} "
              f"(``{report['database']}``), from {report['layers'][0]['layer']} to {top_layer}. "
              f"R is in ohm/um and C in fF/um, and the extracted value of a layer is its least-squares "
              f"fit over the nets that run a tenth of their length or more on it. A layer is judged "
              f"with at least {report['min_nets']} such nets, and it is within the limit when its C "
              f"error is at most {report['c_limit']:g}% and its R error at most {report['r_limit']:g}%.")]
    rows = []
    for row in report["layers"]:
        if row["r_err"] is None:
            within = "not judged, too few nets"
        else:
            misses = []
            if abs(row["r_err"]) > report["r_limit"]:
                misses.append("R")
            if abs(row["c_err"]) > report["c_limit"]:
                misses.append("C")
            within = "yes" if not misses else "no, " + " and ".join(misses)
        rows.append([row["layer"], f"{row['nets']:,}", plain(row["r_est"], 2), plain(row["r_ext"], 2),
                     signed(row["r_err"]), plain(row["c_est"], 4), plain(row["c_ext"], 4),
                     signed(row["c_err"]), within])
    lines += table(["layer", "nets", "R est", "R ext", "R err %", "C est", "C ext", "C err %", "within limit"],
                   rows)
    lines.append("")

    signal = [row for row in report["rows"] if row["layer"] == "signal"]
    if signal:
        row = signal[0]
        lines += [paragraph(f"The single value that placement uses for every layer, set against the length-weighted "
                  f"mean of the fitted layers, is off by {signed(row['r_err'])}% in R and "
                  f"{signed(row['c_err'])}% in C. It is not judged.")]
    if "scatter" in report:
        lines += [paragraph(f"The scatter of single nets about the fit is {report['scatter'][0]:g}% in R "
                            f"and {report['scatter'][1]:g}% rms in C.")]

    if report["verdict"] == "PASS":
        lines += [paragraph("Every judged layer is within its limit.")]
    else:
        lines += [paragraph(f"The check fails: {report['verdict_text']}.")]
    lines += [paragraph(estimate_text(level, report))]
    return lines


def margins_section(index, title, report, margins):
    lines = []
    heading = f"{index}.2 Stage margins"
    lines += [heading, "-" * len(heading), ""]
    lines += [paragraph(f"Each stage before routing times its paths with estimated parasitics, and its setup WNS "
              f"at SS may lie only a recorded margin away from the WNS of the same run after detailed "
              f"routing with extracted parasitics, before any repair (``{report['final']}``). The table "
              f"gives both in ps, with the margin of ``flow/margins.tcl``.")]
    rows = []
    for stage, name in STAGES:
        row = report["rows"][stage]
        margin = row["margin"] if row["margin"] is not None else margins[stage]
        within = {"ok": "yes", "OPEN": "no, listed in signoff/pending", "FAIL": "no",
                  "not judged": "not judged"}[row["verdict"]]
        rows.append([name, signed(row["wns"]), signed(row["final"]), plain(row["gap"], 1),
                     f"{margin:g}", within])
    lines += table(["stage", "stage WNS", "routed WNS", "gap", "margin", "within margin"], rows)
    lines.append("")
    if report["verdict"] == "PASS":
        lines += [paragraph("Every stage lies within its margin.")]
    elif report["verdict"] == "OPEN":
        lines += [paragraph(f"The check is open, each miss listed in signoff/pending: {report['verdict_text']}.")]
    else:
        lines += [paragraph(f"The check fails: {report['verdict_text']}.")]
    return lines


LEFT_OUT = (
    "The correlation judges signal wires alone. Clock nets are fitted for the clock estimate but "
    "not judged, because the clock tree takes one value for all its layers. Nets of 20 um or less "
    "are left out, and so are vias, which are fitted but not judged since OpenRCX takes their "
    "resistance from the estimate's own via values. Paths through the memories are timed by the "
    "kit's typical-only views with a 10% derate at every corner, so the stage and extracted WNS "
    "of those paths are estimates, and the top counts each lane only through its abstract and "
    "timing views.")


def document(args, reports, margins):
    title = "Wire estimate and extraction correlation"
    lines = [".. " + "-" * 76,
             ".. correlation.rst : wire estimate and stage slack against extraction",
             ".. " + "-" * 76,
             f".. Generated by scripts/correlation_doc.py (make correlation-doc). Edit the script or",
             f".. rerun the checks, not this file.",
             "",
             "=" * len(title), title, "=" * len(title), "",
             paragraph(
             f"The flow times placement, the clock tree and global route with estimated wire "
             f"parasitics, and signs off with OpenRCX extraction. This document sets the two against "
             f"each other for both levels of {args.run} (commit {args.commit}). It is generated by "
             f"``scripts/correlation_doc.py`` from the reports that ``make lane-rc-correlation "
             f"top-rc-correlation lane-stage-margins top-stage-margins`` wrote in that run.")]

    for index, (level, name) in enumerate(LEVELS, 1):
        heading = f"{index} {name} (``{level}``)"
        lines += [heading, "=" * len(heading), ""]
        lines += rc_section(index, level, name, reports[level]["rc"])
        lines += margins_section(index, name, reports[level]["margins"], margins)

    heading = f"{len(LEVELS) + 1} Limits of the correlation"
    lines += [heading, "=" * len(heading), "", paragraph(LEFT_OUT)]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the correlation document from the check reports.")
    parser.add_argument("--reports", type=Path, required=True,
                        help="folder with sts_lane_rc.rpt, sts_top_rc.rpt, sts_lane_margins.rpt, sts_top_margins.rpt")
    parser.add_argument("--run", required=True, help="run that made the reports, such as 'run 10'")
    parser.add_argument("--commit", required=True, help="commit whose files the run ran on")
    parser.add_argument("--margins", type=Path, default=ROOT / "flow" / "margins.tcl")
    parser.add_argument("--output", type=Path, default=ROOT / "doc" / "correlation.rst")
    args = parser.parse_args()

    try:
        margins = read_margins_file(args.margins)
        reports = {}
        for level, _ in LEVELS:
            reports[level] = {"rc": read_rc(args.reports / f"{level}_rc.rpt", level),
                              "margins": read_margins_report(args.reports / f"{level}_margins.rpt", level)}
            check_layers(reports[level]["rc"], level)
        text = document(args, reports, margins)
    except (ReportError, OSError) as error:
        print(f"CORRELATION DOC FAIL: {error}")
        return 1

    args.output.write_text(text)
    print(f"correlation doc written to {shown(args.output)} for {args.run} ({args.commit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
