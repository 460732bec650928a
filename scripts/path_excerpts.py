#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner from a sign-off run folder.

usage: path_excerpts.py RUN_DIR OUTPUT.rst
"""
import pathlib
import re
import sys

MODES = ["func", "shift", "bist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def worst_path(report):
    text = report.read_text()
    paths = re.split(r"\n(?=Startpoint: )", text)
    found = []
    for path in paths:
        start = re.search(r"^Startpoint: (\S+)", path, re.M)
        end = re.search(r"^Endpoint: (\S+)\s*\n\s*\((.*)\)", path, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", path, re.M)
        if not (start and end and slack):
            continue
        found.append((float(slack.group(1)), start.group(1), end.group(1), end.group(2)))
    if not found:
        raise SystemExit(f"path_excerpts: no path with a slack in {report}")
    return min(found)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    run = pathlib.Path(sys.argv[1])
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ["setup", "hold"]:
                report = run / "timing" / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    raise SystemExit(f"path_excerpts: {report} is missing")
                slack, start, end, kind = worst_path(report)
                rows.append((mode, corner.split("_")[0], check, f"{slack:.3f}", start, end, kind))
    lines = [
        "Worst paths",
        "===========",
        "",
        f"Written by scripts/path_excerpts.py from the timing reports of the sign-off run written to {sys.argv[1]}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - mode",
        "     - corner",
        "     - check",
        "     - slack (ns)",
        "     - startpoint",
        "     - endpoint",
    ]
    for mode, corner, check, slack, start, end, kind in rows:
        lines += [
            f"   * - {mode}",
            f"     - {corner}",
            f"     - {check}",
            f"     - {slack}",
            f"     - ``{start}``",
            f"     - ``{end}`` ({kind})",
        ]
    pathlib.Path(sys.argv[2]).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
