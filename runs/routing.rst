First route
===========

Run route-1 took the clock tree database of run cts-1 (commit d848777) through
global and detailed routing. It is the first routed Minke-VXU, and it is far
from closed.

Global route
------------

Global routing with 50 rounds of congestion repair ended with no overflow, so
the router wrote no congestion report. The congestion map
(``runs/route-1_congestion.png``) is drawn by ``flow/congestion_map.tcl`` from the
saved guides: guide length per 4 um tile against the tracks that the macros leave
free. Guides cover whole gcells, so the figure reads high, and a tile above 1.0
is drawn white. The busiest tiles lie along the top of the macro row and in the
channels of pairs 2 and 3, with the worst above bank 7.

The routes are long. With global-route parasitics the design misses the clock by
651 ps::

    worst slack max -651.46
    tns max -153278.47
    worst slack min -215.61
    place17311/A                          320.00 1256.16 -936.16 (VIOLATED)

6,663 pins break the 320 ps slew limit. Of the 1,410 nets behind them, 1,330 have
guides more than twice as long as their bounding box, and most of them run east
and west inside the macro row (y below 86 um) between the channels and the east
strip. Over a macro only M6 runs east to west, so these nets climb into the
logic band and come down again. The worst, ``_016524_``, joins an inverter in
the channel of pair 2 to loads in the channel of pair 3 and in the east strip,
about 90 um apart, with 74 fF of wire.

Timing repair on these parasitics was tried and stopped. Inside incremental
routing, ``repair_design`` rerouted the design for each repeater and had not
finished its first pass after 15 minutes. On a copy without incremental routing
it was no faster.

Detailed route
--------------

Fill and decap of both flavors went in ahead of detailed routing. The router
converged in five rounds and 31 minutes on 8 threads:

=====  ==========
Round  Violations
=====  ==========
0      30,937
1      6,400
2      5,489
3      254
4      9
final  0
=====  ==========

It laid 1.10 m of wire (M3 266 mm, M4 209 mm, M5 190 mm, M2 186 mm, M6 167 mm,
M7 81 mm, nothing above M7) and 952,734 vias, and ``check_antennas`` found
nothing (the kit has no antenna rules). The final stage wrote the DEF, the
database, the netlist, an abstract LEF, the extracted SPEF and the GDS, with the
SRAM cell left empty because the kit has no GDS for it.

The final stage's own timing report gave +101 ps of setup slack: it timed ideal
wires, since ``extract_parasitics`` does not annotate the timer by itself. It now
reads its SPEF back. Sign-off's extraction gives -780 ps (run signoff-1), close
to the global-route estimate.

What follows
------------

The placement parasitics that guided the repair before the tree do not see the
macros, so nets between channels looked short and went unbuffered. A timing ECO
on the routed database with the extracted parasitics (``flow/eco.tcl``) buffers
them and sizes the clock gates up. The next placement must keep the east-west
buses of the array (fill and drain data, load and eviction data) in the logic
band, where M2, M4 and M6 all run east to west, and drop into the channels from
there.

Run route-2: corridor floorplan and repair on global routes
-----------------------------------------------------------

Route-2 routes the sized-gate tree of run cts-2 on the corridor placement of
run place-5. The first global route needed no congestion rounds, where route-1
needed 50, and it is timed on its own parasitics before any repair::

    congestion: 7_grt overflow 0 in 0 gcells
    7_grt: func, global-route parasitics, propagated clocks
    worst slack max -289.39
    setup violations: 669
    g_bank[0].u_bank.u_sram.u_macro/wd_in[90] (fakeram_256x128) 1274.00 1563.39 -289.39 (VIOLATED)

The worst paths carry drain data from the east end of the band to bank 0 at
the west end. Route-1 had -651 ps on the same parasitics.

