#!/usr/bin/env python3
# Scan shift bench generator

import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|.",
    re.S,
)
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*")
DATABASE_ESCAPE = re.compile(r"\\(.)")
SCAN_FLOP = re.compile(r"SDF")
PLAIN_FLOP = re.compile(r"(DFF|DHL|DLL)")
CLOCK_DOMAINS = {"clk": 0, "pclk": 1, "apb_pclk": 1}
CLOCK_PORTS = ("clk", "apb_pclk")

# Exit status 1 means that problems were found but the bench was written, 2 that no bench was written
PROBLEMS = 1
FATAL = 2


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.pin_spans = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.modules = []
        self.ports = []
        self.instances = {}
        self.parse()

    def tokens(self):
        for match in TOKEN.finditer(self.text):
            word = match.group()
            if word[0].isspace() or word.startswith("//") or word.startswith("/*"):
                continue
            yield word, match.start(), match.end()

    def parse(self):
        tokens = list(self.tokens())
        count = len(tokens)
        index = 0

        def expect(word):
            nonlocal index
            if index >= count or tokens[index][0] != word:
                found = tokens[index][0] if index < count else "end of file"
                raise NetlistError(f"expected '{word}' but found '{found}' near character {self.position(index, tokens)}")
            index += 1

        def skip_statement():
            nonlocal index
            while index < count and tokens[index][0] != ";":
                index += 1
            expect(";")

        while index < count:
            if tokens[index][0] != "module":
                raise NetlistError(f"unexpected '{tokens[index][0]}' outside a module")
            index += 1
            module = identifier(tokens[index][0])
            self.modules.append(module)
            index += 1
            skip_statement()

            # Read the module body
            while index < count and tokens[index][0] != "endmodule":
                word = tokens[index][0]
                if word in ("input", "output", "inout"):
                    direction = word
                    index += 1
                    if tokens[index][0] in ("wire", "logic", "reg"):
                        index += 1
                    width = None
                    if tokens[index][0] == "[":
                        msb, lsb = tokens[index + 1][0], tokens[index + 3][0]
                        if tokens[index + 2][0] != ":" or tokens[index + 4][0] != "]":
                            raise NetlistError(f"unreadable range of a port in module {module}")
                        width = (int(msb), int(lsb))
                        index += 5
                    while True:
                        self.ports.append((direction, width, identifier(tokens[index][0])))
                        index += 1
                        if tokens[index][0] == ";":
                            break
                        expect(",")
                    expect(";")
                elif word in ("wire", "assign", "supply0", "supply1", "tri", "reg", "logic"):
                    skip_statement()
                else:
                    index = self.parse_instance(tokens, index)
            expect("endmodule")

    def parse_instance(self, tokens, index):
        cell = tokens[index][0]
        name = identifier(tokens[index + 1][0])
        if tokens[index + 2][0] != "(":
            raise NetlistError(f"unreadable statement starting with '{cell} {tokens[index + 1][0]}'")
        instance = Instance(cell, name)
        index += 3
        while tokens[index][0] != ")":
            if tokens[index][0] != ".":
                raise NetlistError(f"instance {name} connects its pins by position")
            pin = tokens[index + 1][0]
            if tokens[index + 2][0] != "(":
                raise NetlistError(f"unreadable connection of {name}/{pin}")
            index += 3
            start = index
            depth = 0
            while depth > 0 or tokens[index][0] != ")":
                if tokens[index][0] in "({":
                    depth += 1
                elif tokens[index][0] in ")}":
                    depth -= 1
                index += 1
            if index > start:
                instance.pins[pin] = " ".join(token[0] for token in tokens[start:index])
                instance.pin_spans[pin] = (tokens[start][1], tokens[index - 1][2])
            index += 1
            if tokens[index][0] == ",":
                index += 1
        if tokens[index + 1][0] != ";":
            raise NetlistError(f"missing ';' after instance {name}")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = instance
        return index + 2

    def position(self, index, tokens):
        return tokens[min(index, len(tokens) - 1)][1]


def identifier(word):
    return word[1:] if word.startswith("\\") else word


def reference(name):
    return name if PLAIN_NAME.fullmatch(name) else f"\\{name} "


def read_report(path, problems):
    rows = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].rstrip("\r") != "chain\tclock\tposition\tinstance":
        problems.append("report: first line is not the header 'chain clock position instance'")
        return rows
    for number, line in enumerate(lines[1:], start=2):
        fields = line.rstrip("\r").split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit() or not fields[3]:
            problems.append(f"report: line {number} cannot be read: {line!r}")
            continue
        if fields[1] not in CLOCK_DOMAINS:
            problems.append(f"report: line {number} names an unknown clock {fields[1]}")
            continue
        # Drop the database's escapes, since the Verilog writer leaves brackets bare inside an escaped name
        rows.append((int(fields[0]), fields[1], int(fields[2]), DATABASE_ESCAPE.sub(r"\1", fields[3])))
    return rows


