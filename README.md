# Minke-VXU

Minke-VXU is the 256-bit predicated vector execution unit of one performance
core, with a prefix and segmented scan network, a gather arbiter and the core's
32 KB two-way L1 data array in eight 256x128 SRAM macros. It is built as one
flat ASAP7 hard macro, `minke_vxu`, for a 1.0 GHz core clock at the slow corner.

![Routed Minke-VXU](runs/layout.png)

The design is **not signed off**. Release 1.0 (sources at commit 01bb43b) is
the layout of run release-2, a `make signoff` from a clean checkout
(`runs/release.rst`). Its sign-off ended with SIGNOFF OPEN: every check
passed except those that stand in `signoff/pending`. Setup misses by 24.7 ps
at SS, 198 pins exceed the slew limit, and the clock tree misses its
port-register skew and clock-slew limits. Idle power is also above its limit.
Each miss stands in `signoff/pending` with its figure and cause. Figures
through the SRAM macros are estimates, because the macro has a typical timing
view and no power view.

Rows marked release-2 are sign-off's figures and the project's own checks in
that run, and rows marked release-2 with a stage name come from the flow's own
sessions of the same run. Other rows name their run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, operations | 1 per cycle | 1.0 | bench `+test=workload`, release-2 |
| Throughput, eight-element gathers | at least 0.5 per cycle at `GATHER_SLOTS` = 4 | 0.5 | bench `+test=workload`, release-2 |
| Scan result latency | at most 7 cycles | 6 | bench `+test=workload`, release-2 |
| Gather data latency | at most 6 cycles | 6 | bench `+test=workload`, release-2 |
| Setup, `func`, SS, global-route parasitics | within 30 ps before detailed routing | +0.1 ps (hold -9.2 ps) | release-2, `7_repair` |
| Setup, `func`, SS, before the ECO | slack at least 0 | -53.5 ps (flow session, extracted) | release-2, `8_final` |
| Setup, `func`, SS | slack at least 0 | -24.7 ps, 14 endpoints, TNS -0.090 ns | release-2 |
| Setup, `func`, SS, two-round ECO | slack at least 0 | -21.3 ps, 9 endpoints, TNS -0.070 ns; -10.0 ps with the 20 ps setup margin, 6 endpoints, TNS -0.034 ns | eco-9 (commit 3dc08fa on release-2's `8_final`, partial sign-off); eco-11 (setup margin and clock clusters, partial sign-off) |
| Setup, `func`, SS, current ECO | slack at least 0 | +5.1 ps (TT +104.9 ps, FF +146.9 ps) | eco-15 (this commit's ECO on release-2's `8_final`, whole sign-off run) |
| Setup, `func`, TT and FF; `shift` | slack at least 0 | +96.8 ps and +145.3 ps; +524.2 ps at SS | release-2 |
| Hold, SS, TT and FF | slack at least 0 | +2.6, +9.8 and +3.8 ps; +15.5, +15.7 and +4.7 ps; +12.4, +9.9 and -3.4 ps (1 endpoint) | release-2; eco-9; eco-15 |
| Slew | at most 320 ps | 198 pins over at SS, worst 613 ps (113 at TT, 143 at FF); 200 at SS; 57 at SS, worst 582 ps (51 at TT, 58 at FF) | release-2; eco-9; eco-15 |
| Router violations | none | 0 after detailed route and 0 after the ECO | release-2 |
| Port-register skew | at most 50 ps from their mean | 77.7 ps at SS, 77.3 ps at TT, 76.3 ps at FF; 53.1, 43.9 and 38.6 ps; 52.7, 46.6 and 42.6 ps | release-2; eco-9; eco-15 |
| Clock slew | at most 60 ps at TT | 81 of 10,099 clock pins over, worst 204 ps; 14 over, worst 101.8 ps; 3 over, worst 119.8 ps | release-2; eco-9; eco-15 |
| Clock insertion and spread, `clk`, SS | at most 400 ps and 100 ps (plan) | registers 372.7 to 503.5 ps, spread 130.8 ps; port registers 95.5 ps from their mean; registers 365.4 to 492.6 ps, spread 127.2 ps, port registers 95.5 ps from their mean | `scripts/check_clock_tree.tcl` on sign-off's parasitics, release-2; eco-7 |
| Outline | at most 44,400 um2, aspect 1.5 to 2 | 44,312 um2 die, 1.70 (268.76 x 157.95 um core) | release-2 |
| Starting utilization | 46% | 46.0% (49.6% final) | `scripts/check_cells.tcl`, release-2 |
| Static IR drop | at most 3% per rail | 1.04% VDD, 1.13% VSS (estimate, fed over the M9 pins) | release-2 |
| SLVT share | at most 25% of cells | 1.1% (781 of 72,576 cells) | `scripts/check_cells.tcl`, release-2 |
| Idle power | at most 15% of full load at SS | 21.58% at SS (7.749 of 35.907 mW), 18.91% at TT (extracted) | `scripts/check_power_ratio.sh`, release-2 |
| Scan shift | every chain flushes | 17 chains pass | `scripts/check_scan_shift.sh`, release-2 |
| Four-state reset | no control output unknown after reset | pass | `scripts/check_fourstate.sh`, release-2 |
| Coverage | 90% of lines and branches | 100% and 100% | release-2 |
| Mutants | 85% of all and 70% of control | 30 of 30 and 19 of 20 | release-2 |

## Release 1.0

Release 1.0 is commit 01bb43b, built by run release-2 (`runs/release.rst`). Its
hand-off views are built by `make views` from `9_final` and read back by
`make check-views` (`doc/integration.rst`, section Views). It is not signed
off: its sign-off ended with SIGNOFF OPEN on the misses above, which stand in
`signoff/pending`. `make check-views` read every view of release-2 back in fresh sessions and
passed, with none left unread. An earlier attempt at the release (run
release-1, commit 091f579) did not run the sign-off command inside make, and
its ECO left 294 router violations.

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
    make eco                                  # two ECO rounds on the routed database (9_final.*)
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

The current flow keeps cells out of the end strips beside the macro row, sizes
every clock gate to ICGx4 before the tree, stitches scan chains by clock
branch, repairs on global-route parasitics until setup is within the 30 ps
uncertainty, routes, and then runs two ECO rounds on the routed database with
its extracted parasitics. The first moves the far sinks of slow clock nets to
repeaters, and the second repairs slew and timing on the first one's
extraction. The ECO routes in fresh sessions, one an attempt, because in the
session of its incremental global route the router moved no untouched wire
and stopped at 804 violations (run eco-4). A slew margin on the ECO's repair
(eco-4) rerouted 547 nets around the macros and ended at -439.6 ps, so slew
is repaired to its limit only. Setup is repaired to 20 ps above its target,
because the nets that the repair changes are timed on placement estimates that
the failing paths' nets exceed two to three times once routed. The repair
touches nets that keep their wires too, and times them on those estimates, so
after each setup pass the extraction is read again and the repair goes on from
what it shows. With that, and with the drivers of the nets over the slew limit
sized up to the strongest cell allowed, run eco-15 passes setup at every
corner (+5.1 ps at SS, against -20.5 ps in eco-14) and leaves 57 slew pins
(against 200 in eco-9). It misses hold by 3.4 ps at FF on one scan path in the
gather assembly, whose clock net the second round split again.

The clock repeaters (runs eco-7 and eco-8, on release-2's `8_final`) cut the
gather queue's gated clock nets from 275 ps of slew to under 100 ps and the
clock pins over the clock slew limit from 81 to 14. They left one port
register late, the APB request synchronizer on the ungated root net, by
52.3 ps in one round and 79.0 ps in two, where the second round added a
repeater in series. The split now skips the nets of earlier repeaters, and
with that (run eco-9) the synchronizer is 53.1 ps from the mean and 14 clock
pins are over the limit, on the nets that the split skips or cuts beside its
driver. Splitting those nets with repeaters in series (run eco-11) made the
synchronizer later still (66.4 ps). A copy of the driving buffer on its input
net now takes such far clusters (run eco-15). The synchronizer is then no
longer among the late registers, the worst port register is a gather queue
register behind a repeater in series, 52.7 ps from the mean at SS, and 3
clock pins are over the limit.
Repeaters on slow data nets made setup worse halfway along their straight line
(run eco-6) and crowded the foot of the band at the top of the channels
(run eco-13, 30,434 router violations), so the slew misses stay with their
routes (`runs/eco.rst`).

On release 1.0's layout (run release-2) sign-off found setup, slew and the
clock tree open, all on nets and tree branches between cells in different
channels, which the router takes up into the logic band and back. The ECO
routed clean in its second attempt, so routing passes, but it changed no
timing figure of release-1's layout: `repair_design` buffers a net by its
placement length and left the worst slew nets as they were. A partial
blockage over the channels (runs place-6 and route-3) took the crossbar and
gather-result logic out of them but sent nearly half of the bank read
registers to the band, and the routed design ended at -74.2 ps against
-53.5 ps, so it was taken back. Against the clock slew misses, leaf clusters
of at most 20 um (run cts-3) and leaf buffers moved to their registers and
copied per region (run cts-4) each spread the registers further, and copies
of the leaf buffers in the ECO (run eco-5) stopped its route on pins without
an access point, so none of them was taken in (`runs/clock_tree.rst`,
`runs/eco.rst`).

Idle power is 21.58% of full load at SS on the release-2 layout. Three attempts
missed it, and what limits it is the traffic that the idle window keeps: a
random 128-bit drain crossing the block every cycle, the ungated clock trunk
and leakage at SS (`runs/idle_power.rst`).

The signoff command's own figures are the sign-off. The project's scripts
measure only the idle-power ratio, the SLVT share and outline, scan shift, the
four-state reset, clock insertion and skew across every register and macro,
and the hand-off views. `make model` passed with Rumur (`runs/model.rst`).

The Verilator testbench drives the design's pins from module code, because
Verilator 5.046 did not wake the design for inputs written inside class
methods. The four-state check does not require `wb_pred_we`, which the
interface leaves undefined before the first result.
