#!/usr/bin/env python3
"""Hand-written mutants of the line blank logic against the patched bench.

Each mutant changes one line of the logic that the line blank patch adds (the CTRL bit,
the held bit of the configuration crossing, the core's copy, readout's line copy and the
lane select). The probe builds the bench with Verilator on a mutated copy of the patched
RTL and runs the bench's twelve runs; a mutant is caught when a run fails, crashes or
hangs. The unmutated copy must pass every run first.

The probe fails (exit status 1) when a mutant's text is not found exactly once, a build
fails, or the unmutated copy fails a run. Survivors do not fail it: they are listed in
the report, each to be answered by a better test or a reason.

usage: probe.py --rtl DIR --design-json FILE --models "FILES" --work DIR --report FILE
                [--jobs N] [--only NAME ...]
"""
import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time

# name: (file, text of the patched RTL, its replacement, what the mutant models)
MUTANTS = [
    ("regs_blank_no_reset", "hilsa_ahb_regs.sv",
     "      blank_q <= 1'b0;\n      start_sets_q", "      start_sets_q",
     "CTRL bit 2 loses its reset"),
    ("regs_blank_reset_1", "hilsa_ahb_regs.sv",
     "      blank_q <= 1'b0;\n      start_sets_q", "      blank_q <= 1'b1;\n      start_sets_q",
     "CTRL bit 2 resets to 1"),
    ("regs_blank_write_0", "hilsa_ahb_regs.sv",
     "        blank_q <= hwdata[2];", "        blank_q <= 1'b0;",
     "a write of CTRL stores 0 in bit 2"),
    ("regs_blank_write_bit1", "hilsa_ahb_regs.sv",
     "        blank_q <= hwdata[2];", "        blank_q <= hwdata[1];",
     "bit 2 takes the written bit 1"),
    ("regs_blank_any_write", "hilsa_ahb_regs.sv",
     "        blank_q <= hwdata[2];\n      end", "      end\n      if (write_q) blank_q <= hwdata[2];",
     "a write of any register stores bit 2"),
    ("regs_read_0", "hilsa_ahb_regs.sv",
     "{29'd0, blank_q, depth_leq_q, run_q}", "{29'd0, 1'b0, depth_leq_q, run_q}",
     "CTRL reads bit 2 as 0"),
    ("regs_read_1", "hilsa_ahb_regs.sv",
     "{29'd0, blank_q, depth_leq_q, run_q}", "{29'd0, 1'b1, depth_leq_q, run_q}",
     "CTRL reads bit 2 as 1"),
    ("regs_out_inverted", "hilsa_ahb_regs.sv",
     "assign ctrl_blank = blank_q;", "assign ctrl_blank = ~blank_q;",
     "the register's output to the crossing inverted"),
    ("cdc_held_0", "hilsa_cdc.sv",
     "cfg_data_q.blank <= ctrl_blank;", "cfg_data_q.blank <= 1'b0;",
     "the held bit of the crossing stuck at 0"),
    ("cdc_held_inverted", "hilsa_cdc.sv",
     "cfg_data_q.blank <= ctrl_blank;", "cfg_data_q.blank <= ~ctrl_blank;",
     "the held bit inverted"),
    ("cdc_core_no_reset", "hilsa_cdc.sv",
     "      cfg_blank_q <= 1'b0;\n", "",
     "the core's copy loses its reset"),
    ("cdc_core_reset_1", "hilsa_cdc.sv",
     "      cfg_blank_q <= 1'b0;\n", "      cfg_blank_q <= 1'b1;\n",
     "the core's copy resets to 1"),
    ("cdc_core_hold", "hilsa_cdc.sv",
     "      cfg_blank_q <= cfg_data_q.blank;", "      cfg_blank_q <= cfg_blank_q;",
     "the core's copy never loads"),
    ("cdc_core_stuck_1", "hilsa_cdc.sv",
     "assign cfg_blank = cfg_blank_q;", "assign cfg_blank = 1'b1;",
     "the core's blank stuck at 1"),
    ("readout_capture_always", "hilsa_readout.sv",
     "      background_q <= background;\n      blank_q <= blank;\n    end",
     "      background_q <= background;\n    end\n    blank_q <= blank;",
     "readout takes blank in every cycle, not at the start of a line"),
    ("readout_capture_0", "hilsa_readout.sv",
     "      blank_q <= blank;", "      blank_q <= 1'b0;",
     "readout's line copy stuck at 0"),
    ("readout_capture_inverted", "hilsa_readout.sv",
     "      blank_q <= blank;", "      blank_q <= ~blank;",
     "readout's line copy inverted"),
    ("readout_live_blank", "hilsa_readout.sv",
     "(blank_q | head[96+lane])", "(blank | head[96+lane])",
     "the lane select reads the live blank, not the line's copy"),
    ("readout_blank_lane0_only", "hilsa_readout.sv",
     "(blank_q | head[96+lane])", "((blank_q & lane == 0) | head[96+lane])",
     "only lane 0 is blanked"),
    ("readout_blank_background_0", "hilsa_readout.sv",
     "(blank_q | head[96+lane]) ? background_q : head[24*lane +: 24]",
     "head[96+lane] ? background_q : blank_q ? 24'h0 : head[24*lane +: 24]",
     "a blanked line sends black, not its background"),
]

