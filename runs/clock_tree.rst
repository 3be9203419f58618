Clock tree
==========

The tree for ``clk`` was built three times on the placement of commit 3da5800
(run cts-1). Each time the tree itself was balanced to within about 90 ps over
10,026 registers, and what decided the run was where the eight macro clock
pins joined it.

Structure
---------

A root buffer (``clock_root_buffer``, BUFx12) sits at the centre of the logic
band, at (136.5, 123.1) um. Clock gates whose enable comes from registers and
that clock at least 64 registers are placed beside it: 22 gates in all, for the
ALU, scan and issue stages, the crossbar record, the two result queues and the
load and eviction data. Gates whose enable comes from a port (the issue and
LSU request registers) and the eight bank read gates stay beside their
registers. The tree builder then treats the gates as sinks of the root net and
builds a tree below each gate, with delay buffers that balance the gated and
ungated branches.

=====================================  ========================  ========================
Placement of stage gates               registers (SS, ps)        macros (SS, ps)
=====================================  ========================  ========================
beside their registers                 440 to 543                255 to 350
beside the root buffer                 471 to 561                266 to 370
=====================================  ========================  ========================

(Placement parasitics, clock wires estimated on M5, arrival of the rising edge.)
Both trees give about the same spread, so the gates stay at the root, where
the long branches to their registers are gated too.

Macro clocks
------------

The tree builder gives macros a tree of their own, and on the first trial the
macros were clocked about 200 ps before the registers that drive their inputs.
The arbiter-to-macro paths then missed by 260 ps::

    0* | ... | -260.704 | -35452.7 | -24854.1 | 507 | g_bank\[1\].u_bank.u_sram.u_macro/ce_in

Hanging each macro on the leaf net of its bank's ungated register put seven
macros on one leaf net that spans the whole row, because those registers were
placed together near the middle. Bank 0 then arrived at 655 ps with a slew of
197 ps at its buffer, and the hold window at 1,100 macro inputs would have
grown by 150 ps.

The macros now take the clock of their bank's read gate, which sits in the
bank's channel, through a chain of BUFx4 cells placed beside the clock pin.
``flow/cts.tcl`` adds one cell at a time until the macro's arrival reaches the
registers' mean less 12 ps:

====  ==============  ===============
Bank  Delay buffers   Arrival (ps)
====  ==============  ===============
0     8               494.9
1     9               493.9
2     4               494.8
3     7               506.9
4     8               495.8
5     6               492.9
6     5               492.5
7     7               491.1
====  ==============  ===============

Register mean 502.6 ps. Timing repair after the tree then started at -69.5 ps
(50 endpoints, all at macro inputs) and ended at +0.25 ps, with 146 cells
resized (136 of them to SLVT) and 6 buffers.

Hold
----

Repair with ``scan_en`` free found 7,507 hold misses, almost all at SI pins:
the chains follow location, so neighbours on a chain often sit on different
gated branches. It inserted 8,186 hold buffers (+5.4% area) and left the
worst at -29.7 ps (TNS -362 ps) on ``u_result.u_queue.entry_valid[6]_reg/SI``.

Run cts-2: sized gates and scan order by clock branch
-----------------------------------------------------

Run signoff-1 showed the ICGx1 gates driving their gated nets with up to
465 ps of slew, and registers spread from 467 to 791 ps at SS on extracted
parasitics. Cts-1 had also left 7,507 hold misses, nearly all at SI pins,
because chains that follow location link flops of different gated branches.

The tree stage now sizes all 59 gates to ICGx4 before the tree builder runs
(same clock-pin capacitance), and scan chains are stitched branch by branch.
The placement is that of the corridor floorplan (run place-5), so the figures
below compare two floorplans as well as two trees. Both columns are the own
clock-tree check on placement parasitics at SS, except the last row.

====================================  ========================  ========================
Figure                                cts-1                     cts-2
====================================  ========================  ========================
Register arrival, SS                  471 to 561 ps             334 to 424 ps
Register arrival, FF                  not measured              198 to 271 ps
Port registers from the mean, SS      not measured              within 47.9 ps
Delay buffers per macro clock         4 to 9                    1 to 5
Hold endpoints before repair          7,507 (most at SI)        947 (20 at SI)
Hold buffers inserted                 8,186                     2,954
Setup after repair (estimate)         +0.25 ps                  +0.21 ps
====================================  ========================  ========================

