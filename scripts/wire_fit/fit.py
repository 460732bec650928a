import csv
import heapq
import os
import re
import sys
import time

import numpy as np

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
MIN_ROUTED_UM = 10
LONG_UM = 200
TAIL_SHARE = 0.9
TAIL_RATIO = 0.8


def fail(message):
    print(f"fit: {message}", file=sys.stderr)
    sys.exit(1)


def read_nets(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = ["net", "kind", "estimate_rc", "pins", "macro_pins", "driver", "routed_um", "steiner_um",
                  "load_pin_cap_ff"] + [f"{layer}_um" for layer in SIGNAL_LAYERS] + CUT_LAYERS
        missing = [name for name in needed if name not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path}: columns missing: {' '.join(missing)}")
        for line, row in enumerate(reader, start=2):
            try:
                net = {
                    "name": row["net"],
                    "kind": row["kind"],
                    "estimate_rc": row["estimate_rc"],
                    "pins": int(row["pins"]),
                    "macro_pins": int(row["macro_pins"]),
                    "driver": row["driver"],
                    "routed": float(row["routed_um"]),
                    "steiner": float(row["steiner_um"]),
                    "pin_cap": float(row["load_pin_cap_ff"]),
                    "layers": np.array([float(row[f"{layer}_um"]) for layer in SIGNAL_LAYERS]),
                    "vias": np.array([float(row[cut]) for cut in CUT_LAYERS]),
                }
            except (TypeError, ValueError):
                fail(f"{path}:{line}: unparsed row")
            if net["kind"] not in ("signal", "clock") or net["estimate_rc"] not in ("signal", "clock", "none"):
                fail(f"{path}:{line}: unknown kind {net['kind']} or estimate {net['estimate_rc']}")
            rows[net["name"]] = net
    if not rows:
        fail(f"{path}: no nets")
    return rows


def unescape(name):
    return name.replace("\\", "")


# per net: total, ground and coupling capacitance in pF, resistance in ohm as the sum of the
# resistors and as the worst path from the driver
def read_spef(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    names = {}
    header = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key in ("*C_UNIT", "*R_UNIT", "*DESIGN_FLOW"):
                header[key] = " ".join(fields[1:])
                continue
            if key == "*NAME_MAP":
                section = "names"
                continue
            if key == "*PORTS":
                section = "ports"
                continue
            if key == "*D_NET":
                section = "conn"
                net = {"total": float(fields[2]), "ground": 0.0, "coupling": 0.0, "driver": None, "loads": [],
                       "resistors": []}
                nets[unescape(names.get(fields[1], fields[1]))] = net
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key[1:].lower()
                continue
            if key == "*END":
                section = None
                net = None
                continue
            try:
                if section == "names":
                    names[key] = fields[1]
                elif section == "conn":
                    node, direction = fields[1], fields[2]
                    driving = direction == "O" if key == "*I" else direction == "I"
                    if driving:
                        net["driver"] = node
                    else:
                        net["loads"].append(node)
                elif section == "cap":
                    if len(fields) == 3:
                        net["ground"] += float(fields[2])
                    elif len(fields) == 4:
                        net["coupling"] += float(fields[3])
                    else:
                        raise ValueError
                elif section == "res":
                    net["resistors"].append((fields[1], fields[2], float(fields[3])))
            except (IndexError, ValueError):
                fail(f"{path}:{line_number}: unparsed line")
    if header.get("*C_UNIT") != "1 PF" or header.get("*R_UNIT") != "1 OHM":
        fail(f"{path}: units {header.get('*C_UNIT')} and {header.get('*R_UNIT')}, expected 1 PF and 1 OHM")
    if not nets:
        fail(f"{path}: no *D_NET")
    for net in nets.values():
        net["res_sum"] = sum(value for _, _, value in net["resistors"])
        net["res_path"] = worst_path(net)
        del net["resistors"]
    return nets, header


def worst_path(net):
    if net["driver"] is None or not net["loads"] or not net["resistors"]:
        return float("nan")
    graph = {}
    for node_a, node_b, value in net["resistors"]:
        graph.setdefault(node_a, []).append((node_b, value))
        graph.setdefault(node_b, []).append((node_a, value))
    distance = {net["driver"]: 0.0}
    queue = [(0.0, net["driver"])]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, float("inf")):
            continue
        for other, value in graph.get(node, []):
            if here + value < distance.get(other, float("inf")):
                distance[other] = here + value
                heapq.heappush(queue, (here + value, other))
    reached = [distance[load] for load in net["loads"] if load in distance]
    return max(reached) if reached else float("nan")


def read_platform(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    layers = {}
    vias = {}
    wires = {}
    for line in open(path):
        found = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if found:
            layers[found[1]] = (float(found[2]), float(found[3]))
        found = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if found:
            vias[found[1]] = float(found[2])
        found = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if found:
            wires[found[1]] = (float(found[2]), float(found[3]))
    if "signal" not in wires or "clock" not in wires or "Metal5" not in layers:
        fail(f"{path}: platform values not parsed")
    return layers, vias, wires


def percentiles(values, points=(50, 75, 90, 95)):
    return {point: float(np.percentile(values, point)) for point in points}


class Report:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        self.lines.append(text)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def solve(matrix, target):
    solution, _, rank, _ = np.linalg.lstsq(matrix, target, rcond=None)
    if rank < matrix.shape[1]:
        fail("least squares matrix is rank deficient")
    return solution


def residual_lines(report, nets, predicted, measured, unit, count=10):
    residual = measured - predicted
    relative = residual / measured
    report(f"  nets {len(nets)}, rms residual {np.sqrt(np.mean(residual ** 2)):.3f} {unit}, "
           f"mean {np.mean(residual):+.3f} {unit}")
    spread = percentiles(np.abs(relative), (50, 90, 95))
    report(f"  relative residual (extracted - fit) / extracted: median {np.median(relative):+.3f}, "
           f"|.| median {spread[50]:.3f}, 90th {spread[90]:.3f}, 95th {spread[95]:.3f}")
    report(f"  worst {count} nets by residual:")
    for index in np.argsort(-np.abs(residual))[:count]:
        net = nets[index]
        report(f"    {net['name']:48s} routed {net['routed']:8.1f} um  extracted {measured[index]:9.2f}  "
               f"fit {predicted[index]:9.2f} {unit}  ({relative[index]:+.2f})")


def ratio_lines(report, ratio, label, indent="  "):
    points = percentiles(ratio)
    report(f"{indent}{label}: {len(ratio)} nets, extracted/estimated median {points[50]:.2f}, 75th {points[75]:.2f}, "
           f"90th {points[90]:.2f}, 95th {points[95]:.2f}, max {np.max(ratio):.2f}; "
           f"{np.mean(ratio > 1 / TAIL_RATIO) * 100:.1f}% estimated below {TAIL_RATIO} of the extraction")


def per_layer_fit(nets, layers, vias, quantity):
    matrix = np.array([[net["layers"][SIGNAL_LAYERS.index(layer)] for layer in layers]
                       + [net["vias"][CUT_LAYERS.index(cut)] for cut in vias] for net in nets])
    target = np.array([net[quantity] for net in nets])
    solution = solve(matrix, target)
    return solution, matrix @ solution, target


def main():
    if len(sys.argv) < 4:
        fail("usage: fit.py NET_CSV SPEF REPORT [CORNER=SPEF ...]")
    csv_path, spef_path, report_path = sys.argv[1:4]
    corner_paths = []
    for argument in sys.argv[4:]:
        corner, _, path = argument.partition("=")
        if not corner or not path:
            fail(f"corner argument {argument}, expected CORNER=SPEF")
        corner_paths.append((corner, path))
    start = time.time()
    platform_path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/setRC.tcl")
    platform_layers, platform_vias, platform_wires = read_platform(platform_path)
    rows = read_nets(csv_path)
    spef, header = read_spef(spef_path)
    report = Report()
    report(f"wire fit of {csv_path} against {spef_path}")
    report()

    # spef totals
    mismatched = [name for name, net in spef.items()
                  if abs(net["total"] - net["ground"] - net["coupling"]) > max(1e-8, 1e-4 * net["total"])]
    missing = [name for name in rows if name not in spef]
    extra = [name for name in spef if name not in rows]
    report("spef totals")
    report(f"  header {header.get('*DESIGN_FLOW')}, C in {header['*C_UNIT']}, R in {header['*R_UNIT']}")
    report(f"  {len(spef)} *D_NET, {len(spef) - len(mismatched)} with total equal to ground plus coupling "
           f"within 0.01%, {len(mismatched)} not")
    for name in mismatched[:10]:
        net = spef[name]
        report(f"    {name}: total {net['total']:.6g}, ground {net['ground']:.6g}, coupling {net['coupling']:.6g}")
    report(f"  {len(missing)} routed nets of the CSV missing from the SPEF, {len(extra)} SPEF nets not in the CSV")
    if mismatched or len(missing) > 0.01 * len(rows):
        fail("spef totals do not add up or too many nets are missing; see the report")

    nets = []
    for name, row in rows.items():
        if name not in spef:
            continue
        net = dict(row)
        net["cap"] = spef[name]["total"] * 1000.0
        net["coupling"] = spef[name]["coupling"] * 1000.0
        net["res_sum"] = spef[name]["res_sum"]
        net["res_path"] = spef[name]["res_path"]
        nets.append(net)

    # pin capacitance left out
    # if the totals held the load pins, the pin capacitance would come in at about one
    check = [net for net in nets if net["routed"] >= MIN_ROUTED_UM and net["macro_pins"] == 0]
    matrix = np.array([[net["routed"], net["pin_cap"], 1.0] for net in check])
    per_um, per_pin_ff, offset = solve(matrix, np.array([net["cap"] for net in check]))
    report(f"  fit of the totals on routed length and typical load pin capacitance over {len(check)} nets: "
           f"{per_um * 1000:.1f} aF/um + {per_pin_ff:.3f} x pin capacitance + {offset:.2f} fF")
    report(f"  coupling is {100 * sum(n['coupling'] for n in nets) / sum(n['cap'] for n in nets):.1f}% "
           "of the total wire capacitance")
    report()

    # nets fitted
    def selected(net):
        return (net["routed"] >= MIN_ROUTED_UM and net["macro_pins"] == 0 and net["pins"] >= 2
                and net["driver"] != "" and net["steiner"] > 0)

    groups = {
        "signal": [n for n in nets if selected(n) and n["kind"] == "signal"],
        "clock": [n for n in nets if selected(n) and n["kind"] == "clock"],
    }
    macro = [n for n in nets if n["macro_pins"] > 0 and n["routed"] >= MIN_ROUTED_UM]
    short = [n for n in nets if n["routed"] < MIN_ROUTED_UM]
    report("nets fitted")
    report(f"  {len(nets)} nets in both files; fitted: nets with at least {MIN_ROUTED_UM:.0f} um routed, "
           "a driver and no macro pin")
    report(f"  signal {len(groups['signal'])}, clock network {len(groups['clock'])}; "
           f"left out: {len(short)} nets under {MIN_ROUTED_UM:.0f} um, {len(macro)} longer nets on macro pins")
    for kind in ("signal", "clock"):
        if len(groups[kind]) < 50:
            fail(f"only {len(groups[kind])} {kind} nets to fit")
    report()

    # routed length by layer
    all_totals = np.sum([n["layers"] for n in nets], axis=0)
    totals = {kind: np.sum([n["layers"] for n in groups[kind]], axis=0) for kind in groups}
    report("routed length by layer (um): all nets, fitted signal nets, fitted clock nets")
    for index, layer in enumerate(SIGNAL_LAYERS):
        report(f"  {layer:9s} {all_totals[index]:12.0f} {totals['signal'][index]:12.0f} "
               f"{totals['clock'][index]:12.0f}")
    fit_layers = [layer for index, layer in enumerate(SIGNAL_LAYERS)
                  if all_totals[index] > 0.001 * np.sum(all_totals)]
    unused = [layer for layer in SIGNAL_LAYERS if layer not in fit_layers]
    report(f"  fitted layers: {' '.join(fit_layers)}; under 0.1% of the routed length, so negligible and "
           f"not fitted: {' '.join(unused) or 'none'}")
    fit_cuts = [cut for cut in CUT_LAYERS if sum(n["vias"][CUT_LAYERS.index(cut)] for n in nets) > 0]
    report()

    # per-layer values
    layer_values = {}
    for kind in ("signal", "clock"):
        chosen = groups[kind]
        long = np.array([n["routed"] >= LONG_UM for n in chosen])
        report(f"per-layer capacitance, {kind} nets: extracted total = sum over layers of c x routed length")
        cap, predicted, measured = per_layer_fit(chosen, fit_layers, [], "cap")
        for layer, value in zip(fit_layers, cap):
            report(f"  {layer:9s} {value * 1000:7.1f} aF/um   platform "
                   f"{platform_layers.get(layer, (0, 0))[1] * 1e6:7.1f} aF/um")
        residual_lines(report, chosen, predicted, measured, "fF")
        platform_cap = np.array([sum(n["layers"][SIGNAL_LAYERS.index(layer)]
                                     * platform_layers.get(layer, (0, 0))[1] * 1000 for layer in fit_layers)
                                 for n in chosen])
        ratio_lines(report, measured[long] / platform_cap[long],
                    f"platform layer values, nets routed {LONG_UM:.0f} um or more")
        ratio_lines(report, measured[long] / predicted[long], f"fitted layer values, nets routed {LONG_UM:.0f} um or more")
        ratio_lines(report, measured / predicted, "fitted layer values, all fitted nets")
        scale = max(1.0, float(TAIL_RATIO * np.percentile(measured[long] / predicted[long], TAIL_SHARE * 100)))
        report(f"  tail-aware: the fitted values x {scale:.3f} put {TAIL_SHARE * 100:.0f}% of the long nets at "
               f"{TAIL_RATIO} of their extraction or more, and all fitted nets at "
               f"{np.sum(scale * predicted) / np.sum(measured):.2f} of it in total")

        report(f"per-layer resistance, {kind} nets: sum of the extracted resistors = "
               "sum over layers of r x routed length + sum over cut layers of r x vias")
        res, predicted, measured = per_layer_fit(chosen, fit_layers, fit_cuts, "res_sum")
        for layer, value in zip(fit_layers, res):
            report(f"  {layer:9s} {value:7.3f} ohm/um   platform "
                   f"{platform_layers.get(layer, (0, 0))[0] * 1000:7.3f} ohm/um")
        for cut, value in zip(fit_cuts, res[len(fit_layers):]):
            report(f"  {cut:9s} {value:7.2f} ohm per via   platform {platform_vias.get(cut, 0) * 1000:7.2f} ohm")
        residual_lines(report, chosen, predicted, measured, "ohm", count=5)
        res_plain, predicted_plain, _ = per_layer_fit(chosen, fit_layers, [], "res_sum")
        report("  without via terms: " + ", ".join(f"{name} {value:.3f}" for name, value in
                                                   zip(fit_layers, res_plain)) + " ohm/um, rms residual "
               f"{np.sqrt(np.mean((measured - predicted_plain) ** 2)):.1f} ohm")
        report()
        layer_values[kind] = (dict(zip(fit_layers, cap)), dict(zip(fit_layers, res[:len(fit_layers)])),
                              dict(zip(fit_cuts, res[len(fit_layers):])), scale)

    # nets on macro pins against the signal values
    if macro:
        cap = layer_values["signal"][0]
        measured = np.array([n["cap"] for n in macro])
        predicted = np.array([sum(n["layers"][SIGNAL_LAYERS.index(layer)] * value for layer, value in cap.items())
                              for n in macro])
        ratio_lines(report, measured / predicted, "nets on macro pins, left out, at the fitted signal layer values")
        for low, high in ((MIN_ROUTED_UM, 50), (50, LONG_UM), (LONG_UM, None)):
            band = np.array([n["routed"] >= low and (high is None or n["routed"] < high) for n in macro])
            if np.any(band):
                report(f"    routed {low:.0f} to {high or 'any'} um: {int(np.sum(band))} nets, median ratio "
                       f"{np.median(measured[band] / predicted[band]):.2f}")
        report()

    # placement estimate values
    # the estimate takes the clock values only on clock nets that reach no register clock pin,
    # and the tree's leaf nets take the signal values
    wire_values = {}
    estimate_groups = {
        "signal": [n for n in groups["signal"] if n["estimate_rc"] == "signal"],
        "clock": [n for n in groups["clock"] if n["estimate_rc"] == "clock"],
    }
    leaves = [n for n in groups["clock"] if n["estimate_rc"] == "signal"]
    for kind in ("signal", "clock"):
        chosen = estimate_groups[kind]
        steiner = np.array([n["steiner"] for n in chosen])
        routed = np.array([n["routed"] for n in chosen])
        cap = np.array([n["cap"] for n in chosen])
        res = np.array([n["res_sum"] for n in chosen])
        long = steiner >= LONG_UM
        report(f"set_wire_rc -{kind}: extracted total = c x steiner length, {len(chosen)} nets estimated with the "
               f"{kind} values, {int(np.sum(long))} of them at {LONG_UM:.0f} um or more")
        if np.sum(long) < 20:
            fail(f"only {int(np.sum(long))} long {kind} nets")
        detour = percentiles(routed[long] / steiner[long])
        per_um = percentiles(cap[long] / routed[long])
        report(f"  long nets, routed over steiner length: median {detour[50]:.2f}, 75th {detour[75]:.2f}, "
               f"90th {detour[90]:.2f}, 95th {detour[95]:.2f}; extracted per routed um: median "
               f"{per_um[50] * 1000:.0f}, 90th {per_um[90] * 1000:.0f} aF/um")

        candidates = {}
        for quantity, values, unit in (("capacitance", cap, "aF/um"), ("resistance", res, "mohm/um")):
            least_squares = float(np.sum(values * steiner) / np.sum(steiner ** 2))
            long_squares = float(np.sum(values[long] * steiner[long]) / np.sum(steiner[long] ** 2))
            rule = float(TAIL_RATIO * np.percentile(values[long] / steiner[long], TAIL_SHARE * 100))
            tail = max(least_squares, rule)
            candidates[quantity] = (least_squares, tail)
            platform = platform_wires[kind][0 if quantity == "resistance" else 1] * 1e6
            report(f"  {quantity} ({unit}): platform {platform:.1f}, least squares {least_squares * 1000:.1f}, "
                   f"least squares on long nets {long_squares * 1000:.1f}, {TAIL_SHARE * 100:.0f}% of long nets at "
                   f"{TAIL_RATIO} or more {rule * 1000:.1f}; tail-aware {tail * 1000:.1f}")
        path = np.array([n["res_path"] for n in chosen])
        report("  resistance is the sum of the resistors, vias included; the driver to its worst load has "
               f"{np.nanmedian(path / res):.2f} of it at the median, {np.nanmedian(path[long] / res[long]):.2f} "
               "on long nets")

        labels = (("platform", platform_wires[kind][1] * 1000), ("least squares", candidates["capacitance"][0]),
                  ("tail-aware", candidates["capacitance"][1]))
        for label, value in labels:
            ratio = cap / (value * steiner)
            report(f"  capacitance at {label}, {value * 1000:.1f} aF/um:")
            ratio_lines(report, ratio[long], f"long nets (steiner {LONG_UM:.0f} um or more)", "    ")
            ratio_lines(report, ratio, "all nets", "    ")
            for low, high in ((0, 20), (20, 50), (50, LONG_UM), (LONG_UM, 500), (500, None)):
                band = (steiner >= low) & (steiner < (high or np.inf))
                if np.any(band):
                    report(f"      steiner {low:3.0f} to {high or 'any':>3} um: {int(np.sum(band)):6d} nets, median "
                           f"extracted/estimated {np.median(ratio[band]):.2f}, estimated over extracted in total "
                           f"{np.sum(value * steiner[band]) / np.sum(cap[band]):.2f}")
        for label, value in (("platform", platform_wires[kind][0] * 1000), ("least squares", candidates["resistance"][0]),
                             ("tail-aware", candidates["resistance"][1])):
            ratio_lines(report, res[long] / (value * steiner[long]),
                        f"resistance at {label}, {value:.3f} ohm/um, long nets")
        report(f"  worst 20 long nets, extracted/estimated capacitance at the platform, least squares and "
               "tail-aware values:")
        order = [index for index in np.argsort(-(cap / steiner)) if long[index]][:20]
        for index in order:
            report(f"    {chosen[index]['name']:44s} steiner {steiner[index]:7.1f} um  routed {routed[index]:7.1f} um  "
                   f"extracted {cap[index]:6.1f} fF  "
                   + "  ".join(f"{cap[index] / (value * steiner[index]):.2f}" for _, value in labels))
        report("  residuals of the least squares capacitance:")
        residual_lines(report, chosen, candidates["capacitance"][0] * steiner, cap, "fF")
        report("  residuals of the least squares resistance:")
        residual_lines(report, chosen, candidates["resistance"][0] * steiner, res, "ohm", count=5)
        wire_values[kind] = {choice: (candidates["resistance"][position], candidates["capacitance"][position])
                             for position, choice in enumerate(("least squares", "tail-aware"))}
        report()

    if leaves:
        steiner = np.array([n["steiner"] for n in leaves])
        cap = np.array([n["cap"] for n in leaves])
        report(f"clock leaf nets, which the estimate gives the signal values: {len(leaves)} nets")
        for label, value in (("platform", platform_wires["signal"][1] * 1000),
                             ("signal least squares", wire_values["signal"]["least squares"][1]),
                             ("signal tail-aware", wire_values["signal"]["tail-aware"][1])):
            ratio_lines(report, cap / (value * steiner), f"at {label}, {value * 1000:.1f} aF/um")
        report(f"  their own least squares value: {np.sum(cap * steiner) / np.sum(steiner ** 2) * 1000:.1f} aF/um")
        report()

    # other corners
    # the corner files scale the nominal extraction, so one factor a corner carries the fit over
    fitted = groups["signal"] + groups["clock"]
    corner_factors = [("", 1.0, 1.0)]
    if corner_paths:
        report("corners against the nominal extraction, over the fitted nets")
    for corner, path in corner_paths:
        corner_spef, _ = read_spef(path)
        absent = [n["name"] for n in fitted if n["name"] not in corner_spef]
        if absent:
            fail(f"{path}: {len(absent)} fitted nets missing, {absent[0]} first")
        cap_factor = sum(corner_spef[n["name"]]["total"] for n in fitted) / sum(n["cap"] / 1000 for n in fitted)
        res_factor = sum(corner_spef[n["name"]]["res_sum"] for n in fitted) / sum(n["res_sum"] for n in fitted)
        spread = np.array([corner_spef[n["name"]]["total"] * 1000 / n["cap"] for n in fitted if n["cap"] > 0])
        report(f"  {corner}: capacitance x {cap_factor:.4f} (per net {np.min(spread):.3f} to {np.max(spread):.3f}), "
               f"resistance x {res_factor:.4f}")
        corner_factors.append((corner, cap_factor, res_factor))
    if corner_paths:
        report()

    # commands
    # the tools take kohm and pF per um (the Liberty units over the micron), and kohm per via
    report("commands, in pF/um, kohm/um and kohm per via")
    cap, res, via, scale = layer_values["signal"]
    for corner, cap_factor, res_factor in corner_factors:
        option = f" -corner {corner}" if corner else ""
        report(f"  # {corner or 'nominal'}: per layer, least squares on the signal nets"
               + (f", capacitance x {scale:.3f} for the tail" if scale > 1 else ""))
        for layer in fit_layers:
            report(f"  set_layer_rc{option} -layer {layer} -resistance {res_factor * res[layer] / 1000:.3E} "
                   f"-capacitance {cap_factor * scale * cap[layer] / 1000:.3E}")
        for cut in fit_cuts:
            if via[cut] > 0:
                report(f"  set_layer_rc{option} -via {cut} -resistance {res_factor * via[cut] / 1000:.3E}")
            else:
                report(f"  # {cut}: fitted {via[cut]:.2f} ohm, not positive, platform value kept")
        for choice in ("least squares", "tail-aware"):
            report(f"  # {corner or 'nominal'}: placement estimate, {choice}")
            for kind in ("signal", "clock"):
                res_value, cap_value = wire_values[kind][choice]
                report(f"  set_wire_rc{option} -{kind} -resistance {res_factor * res_value / 1000:.3E} "
                       f"-capacitance {cap_factor * cap_value / 1000:.3E}")
    report()
    report(f"fit took {time.time() - start:.0f} s")
    report.write(report_path)
    print("\n".join(line for line in report.lines if line.startswith("  set_") or line.startswith("  # ")))
    print(f"fit: report written to {report_path}")


if __name__ == "__main__":
    main()
