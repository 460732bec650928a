#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

RUNS = ("workload", "partial", "idle")
SCOPE = "hilsa_power_top/bench/dut"


class CheckError(Exception):
    pass


def run_logged(command, log_path, timeout, env=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{log_path}: timed out after {timeout} s")
    text = Path(log_path).read_text(errors="replace")
    if result.returncode != 0:
        raise CheckError(f"{log_path}: exit status {result.returncode}")
    return text


def marks(text):
    line_ends = [float(value) for value in re.findall(r"^MARK line_end \d+ ([0-9.]+)$", text, re.M)]
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([0-9.]+)$", text, re.M)}
    return line_ends, figures


def bench_errors(text):
    return [line for line in text.splitlines()
            if re.search(r"BENCH FAIL|%Error|%Fatal|Assertion failed|^ERROR", line)]


def choose_window(run, text, args):
    line_ends, figures = marks(text)
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise CheckError(f"{run}: the reference run on RTL did not pass")
    line_ns = args.line_cycles * args.period_ns
    if run == "idle":
        if "idle_start_ns" not in figures or "idle_end_ns" not in figures:
            raise CheckError("idle: the bench printed no idle_start_ns and idle_end_ns")
        return figures["idle_start_ns"], figures["idle_end_ns"]
    last = args.first_line + args.lines
    if len(line_ends) < last:
        raise CheckError(f"{run}: {len(line_ends)} lines sent, the window needs line {last}")
    for index in range(args.first_line, last):
        step = line_ends[index] - line_ends[index - 1]
        if abs(step - line_ns) > 0.01:
            raise CheckError(f"{run}: lines {index} and {index + 1} end {step:.3f} ns apart, "
                             f"not at the line rate of {line_ns:.3f} ns")
    start = line_ends[args.first_line - 1] + 1.0
    return start, start + args.lines * line_ns


NET_LINE = re.compile(r"^(\s*\((\S+) )\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def depth_change(line):
    plain = re.sub(r"\\.", "", line)
    return plain.count("(") - plain.count(")")


# the header and the path down to the design, without the bench's other instances
def design_subtree(lines):
    path = [name for name in SCOPE.split("/")]
    header = []
    index = 0
    while not lines[index].strip().startswith("(INSTANCE"):
        header.append(lines[index])
        index += 1
    depth = 0
    wanted = 0
    kept = []
    start = None
    for number, line in enumerate(lines[index:], index):
        match = re.match(r"^\s*\(INSTANCE (\S+)$", line)
        if start is None and match and depth == wanted and match.group(1) == path[wanted]:
            wanted += 1
            if wanted == len(path):
                start = number
                start_depth = depth
        depth += depth_change(line)
        if start is not None and depth == start_depth:
            kept = lines[start:number + 1]
            break
    if not kept:
        raise CheckError(f"no instance {SCOPE} in the activity file")
    opening = [" " * (level + 1) + f"(INSTANCE {name}" for level, name in enumerate(path[:-1])]
    closing = [" " * (level + 1) + ")" for level in reversed(range(len(path) - 1))]
    return header + opening + kept + closing + [")"]


# activity between the ends of two runs that are identical up to the earlier end
def saif_difference(early, late, window_path):
    early_lines = Path(early).read_text().splitlines()
    late_lines = Path(late).read_text().splitlines()
    if len(early_lines) != len(late_lines):
        raise CheckError(f"{early} and {late} differ in length")
    durations = []
    out = []
    nets = 0
    for early_line, late_line in zip(early_lines, late_lines):
        late_match = NET_LINE.match(late_line)
        if late_match:
            early_match = NET_LINE.match(early_line)
            if not early_match or early_match.group(2) != late_match.group(2):
                raise CheckError(f"{early} and {late} differ at {late_line.strip()}")
            values = [int(late_match.group(index)) - int(early_match.group(index)) for index in range(3, 9)]
            if min(values) < 0:
                raise CheckError(f"negative activity for {late_match.group(2)}")
            out.append(late_match.group(1) + "(T0 %d) (T1 %d) (TZ %d) (TX %d) (TB %d) (TC %d))" % tuple(values))
            nets += 1
        elif late_line.startswith("(DURATION"):
            durations = [int(re.search(r"\d+", line).group()) for line in (early_line, late_line)]
            out.append(f"(DURATION {durations[1] - durations[0]})")
        elif late_line != early_line:
            raise CheckError(f"{early} and {late} differ at {late_line.strip()}")
        else:
            out.append(late_line)
    if not durations or nets == 0:
        raise CheckError(f"{late}: no duration or no nets")
    Path(window_path).write_text("\n".join(design_subtree(out)) + "\n")
    return nets


def simulate_to(run, simulator, end_ns, name, out_dir, args):
    activity = out_dir / f"{run}_{name}.saif"
    if activity.exists():
        activity.unlink()
    log = out_dir / f"{run}_{name}.log"
    command = [simulator, f"+test={run}", f"+activity={activity}", f"+to_ns={end_ns:.3f}", f"+period_ns={args.period_ns}"]
    text = run_logged(command, log, args.timeout)
    errors = bench_errors(text)
    if errors:
        raise CheckError(f"{run}: the netlist run reports {errors[0]!r} ({log})")
    if not re.search(r"^MARK activity_end", text, re.M):
        raise CheckError(f"{run}: the netlist run ended before {end_ns} ns ({log})")
    if not activity.exists() or activity.stat().st_size == 0:
        raise CheckError(f"{run}: no activity file {activity}")
    return activity, text


def simulate(run, simulator, window, out_dir, reference, args):
    early, _ = simulate_to(run, simulator, window[0], "start", out_dir, args)
    late, text = simulate_to(run, simulator, window[1], "end", out_dir, args)

    # the window was chosen on RTL, so the netlist must reach the same events at the same times
    rtl_ends, rtl_figures = marks(reference)
    gate_ends, gate_figures = marks(text)
    expected = [time for time in rtl_ends if time < window[1]]
    if gate_ends != expected:
        raise CheckError(f"{run}: line ends on the netlist {gate_ends} differ from RTL {expected}")
    if run == "idle" and gate_figures.get("idle_start_ns") != rtl_figures.get("idle_start_ns"):
        raise CheckError(f"idle: idle_start_ns is {gate_figures.get('idle_start_ns')} on the netlist, "
                         f"{rtl_figures.get('idle_start_ns')} on RTL")

    activity = out_dir / f"{run}.saif"
    saif_difference(early, late, activity)
    early.unlink()
    late.unlink()
    return activity


def power(run, activity, out_dir, args):
    report = out_dir / f"{run}_power.json"
    if report.exists():
        report.unlink()
    env = dict(os.environ, DB=args.db, SPEF=args.spef or "", SDC=args.sdc, ACTIVITY=str(activity),
               SCOPE=SCOPE, REPORT=str(report))
    log = out_dir / f"{run}_power.log"
    text = run_logged(["openroad", "-no_init", "-exit", "-threads", str(args.threads),
                       str(Path(__file__).parent / "report_power.tcl")],
                      log, args.timeout, env)
    for line in text.splitlines():
        if re.search(r"\[ERROR|Error:", line):
            raise CheckError(f"{run}: {line.strip()} ({log})")
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"{run}: no activity annotation summary ({log})")
    coverage = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    if coverage < args.min_annotated:
        raise CheckError(f"{run}: activity for {100 * coverage:.1f}% of the pins, under {100 * args.min_annotated:.0f}% "
                         f"({log})")
    if not report.exists():
        raise CheckError(f"{run}: no power report ({log})")
    data = json.loads(report.read_text())
    return data, coverage


def group_power(data, group):
    for key, value in data.items():
        if key.lower() == group:
            return float(value["total"])
    raise CheckError(f"power report has no group {group}: {sorted(data)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-sim", required=True)
    parser.add_argument("--gate-sim", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist-name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--line-cycles", type=int, default=1550)
    parser.add_argument("--first-line", type=int, default=4)
    parser.add_argument("--lines", type=int, default=4)
    parser.add_argument("--idle-limit", type=float, default=0.15)
    parser.add_argument("--partial-limit", type=float, default=0.55)
    parser.add_argument("--min-annotated", type=float, default=0.95)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    summary = out_dir / "power_budgets.txt"
    if summary.exists():
        summary.unlink()

    try:
        for path in (args.rtl_sim, args.gate_sim, args.db, args.sdc) + ((args.spef,) if args.spef else ()):
            if not Path(path).exists():
                raise CheckError(f"missing input {path}")

        references = {}
        windows = {}
        for run in RUNS:
            references[run] = run_logged([args.rtl_sim, f"+test={run}", f"+period_ns={args.period_ns}"],
                                         out_dir / f"{run}_rtl.log", args.timeout)
            windows[run] = choose_window(run, references[run], args)

        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            jobs = {run: pool.submit(simulate, run, args.gate_sim, windows[run], out_dir, references[run], args)
                    for run in RUNS}
            activities = {run: job.result() for run, job in jobs.items()}

        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            jobs = {run: pool.submit(power, run, activities[run], out_dir, args) for run in RUNS}
            reports = {run: job.result() for run, job in jobs.items()}
    except CheckError as error:
        print(f"POWER BUDGETS FAIL: {error}")
        return 1

    figures = {}
    for run in RUNS:
        data, coverage = reports[run]
        total = 1000 * group_power(data, "total")
        macro = 1000 * group_power(data, "macro")
        figures[run] = {"total": total, "macro": macro, "cells": total - macro, "coverage": coverage}

    idle_ratio = figures["idle"]["cells"] / figures["workload"]["cells"]
    partial_ratio = figures["partial"]["total"] / figures["workload"]["total"]
    parasitics = f"SPEF {args.spef}" if args.spef else "parasitics estimated from placement"
    lines = [
        f"netlist {args.netlist_name}, database {args.db}, {parasitics}, typical corner (1.20 V, 25 C)",
        "",
        f"{'run':<10}{'window (ns)':>26}{'annotated':>11}{'cells (mW)':>13}{'macros (mW)':>13}{'total (mW)':>13}",
    ]
    for run in RUNS:
        start, end = windows[run]
        lines.append(f"{run:<10}{start:>12.1f} to {end:>10.1f}{100 * figures[run]['coverage']:>10.1f}%"
                     f"{figures[run]['cells']:>13.3f}"
                     f"{figures[run]['macro']:>13.3f}{figures[run]['total']:>13.3f}")
    idle_pass = idle_ratio <= args.idle_limit
    partial_pass = partial_ratio <= args.partial_limit
    lines += [
        "",
        f"idle cells / workload cells   {100 * idle_ratio:6.2f}%  limit {100 * args.idle_limit:.0f}%  "
        f"{'pass' if idle_pass else 'FAIL'}",
        f"partial total / workload total {100 * partial_ratio:6.2f}%  limit {100 * args.partial_limit:.0f}%  "
        f"{'pass' if partial_pass else 'FAIL'}",
    ]
    verdict = "POWER BUDGETS PASS" if idle_pass and partial_pass else "POWER BUDGETS FAIL"
    lines.append(verdict)
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if idle_pass and partial_pass else 1


if __name__ == "__main__":
    sys.exit(main())
