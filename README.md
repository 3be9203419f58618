# Minke-VXU

Minke-VXU is the 256-bit predicated vector execution unit of one performance
core, with a prefix and segmented scan network, a gather arbiter and the core's
32 KB two-way L1 data array in eight 256x128 SRAM macros. It is built as one
flat ASAP7 hard macro, `minke_vxu`, for a 1.0 GHz core clock at the slow corner.

![Routed Minke-VXU](runs/layout.png)

The design is **not signed off**. The current flow keeps cells out of the end
strips beside the macro row, sizes every clock gate to ICGx4, stitches scan
chains by clock branch and repairs on global-route parasitics before detailed
routing. Its first layout (route-2) misses setup by 42.7 ps at 32 endpoints
and hold by up to 31 ps, against -780 ps and -262 ps for route-1, and the
timing ECO has not been run on it. Idle power is 21.6% of full load at SS.
Each miss stands in `signoff/pending` with its figure and cause. Figures
through the SRAM macros are estimates, because the macro has a typical timing
view and no power view.

Rows marked signoff-2 are from a sign-off run on the route-2 layout that was
still running (clocks, DRC, antenna, record) when this was written. Other rows
are from signoff-1, the last complete run, or from the run named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, operations | 1 per cycle | 1.0 | bench `+test=workload` |
| Throughput, eight-element gathers | at least 0.5 per cycle at `GATHER_SLOTS` = 4 | 0.5 | bench `+test=workload` |
| Scan result latency | at most 7 cycles | 6 | bench `+test=workload` |
| Gather data latency | at most 6 cycles | 6 | bench `+test=workload` |
| Setup, `func`, SS | slack at least 0 | -42.7 ps, 32 endpoints | signoff-2 |
| Setup, `func`, SS, global-route parasitics | within 30 ps before detailed routing | -1.9 ps (hold -38.8 ps) | route-2 |
| Hold, SS / TT / FF | slack at least 0 | -11.6 / -20.7 / -31.1 ps | signoff-2 |
| Setup, `shift`, SS | slack at least 0 | +490 ps | signoff-1 |
| Slew and capacitance | Liberty and SDC limits | 510 pins over 320 ps, 1 over capacitance | signoff-2 |
| Port-register skew | at most 50 ps | 48.4 ps at SS, 47.5 ps at FF (own check, extracted) | `scripts/check_clock_tree.tcl`, signoff-2 |
| Constraints, crossings, equivalence | pass | pass | signoff-1 |
| Outline | at most 44,400 um2, aspect 1.5 to 2 | 44,313 um2 die, 1.70 (268.76 x 157.95 um core) | signoff-1, place-5 |
| Starting utilization | 46% | 46.0% | place-5 |
| Routing | signals on M1 to M7, no violations | M2 to M7, 0 router violations, 0 DRC | signoff-1 |
| Static IR drop | at most 3% per rail | 1.29% (estimate, fed over the M9 pins) | signoff-1 |
| SLVT share | at most 25% of cells | 0.8% | `scripts/check_cells.tcl`, signoff-2 |
| Idle power | at most 15% of full load at SS | 21.6% at SS, 19.0% at TT (extracted) | `scripts/check_power_ratio.sh`, signoff-2 |
| Scan shift | every chain flushes | 17 chains pass | `scripts/check_scan_shift.sh`, signoff-2 |
| Cells | about 50,000 (limit 100,000) | 55,294 logic cells, 79,337 placed | signoff-1 |
| Coverage | 90% of lines and branches | 100% and 100% | CI, signoff-1 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | CI, signoff-1 |

## RTL freeze

The RTL is frozen at commit d3e0350, with `GATHER_SLOTS` = 4. The frozen design
has 55,294 logic cells at synthesis (59,118 with buffers, ties and the eight
macros) on a die of 273.08 x 162.27 um. Every later RTL change needs a reason
from a report, a review or a failing test, stated in its commit.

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
    make finish                               # synthesis to the routed GDS (build/minke_vxu/8_final.*)
    make eco                                  # timing ECO on the routed database (9_final.*)
    make views                                # hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC
    make check-views                          # read every view back in a fresh session
    make signoff                              # views, the whole sign-off run and the own checks
    make check-floorplan                      # legal placement against floorplan and scan targets
    make check-scan-shift check-power-ratio check-clock-tree check-cells
    make model                                # Murphi model check (outside CI)
    bash scripts/check_fourstate.sh           # four-state reset check (Icarus)

Each own check has a `-bad` target (or `--bad` option) that must fail on a
broken input. Build results go to `build/`, which is not committed.

## Status

The first routed design (route-1) missed timing because nets between the bank
channels and the east strip crossed the macro row, where only M6 runs east to
west, and were never buffered, and because ICGx1 gates drove their gated nets
with up to 465 ps of slew. The current flow keeps cells out of the strips
beside the row, sizes the gates up before the tree is built and stitches scan
chains by clock branch. Its first global route needs no congestion rounds and
starts at -289 ps, against -651 ps for route-1, and hold buffers after the tree
fell from 8,186 to 2,954. Repair rounds on a SPEF of the global routes did not
converge, because each fresh global route moved setup by 40 to 140 ps, so the
stage ends by repairing the worst path inside the global-route parasitics
(`runs/routing.rst`). Detailed routing needed ten passes and 83 minutes to
reach no violations, against five passes and 31 minutes for route-1.
Idle power is 20.0% of full load at SS, and `runs/idle_power.rst` breaks it down
by unit and gives the causes. The signoff command's own figures are the
sign-off; the project's scripts measure only the idle-power ratio, the SLVT
share and outline, scan shift, the four-state reset and clock insertion and
skew across every register and macro.

`make signoff` stops before detailed routing while setup on global-route
parasitics is more than 30 ps short. It has not been run end to end from a
clean checkout in the current flow, and the timing ECO (`make eco`) has not
been run on a route-2 database.

The Verilator testbench drives the design's pins from module code, because
Verilator 5.046 did not wake the design for inputs written inside class
methods. The four-state check does not require `wb_pred_we`, which the
interface leaves undefined before the first result.
