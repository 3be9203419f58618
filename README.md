# Minke-VXU

Minke-VXU is the 256-bit predicated vector execution unit of one performance
core, with a prefix and segmented scan network, a gather arbiter and the core's
32 KB two-way L1 data array in eight 256x128 SRAM macros. It is built as one
flat ASAP7 hard macro, `minke_vxu`, for a 1.0 GHz core clock at the slow corner.

![Placed Minke-VXU](runs/placement.png)

The design is **not signed off**. It has been taken through placement only.
The table gives every target against what has been measured so far, and the
run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, operations | 1 per cycle | 1.0 | bench `+test=workload` |
| Throughput, eight-element gathers | 0.5 per cycle at 4 slots | 0.5 | bench `+test=workload` |
| Scan result latency | at most 7 cycles | 6 | bench `+test=workload` |
| Gather data latency | at most 6 cycles | 6 | bench `+test=workload` |
| Setup at SS, `func`, 1.0 GHz | slack at least 0 | see runs/ | placement only |
| Hold at SS and FF | slack at least 0 | not measured | |
| Port budgets (west 400/400 ps, east 500/450 ps, APB 4.5 ns) | met | constrained, not yet signed | |
| Outline aspect | 1.5 to 2 | see runs/ | floorplan |
| Starting utilization | 46% | see runs/ | floorplan |
| Static IR drop | at most 3% per rail | not measured | |
| SLVT share | at most 25% of cells | not measured | |
| Idle power | at most 15% of full load | not measured | |
| Cells | about 50,000 (at most 100,000) | 57,766 logic cells at synthesis | runs/synthesis_slots.rst |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `minke_vxu` |
| `sim/` | simulation models of the SRAM macro and the clock-gate cell |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of the array scheduler |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis and physical design scripts (Yosys and OpenROAD) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, plan, verification, review and integration notes |
| `runs/` | run records, report excerpts and pictures |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`. `make model` also
needs Debian's `rumur`. Only `signoff`'s SIGNOFF PASS counts as sign-off.

## Use

    .ci/run                                   # the CI test command
    signoff run signoff/minke_vxu.toml --only lock,design,bench,mutants
    make place                                # synthesis to detailed placement
    make check-floorplan                      # placed design against floorplan targets
    make model                                # Murphi model check (outside CI)
    bash scripts/check_fourstate.sh           # four-state reset check (Icarus)

Build results go to `build/`, which is not committed.

## Status

The RTL, testbench and models are complete at full size, with
`GATHER_SLOTS` = 4. Open items are listed in `signoff/pending`.
