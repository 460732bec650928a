#!/usr/bin/env python3
import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

CATEGORY = re.compile(r"^Ant\.([a-z])(?:_(\w+))?$")
DECK_STEP = re.compile(r"""(?:met_name|via_name):\s*'(\w+)',\s*ratio:\s*"(\w+)\"""")
POINT = re.compile(r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?),(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)")
TAGGED_VALUE = re.compile(r"^\[#?([^\]]+)\]\s*(\w+):\s*(.*)$")
SHAPE_VALUE = re.compile(r"^(polygon|box|edge|edge-pair|path|text|point):\s*(.*)$")
NUMBER = re.compile(r"\d+(?:\.\d+)?")
SHOWN_ITEMS = 20


class CheckError(Exception):
    pass


def read_log(path, end_text):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise CheckError(f"klayout log {path} cannot be read: {error}")
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        raise CheckError(f"klayout log {path} reports an error: {errors[0].strip()}")
    if not any(line.rstrip().endswith(end_text) for line in lines):
        raise CheckError(f"klayout log {path} lacks the deck's end line '{end_text}'")


def read_rules(path):
    try:
        rules = json.loads(Path(path).read_text())["drc_rules"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"kit rules {path} cannot be read: {error}")
    limits = {key: float(value) for key, value in rules.items() if key.startswith("Ant_")}
    if not limits:
        raise CheckError(f"kit rules {path} hold no antenna rule")
    return limits


# layer of a cumulative rule, as Metal2 of Ant.b_Metal2, to the property the deck compares
def read_deck_steps(path):
    try:
        steps = dict(DECK_STEP.findall(Path(path).read_text()))
    except OSError as error:
        raise CheckError(f"deck {path} cannot be read: {error}")
    if not steps:
        raise CheckError(f"deck {path} names no cumulative steps")
    return steps


def category_name(text):
    text = (text or "").strip()
    if len(text) >= 2 and text[0] == text[-1] == "'":
        return text[1:-1].replace("\\'", "'").replace("\\\\", "\\")
    return text


def parse_trans(text):
    words = text.split()
    if not words or not re.fullmatch(r"[rm]\d+", words[0]):
        raise CheckError(f"transformation '{text}' not understood")
    code = words[0]
    magnification = 1.0
    offset = (0.0, 0.0)
    for word in words[1:]:
        if word.startswith("*"):
            magnification = float(word[1:])
        else:
            x, y = word.split(",")
            offset = (float(x), float(y))
    angle = int(code[1:])
    if (code[0] == "r" and angle not in (0, 90, 180, 270)) or (code[0] == "m" and angle not in (0, 45, 90, 135)):
        raise CheckError(f"transformation '{text}' not understood")

    def apply(point):
        x, y = point
        if code[0] == "m":
            # mirror at the axis at angle/2 degrees, as KLayout names its mirror codes
            x, y = {0: (x, -y), 45: (y, x), 90: (-x, y), 135: (-y, -x)}[angle]
        else:
            x, y = {0: (x, y), 90: (-y, x), 180: (-x, -y), 270: (y, -x)}[angle]
        return (x * magnification + offset[0], y * magnification + offset[1])

    return apply


def read_lyrdb(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"report {path} is missing")
    if path.stat().st_size == 0:
        raise CheckError(f"report {path} is empty")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {path} does not parse: {error}")
    if root.tag != "report-database":
        raise CheckError(f"report {path} is not a report database")
    categories = root.find("categories")
    items = root.find("items")
    cells = root.find("cells")
    if categories is None or items is None or cells is None:
        raise CheckError(f"report {path} lacks its categories, cells or items")

    declared = {}
    for category in categories.iter("category"):
        name = category.findtext("name")
        if category.find("categories") is not None and category.find("categories").find("category") is not None:
            raise CheckError(f"report {path}: category {name} has sub-categories, which the deck never writes")
        declared[name] = category.findtext("description") or ""
    if not declared:
        raise CheckError(f"report {path} declares no category")

    references = {}
    for cell in cells.findall("cell"):
        name = cell.findtext("name")
        variant = cell.findtext("variant") or ""
        refs = cell.find("references")
        first = refs.find("ref") if refs is not None else None
        references[(name, variant)] = (
            (first.findtext("parent"), parse_trans(first.findtext("trans") or "")) if first is not None else None
        )

    entries = []
    for item in items.findall("item"):
        cell = item.findtext("cell") or ""
        name, _, variant = cell.partition(":")
        values = {}
        points = []
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = TAGGED_VALUE.match(text)
            shape = SHAPE_VALUE.match(text)
            if tagged:
                try:
                    values[tagged.group(1)] = float(tagged.group(3))
                except ValueError:
                    values[tagged.group(1)] = tagged.group(3)
            elif shape:
                points += [(float(x), float(y)) for x, y in POINT.findall(shape.group(2))]
        entries.append({
            "category": category_name(item.findtext("category")),
            "cell": name,
            "variant": variant,
            "multiplicity": int(item.findtext("multiplicity") or 1),
            "values": values,
            "points": points,
        })
    return root.findtext("top-cell") or "", declared, references, entries