def build_chains(rows, netlist, chain_count, problems):
    chains = defaultdict(dict)
    clocks = defaultdict(set)
    for chain, clock, position, name in rows:
        if position in chains[chain]:
            problems.append(f"report: chain {chain} lists position {position} twice")
        chains[chain][position] = name
        clocks[chain].add(clock)

    ordered = []
    for chain in range(chain_count):
        if chain not in chains:
            problems.append(f"report: chain {chain} is missing")
            continue
        positions = chains[chain]
        if sorted(positions) != list(range(len(positions))):
            problems.append(f"report: positions of chain {chain} do not run from 0 to {len(positions) - 1}")
        if len(clocks[chain]) != 1:
            problems.append(f"report: chain {chain} lists more than one clock ({', '.join(sorted(clocks[chain]))})")
        names = [positions[position] for position in sorted(positions)]
        ordered.append((chain, sorted(clocks[chain])[0], names))
    for chain in sorted(set(chains) - set(range(chain_count))):
        problems.append(f"report: chain {chain} has no scan_in bit in the netlist")

    # Check each listed flop against the netlist
    for chain, clock, names in ordered:
        for name in names:
            instance = netlist.instances.get(name)
            if instance is None:
                problems.append(f"report: chain {chain} lists {name}, which is not in the netlist")
            elif not SCAN_FLOP.match(instance.cell):
                problems.append(f"report: chain {chain} lists {name}, a {instance.cell}, which is not a scan flop")
    return ordered


def check_inventory(netlist, chains):
    problems = []
    listed = Counter(name for _, _, names in chains for name in names)
    for name, times in sorted(listed.items()):
        if times > 1:
            problems.append(f"inventory: {name} is listed {times} times")
    scan_flops = sorted(name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance.cell))
    unlisted = [name for name in scan_flops if name not in listed]
    for name in unlisted[:10]:
        problems.append(f"inventory: scan flop {name} ({netlist.instances[name].cell}) is on no chain of the report")
    if len(unlisted) > 10:
        problems.append(f"inventory: {len(unlisted) - 10} more scan flops are on no chain of the report")
    plain = sorted(name for name, instance in netlist.instances.items() if PLAIN_FLOP.match(instance.cell))
    for name in plain[:10]:
        problems.append(f"inventory: {name} ({netlist.instances[name].cell}) is a sequential cell without scan")
    if len(plain) > 10:
        problems.append(f"inventory: {len(plain) - 10} more sequential cells without scan")
    return scan_flops, problems


