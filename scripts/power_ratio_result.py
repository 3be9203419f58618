#!/usr/bin/env python3
# Idle-to-full-load power ratio from the window reports

import argparse
import json
import re
import sys

PASS = 0
INVALID = 1
OVER = 3


def read_power(path):
    with open(path) as report:
        groups = json.load(report)
    names = ("Total", "Macro", "Sequential", "Combinational", "Clock", "Pad")
    watts = {name: float(groups[name]["total"]) for name in names}
    return {name: value * 1e3 for name, value in watts.items()}


def read_annotation(path):
    counts = {}
    listed = 0
    with open(path) as report:
        for line in report:
            match = re.match(r"^(vcd|saif|input|unannotated)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
            elif line.startswith(" ") and line.strip():
                listed += 1
            elif line.strip() not in ("", "Unannotated pins:"):
                raise ValueError(f"unexpected line in {path}: {line.strip()}")
    if "vcd" not in counts or "unannotated" not in counts:
        raise ValueError(f"no VCD and unannotated counts in {path}")
    if listed != counts["unannotated"]:
        raise ValueError(f"{path} lists {listed} unannotated pins but counts {counts['unannotated']}")
    return counts


def read_window(spec):
    corner, name, cycles, power_path, annotation_path = spec.split(",")
    power = read_power(power_path)
    counts = read_annotation(annotation_path)
    pins = counts["vcd"] + counts["unannotated"] + counts.get("saif", 0) + counts.get("input", 0)
    return corner, name, {
        "cycles": int(cycles),
        "power": power,
        "cells": power["Total"] - power["Macro"],
        "pins": pins,
        "unannotated": counts["unannotated"] / pins if pins else 1.0,
    }


# Check one corner
# The ratio is None when a report cannot be used.
def corner_ratio(corner, figures, unannotated_limit):
    print(f"power ratio: {corner} window  cycles  total mW  macros mW  cells mW  (registers  logic  clock)"
          "  pins annotated")
    for name, figure in figures.items():
        power = figure["power"]
        print(f"power ratio: {corner} {name:6s}  {figure['cycles']:6d}  {power['Total']:8.3f}  {power['Macro']:9.3f}"
              f"  {figure['cells']:8.3f}   {power['Sequential']:9.3f} {power['Combinational']:6.3f}"
              f" {power['Clock']:6.3f}   {100.0 * (1.0 - figure['unannotated']):6.2f}% of {figure['pins']}")
    usable = True
    for name, figure in figures.items():
        if figure["power"]["Pad"] != 0.0:
            print(f"power ratio: {corner} {name} window reports {figure['power']['Pad']:.3f} mW of pad power, "
                  "which is not expected")
            usable = False
        if figure["unannotated"] > unannotated_limit:
            print(f"power ratio: {corner} {name} window leaves {100.0 * figure['unannotated']:.2f}% of pins "
                  f"unannotated (limit {100.0 * unannotated_limit:.0f}%)")
            usable = False
    missing = [name for name in ("full", "idle") if name not in figures]
    if missing:
        print(f"power ratio: no {' or '.join(missing)} window report at {corner}")
        return None
    if figures["full"]["cells"] <= 0.0:
        print(f"power ratio: {corner} has no full-load standard-cell power to divide by")
        return None
    if not usable:
        return None
    return figures["idle"]["cells"] / figures["full"]["cells"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", action="append", required=True, help="corner,name,cycles,power.json,annotation.txt")
    parser.add_argument("--binding", required=True, help="corner at which the limit applies")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--unannotated-limit", type=float, required=True)
    args = parser.parse_args()

    corners = {}
    try:
        for spec in args.window:
            corner, name, figure = read_window(spec)
            corners.setdefault(corner, {})[name] = figure
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"power ratio: cannot read the window reports: {error}")
        return INVALID
    if args.binding not in corners:
        print(f"power ratio: no reports at {args.binding}, where the limit applies")
        return INVALID

    ratios = {corner: corner_ratio(corner, figures, args.unannotated_limit) for corner, figures in corners.items()}
    for corner, ratio in ratios.items():
        if ratio is None:
            continue
        figures = corners[corner]
        role = "limit applies" if corner == args.binding else "reported beside it"
        print(f"power ratio: {corner} standard-cell power, full load {figures['full']['cells']:.3f} mW, "
              f"idle {figures['idle']['cells']:.3f} mW")
        print(f"power ratio: {corner} idle/full {ratio:.4f}, limit {args.limit:.2f} ({role})")
    if any(ratio is None for ratio in ratios.values()):
        return INVALID
    return PASS if ratios[args.binding] <= args.limit else OVER


if __name__ == "__main__":
    sys.exit(main())
