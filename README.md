# Minke-VXU

Minke-VXU is the 256-bit predicated vector execution unit of one performance
core, with a prefix and segmented scan network, a gather arbiter and the core's
32 KB two-way L1 data array in eight 256x128 SRAM macros. It is built as one
flat ASAP7 hard macro, `minke_vxu`, for a 1.0 GHz core clock at the slow corner.

![Routed Minke-VXU](runs/layout.png)

The design is **not signed off**. The table below gives the figures of run
release-8 (`runs/release.rst`), the `make signoff` of the current commit. Its
layout passes setup and hold in both modes at every corner, capacitance, clock
slew, port skew, DRC, LVS and IR drop, and sign-off misses only the slew limit
(18 pins at SS, 8 at TT and FF). The project's own checks add two misses, idle
power and the plan's clock insertion and spread targets. Each miss stands in
`signoff/pending` with its figure. Figures through the SRAM macros are
estimates, because the macro has a typical timing view and no power view.

The current commit has a mended counter-access crossing in `vxu_apb` (commit
40e2f10, `doc/integration.rst`, and run crossing-2 in `runs/crossing.rst`),
which serves the first counter access after an APB reset in its fifth or sixth
cycle and serves accesses more than 3 `apb_pclk` cycles after a core reset,
also when the two resets meet, at the rated clocks. The global route stage
repairs design rules and setup on its first routes, with incremental routing
after each repair (run route-10 in `runs/routing.rst`), and the second ECO
round repairs hold to 4 ps above its target, which keeps its buffers out of
the full corner of the west strip where its route had stopped converging
(runs release-7 and release-8).

