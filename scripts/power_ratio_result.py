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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", action="append", required=True, help="name,cycles,power.json,annotation.txt")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--unannotated-limit", type=float, required=True)
    args = parser.parse_args()

    figures = {}
    try:
        for spec in args.window:
            name, cycles, power_path, annotation_path = spec.split(",")
            power = read_power(power_path)
            counts = read_annotation(annotation_path)
            pins = counts["vcd"] + counts["unannotated"] + counts.get("saif", 0) + counts.get("input", 0)
            figures[name] = {
                "cycles": int(cycles),
                "power": power,
                "cells": power["Total"] - power["Macro"],
                "pins": pins,
                "unannotated": counts["unannotated"] / pins if pins else 1.0,
            }
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"power ratio: cannot read the window reports: {error}")
        return INVALID

    print("power ratio: window  cycles  total mW  macros mW  cells mW  (registers  logic  clock)  pins annotated")
    for name, figure in figures.items():
        power = figure["power"]
        print(f"power ratio: {name:6s}  {figure['cycles']:6d}  {power['Total']:8.3f}  {power['Macro']:9.3f}"
              f"  {figure['cells']:8.3f}   {power['Sequential']:9.3f} {power['Combinational']:6.3f} {power['Clock']:6.3f}"
              f"   {100.0 * (1.0 - figure['unannotated']):6.2f}% of {figure['pins']}")

    status = PASS
    for name, figure in figures.items():
        if figure["power"]["Pad"] != 0.0:
            print(f"power ratio: {name} window reports {figure['power']['Pad']:.3f} mW of pad power, which is not expected")
            status = INVALID
        if figure["unannotated"] > args.unannotated_limit:
            print(f"power ratio: {name} window leaves {100.0 * figure['unannotated']:.2f}% of pins unannotated "
                  f"(limit {100.0 * args.unannotated_limit:.0f}%)")
            status = INVALID
    if "full" not in figures or "idle" not in figures or figures["full"]["cells"] <= 0.0:
        print("power ratio: no full-load standard-cell power to divide by")
        return INVALID

    ratio = figures["idle"]["cells"] / figures["full"]["cells"]
    print(f"power ratio: standard-cell power, full load {figures['full']['cells']:.3f} mW, "
          f"idle {figures['idle']['cells']:.3f} mW")
    print(f"power ratio: idle/full {ratio:.4f}, limit {args.limit:.2f}")
    if status != PASS:
        return status
    return PASS if ratio <= args.limit else OVER


if __name__ == "__main__":
    sys.exit(main())
