#!/usr/bin/env python3
"""Area-recovery candidates of an ECO level: the slow and fast tables joined, summed by class."""

import argparse
import csv
import sys

CLASSES = ["repair buffers", "load and slew buffers", "inverter pairs", "oversized cells"]


def read_table(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {path}: no candidates")
    return {(row["kind"], row["cells"], row["masters"]): row for row in rows}


def read_offsets(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {path}: no endpoints")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--slow", required=True, help="table of the slow session")
    parser.add_argument("--fast", required=True, help="table of the fast session")
    parser.add_argument("--setup-offset", required=True, help="sign-off's worst setup endpoints at slow")
    parser.add_argument("--hold-offset", required=True, help="sign-off's worst hold endpoints at fast")
    parser.add_argument("--setup-guard", type=float, default=0.5)
    parser.add_argument("--hold-guard", type=float, default=0.05)
    parser.add_argument("--max-slew", type=float, required=True)
    parser.add_argument("--max-load", type=float, required=True, help="pF")
    parser.add_argument("--max-fanout", type=int, required=True)
    parser.add_argument("--target", type=float, default=0.0, help="area to free, um2")
    parser.add_argument("--report", required=True)
    parser.add_argument("--list", required=True, help="every candidate with its figures")
    args = parser.parse_args()

    slow = read_table(args.slow)
    fast = read_table(args.fast)
    if set(slow) != set(fast):
        sys.exit(f"FAIL {args.level}: the slow and fast sessions found different candidates")

    # Each cell is counted once, in the first change that takes it (removals
    # before resizes, in the order of the table).
    taken = set()
    totals = {name: {"count": 0, "area": 0.0, "setup": 0, "setup_area": 0.0, "all": 0, "all_area": 0.0}
              for name in CLASSES}
    reasons = {name: {} for name in CLASSES}
    with open(args.list, "w", newline="") as file:
        writer = csv.writer(file, delimiter="\t", lineterminator="\n")
        writer.writerow(["class", "kind", "cells", "masters", "area_um2", "loads", "setup_slow_ns",
                         "delay_ns", "hold_fast_ns", "slew_ns", "load_pf", "verdict"])
        for key, row in slow.items():
            name = row["class"]
            cells = row["cells"].split(",")
            area = float(row["area"])
            setup = float(row["setup_ns"])
            delay = float(row["delay_ns"])
            hold = float(fast[key]["hold_ns"])
            slew = float(row["slew_ns"])
            load = float(row["load_pf"])
            loads = int(row["loads"])
            totals[name]["count"] += 1
            totals[name]["area"] += area
            removed = cells if row["kind"] != "second" else cells[1:]
            verdict = []
            if setup - delay < args.setup_guard:
                verdict.append("setup")
            if hold < args.hold_guard:
                verdict.append("hold")
            if slew > args.max_slew:
                verdict.append("slew")
            if load > args.max_load:
                verdict.append("load")
            if loads > args.max_fanout:
                verdict.append("fanout")
            if any(cell in taken for cell in removed + cells[:1]):
                verdict.append("overlap")
            if "setup" not in verdict and "overlap" not in verdict:
                totals[name]["setup"] += 1
                totals[name]["setup_area"] += area
            if not verdict:
                totals[name]["all"] += 1
                totals[name]["all_area"] += area
                taken.update(cells)
            for reason in verdict:
                reasons[name][reason] = reasons[name].get(reason, 0) + 1
            writer.writerow([name, row["kind"], row["cells"], row["masters"], f"{area:.2f}", loads,
                             f"{setup:.4f}", f"{delay:.4f}", f"{hold:.4f}", f"{slew:.4f}", f"{load:.4f}",
                             ",".join(verdict) or "fits"])

    setup_offsets = [float(row["flow_extraction_ns"]) - float(row["signoff_ns"])
                     for row in read_offsets(args.setup_offset)]
    hold_offsets = [float(row["flow_extraction_ns"]) - float(row["signoff_ns"])
                    for row in read_offsets(args.hold_offset)]

    lines = [f"Area-recovery candidates of {args.level} on sign-off's parasitics", ""]
    lines.append(f"setup guard {args.setup_guard:.2f} ns at slow after the estimated delay change, "
                 f"hold guard {args.hold_guard:.2f} ns at fast,")
    lines.append(f"slew limit {args.max_slew:.2f} ns, load limit {args.max_load:.2f} pF, "
                 f"fanout limit {args.max_fanout}")
    lines.append("")
    lines.append(f"{'class':<24}{'candidates':>11}{'area um2':>11}{'setup fits':>11}{'area um2':>11}"
                 f"{'all fit':>9}{'area um2':>11}")
    total_setup = 0.0
    total_all = 0.0
    for name in CLASSES:
        entry = totals[name]
        lines.append(f"{name:<24}{entry['count']:>11}{entry['area']:>11.1f}{entry['setup']:>11}"
                     f"{entry['setup_area']:>11.1f}{entry['all']:>9}{entry['all_area']:>11.1f}")
        total_setup += entry["setup_area"]
        total_all += entry["all_area"]
    lines.append(f"{'total':<24}{sum(t['count'] for t in totals.values()):>11}"
                 f"{sum(t['area'] for t in totals.values()):>11.1f}{sum(t['setup'] for t in totals.values()):>11}"
                 f"{total_setup:>11.1f}{sum(t['all'] for t in totals.values()):>9}{total_all:>11.1f}")
    lines.append("")
    lines.append("rejected, by reason (a candidate may have several)")
    for name in CLASSES:
        text = ", ".join(f"{reason} {count}" for reason, count in sorted(reasons[name].items()))
        lines.append(f"  {name:<24}{text or 'none'}")
    lines.append("")
    lines.append(f"flow extraction against sign-off, {len(setup_offsets)} setup endpoints at slow: "
                 f"{min(setup_offsets):+.3f} to {max(setup_offsets):+.3f} ns kinder")
    lines.append(f"flow extraction against sign-off, {len(hold_offsets)} hold endpoints at fast: "
                 f"{min(hold_offsets):+.3f} to {max(hold_offsets):+.3f} ns kinder")
    if args.target > 0:
        verdict = "reachable" if total_all >= args.target else "not reachable"
        lines.append(f"target {args.target:.0f} um2: {verdict} with the candidates that fit every limit "
                     f"({total_all:.0f} um2)")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
