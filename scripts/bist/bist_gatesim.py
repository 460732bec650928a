#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

MACROS = ["depth0", "depth1", "depth2", "color0", "color1", "color2", "coarse"]

# March C- writes and reads every word five times on each of its two backgrounds
ACCESSES_PER_WORD = 10


class CheckError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sets", type=int, default=3)
    parser.add_argument("--expect-fail", default="0000")
    parser.add_argument("--wait-us", type=int, default=1000)
    parser.add_argument("--id", help="expected ID register, hexadecimal; the bench's own value when not given")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    summary = out_dir / "bist_gatesim.txt"
    if summary.exists():
        summary.unlink()

    try:
        for path in (args.sim, args.netlist):
            if not Path(path).exists():
                raise CheckError(f"missing input {path}")
        expected = int(args.expect_fail, 16)

        log = out_dir / "bist_gatesim.log"
        command = [args.sim, f"+sets={args.sets}", f"+expect_fail={args.expect_fail}", f"+wait_us={args.wait_us}"]
        if args.id:
            command.append(f"+id={int(args.id, 16):08x}")
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"the simulation timed out after {args.timeout} s")
        text = log.read_text(errors="replace")
        if result.returncode != 0:
            raise CheckError(f"the simulation ended with status {result.returncode} ({log})")

        verdicts = re.findall(r"^BIST (PASS|FAIL: .*)$", text, re.M)
        if len(verdicts) != 1:
            raise CheckError(f"{len(verdicts)} result lines in {log}, expected one")
        details = [line for line in text.splitlines() if re.match(r"BIST (sets|start|status|fail bits|idle)", line)]

        monitors = re.findall(r"^BIST macro \S*u_buf(\d)\.u_(\w+)\.u_macro\.u_bist_monitor words (\d+) writes (\d+) "
                              r"reads (\d+) written (\d+) read (\d+)$", text, re.M)
        found = sorted((int(row[0]), row[1]) for row in monitors)
        wanted = sorted((buffer, macro) for buffer in (0, 1) for macro in MACROS)
        if found != wanted:
            raise CheckError(f"{len(monitors)} macro monitors reported, expected one in each of "
                             f"the {len(wanted)} macros ({log})")
    except (CheckError, ValueError) as error:
        print(f"BIST GATESIM FAIL: {error}")
        return 1

    heading = f"netlist {args.netlist_name}, sets {args.sets}, expected BIST_FAIL {expected:04x}"
    if args.id:
        heading += f", ID {int(args.id, 16):08x}"
    lines = [heading, ""] + details
    lines += ["", f"{'macro':<18}{'bit':>4}{'words':>7}{'writes':>8}{'reads':>8}{'written':>9}{'read':>6}  result"]
    macro_failures = 0
    monitors.sort(key=lambda row: 7 * int(row[0]) + MACROS.index(row[1]))
    for buffer, macro, words, writes, reads, written, read in monitors:
        bit = 7 * int(buffer) + MACROS.index(macro)
        selected = (args.sets >> int(buffer)) & 1
        words = int(words)
        operations = ACCESSES_PER_WORD * words if selected else 0
        covered = words if selected else 0
        good = (int(writes), int(reads), int(written), int(read)) == (operations, operations, covered, covered)
        macro_failures += not good
        lines.append(f"set {buffer} {macro:<12}{bit:>4}{words:>7}{writes:>8}{reads:>8}{written:>9}{read:>6}  "
                     f"{'pass' if good else 'FAIL'}")

    verdict = verdicts[0]
    passed = verdict == "PASS" and macro_failures == 0
    if passed:
        lines += ["", "BIST GATESIM PASS"]
    else:
        reasons = [] if verdict == "PASS" else [verdict[len("FAIL: "):]]
        if macro_failures:
            reasons.append(f"{macro_failures} macros without the expected BIST accesses")
        lines += ["", "BIST GATESIM FAIL: " + ", ".join(reasons)]
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
