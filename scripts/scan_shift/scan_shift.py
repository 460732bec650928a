#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 9
MACROS = 14


class CheckError(Exception):
    pass


def chain_lengths(scan_log):
    text = Path(scan_log).read_text()
    lengths = {int(chain): int(count) for chain, count in re.findall(r"^scan: chain (\d+) of (\d+) flops", text, re.M)}

    # a layout patch traces the chains again after its edits and logs them on one line, which
    # then stands for the chains of the scan stage
    patched = re.findall(r"^\w+: chains after: ([\d ]+)$", text, re.M)
    if patched:
        lengths = dict(enumerate(int(count) for count in patched[-1].split()))
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckError(f"{scan_log} gives chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


# a spare flop waits with its clock pin on a tie-low cell, outside the chains, and is counted
# apart; once an edit has given it a clock, it counts like any other scan flop
def scan_flops(netlist):
    text = Path(netlist).read_text()
    count = len(re.findall(r"^\s*sg13g2_sdf\w+\s", text, re.M))
    cells = re.findall(r"^\s*sg13g2_sdf\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if len(cells) != count:
        raise CheckError(f"{netlist} has {count} scan flops, of which {len(cells)} parse")
    tied_low = set(re.findall(r"^\s*sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(([^()]*?)\s*\)\s*\);", text, re.M))
    spares = 0
    for name, pins in cells:
        clock = re.search(r"\.CLK\(([^()]*?)\s*\)", pins)
        if name.lstrip("\\").startswith("spare_") and clock and clock.group(1) in tied_low:
            spares += 1
    return count - spares, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-log", required=True)
    parser.add_argument("--netlist-name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    summary = out_dir / "scan_shift.txt"
    if summary.exists():
        summary.unlink()

    try:
        for path in (args.sim, args.netlist, args.scan_log):
            if not Path(path).exists():
                raise CheckError(f"missing input {path}")
        lengths = chain_lengths(args.scan_log)
        flops, spares = scan_flops(args.netlist)
        if flops != sum(lengths):
            raise CheckError(f"the netlist has {flops} scan flops and the chains {sum(lengths)}")

        log = out_dir / "scan_shift.log"
        command = [args.sim] + [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"the simulation timed out after {args.timeout} s")
        text = log.read_text(errors="replace")
        if result.returncode != 0:
            raise CheckError(f"the simulation ended with status {result.returncode} ({log})")
        if re.search(r"^SCAN FAIL: no", text, re.M):
            raise CheckError(re.search(r"^SCAN FAIL: .*$", text, re.M).group())

        measured = {int(chain): (int(expected), int(found))
                    for chain, expected, found in re.findall(r"^SCAN chain (\d+) expected (\d+) measured (-?\d+)$", text, re.M)}
        if sorted(measured) != list(range(CHAINS)):
            raise CheckError(f"the simulation reported chains {sorted(measured)} ({log})")
        macros = re.findall(r"^SCAN macro (\S+) samples (\d+) enables_high (\d+)$", text, re.M)
        if len(macros) != MACROS:
            raise CheckError(f"{len(macros)} macro monitors reported, expected {MACROS} ({log})")
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    spare_note = f" and {spares} spare flops apart" if spares else ""
    lines = [f"netlist {args.netlist_name}, {flops} scan flops{spare_note}, chain lengths from {args.scan_log}", "",
             f"{'chain':<8}{'clock':<10}{'expected':>10}{'measured':>10}  result"]
    chain_failures = 0
    for chain in range(CHAINS):
        expected, found = measured[chain]
        good = found == expected
        chain_failures += not good
        clock = "hclk" if chain == CHAINS - 1 else "clk_core"
        lines.append(f"{chain:<8}{clock:<10}{expected:>10}{found:>10}  {'pass' if good else 'FAIL'}")

    lines += ["", f"{'macro':<60}{'samples':>10}{'enable high':>13}"]
    macro_failures = 0
    for name, samples, high in macros:
        good = int(samples) > 0 and int(high) == 0
        macro_failures += not good
        instance = name.replace("hilsa_scan_shift_tb.dut.", "").replace(".u_scan_monitor", "")
        lines.append(f"{instance:<60}{samples:>10}{high:>13}{'' if good else '  FAIL'}")

    passed = chain_failures == 0 and macro_failures == 0
    lines += ["", "SCAN SHIFT PASS" if passed else
              f"SCAN SHIFT FAIL: {chain_failures} chains and {macro_failures} macros fail"]
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