Against the plan's targets at SS, on placement estimates, cts-2 meets the
register spread (90.6 ps against 100) and the port-register bar (47.9 ps
against 50), and misses the insertion delay: the mean is 374.8 ps, but the
latest register is at 424.5 ps against 400. The routed figures are not measured
yet.

A trial on the first corridor placement gave the tree builder BUFx4, BUFx6f and
BUFx8 besides BUFx12. It used BUFx8 for 1,006 of about 1,700 tree buffers and
gave a register spread of 78.5 ps, but idle power moved only from 20.1% to
20.0% at SS, so the buffer list was left as it is.

The tree builder reports the ``-balance_levels`` option as obsolete, so the
gated and ungated branches are balanced by its own latency step alone.

Of the 947 hold endpoints of cts-2, 850 are registers behind input ports
(498 of them ``iss_src_a`` and ``iss_src_b``). Input budgets count from the
registers' mean arrival with a minimum delay of 0, and the 5% derate on each
side of a 375 ps insertion delay costs about 38 ps before any skew, so an input
register on a leaf gate that arrives after the mean needs a hold buffer. That
is the next cause to remove (an earlier port-register clock, or less insertion
delay), and it was not changed in this run.

Run cts-3: leaf clusters at most 20 um across
---------------------------------------------

Sign-off's clock slew misses in run signoff-3 (81 pins over 60 ps at the
typical corner, worst 204 ps at ``u_gather_result.assembly[236]_reg/CLK``)
were read back to their leaf nets on release-1's ``9_final``. Fourteen leaf
nets hold all of them, and most have their buffer at x = 101.95 um, the west
edge of the second channel, while their registers sit in the first channel
or the band, 40 to 50 um away::

    clknet_4_4__leaf_g_bank\[0\].u_bank.read_clk drv ... BUFx12_ASAP7_75t_L at 101.952 40.23
        fanout 10 x 49.032..102.222 y 29.97..39.96 failing 9

The tree builder found its best clusters at 50 um across (CTS-0206), wide
enough to take registers of two channels into one leaf. It then places the
leaf buffer at the cluster's centre, over the macros between the channels,
and the obstruction-aware placement moves it to the nearest legal row in one
channel. On release-1's ``8_final``, 53 clock nets with registers reach more
than one region of the macro row (a channel, an end strip or the band).

Run cts-3 built the tree on release-1's placement with
``-sink_clustering_max_diameter 20`` (a channel's rows are 16 um wide, and
the rows of two channels are at least 37 um apart) and carried it through global route and detailed routing in a worktree,
without committing the change. On placement
parasitics at SS, from the own clock-tree check:

=========================================  ===================  ===================
Figure                                     cts-2 (release-1)    cts-3
=========================================  ===================  ===================
Register arrival, SS                       333.9 to 424.5 ps    306.6 to 430.0 ps
Register skew, SS                          90.6 ps              123.4 ps
Port registers from the mean, SS           +47.9 ps             -74.2 ps
                                           (``meta_reg``)       (``gwb_data[112]``)
Hold buffers after the tree                2,954                2,453
First global route, setup                  -289.4 ps            -253.1 ps
Repair rounds 1, 2 and 3 end at            -108.8, -201.1,      -105.9, -55.4,
                                           -129.7 ps            -104.6 ps
After the final repair, setup and hold     +0.14 / -9.15 ps     +0.10 / -54.5 ps
=========================================  ===================  ===================

On placement parasitics the spread of each bank's 128 read registers did not
change (1.7 to 26.6 ps against 1.8 to 26.7 ps), since those estimates do not
see the detour over the macros. Global route started 36 ps better, but some
output registers of the gather result queue came 74 ps early, and the final
repair step left a hold miss of -54.5 ps that release-1 did not have.

Detailed routing started within the gate (+0.1 ps) and went from 35,762
violations to 5 in 16 passes, but then held 5 for 25 more passes, over an
hour on a machine shared with two ECO runs, and it was stopped there. The
change was not committed: it left the port registers and hold worse on the
estimates that the tree stage judges, and it was not carried to a routed
figure. The clock-slew cause is taken on in the ECO instead (run eco-5).

Run cts-4: leaf drivers moved to their registers and copied per region
----------------------------------------------------------------------

