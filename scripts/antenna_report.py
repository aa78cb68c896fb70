#!/usr/bin/env python3
"""Verdict of the strict antenna deck's report (KLayout lyrdb)."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# The deck tags every flagged gate with the running sum of the net's ratios;
# each cumulative rule reads the sum up to its own layer.
METAL_SUMS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4",
                               "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]))
VIA_SUMS = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4",
                           "sum_v1_tv1", "sum_v1_tv2"]))
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{layer}" for rule in "be" for layer in METALS]
         + [f"Ant.{rule}_{layer}" for rule in "df" for layer in VIAS])

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def centre(text):
    points = [tuple(float(number) for number in point.split(",")) for point in text.split(";")]
    xs, ys = zip(*points)
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stand", type=float, required=True,
                        help="highest cumulative metal ratio that may stand")
    parser.add_argument("--source", help="file that names the GDS the deck ran on")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    if args.source:
        with open(args.source) as handle:
            print(handle.read().strip())
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {args.report}: {error}")

    categories = {node.findtext("name"): node.findtext("description") or ""
                  for node in root.findall("categories/category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"the report lacks rules {' '.join(missing)}, so the deck did not finish")
    unknown = sorted(set(categories) - set(RULES))
    if unknown:
        fail(f"the report has rules this check does not know: {' '.join(unknown)}")

    # One entry a gate shape: every rule that flags it, its worst ratio, and
    # whether any of them fails.
    gates = {}
    for item in root.findall("items/item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in categories:
            fail(f"an item names rule '{rule}', which the report does not list")
        values, where = {}, None
        for node in item.iter("value"):
            text = (node.text or "").strip()
            if match := VALUE.match(text):
                values[match.group(1)] = float(match.group(2))
            elif match := POLYGON.match(text):
                where = centre(match.group(1))
            else:
                fail(f"unparsed value in a {rule} item: {text}")
        if where is None:
            fail(f"a {rule} item has no polygon")

        # Only the cumulative metal rule has a stated allowance. Every other
        # rule, and a metal item without its ratio, fails as it stands.
        layer = rule.partition("_")[2]
        ratio = None
        if rule.startswith("Ant.b_"):
            ratio = values.get(METAL_SUMS[layer])
        elif rule.startswith("Ant.d_"):
            ratio = values.get(VIA_SUMS[layer])
        fails = not (rule.startswith("Ant.b_") and ratio is not None and ratio <= args.stand)

        gate = gates.setdefault((item.findtext("cell"), round(where[0], 3), round(where[1], 3)),
                                {"rules": [], "ratio": None, "fails": False})
        gate["rules"].append(rule)
        if ratio is not None and rule.startswith("Ant.b_"):
            gate["ratio"] = max(ratio, gate["ratio"] or 0.0)
        gate["fails"] |= fails

    failing = {key: gate for key, gate in gates.items() if gate["fails"]}
    standing = {key: gate for key, gate in gates.items() if not gate["fails"]}

    def show(label, entries):
        ordered = sorted(entries.items(), key=lambda entry: -(entry[1]["ratio"] or float("inf")))
        for (cell, x, y), gate in ordered[:args.show]:
            figure = "no metal ratio" if gate["ratio"] is None else f"metal ratio {gate['ratio']:.1f}"
            print(f"{label} {figure} at gate ({x:.2f}, {y:.2f}) um in {cell}, {len(gate['rules'])} rules from {gate['rules'][0]}")
        if len(ordered) > args.show:
            print(f"{label} ... and {len(ordered) - args.show} more gates")

    show("STANDS", standing)
    show("FAIL", failing)
    ratios = [gate["ratio"] for gate in gates.values() if gate["ratio"] is not None]
    print(f"FIGURE antenna_{args.level}_flagged_gates {len(gates)}")
    print(f"FIGURE antenna_{args.level}_failing_gates {len(failing)}")
    print(f"FIGURE antenna_{args.level}_worst_metal_ratio {max(ratios):.1f}" if ratios
          else f"FIGURE antenna_{args.level}_worst_metal_ratio none")
    print(f"RESULT {'fail' if failing else 'pass'} {args.level}: {len(failing)} gate shapes fail, "
          f"{len(standing)} stand with a metal ratio up to {args.stand:g}")
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
