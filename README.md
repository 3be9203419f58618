# Minke-VXU

Minke-VXU is the 256-bit predicated vector execution unit of one performance
core, with a prefix and segmented scan network, a gather arbiter and the core's
32 KB two-way L1 data array in eight 256x128 SRAM macros. It is built as one
flat ASAP7 hard macro, `minke_vxu`, for a 1.0 GHz core clock at the slow corner.

![Routed Minke-VXU](runs/layout.png)

The design is **not signed off**. Release 1.2 (sources at commit 75ff0ab) is
the layout of run release-5, a `make signoff` from a clean checkout
(`runs/release.rst`). Its sign-off ended with SIGNOFF OPEN: setup, hold and
both clock limits pass in both modes at every corner, and every check passed
except slew, which stands in `signoff/pending` with 32 pins over the limit.
The project's own checks add two misses, idle power and the plan's clock
insertion and spread targets. Figures through the SRAM macros are estimates,
because the macro has a typical timing view and no power view.

Rows marked release-5 are sign-off's figures and the project's own checks in
that run, and rows marked release-5 with a stage name come from the flow's own
sessions of the same run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, operations | 1 per cycle | 1.0 | bench `+test=workload`, release-5 |
| Throughput, eight-element gathers | at least 0.5 per cycle at `GATHER_SLOTS` = 4 | 0.5 | bench `+test=workload`, release-5 |
| Scan result latency | at most 7 cycles | 6 | bench `+test=workload`, release-5 |
| Gather data latency | at most 6 cycles | 6 | bench `+test=workload`, release-5 |
| Setup, `func`, SS, global-route parasitics | within 30 ps before detailed routing | +0.1 ps (hold -9.2 ps), no overflow | release-5, `7_repair` |
| Setup, `func`, SS, before the ECO | slack at least 0 | -53.5 ps (flow session, extracted) | release-5, `8_final` |
| Setup, `func`, SS | slack at least 0 | +10.9 ps | release-5 |
| Setup, `func`, TT and FF; `shift` | slack at least 0 | +108.2 ps and +151.6 ps; +524.2 ps at SS | release-5 |
| Hold, SS, TT and FF | slack at least 0 | +16.2, +12.7 and +6.2 ps | release-5 |
| Slew | at most 320 ps | 32 pins over at SS, worst 454.5 ps (29 at TT, 38 at FF) | release-5 |
| Router violations | none | 0 after detailed route and after both ECO rounds | release-5 |
| Port-register skew | at most 50 ps from the mean of every register | 47.3 ps at SS (ahead of the mean), 36.7 ps at TT, 33.8 ps at FF | release-5 |
| Clock slew | at most 60 ps at TT | 0 clock pins over, worst 55.8 ps | release-5 |
| Clock insertion and register spread, `clk`, SS | at most 400 ps and 100 ps (plan) | latest pin 476.5 ps; registers 361.4 to 476.5 ps, spread 115.1 ps | `scripts/check_clock_tree.tcl`, release-5 |
| Outline | at most 44,400 um2, aspect 1.5 to 2 | 44,312 um2 die, 1.70 (268.76 x 157.95 um core) | release-5 |
| Starting utilization | 46% | 46.0% (49.7% final) | `scripts/check_cells.tcl`, release-5 |
| Static IR drop | at most 3% per rail | 1.13% (estimate, fed over the M9 pins) | release-5 |
| SLVT share | at most 25% of cells | 1.6% (1,142 of 72,674 cells) | `scripts/check_cells.tcl`, release-5 |
| Idle power | at most 15% of full load at SS | 21.86% at SS (7.881 of 36.057 mW), 19.10% at TT (8.249 of 43.185 mW) | `scripts/check_power_ratio.sh`, release-5 |
| Scan shift | every chain flushes | 17 chains pass | `scripts/check_scan_shift.sh`, release-5 |
| Four-state reset | no control output unknown after reset | pass | `scripts/check_fourstate.sh`, release-5 |
| Coverage | 90% of lines and branches | 100% and 100% | release-5 |
| Mutants | 85% of all and 70% of control | 100% and 95% | release-5 |