BUILD_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "--x-initial", "unique",
               "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"]
RUN_SECONDS = 120


def build(rtl_dir, rtl_files, bench, models, out):
    """Builds the bench on the RTL in rtl_dir; returns the simulator's path."""
    sources = bench["files"] + [os.path.join(rtl_dir, os.path.basename(f)) for f in rtl_files] + models
    log = os.path.join(out, "build.log")
    with open(log, "w") as handle:
        status = subprocess.run(["verilator"] + BUILD_FLAGS + ["--top-module", bench["top"],
                                 "-Mdir", os.path.join(out, "obj"), "-o", "../sim"] + sources,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
    sim = os.path.join(out, "sim")
    if status != 0 or not os.access(sim, os.X_OK):
        raise RuntimeError(f"the bench does not build, see {log}")
    shutil.rmtree(os.path.join(out, "obj"), ignore_errors=True)
    return sim


def run_all(sim, bench, period_ns, out):
    """Runs every plusargs entry; returns the entries that failed, crashed or hung."""
    failed = []
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = os.path.join(out, f"run.{name}.log")
        args = [sim] + plusargs.split() + [f"+period_ns={period_ns}"]
        with open(log, "w") as handle:
            try:
                status = subprocess.run(args, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=RUN_SECONDS).returncode
            except subprocess.TimeoutExpired:
                status = "timeout"
        text = open(log, errors="replace").read()
        # Verilator's own report after $finish starts with "- "
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        passed = (status == 0 and lines and lines[-1].startswith("BENCH PASS")
                  and "BENCH FAIL" not in text and "%Error" not in text
                  and "Assertion failed" not in text)
        if not passed:
            failed.append(plusargs)
    return failed


def mutate(src_dir, dst_dir, mutant):
    name, file, old, new, _ = mutant
    shutil.copytree(src_dir, dst_dir)
    path = os.path.join(dst_dir, file)
    text = open(path).read()
    if text.count(old) != 1:
        raise RuntimeError(f"its text occurs {text.count(old)} times in {file}, not once")
    open(path, "w").write(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--design-json", required=True)
    parser.add_argument("--models", required=True, help="cell and SRAM models, space-separated")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    design = json.load(open(args.design_json))
    bench = design["bench"]
    rtl_files = design["files"]
    period_ns = design["clocks"][0]["period_ns"]
    models = args.models.split()
    for path in models + bench["files"]:
        if not os.path.isfile(path):
            print(f"blank-mutant-probe: {path} is missing")
            print("BLANK-MUTANT-PROBE FAIL")
            return 1
    mutants = [m for m in MUTANTS if not args.only or m[0] in args.only]
    if args.only and len(mutants) != len(args.only):
        print("blank-mutant-probe: an --only name is not a mutant")
        print("BLANK-MUTANT-PROBE FAIL")
        return 1

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    start = time.time()

    # the unmutated copy first: every run must pass
    base = os.path.join(args.work, "unmutated")
    os.makedirs(base)
    try:
        failed = run_all(build(args.rtl, rtl_files, bench, models, base), bench, period_ns, base)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"blank-mutant-probe: unmutated copy: {error}")
        print("BLANK-MUTANT-PROBE FAIL")
        return 1
    if failed:
        print(f"blank-mutant-probe: the unmutated copy fails {'; '.join(failed)}")
        print("BLANK-MUTANT-PROBE FAIL")
        return 1

    def one(mutant):
        out = os.path.join(args.work, mutant[0])
        os.makedirs(out)
        mutate(args.rtl, os.path.join(out, "rtl"), mutant)
        sim = build(os.path.join(out, "rtl"), rtl_files, bench, models, out)
        return run_all(sim, bench, period_ns, out)

    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(one, m): m for m in mutants}
        for future in concurrent.futures.as_completed(futures):
            mutant = futures[future]
            try:
                results[mutant[0]] = future.result()
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                errors.append(f"{mutant[0]}: {error}")

    if errors:
        for error in errors:
            print(f"blank-mutant-probe: {error}")
        print("BLANK-MUTANT-PROBE FAIL")
        return 1

    caught = [m for m in mutants if results[m[0]]]
    lines = ["# written by scripts/blank_mutants/probe.py: hand mutants of the line blank logic",
             f"# patched RTL {args.rtl}, bench of {args.design_json}, {len(bench['plusargs'])} runs a mutant,"
             f" +period_ns={period_ns}",
             "# the unmutated copy passed every run",
             ""]
    for name, file, _, _, what in mutants:
        runs = results[name]
        verdict = f"caught by {len(runs)} of {len(bench['plusargs'])} runs ({'; '.join(runs)})" if runs else "SURVIVED"
        lines.append(f"{name:28s} {file:18s} {what}: {verdict}")
    lines += ["", f"caught {len(caught)} of {len(mutants)}; survivors: "
              + (", ".join(m[0] for m in mutants if not results[m[0]]) or "none")]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"BLANK-MUTANT-PROBE DONE in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
