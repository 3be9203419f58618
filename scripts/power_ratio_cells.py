#!/usr/bin/env python3
# Gate-level cell models for the power run

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg)\b.*?(\\\S+|\w+)\s*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


def read_models(path):
    with open(path) as source:
        return source.read().splitlines()


# Hide the internal nets of each model from the trace. Only cell pins can be
# annotated, so the internal nets would just enlarge the VCD.
def hide_internal_nets(lines):
    out = []
    ports = set()
    names = []
    for line in lines:
        header = re.match(r"^module\s+(\w+)\s*\((.*)\);", line)
        if header:
            names.append(header.group(1))
            ports = {port.strip() for port in header.group(2).split(",") if port.strip()}
            out.append(line)
            continue
        declaration = DECLARATION.match(line)
        if declaration and declaration.group(1) in ("wire", "reg") and declaration.group(2) not in ports:
            out.append("  /*verilator tracing_off*/" + line.strip() + " /*verilator tracing_on*/")
            continue
        out.append(line)
    return out, set(names)


# Find the cells that the netlist places with no connection (taps, fillers, decaps)
def unconnected_cells(netlist_path):
    cells = set()
    with open(netlist_path) as netlist:
        for line in netlist:
            if line.rstrip().endswith("();"):
                match = INSTANCE.match(line)
                if match:
                    cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    lines, modelled = hide_internal_nets(read_models(args.models))
    stubs = sorted(unconnected_cells(args.netlist) - modelled)

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
        for cell in stubs:
            output.write(f"module {cell}();\nendmodule\n")

    print(f"power ratio: {len(modelled)} cell models, {len(stubs)} empty physical cells ({' '.join(stubs)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
