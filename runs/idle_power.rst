Idle power
==========

Run power-2 measures the idle-to-full-load ratio on the clock-tree database of
run cts-2 (``6_cts``), with wires estimated from placement, at SS and at TT.
The check (``scripts/check_power_ratio.sh --db``) runs the workload on the
netlist, replays its ports with tracing, cuts the two windows stated in the
plan and reports each with OpenROAD at both corners. Every one of the 240,770
pins is annotated from the simulation.

=========  =============  =============  ==============
Corner     Full (mW)      Idle (mW)      Ratio
=========  =============  =============  ==============
SS         30.824         6.163          20.0% (limit 15%)
TT         36.920         6.348          17.2%
=========  =============  =============  ==============

Run signoff-1 measured 20.0% at TT on the routed design, with the ICGx1 gates.
The limit binds at SS, where leakage is 1.089 mW of the 6.163 mW idle power
(0.070 mW at TT), so the SS ratio is the higher one.

The idle window at SS, by unit and group (mW)::

    unit                        |     clock registers     logic     total     share
    u_lsu_ports                 |     0.018     0.739     0.527     1.284     20.8%
    shared logic                |     0.000     0.000     1.278     1.278     20.7%
    clock tree trunk            |     0.673     0.000     0.000     0.673     10.9%
    clock tree after unit gates |     0.658     0.000     0.000     0.658     10.7%
    port buffers                |     0.000     0.000     0.415     0.415      6.7%
    g_bank[0..7]                |     0.008     0.287     0.551     0.845     13.7%

Diagnosis, largest first:

- The LSU request buffers and the drain and load paths are busy in both
  windows, because the idle window keeps a load and a drain every cycle. The
  drain data reaches the write-data selects of all eight banks, which is most
  of the shared logic (buffer trees feeding five or eight banks) and of the
  bank logic. Steering the write data only into the bank that is written
  would keep seven banks still. That is an RTL change, and the write data is
  steered ahead of the grants for timing, so it needs a placed run first.
- The ungated clock trunk (143 cells, 96 of them BUFx12, for 167 sinks) costs
  0.673 mW in both windows. The tree builder is given BUFx12 alone. A buffer
  list with smaller cells for the trunk and the macro delay chains would cut
  it.
- Leakage is 18% of idle power at SS. Every cell is LVT or SLVT. Swapping
  cells with slack to RVT after repair would recover most of it.
- About 150 registers are clocked in idle without changing (the LSU age
  matrix gate is open 95% of idle cycles for 2 of its 40 registers), about
  0.15 mW.

None of these fixes is in this run. The ratio stays open in
``signoff/pending`` with this breakdown. The figures rest on placement
estimates and on the SRAM's abstract model (macros are left out of the ratio),
and glitch power is not counted because the simulation has no delays.

Run power-3: drain data and the age matrix
------------------------------------------

Run signoff-2 measured the ratio on the route-2 layout with extracted
parasitics: 21.6% at SS (7.748 of 35.922 mW) and 19.0% at TT. Shared logic is
2.314 mW of the idle power at SS, the LSU request buffers 1.331 mW, the clock
tree trunk 0.849 mW and the tree after the unit gates 0.754 mW. Leakage is
1.214 mW of the idle 7.748 mW.

Power-3 traced the shared logic cell by cell on that layout, back to the
registers that feed it, and tried the two RTL causes named above on a copy of
the design.

=======================================  ==================
Item, idle window at SS                  Power (mW)
=======================================  ==================
Drain-data tree, routed (761 cells)      1.513
of which long-wire repeaters             0.611
of which placement buffers               0.601
Drain-data tree at cts-2 (537 cells)     0.654
Bank write-data selects (1,024 cells)    0.258
=======================================  ==================

The steering diagnosis above does not hold. Every bank receives the same
drain and fill buses, but the bank's own select (``write_data =
drain_data_select ? drain_data : fill_data`` in ``vxu_bank``) already passes
the fill bus, which is still in this window, to every bank that is not being
drained. What toggles is the bus itself from the east channel, where the drain
slots sit, out to the channels of all four pairs. The idle window writes a new
random word every cycle and moves the drain to another bank each cycle, so a
copy of the bus per bank, forced to zero when unused, would switch as often
as the shared bus and take eight times the wiring. In the full window the
drain stays on one bank for 32 cycles, so such gating would lower full-load
power more than idle power, and the ratio would rise. The bus more than
doubles from the clock tree to the routed design because the repair on
global routes adds long-wire repeaters (BUFx12f and BUFx16f) along it.

The age matrix gate of the LSU request buffers opened on any allocation, so
every drain and load of the idle window clocked all 40 age bits. Splitting it
into ten gates, one for each pair of ports, cut its idle power from 0.087 to
0.039 mW on a copy of the design, with the bench, coverage and mutants still
passing. Placed and clock-tree figures of that copy moved more between runs
(hold buffers +0.126 mW idle, trunk +0.096 mW) than the change gained, and its
ratio at SS on the clock-tree database was 19.95% against 20.0% for cts-2, so
the change was not taken into the design.

========================  ===================  ===================
Clock-tree database       cts-2                copy with age gates
========================  ===================  ===================
SS full / idle (mW)       30.824 / 6.163       31.549 / 6.293
SS ratio                  20.0%                19.95%
TT ratio                  17.2%                17.1%
========================  ===================  ===================

With the clock gates sized (cts-2), the trunk buffer list trial (run cts-2)
and these two, three different attempts have missed the limit, and the
ratio stays in ``signoff/pending`` at 21.6%. What limits it is the traffic
that the idle window keeps: a random 128-bit drain every cycle crossing the
block to a different bank (1.5 mW with its repeaters), the load return, the
ungated clock trunk to the macros and port registers (0.85 mW) and leakage at
SS (1.2 mW, every cell LVT or SLVT). The remaining steps that could reach the
limit are a Vt swap to RVT on paths with slack, and smaller repeaters on the
drain bus; neither is in the flow yet.
