#!/usr/bin/env python3
# ===========================================================================
# lyrdb_report.py    Markers of a KLayout rule deck's report, by rule
# ===========================================================================
#
# Usage: lyrdb_report.py REPORT.lyrdb --log LOG --log-line TEXT
#                        --expect-rule REGEX [--names NAMES.tsv]
#
# Reads the report of a kit deck run (antenna_gds.sh) and
# prints one line for each marker: rule, cell, centre in um and the values
# that the marker carries. With --names, a table of "cell x0 y0 x1 y1
# name" rows in um (marker_names.py) gives each marker the names whose box
# holds its centre in the cell that the marker is reported in.
# Exit 0 only if the run's log holds LOG-LINE (the deck's last step), the
# report lists a rule that matches REGEX, and it holds no marker; a
# missing, empty or unreadable report and an unknown value exit 1.

import argparse
import re
import sys
import xml.etree.ElementTree as ET

# The antenna deck's cumulative ratio that each of its rules tests.
RATIO_NAMES = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}


def fail(message):
    print(f"lyrdb_report: FAIL: {message}")
    sys.exit(1)


def points(text):
    """Every coordinate pair of a KLayout shape string, in um."""
    pairs = re.findall(r"(-?[0-9.]+(?:e-?[0-9]+)?),(-?[0-9.]+(?:e-?[0-9]+)?)", text)
    return [(float(x), float(y)) for x, y in pairs]


def read_names(path):
    """Rows "cell x0 y0 x1 y1 name" of marker_names.py, by cell; the cell
    "*" holds the top's rows."""
    names = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected cell x0 y0 x1 y1 name, read {line.strip()!r}")
            try:
                box = tuple(float(value) for value in fields[1:5])
            except ValueError:
                fail(f"{path}:{number}: unreadable box {line.strip()!r}")
            names.setdefault(fields[0], []).append((box, fields[5].strip()))
    if "*" not in names:
        fail(f"{path} holds no rows of the top")
    return names


def name_at(names, cell, x, y):
    rows = names.get(cell, names["*"])
    found = [name for (x0, y0, x1, y1), name in rows if x0 <= x <= x1 and y0 <= y <= y1]
    return ", ".join(found) if found else "(no cell found)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--log-line", required=True)
    parser.add_argument("--expect-rule", required=True)
    parser.add_argument("--names")
    args = parser.parse_args()

    try:
        log = open(args.log, errors="replace").read()
    except OSError as error:
        fail(f"cannot read the run's log: {error}")
    if args.log_line not in log:
        fail(f"the run's log {args.log} does not reach '{args.log_line}'")

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {args.report}: {error}")
    if root.tag != "report-database":
        fail(f"{args.report} is no KLayout report database")

    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"{args.report} has no categories or items section")
    rules = [category.findtext("name") for category in categories.findall("category")]
    if not any(rule and re.fullmatch(args.expect_rule, rule.strip("'")) for rule in rules):
        fail(f"{args.report} lists no rule that matches {args.expect_rule}, so the deck did not run it")

    names = read_names(args.names) if args.names else None

    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        shape = None
        named = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if text.startswith(("polygon:", "box:", "edge-pair:", "path:")):
                shape = points(text)
            elif tagged:
                try:
                    named[tagged.group(1)] = float(tagged.group(2))
                except ValueError:
                    fail(f"unreadable value {text!r} in a marker of {rule}")
            else:
                fail(f"unknown value {text!r} in a marker of {rule}")
        # The antenna deck's markers carry their ratios by name; the one
        # that the rule tests is the sum up to the rule's layer.
        ratios = []
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        wanted = RATIO_NAMES.get(layer)
        if named:
            if wanted is None or wanted not in named:
                fail(f"a marker of {rule} carries no ratio {wanted}: {sorted(named)}")
            ratios.append(f"ratio {named[wanted]:.1f} ({wanted})")
        if not rule or not shape:
            fail(f"a marker without rule or shape: {ET.tostring(item)[:200]!r}")
        xs = [x for x, _ in shape]
        ys = [y for _, y in shape]
        x = (min(xs) + max(xs)) / 2
        y = (min(ys) + max(ys)) / 2
        markers.append((rule, cell, x, y, ratios))

    print(f"rules in the report: {len(rules)}")
    by_rule = {}
    for rule, *_ in markers:
        by_rule[rule] = by_rule.get(rule, 0) + 1
    for rule in sorted(by_rule):
        print(f"  {rule:22s} {by_rule[rule]:6d} markers")
    for rule, cell, x, y, ratios in sorted(markers):
        line = f"{rule:22s} {cell:12s} ({x:10.3f}, {y:10.3f})"
        if ratios:
            line += "  " + " ".join(ratios)
        if names is not None:
            line += "  " + name_at(names, cell, x, y)
        print(line)

    if markers:
        print(f"lyrdb_report: FAIL: {len(markers)} markers")
        sys.exit(1)
    print("lyrdb_report: PASS: no marker")


if __name__ == "__main__":
    main()