Rows marked release-8 are sign-off's figures and the project's own checks in
that run. Release-8 kept the stages of run release-7 up to the first ECO
round, whose inputs are the same, and rows marked release-7 with a stage name
come from the flow's own sessions of that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, operations | 1 per cycle | 1.0 | bench `+test=workload`, release-8 |
| Throughput, eight-element gathers | at least 0.5 per cycle at `GATHER_SLOTS` = 4 | 0.5 | bench `+test=workload`, release-8 |
| Scan result latency | at most 7 cycles | 6 | bench `+test=workload`, release-8 |
| Gather data latency | at most 6 cycles | 6 | bench `+test=workload`, release-8 |
| Setup, `func`, SS, global-route parasitics | within 30 ps before detailed routing | -2.6 ps (hold -77.3 ps), no overflow | release-7, `7_repair` |
| Setup, `func`, SS, before the ECO | slack at least 0 | -62.1 ps (flow session, extracted) | release-7, `8_final` |
| Setup, `func`, SS | slack at least 0 | +2.8 ps (`wb_ready` to the result queue's output clock gate) | release-8 |
| Setup, `func`, TT and FF; `shift` | slack at least 0 | +124.5 ps and +177.6 ps; +494.3 ps at SS | release-8 |
| Hold, SS, TT and FF | slack at least 0 | +13.1, +10.0 and +2.9 ps | release-8 |
| Slew | at most 320 ps | 18 pins over at SS, worst 530.6 ps (8 at TT, 8 at FF) | release-8 |
| Capacitance | within each pin's limit | 0 pins over | release-8 |
| Router violations | none | 0 after detailed route and after both ECO rounds | release-8 |
| Port-register skew | at most 50 ps from the mean of every register | 34.8 ps at SS | release-8 |
| Clock slew | at most 60 ps at TT | 0 clock pins over, worst 53.4 ps | release-8 |
| Clock insertion and register spread, `clk`, SS | at most 400 ps and 100 ps (plan) | latest pin 479.8 ps; registers 360.3 to 479.8 ps, spread 119.6 ps | `scripts/check_clock_tree.tcl`, release-8 |
| Outline | at most 44,400 um2, aspect 1.5 to 2 | 44,312 um2 die, 1.70 (268.76 x 157.95 um core) | release-8 |
| Starting utilization | 46% | 46.2% (49.7% final) | `scripts/check_cells.tcl`, release-8 |
| Static IR drop | at most 3% per rail | 1.14% (estimate, fed over the M9 pins) | release-8 |
| SLVT share | at most 25% of cells | 0.8% (538 of 70,176 cells) | `scripts/check_cells.tcl`, release-8 |
| Idle power | at most 15% of full load at SS | 22.03% at SS (7.930 of 35.999 mW), 19.43% at TT (8.394 of 43.208 mW) | `scripts/check_power_ratio.sh`, release-8 |
| Scan shift | every chain flushes | 17 chains pass | `scripts/check_scan_shift.sh`, release-8 |
| Four-state reset | no control output unknown after reset | pass, also through a counter read | `scripts/check_fourstate.sh`, current commit |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, current commit |
| Mutants | 85% of all and 70% of control | 100% and 95% | sign-off `mutants`, current commit |
| Planted faults | each fails a check | 1 of 1 caught by the bench | sign-off `faults`, current commit |

`make signoff` on the current commit builds the mended crossing with the
flow's ECO, which is that of run eco-24 (commit d9b5733) with two additions and
one change: a repeater halfway along each net whose driver is over its
capacitance limit, in the first round a repeater among the port registers of
a clock net that reach their clock more than 40 ps ahead of the register mean,
and a hold margin of 4 ps in place of 10 in the second round. Run eco-24's
script alone runs at commit 4d17bdf, which rebuilds release 1.3.

## Release 1.3

Release 1.3 is commit 4d17bdf, built by run release-6 (`runs/release.rst`).
Its hand-off views are built by `make views` from `9_final`, and `make
check-views` reads them back (`doc/integration.rst`, section Views). It is not
signed off: its sign-off ended with SIGNOFF FAIL on the capacitance pin and
the port skew above. Release 1.2 (commit 75ff0ab, run release-5) left
32 slew pins, release 1.1 (commit 0d57bf0, run release-3) also missed both
clock limits and left 55 slew pins, and release 1.0 (commit 01bb43b, run
release-2) missed setup by 24.7 ps at SS. Release 1.3 replaces them.

## RTL freeze

The RTL was frozen at commit d3e0350, with `GATHER_SLOTS` = 4, at 55,294 logic
cells at synthesis (59,118 with buffers, ties and the eight macros) on a die
of 273.08 x 162.27 um. Later changes touched `vxu_apb` alone, each with its
reason in its commit, and the design now has 55,637 logic cells at synthesis
(59,484 in all). Every RTL change needs a reason from a report, a review or a
failing test, stated in its commit.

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
branch, repairs design rules and setup on its first global routes, routes only when
setup is then within the 30 ps uncertainty, and then runs two ECO rounds on the routed database with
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

With that, run release-6 passes setup and hold in both modes at every corner
(+1.2 ps setup at SS, +7.9 ps hold at FF). Its first ECO round copies the
driving buffer for every cluster of slow clock sinks and moves a clock gate
toward its subtree only when none of its registers is early, and its second
round sizes the drivers of slow nets up, gives each channel its own copy of a
buffer that broadcasts one signal to loads in several channels of the macro
row, and puts a repeater halfway along the expected route of each net still
over the slew limit. That leaves 5 slew pins at SS, against 32 on release-5's
layout. Repeaters on such nets made setup worse halfway along their straight
line (run eco-6) and crowded the foot of the band at the top of the channels
(run eco-13, 30,434 router violations). Against the capacitance pin and the
port skew of release-6, the ECO now has the two additions above, and run
release-8 has no capacitance pin over and 34.8 ps of port skew. With a hold
margin of 10 ps the second round put 1,193 hold buffers in, 31 of them in the
full corner of the west strip beside the issue pins, and its route stopped
converging there (run release-7). With 4 ps it put 435 in, none in that
corner, and routed clean in its first attempt, and sign-off read +2.9 ps of
hold at FF (`runs/release.rst`).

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

Idle power is 22.30% of full load at SS on release 1.3's layout. Three attempts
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