The new global-route stage repairs slew and capacitance on the global-route
parasitics, then setup and hold, and routes globally afresh. The first attempt
repaired setup inside the global-route parasitics. Every move there rerouted
the design (the router's ``updateDirtyRoutes`` under ``repairSetup``), and the
first of 504 endpoints took over ten minutes, so it was stopped. Setup and
hold are now repaired over a SPEF that the global routes of the repaired
netlist give, once per round, and a net that a move changes falls back to its
placement estimate.

=======================================  ==========  ==========  =========
Step                                     WNS (ps)    Failing     Overflow
=======================================  ==========  ==========  =========
First global route (7_grt)               -289.4      669         0
Round 1, design repair on its routes     -187.0      417         not routed
Round 1, setup repair on the SPEF        -39.4       2           not routed
Round 1, second global route             -108.8      108         0
Round 2, fresh global route              -136.9      206         0
Round 3, fresh global route              -38.1       not read    0
Round 4, fresh global route              -83.8       not read    0
Final repair on the routes themselves    -1.9        2           0
=======================================  ==========  ==========  =========

The rounds do not converge. Each repairs its SPEF to within a few
picoseconds, and each fresh global route then moves setup by 40 to 140 ps,
so the round count alone cannot bring setup within the 30 ps uncertainty. A
trial on the round-2 database repaired only the worst path inside the
global-route parasitics, where each move reroutes its own nets: 168 s took it
from -68.9 to -4.9 ps. The stage now ends with that step, then legalizes with
incremental global routing, which follows only the nets of the cells that
moved. On route-2 it resized 263 cells (247 of them to SLVT) and inserted 11
buffers::

    [INFO RSZ-0051] Resized 263 instances: 16 up, 0 up match, 0 down, 247 VT
    7_repair: func, global-route parasitics, propagated clocks
    worst slack max -1.87
    tns max -1.96
    worst slack min -38.84

Hold buffers: 2,954 after the tree, then 2,029, 640, 477 and 115 in the four
rounds, 6,215 in all (8,186 in route-1). Hold on these parasitics is left at
-38.8 ps, for the detailed-route ECO. The repaired database holds 71,793 cells
(79,337 in route-1), 582 of them SLVT (0.8%), at 49.5% utilization
(``scripts/check_cells.tcl``).

The rounds ran in three sessions: the first ``make`` run routed and did round
1, a second session continued from its database (``GRT_INPUT=7_repair``) for
rounds 2 to 4, and a third ran the final step alone (``GRT_ROUNDS=0``). Each
continuation routes its input afresh first. A clean ``make`` does up to three
rounds and the final step in one session, so it does not repeat these figures
exactly. Detailed routing started from the final database at -1.9 ps.

The congestion map of the repaired global route (``runs/congestion.png``) is
busiest at the south of the band above pair 2 and in the channel of pair 2.
The corridors beside the row are lightly used, and the tiles over the macros
show moderate use.

Detailed routing of route-2 started from the final database on eight threads
and ended with no violations after ten passes, in 83 minutes (route-1: five
passes, 31 minutes). The first pass ran beside a CI run on the same machine.

=====  ==========  ==========
Pass   route-2     route-1
=====  ==========  ==========
0      36,021      30,937
1      9,787       6,400
2      8,513       5,489
3      845         254
4      245         9
5      74          0
6      5
7      2
8      2
9      0
=====  ==========  ==========

The final stage and the sign-off run of route-2 were started after it and had
not finished when this record was written.

Run route-3: channels under a partial blockage
----------------------------------------------

Run route-3 continued run place-6 (a partial blockage leaving global
placement 30% of each channel's sites) through the clock tree, the repair
rounds on global-route parasitics, detailed routing and the final stage, on
eight threads with commit df4d36b's scripts and release-1's netlist.

==========================================  =================  =================
Figure                                      release-1          route-3
==========================================  =================  =================
Setup at SS after the tree (placement RC)   +0.21 ps           -13.8 ps
Setup at SS, first global route             -289.4 ps          -198.8 ps
TNS, first global route                     -36.4 ns           -18.6 ns
Setup at SS, end of the repair rounds       +0.14 ps           -3.3 ps
Hold on global-route parasitics             -9.2 ps            -21.9 ps
Detailed route, passes to 0 violations      88 min             12 passes, 91 min
Setup at SS, extracted (``8_final``)        -53.5 ps           -74.2 ps
TNS, extracted                              -0.44 ns           -2.27 ns
Hold at SS, extracted                       -23.6 ps           -9.7 ps
Bank read registers above the row           1 of 1,024         469 of 1,024
Clock at SS, registers (own check)          372.7 to 503.5 ps  410.4 to 581.6 ps
Port registers from their mean at SS (own)  +95.5 ps           +111.0 ps
==========================================  =================  =================

The release-1 clock figures are on sign-off's extraction of its ``9_final``,
and the route-3 figures on the flow's extraction of ``8_final``.

The blockage took the crossbar and gather-result logic out of the channels
and halved the negative slack of the first global route, but it left too few
sites for the banks themselves. Nearly half of the read registers went to
the band above their channel, so each bank's read clock branch spans the
channel and the band. The worst path now starts at a read register clocked
603 ps after the edge and ends at an assembly register clocked at 441 ps::

    bank_rdata[590]_reg/CLK   602.8 ps (clock network delay, launch)
    u_gather_result.assembly[110]_reg/D   -74.2 ps slack
    assembly[110]_reg/CLK     440.9 ps (clock network delay, capture)

Of the 100 worst endpoints, 43 are ``wb_data`` registers, 37 gather assembly
registers and 16 macro inputs. The blockage was taken back, so the flow
builds release-1's floorplan again. Keeping the channels for their banks
needs the banks' cells to be held in their channels as well, by a region or
a larger share of sites, which was not tried. Sign-off ran on route-3's ``8_final``, before any ECO, with ``--only
parasitics,corners,slack,electrical,clocks,routing`` (so no sign-off verdict)::

    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.074188 ns (at least 0), bank_rdata[590]_reg/QN to u_gather_result.assembly[110]_reg/D; 103 of 21359 endpoints miss, by 2.253 ns in all
            fail hold/func/FF: -0.01789 ns (at least 0), scan_in[10] to bank_rdata[206]_reg/SI; 46 of 21359 endpoints miss
    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 471 pins over; worst wb_data[155]_reg/D 0.7142 ns (at most 0.32)
    PASS  routing      6 of 6 items passed

    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.093089 ns (at most 0.05), bank_rdata[201]_reg/CLK at 0.569, mean 0.476; 157 of 2886 port registers over
            fail slew/func/TT: 202.41 ps (at most 60), u_lsu_ports.u_fill.g_slot[1].data[59]_reg/CLK; 187 of 10099 pins over

Against signoff-3 on release-1 (after its ECO), the port-register skew rose
from 77.7 to 93.1 ps at SS with 157 registers over instead of 7, and the
clock pins over 60 ps of slew at TT from 81 to 187.

Run route-4: first layout of the reset-count crossing
----------------------------------------------------

Run route-4 took a copy of the work tree with the RTL of commit e3754aa and
the ECO of commit 9157599, with ``build/`` empty, through ``THREADS=12 make
grt``. Synthesis gave 55,486 logic cells (59,383 in all, against 55,443 and
59,302 for release 1.3), and the flow ran unchanged through the clock tree. On
the synthesized netlist every bench run passed from an all-ones start and from
three random starts (sign-off ``gatesim``, netlist item only, since no final
database exists).

The global route itself had no overflow, and the repair rounds on its
parasitics went::

    7_grt: func, global-route parasitics, propagated clocks
    worst slack max -427.61
    worst slack min -83.13
    global route: repair round 1 ends at -222.4 ps
    global route: repair round 2 ends at -166.6 ps
    congestion: 7_repair overflow 5220 in 904 gcells
    Error: global_route.tcl, 97 global route: overflow 5220 in 904 gcells

The third round's route overflowed, so the stage kept its database as
``7_repair_overflow`` and stopped before detailed routing, as it should. All
904 overflowed gcells lie within 20 um of the west edge, between y = 80 and
160 um, and every one is horizontal congestion among nets of the issue and
write-back ports (for example 28 tracks used of 16 at (8.0, 107.7) um). The
worst paths at ``7_grt`` end at the macros' write data pins (``wd_in[39]`` of
banks 0, 1 and 4, -427.6 ps), with a 1,472 ps slew at one driver. Release-6
started from the same floorplan and reached -17.5 ps at ``7_repair`` with no
overflow, so the repair of this placement put its buffers for the port paths
into the pin strip of the west edge. The next run needs the repair kept out of
that strip, or fewer repair rounds, before detailed routing. Nothing after
``7_repair`` ran, so this run measured neither the capacitance and
port-register ECO additions nor any sign-off figure.

Runs route-5 and route-6: constraints read on the first route
-------------------------------------------------------------

Runs route-5 and route-6 started from route-4's ``6_cts`` (RTL of e3754aa) to
find why its repair rounds overflowed at the west pins. The port budgets count
from the register nearest the mean clock arrival at the moment the constraints
are read, and ``global_route.tcl`` read them before any wire was estimated,
which picked ``conflict_add[0]_reg``. On route-4's routes that register reached
its clock 19 to 20 ps ahead of the routed mean at FF, so every round's hold
repair gave each input port that much more delay. On the west edge those
buffers went beside the pins, into a strip that the tree's hold repair had
already filled (3,046 hold buffers within 20 um of the edge at ``6_cts``), and
route-4's rounds added 849 more there, 478 of them on port nets. The stage now
reads the constraints after the first global route's parasitics are
estimated, which picks a register within 0.3 ps of the routed mean, and the
west inputs' worst hold slack on route-4's first route rises from +5.7 to
+24.2 ps (commit 8ec6686).

Without constraints the first route no longer orders nets by placement slack,
so it differs from route-4's. The worst paths of every first route end at the
macros' write data pins, on nets that run from one channel to another: one
BUFx3 placed in channel 2 drives five gates in channels 0 to 2 over 105 um of
placement wire, and the router takes it up into the band to 690 um of guides
(98.9 fF against 92.2 fF). The 1,488 nets with pins in two or more channels
route at 2.15 times their placement length.

=====================  =========  ========  =========  =================
Stage                  WNS (ps)   TNS (ns)  Hold (ps)  Overflow
=====================  =========  ========  =========  =================
route-4, ``7_grt``     -427.6     -43.94    -83.1      0
route-4, round 1       -222.4     -7.24     -96.2      0
route-4, round 2       -166.6     -5.59     -99.6      0
route-4, round 3                                       5,220 in 904
route-5, ``7_grt``     -292.6     -38.16    -80.0      0
route-5, round 1       -232.7     -11.19    -44.8      0
route-5, round 2       -269.5     -4.50     -120.3     0
route-6, final step    -31.2      -0.098    -44.8      0
=====================  =========  ========  =========  =================

Route-5 was stopped in round 3 because round 2 ended worse than round 1.
Route-6 ran one round (``GRT_ROUNDS=1``) and then the stage's final repair on
the routes themselves, which ended 1.2 ps short of the 30 ps gate with 59 new
hold buffers in the west strip and none on a port net::

    global route: repair round 1 ends at -232.7 ps
    final |  2 | 786 | 12 | 0 | 11 | +0.0% | -31.180 | -1758.2 | -97.4 | 5 | g_bank\[1\].u_bank.u_sram.u_macro/wd_in[83]
    worst slack max -31.18
    congestion: 7_repair overflow 0 in 0 gcells

Neither run went on to detailed routing. The tree stage reads its constraints
in the same order, 15 ps early at SS against the placement mean, which may
explain part of the hold buffers already in the strip at ``6_cts``. That was
not changed.

Runs route-7 and route-8: first layout of the mended crossing
-------------------------------------------------------------

Run route-7 built the RTL of commit 40e2f10 from an empty ``build/`` through
``make grt`` on 8 threads, with the constraint order of commit 8ec6686.
Synthesis gave 55,548 logic cells (59,413 in all). The first global route
had no overflow and started at -196.6 ps (hold -78.6 ps), but the repair
rounds went the wrong way::

    7_grt: worst slack max -196.60, worst slack min -78.62
    [INFO RSZ-0032] Inserted 1325 hold buffers.
    global route: repair round 1 ends at -320.2 ps      (hold -157.0 ps)
    worst slack max -254.59                              (round 2, hold -184.4 ps)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Every worst endpoint is a write data pin of a macro (``wd_in``), and the worst
hold endpoints are macro address pins (``addr_in[6]`` of bank 4 at -104 ps
when the hold repair gave up). The run was stopped in round 3. Run route-8
took route-7's ``6_cts`` and ran the stage with no rounds, only the final
repair on the routes themselves, which ended at -51.7 ps with hold at
-78.6 ps, no overflow, a peak gcell use of 1.57 on the congestion map, one
slew pin (826.7 ps at a scan input) and one capacitance pin (49.1 fF against
23.04 fF) left for the ECO::

    final | 0 | 567 | 2 | 0 | 9 | +0.0% | -51.735 | -1037.0 | -78.2 | 4 | g_bank\[2\].u_bank.u_sram.u_macro/wd_in[75]
    worst slack max -51.74

The flow now runs no rounds by default (commit 40adee0). Detailed routing of
route-8 did not start, because its stage gate holds setup to the 30 ps
uncertainty on global-route parasitics::

    Error: detail_route.tcl, 14 detailed route: setup -51.7 ps after global-route repair, beyond the uncertainty

On placement parasitics the same database has a worst hold slack of -2.7 ps
at FF (a fill data register into bank 0's macro), against -78.6 ps on the
global routes. The hold misses at the macro pins on the routes, and why each
fresh route undoes the round before it on these write data nets, are not yet
understood.

Run route-9: the netlist of ab21f22
-----------------------------------

Run route-9 built commit ab21f22 (55,637 logic cells, 89 more than 40e2f10,
all in ``vxu_apb``) from an empty ``build/`` through ``make grt`` on 8
threads, with no repair rounds. The first route again had no overflow, but its
worst write data path was far longer than route-7's, and the final repair
left it well outside the gate::

    7_grt: worst slack max -532.04, worst slack min -77.31
    final | 0 | 652 | 1 | 0 | 13 | +0.0% | -259.344 | -1770.4 | -3465.0 | 36 | g_bank\[1\].u_bank.u_sram.u_macro/wd_in[21]
    worst slack max -259.34
    congestion: 69 x 41 tiles of 4 um, peak use 1.61 horizontal, 1.23 vertical

One driver pin reached 1,081 ps of slew and one 60.6 fF against its 23.04 fF
limit. The same floorplan and flow gave -17.5 ps (release-6), -31.2 ps
(route-6), -51.7 ps (route-8) and -259.3 ps here, on netlists that differ
only inside ``vxu_apb``, so the result of the first route on the write data
nets that cross between channels decides the closure, and the flow does not
yet control it. No detailed route of the current RTL has run.

Run route-10: repair on the first global routes
-----------------------------------------------

Run route-10 is the global route stage of run release-7, which built the RTL
of ab21f22 from an empty ``build/`` on 8 threads. Synthesis, placement and
the tree gave exactly route-9's ``6_cts`` (setup +3.4 ps and hold +10.0 ps on
placement parasitics), and the first global route gave exactly route-9's
``7_grt``, at -532.0 ps.

The worst path runs from the fill buffer's ``head_slot_reg`` through the
slot select at the east end to a BUFx3 that drives five write data gates in
channels 0 to 2, all at y = 47 um. Its route climbs out of channel 0 into
the band to y = 133 um, runs east and drops back, which gives the net
85.2 fF and 1,042 ps of slew::

    place15719/Y (BUFx3_ASAP7_75t_L)     5   85.2  237.1   99.6 1227.5 v
    _077256_/A (NAND2x1_ASAP7_75t_L)              1041.8  346.6 1574.2 v
    g_bank[2].u_bank.u_sram.u_macro/wd_in[21]                    1847.2   -532.0 slack

A route of the same ``6_cts`` with no extra iterations shows why. Every
overflowed gcell lies over a macro, with horizontal capacities of 1 to 6
tracks, because only M6 runs east to west there and its straps and the 0.25
adjustment take a third of it::

    violation type: Horizontal congestion
        comment: capacity:1 usage:3 overflow:2
        bbox = (181.2600, 62.1300) - (181.8300, 62.7000) on Layer -

The router's 14 extra iterations then clear the overflow by sending nets
with pins in two channels up into the band. In route-9 the stage repaired
only the worst endpoint on these routes, which left -259.3 ps. The stage now
runs ``repair_design`` on the global routes, then ``repair_timing`` at every
violating endpoint, each followed by incremental routing of the changed nets
only, as in run route-8's final step, and it counts overflow after each
incremental route (commit e6ab0d7)::

    congestion: 7_design_repair overflow 0 in 0 gcells
    global route: design repair ends at -249.6 ps
    final |  4 | 279 | 162 | 0 | 4 | +0.1% | 0.530 | -936.4 | 0.0 | 0 | u_scan.s2_data\[60\]_reg/D
    congestion: 7_repair overflow 0 in 0 gcells
    worst slack max -2.59
    detailed route: starting from -2.6 ps of setup slack

=========================  =========  ==========  =========  ==========
Stage                      WNS (ps)   TNS (ns)    Hold (ps)  Overflow
=========================  =========  ==========  =========  ==========
route-9, ``7_grt``         -532.0     -53.19      -77.3      0
route-9, ``7_repair``      -259.3     -1.77       -77.3      0
route-10, design repair    -249.6                            0
route-10, ``7_repair``     -2.6       -0.004      -77.3      0
=========================  =========  ==========  =========  ==========

The two steps took about 10 minutes together. The congestion map of
``7_repair`` (``route-10_congestion.png``) peaks at 1.60 of the raw tracks
at the foot of the band over channel 2. The same steps on 4 threads,
in a session of its own on route-9's ``7_grt``, ended at -2.9 ps. Hold is
left to the ECO as before. The detours themselves remain, since the capacity
over the macros was not changed, and the rounds that routed the whole design
afresh after each repair are gone from the stage.
