# Minke-VXU

Minke-VXU is the 256-bit predicated vector execution unit of one performance
core, with a prefix and segmented scan network, a gather arbiter and the core's
32 KB two-way L1 data array in eight 256x128 SRAM macros. It is built as one
flat ASAP7 hard macro, `minke_vxu`, for a 1.0 GHz core clock at the slow corner.

![Placed Minke-VXU](runs/placement.png)

The design is **not signed off**. It has been taken through detailed
placement, where it meets the 1.0 GHz clock at SS with ideal clocks. No clock
tree, routing, extraction or sign-off run has been made yet. The table gives
every target against what has been measured so far, and the run that measured
it. Figures from commit 333d39c.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, operations | 1 per cycle | 1.0 | bench `+test=workload` |
| Throughput, eight-element gathers | one pass per 4 elements at `GATHER_SLOTS` = 4 (at least 0.5 per cycle) | 0.5 | bench `+test=workload` |
| Scan result latency | at most 7 cycles | 6 | bench `+test=workload` |
| Gather data latency | at most 6 cycles | 6 | bench `+test=workload` |
| Setup at SS, `func`, 1.0 GHz | slack at least 0 | +28.1 ps after placement, ideal clocks | runs/placement.rst, place-4 |
| Arbiter to macro inputs | slack at least 0 | +32.1 ps after placement | place-4 |
| `lsu_ld_rdata`, `lsu_ev_rdata` outputs (450 ps budget) | slack at least 0 | +375.6 ps after placement | place-4 |
| Hold at SS and FF | slack at least 0 | +19.9 ps at SS, ideal clocks; FF not timed | place-4 |
| Constraints (`sdc`, `constrained`, `exceptions`) | pass | pass (`signoff --early`) | CI |
| Outline aspect | 1.5 to 2 | 1.70 (268.8 x 158.0 um core) | place-4 floorplan |
| Starting utilization | 46% | 46.0% | place-4 floorplan |
| Routing layers | signals on M1 to M7 | M1 to M7, supply pins on M9 | floorplan check |
| Static IR drop | at most 3% per rail | not measured | |
| SLVT share | at most 25% of cells | 0% (LVT only so far) | place-4 |
| Idle power | at most 15% of full load | not measured | |
| Cells | about 50,000 (limit 100,000) | 55,480 logic cells, 59,362 in all at synthesis | place-4 |
| Coverage | 90% of lines and branches | passes | CI |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | CI |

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
`GATHER_SLOTS` = 4. The RTL is not frozen yet. Open items, with their figures,
are listed in `signoff/pending`: everything after placement (clock tree,
routing, GDS, extraction and every sign-off check that needs them) and the
project's own checks of idle power, SLVT share, scan shift and clock skew.

The Verilator testbench drives the design's pins from module code, because
Verilator 5.046 did not wake the design for inputs written inside class
methods. The four-state check does not require `wb_pred_we`, which the
interface leaves undefined before the first result.