# marker box in the top cell, through the first placement that the report records
def top_box(entry, top, references):
    points = entry["points"]
    if not points:
        return None, None
    cell = (entry["cell"], entry["variant"])
    path = []
    while cell[0] != top:
        if cell not in references or references[cell] is None or len(path) > 64:
            return None, f"in cell {entry['cell']}, not placed in {top} in the report"
        parent, apply = references[cell]
        points = [apply(point) for point in points]
        path.append(cell[0])
        cell = (parent, "")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    note = f"in cell {path[0]}, one of its placements" if path else None
    return (min(xs), min(ys), max(xs), max(ys)), note


def describe_ratio(entry, steps):
    values = entry["values"]
    layer = CATEGORY.match(entry["category"]).group(2)
    name = steps.get(layer) if layer else "ratio"
    if name not in values:
        return ""
    parts = [
        f"{key[:-len('_ratio')]} {value:.2f}"
        for key, value in sorted(values.items())
        if key.endswith("_ratio") and not key.startswith("max_") and key != name and isinstance(value, float) and value
    ]
    text = f"ratio {values[name]:.2f}" if isinstance(values[name], float) else f"ratio {values[name]}"
    if name == "ratio":
        return text
    return text + f" ({'; '.join([name] + ([', '.join(parts)] if parts else []))})"


def check(args):
    read_log(args.log, args.log_end)
    limits = read_rules(args.rules)
    steps = read_deck_steps(args.deck)
    top, declared, references, entries = read_lyrdb(args.lyrdb)
    if args.top and top != args.top:
        raise CheckError(f"report {args.lyrdb} is of top cell '{top}', not {args.top}")

    # every category known to the deck, every kit rule reported
    rule_of = {}
    for name, description in declared.items():
        match = CATEGORY.match(name or "")
        if not match or (match.group(2) and match.group(2) not in steps):
            raise CheckError(f"report {args.lyrdb}: category '{name}' not recognised")
        rule = f"Ant_{match.group(1)}"
        rule_of[name] = rule
        figures = NUMBER.findall(description)
        if rule in limits and (not figures or abs(float(figures[-1]) - limits[rule]) > 1e-9 * max(1.0, limits[rule])):
            raise CheckError(f"report {args.lyrdb}: category {name} states '{description}', the kit's {rule} is {limits[rule]:g}")
    missing = sorted(set(limits) - set(rule_of.values()))
    if missing:
        raise CheckError(f"report {args.lyrdb} has no category of kit rules {', '.join(missing)}")
    for entry in entries:
        if entry["category"] not in declared:
            raise CheckError(f"report {args.lyrdb}: item of undeclared category '{entry['category']}'")

    counts = {name: 0 for name in declared}
    for entry in entries:
        counts[entry["category"]] += entry["multiplicity"]

    lines = [
        f"antenna check, strict deck: report {args.lyrdb}, top cell {top}",
        f"{len(declared)} categories, {sum(counts.values())} items",
        "",
        f"{'category':<18} {'kit limit':>10} {'items':>6}",
    ]
    for name in declared:
        rule = rule_of[name]
        limit = f"{limits[rule]:g}" if rule in limits else "-"
        lines.append(f"{name:<18} {limit:>10} {counts[name]:>6}")

    # items
    item_lines = []
    for entry in entries:
        box, note = top_box(entry, top, references)
        where = f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um" if box else "no marker shape"
        extras = [text for text in (describe_ratio(entry, steps), note) if text]
        if entry["multiplicity"] > 1:
            extras.append(f"{entry['multiplicity']} times")
        item_lines.append(f"{entry['category']:<18} {where}" + ("  " + ", ".join(extras) if extras else ""))
    if item_lines:
        lines += ["", "items"] + item_lines

    failing = [f"{name} {count}" for name, count in counts.items() if count]
    if failing:
        verdict = f"ANTENNA FAIL: {sum(counts.values())} items, " + ", ".join(failing)
    else:
        verdict = f"ANTENNA PASS: no item in {len(declared)} categories"
    lines += ["", verdict]
    Path(args.out).write_text("\n".join(lines) + "\n")

    print("\n".join(lines[:2]))
    if any(counts.values()):
        print()
        print("\n".join(lines[3:4] + [line for name, line in zip(declared, lines[4:]) if counts[name]]))
    if item_lines:
        print()
        print("\n".join(item_lines[:SHOWN_ITEMS]))
        if len(item_lines) > SHOWN_ITEMS:
            print(f"... {len(item_lines) - SHOWN_ITEMS} more in {args.out}")
    print(verdict)
    return 1 if failing else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyrdb")
    parser.add_argument("--log", required=True)
    parser.add_argument("--log-end", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return check(args)
    except CheckError as error:
        verdict = f"ANTENNA FAIL: {error}"
        Path(args.out).write_text(verdict + "\n")
        print(verdict)
        return 1


if __name__ == "__main__":
    sys.exit(main())
