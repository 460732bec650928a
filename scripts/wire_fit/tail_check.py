import csv
import os
import sys

MARGIN = 0.85
LOWEST_RATIO = 0.8


def fail(message):
    print(f"tail check: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, path, line, column, blank_ok=False):
    if text == "" and blank_ok:
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line}: unparsed {column} '{text}'")


def read_rows(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != columns:
            fail(f"{path}: header {header}, expected {columns}")
        rows = []
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(columns) or not fields[0]:
                fail(f"{path}:{line}: unparsed line")
            rows.append((line, dict(zip(columns, fields))))
    if not rows:
        fail(f"{path}: no nets")
    return rows


def main():
    if len(sys.argv) != 3:
        fail("usage: tail_check.py ESTIMATES_CSV LOADS_CSV")
    estimates_path, loads_path = sys.argv[1:]

    estimates = {}
    capacitances = ["wire_cap_ff", "pin_cap_ff", "total_cap_ff"]
    for line, row in read_rows(estimates_path, ["net", "driver"] + capacitances):
        values = [number(row[column], estimates_path, line, column) for column in capacitances]
        estimates[row["net"]] = {"driver": row["driver"], "total": values[2]}

    near = []
    ratios = []
    columns = ["net", "driver", "total_cap_ff", "cap_limit_ff", "slew_pin", "slew_ns", "slew_limit_ns"]
    rows = read_rows(loads_path, columns)
    for line, row in rows:
        total = number(row["total_cap_ff"], loads_path, line, "total_cap_ff")
        cap_limit = number(row["cap_limit_ff"], loads_path, line, "cap_limit_ff", blank_ok=True)
        slew = number(row["slew_ns"], loads_path, line, "slew_ns", blank_ok=True)
        slew_limit = number(row["slew_limit_ns"], loads_path, line, "slew_limit_ns", blank_ok=True)
        cap_ratio = total / cap_limit if cap_limit else 0.0
        slew_ratio = slew / slew_limit if slew is not None and slew_limit else 0.0
        ratios.append((row, total, cap_ratio, slew_ratio))
        if max(cap_ratio, slew_ratio) >= MARGIN:
            near.append((row, total, cap_ratio, slew_ratio))

    print(f"tail check: {len(rows)} routed nets, {len(estimates)} estimated; "
          f"{len(near)} within {100 * (1 - MARGIN):.0f}% of a slew or capacitance limit at slow")
    if not near:
        nearest = max(max(item[2], item[3]) for item in ratios)
        print(f"tail check: the nearest net is at {nearest:.3f} of its limit, so no estimate is judged")
        print("tail check: PASS")
        return
    print(f"  {'net':44s} {'driver':40s} {'cap/lim':>7s} {'slew/lim':>8s} {'est fF':>8s} {'ext fF':>8s} "
          f"{'est/ext':>7s}")
    low = []
    missing = []
    for row, total, cap_ratio, slew_ratio in sorted(near, key=lambda item: -max(item[2], item[3])):
        # a net made after the estimate has none, and fails
        estimate = estimates.get(row["net"])
        if estimate is None:
            missing.append(row["net"])
            print(f"  {row['net']:44s} {row['driver']:40s} {cap_ratio:7.2f} {slew_ratio:8.2f} {'none':>8s} "
                  f"{total:8.2f} {'-':>7s}  NO ESTIMATE")
            continue
        ratio = estimate["total"] / total if total > 0 else float("inf")
        flag = ""
        if ratio < LOWEST_RATIO:
            low.append(row["net"])
            flag = "  LOW"
        if estimate["driver"] != row["driver"]:
            flag += f"  driver was {estimate['driver']}"
        print(f"  {row['net']:44s} {row['driver']:40s} {cap_ratio:7.2f} {slew_ratio:8.2f} {estimate['total']:8.2f} "
              f"{total:8.2f} {ratio:7.3f}{flag}")
    print(f"tail check: {len(low)} of {len(near)} nets near a limit estimated below {LOWEST_RATIO} of their "
          f"extracted load, {len(missing)} without an estimate")
    if low or missing:
        print("tail check: FAIL")
        sys.exit(1)
    print("tail check: PASS")


if __name__ == "__main__":
    main()
