#!/usr/bin/env python3
# VCD window cut

import argparse
import sys


class Window:
    def __init__(self, spec, scale):
        name, start, end, path = spec.split(",")
        self.name = name
        self.start = round(float(start) * scale)
        self.end = round(float(end) * scale)
        self.path = path
        self.output = None
        self.done = False
        self.changes = 0
        self.last = None
        if self.end <= self.start:
            raise ValueError(f"window {name} ends at or before its start")


def read_header(source, scope):
    header = []
    stack = []
    kept = set()
    timescale = None
    for line in source:
        header.append(line)
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "$scope":
            stack.append(tokens[2])
        elif tokens[0] == "$upscope":
            stack.pop()
        elif tokens[0] == "$var" and stack[: len(scope)] == scope:
            kept.add(tokens[3])
        elif tokens[0] == "$timescale":
            timescale = "".join(tokens[1:-1])
        elif tokens[0] == "$enddefinitions":
            return header, kept, timescale
    raise ValueError("no $enddefinitions in the VCD header")


def time_unit_ps(timescale):
    units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    digits = timescale.rstrip("fpnums")
    return float(digits or 1) * units[timescale[len(digits):]]


def open_window(window, header, values):
    window.output = open(window.path, "w")
    window.output.writelines(header)
    window.output.write(f"#{window.start}\n$dumpvars\n")
    for code, value in values.items():
        if value[0] in "bBrR":
            window.output.write(f"{value} {code}\n")
        else:
            window.output.write(f"{value}{code}\n")
    window.output.write("$end\n")


def close_window(window):
    if window.last != window.end:
        window.output.write(f"#{window.end}\n")
    window.output.close()
    window.done = True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="dotted path of the design instance")
    parser.add_argument("--window", action="append", required=True, help="name,start_ns,end_ns,output")
    args = parser.parse_args()

    scope = args.scope.split(".")
    with open(args.vcd) as source:
        header, kept, timescale = read_header(source, scope)
        if not timescale:
            print("power ratio: the VCD has no one-line $timescale")
            return 1
        if not kept:
            print(f"power ratio: no traced signal under {args.scope}")
            return 1
        scale = 1e3 / time_unit_ps(timescale)
        windows = sorted((Window(spec, scale) for spec in args.window), key=lambda window: window.start)
        for earlier, later in zip(windows, windows[1:]):
            if later.start < earlier.end:
                print(f"power ratio: windows {earlier.name} and {later.name} overlap")
                return 1

        # Track every value, so that each window opens with the state at its start
        values = {}
        pending = list(windows)
        active = None
        time = 0
        for line in source:
            if line[0] == "#":
                time = int(line[1:])
                if active is not None and time > active.end:
                    close_window(active)
                    active = None
                while active is None and pending and time > pending[0].start:
                    window = pending.pop(0)
                    open_window(window, header, values)
                    if time > window.end:
                        close_window(window)
                    else:
                        active = window
                if active is not None:
                    active.output.write(line)
                    active.last = time
                continue
            first = line[0]
            if first in "bBrR":
                value, code = line.split()
            elif first in "01xXzZ":
                value, code = first, line[1:].strip()
            else:
                continue
            if code not in kept:
                continue
            values[code] = value
            if active is not None:
                active.output.write(line)
                active.changes += 1

    if active is not None and time >= active.end:
        close_window(active)
    for window in windows:
        if not window.done:
            print(f"power ratio: the VCD ends at {time} before window {window.name} closes")
            return 1
        print(f"power ratio: window {window.name} {window.start} to {window.end} "
              f"({timescale} units), {window.changes} changes, {len(values)} signals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
