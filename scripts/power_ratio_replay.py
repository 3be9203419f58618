#!/usr/bin/env python3
# Port recorder and replay bench for the power run

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;")


def read_ports(netlist_path, top):
    inputs = []
    outputs = []
    inside = False
    with open(netlist_path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{top}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                (inputs if direction == "input" else outputs).append((name, width))
    return inputs, outputs


def concatenation(prefix, ports):
    return "{" + ", ".join(prefix + name for name, _ in ports) + "}"


def total_width(ports):
    return sum(width for _, width in ports)


RECORDER = """// Port recorder for the power run

module power_ratio_record;

  timeunit 1ps;
  timeprecision 1ps;

  wire [{in_width}-1:0] inputs = {inputs};
  wire [{out_width}-1:0] outputs = {outputs};

  int stimulus;
  int response;
  string path;

  initial begin
    if ($value$plusargs("power_stimulus=%s", path)) stimulus = $fopen(path, "w");
    if ($value$plusargs("power_response=%s", path)) response = $fopen(path, "w");
  end

  always @(inputs) if (stimulus != 0) $fwrite(stimulus, "%0d %h\\n", $time, inputs);

  always @(negedge minke_vxu_tb.dut.{clock}) if (response != 0) $fwrite(response, "%0d %h\\n", $time, outputs);

  // Mark the end of the run, so that the replay lasts exactly as long
  final begin
    if (stimulus != 0) begin
      $fwrite(stimulus, "%0d %h\\n", $time, inputs);
      $fclose(stimulus);
    end
    if (response != 0) $fclose(response);
  end

endmodule

bind minke_vxu_tb power_ratio_record u_power_ratio_record ();
"""

REPLAY = """// Replay of recorded port values on the netlist

module power_ratio_replay;

  timeunit 1ps;
  timeprecision 1ps;

  logic [{in_width}-1:0] inputs = '0;
  wire [{out_width}-1:0] outputs;

  minke_vxu dut (
{connections}
  );

  int stimulus;
  int response;
  string path;
  longint at;
  longint changes;
  logic [{in_width}-1:0] value;

  initial begin
    if (!$value$plusargs("power_stimulus=%s", path)) $fatal(1, "power ratio: no +power_stimulus");
    stimulus = $fopen(path, "r");
    if (stimulus == 0) $fatal(1, "power ratio: cannot read %s", path);
    if ($value$plusargs("power_response=%s", path)) response = $fopen(path, "w");
    if ($value$plusargs("power_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, dut);
    end
    changes = 0;
    while ($fscanf(stimulus, "%d %h\\n", at, value) == 2) begin
      if (at > $time) #(at - $time);
      inputs = value;
      changes++;
    end
    $display("power ratio: replayed %0d port changes up to %0d ps", changes, $time);
    if (response != 0) $fclose(response);
    $finish;
  end

  always @(negedge dut.{clock}) if (response != 0) $fwrite(response, "%0d %h\\n", $time, outputs);

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("record")
    parser.add_argument("replay")
    parser.add_argument("--top", default="minke_vxu")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    inputs, outputs = read_ports(args.netlist, args.top)
    if not inputs or not outputs:
        print(f"power ratio: no ports of module {args.top} in {args.netlist}")
        return 1
    if args.clock not in [name for name, _ in inputs]:
        print(f"power ratio: {args.clock} is not an input of {args.top}")
        return 1

    # Slice the packed vectors in the order of the concatenations
    connections = []
    for ports, vector in ((inputs, "inputs"), (outputs, "outputs")):
        high = total_width(ports) - 1
        for name, width in ports:
            connections.append(f"    .{name}({vector}[{high}:{high - width + 1}])")
            high -= width

    fields = {
        "in_width": total_width(inputs),
        "out_width": total_width(outputs),
        "inputs": concatenation("minke_vxu_tb.dut.", inputs),
        "outputs": concatenation("minke_vxu_tb.dut.", outputs),
        "clock": args.clock,
        "connections": ",\n".join(connections),
    }
    with open(args.record, "w") as record:
        record.write(RECORDER.format(**fields))
    with open(args.replay, "w") as replay:
        replay.write(REPLAY.format(**fields))

    print(f"power ratio: {len(inputs)} inputs ({fields['in_width']} bits), "
          f"{len(outputs)} outputs ({fields['out_width']} bits)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