def break_chains(netlist, chains, case_path, output_path):
    chain_names = {chain: names for chain, _, names in chains}
    edits = []
    broken = set()
    with open(case_path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 4 or fields[0] != "swap_si" or not all(field.isdigit() for field in fields[1:]):
                raise NetlistError(f"{case_path}: line {number} cannot be read")
            chain, first, second = (int(field) for field in fields[1:])
            names = chain_names.get(chain, [])
            if max(first, second) >= len(names):
                raise NetlistError(f"{case_path}: chain {chain} has no position {max(first, second)}")
            spans = [netlist.instances[names[position]].pin_spans["SI"] for position in (first, second)]
            nets = [netlist.text[start:end] for start, end in spans]
            edits += [(spans[0], nets[1]), (spans[1], nets[0])]
            broken.add(chain)
            print(f"scan_shift: swapping the SI nets of chain {chain} positions {first} and {second} "
                  f"({names[first]}, {names[second]})")

    # Apply the edits from the end of the text, so that earlier offsets stay valid
    text = netlist.text
    for (start, end), net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    with open(output_path, "w") as handle:
        handle.write(text)
    return sorted(broken)


def write_stubs(netlist, model_paths, output_path):
    defined = set()
    for path in model_paths:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    used = defaultdict(list)
    for instance in netlist.instances.values():
        used[instance.cell].append(instance)
    stubs = []
    for cell in sorted(set(used) - defined):
        if any(instance.pins for instance in used[cell]):
            raise NetlistError(f"no simulation model for cell {cell}")
        stubs.append(cell)
    with open(output_path, "w") as handle:
        handle.write("// Physical-only cells\n\n")
        for cell in stubs:
            handle.write(f"module {cell} ();\nendmodule\n\n")
    return stubs


def write_bench(netlist, top, chains, output_path):
    flops = [(chain, clock, position, name) for chain, clock, names in chains for position, name in enumerate(names)]
    lines = ["// Scan chains of the netlist under test", ""]
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append(f"localparam int FLOPS = {len(flops)};")
    lines.append(f"localparam int LONGEST = {max(len(names) for _, _, names in chains)};")
    lines.append("")

    # Declare the top ports
    for direction, width, name in netlist.ports:
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            lines.append(f"logic {vector}{name} = '0;")
        else:
            lines.append(f"wire {vector}{name};")
    lines.append("")
    connections = ",\n  ".join(f".{reference(name)}({reference(name)})" for _, _, name in netlist.ports)
    lines.append(f"{reference(top)} dut (\n  {connections}\n);")
    lines.append("")

    # Describe each chain
    start = 0
    length_cases, start_cases, domain_cases, clock_cases = [], [], [], []
    for chain, clock, names in chains:
        length_cases.append(f"    {chain}: chain_length = {len(names)};")
        start_cases.append(f"    {chain}: chain_start = {start};")
        domain_cases.append(f"    {chain}: chain_domain = {CLOCK_DOMAINS[clock]};")
        clock_cases.append(f"    {chain}: chain_clock = \"{clock}\";")
        start += len(names)
    for function, kind, cases in (("chain_length", "int", length_cases), ("chain_start", "int", start_cases),
                                  ("chain_domain", "int", domain_cases), ("chain_clock", "string", clock_cases)):
        lines.append(f"function automatic {kind} {function}(input int chain);")
        lines.append("  case (chain)")
        lines += cases
        fallback = "-1" if kind == "int" else '""'
        lines.append(f"    default: {function} = {fallback};")
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")

    lines.append("function automatic string flop_name(input int index);")
    lines.append("  case (index)")
    for index, (_, _, _, name) in enumerate(flops):
        lines.append(f"    {index}: flop_name = \"{name}\";")
    lines.append("    default: flop_name = \"\";")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    # Probe every flop output by its instance name
    lines.append("wire [FLOPS-1:0] probe;")
    for index, (_, _, _, name) in enumerate(flops):
        lines.append(f"assign probe[{index}] = dut.{reference(name)}.QN;")
    with open(output_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Build the scan shift bench for a flat netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--stubs", required=True)
    parser.add_argument("--break-case")
    parser.add_argument("--broken-netlist")
    args = parser.parse_args()

    # Read the netlist
    try:
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"scan_shift: cannot read the netlist {args.netlist}: {error}")
        return FATAL
    except IndexError:
        print(f"scan_shift: the netlist {args.netlist} ends inside a statement")
        return FATAL
    if len(netlist.modules) != 1:
        print(f"scan_shift: the netlist must hold one flat module, it holds {len(netlist.modules)}")
        return FATAL
    top = netlist.modules[0]
    ports = {name: (direction, width) for direction, width, name in netlist.ports}
    missing = [name for name in ("scan_in", "scan_out", "scan_en", "rst_n", "apb_presetn") + CLOCK_PORTS
               if name not in ports]
    if missing:
        print(f"scan_shift: the netlist has no port {', '.join(missing)}")
        return FATAL
    width = ports["scan_in"][1]
    chain_count = abs(width[0] - width[1]) + 1 if width else 1
    print(f"scan_shift: netlist {top} has {len(netlist.instances)} cells and {chain_count} scan inputs")

    # Read the chain report
    problems = []
    try:
        rows = read_report(args.report, problems)
    except OSError as error:
        print(f"scan_shift: cannot read the chain report: {error}")
        return FATAL
    chains = build_chains(rows, netlist, chain_count, problems)
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print("scan_shift: the chain report does not describe the netlist, so no bench was built")
        return FATAL
    print(f"scan_shift: report lists {len(rows)} flops in {len(chains)} chains")

    scan_flops, inventory_problems = check_inventory(netlist, chains)
    print(f"scan_shift: netlist has {len(scan_flops)} scan flops")
    for problem in inventory_problems:
        print(f"FAIL {problem}")
    if not inventory_problems:
        print("scan_shift: the report lists every scan flop of the netlist exactly once")

    # Break the chains of the bad case
    if args.break_case:
        try:
            broken = break_chains(netlist, chains, args.break_case, args.broken_netlist)
        except (OSError, NetlistError, KeyError) as error:
            print(f"scan_shift: cannot apply the bad case: {error}")
            return FATAL
        print(f"scan_shift: broken chains {' '.join(str(chain) for chain in broken)}")

    try:
        stubs = write_stubs(netlist, args.models, args.stubs)
    except (OSError, NetlistError) as error:
        print(f"scan_shift: {error}")
        return FATAL
    if stubs:
        print(f"scan_shift: empty models for {', '.join(stubs)}")
    write_bench(netlist, top, chains, args.bench)
    print(f"scan_shift: wrote {args.bench} with {sum(len(names) for _, _, names in chains)} probes")
    return PROBLEMS if inventory_problems else 0


if __name__ == "__main__":
    sys.exit(main())