Run release-2 repeated release-1's tree to the picosecond, so its clock slew
misses were read again on its ``6_cts`` before any route. A global route in a
session at the typical corner, with parasitics from the routes, gives 86 of
10,158 clock pins over 60 ps, worst 170.6 ps. Every one of the worst leaf
nets has its buffer at x = 101.95 um, the west edge of the second channel,
while all or most of its registers are in the first channel::

    net clknet_4_5__leaf_g_bank\[0\].u_bank.read_clk drv BUFx12_ASAP7_75t_L at 101.95 41.58
        fanout 10 x 49.5..61.8 y 32.9..37.0 over 10 worst 127.5

The tree builder puts a leaf buffer at the centre of its cluster. For a cluster
in the first channel with a register or two in the second, that centre is over
the macros between them, and legalization moves the buffer to the nearest row,
the edge of the second channel. The buffer then drives its registers over the
macros from 40 to 50 um away, which placement estimates do not see.

Run cts-4 added a step to the tree stage, after the tree builder and before the
macros join the tree, on release-2's placement in a separate checkout. It was
tried in two forms:

- v3: the registers of each leaf net are grouped by region of the macro row
  (a channel, an end strip or the band). The driver moves to the centre of
  the largest group, and each other group 15 um or more away gets a copy of
  the driver, fed from the same net, at its own centre. 33 leaf nets were
  split (34 copies) and 27 drivers moved.
- v5: as v3, and a band group more than 40 um across is divided into 30 um
  squares, and the registers of nets that also drive tree buffers are grouped
  the same way. 56 leaf nets were split (69 copies) and 25 drivers moved.

The own clock-tree check ran on placement estimates and on the parasitics of
the same typical-corner global route, written as SPEF and read at SS and FF:

==========================================  =====================  =====================  =====================
Figure (SS unless stated)                   release-2 ``6_cts``    cts-4 v3               cts-4 v5
==========================================  =====================  =====================  =====================
Clock pins over 60 ps at TT (global route)  86, worst 170.6 ps     22, worst 110.7 ps     0, worst 59.8 ps
Register skew, placement estimates          90.6 ps                97.0 ps                114.6 ps
Port registers, placement estimates         +47.9 ps (pass)        +54.3 ps (fail)        -58.9 ps (fail)
Register arrival, global route              373.7 to 486.7 ps      377.4 to 504.2 ps      364.5 to 517.8 ps
Register skew, global route                 113.0 ps               126.8 ps               153.2 ps
Port registers, global route, SS            +54.3 ps               +58.2 ps               +69.8 ps
                                            (``gwb_data[55]``)     (``bank_rdata[560]``)  (``bank_rdata[560]``)
Port registers, global route, FF            +48.3 ps (pass)        +52.0 ps (fail)        +48.8 ps (pass)
Hold buffers after the tree                 2,954                  2,243                  60 (RSZ-0064, +4.9 ps
                                                                                          left at a scan enable)
==========================================  =====================  =====================  =====================

Both forms clear most of the clock slew, and v5 all of it, but they spread the
registers further, and the port registers move further from their mean. The
copies hang on their parent net beside the original driver, so the parent
carries one more buffer and a longer wire, and every register below it is
clocked later. The bank 4 read registers, whose parent is the bank's read gate,
end latest. The tree builder balanced the tree before the step, and nothing
balances it again after it. Neither form was carried past the tree stage, and
the tree stage is unchanged. A next attempt must keep the parent's delay, for
instance by sizing each copy and the parent to the new loads, and be judged on
the same global-route figures.

The clock-tree check after release 1.0
--------------------------------------

Up to run release-3 the clock-tree check judged the port registers against
their own mean, while sign-off and the plan take the mean of every ``clk``
register, so the check read 69.4 ps at SS where sign-off read 53.0 ps on the
same layout (eco-19). Sign-off judges that skew, so the check now reports it
as a figure against the mean of every register, and it gives sign-off's
figures at all three corners on release-3 (53.0, 46.9 and 42.8 ps). Its
verdicts are now the plan's insertion delay of at most 400 ps and register
spread of at most 100 ps at SS, which sign-off does not measure. On release-3
they fail at 487.3 ps and 113.5 ps. The bad case (eight buffers in front of
an issue operand register's clock pin) fails with that register named as the
latest pin, at 553.3 ps on eco-19's layout.