`make signoff` on the current commit runs the ECO of run eco-24, which adds
to release 1.2's second round a repeater halfway along the expected route of
each net that stays over the slew limit (commit d9b5733). On release 1.2's
first ECO round its partial sign-off (parasitics, slack, clocks, electrical)
left 5 slew pins at SS, worst 339.7 ps, with setup (+10.9 ps), hold and both
clock limits passing (`runs/eco.rst`). That ECO has had no whole sign-off run
and no own checks yet. Taking copies and repeaters from 20 ps under the limit
(run eco-25) missed setup by 15.1 ps at SS and was taken back.

## Release 1.2

Release 1.2 is commit 75ff0ab, built by run release-5 (`runs/release.rst`).
Its hand-off views are built by `make views` from `9_final` and read back by
`make check-views` (`doc/integration.rst`, section Views), which read every
view of release-5 in fresh sessions and passed, with none left unread. It is
not signed off: its sign-off ended with SIGNOFF OPEN on the slew pins
above, which stand in `signoff/pending` with the own checks' two misses.
Release 1.1 (commit 0d57bf0, run release-3) also missed both clock limits and
left 55 slew pins, and release 1.0 (commit 01bb43b, run release-2) missed
setup by 24.7 ps at SS. Release 1.2 replaces them.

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
repeaters or to copies of their driving buffer, and the second sizes up the
drivers of nets over the slew limit and repairs slew, setup and hold on the
first one's extraction, without changing a clock net. The ECO routes in fresh
sessions, one an attempt, because in the session of its incremental global
route the router moved no untouched wire and stopped at 804 violations (run
eco-4). Slew is repaired to its limit only, since a slew margin (eco-4)
rerouted 547 nets around the macros and ended at -439.6 ps. Setup is repaired
to 20 ps above its target, and after each setup pass the extraction is read
again, because the repair times every net that it touches on placement
estimates that the failing paths' nets exceed two to three times once routed.
The constraints are read after the extraction, so that the port budgets count
from the same register as sign-off's.

With that, run release-5 passes setup and hold in both modes at every corner
(+10.9 ps setup at SS, +6.2 ps hold at FF) and both clock limits. Its first
ECO round copies the driving buffer for every cluster of slow clock sinks and
moves a clock gate toward its subtree only when none of its registers is
early, and its second round gives each channel its own copy of a buffer that
broadcasts one signal to loads in several channels of the macro row. The 32
slew pins left are on 11 nets. Nine carry a signal from a buffer in one
channel to loads in another, over wire that climbs to the foot of the band
and down again, and two are scan flop outputs. Repeaters on such nets made
setup worse halfway along their straight line (run eco-6) and crowded the
foot of the band at the top of the channels (run eco-13, 30,434 router
violations). On the path that their route is expected to take (run eco-24)
they left 5 pins in a partial sign-off (`runs/eco.rst`).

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

Idle power is 21.86% of full load at SS on release 1.2's layout. Three attempts
missed it, and what limits it is the traffic that the idle window keeps: a
random 128-bit drain crossing the block every cycle, the ungated clock trunk
and leakage at SS (`runs/idle_power.rst`).

The signoff command's own figures are the sign-off. The project's scripts
measure only the idle-power ratio, the SLVT share and outline, scan shift, the
four-state reset, the plan's clock insertion and register spread, and the
hand-off views. The clock-tree script reports the port registers against the
mean of every register beside its verdicts, without judging them, because
sign-off judges that skew. `make model` passed with Rumur (`runs/model.rst`).

The Verilator testbench drives the design's pins from module code, because
Verilator 5.046 did not wake the design for inputs written inside class
methods. The four-state check does not require `wb_pred_we`, which the
interface leaves undefined before the first result.
