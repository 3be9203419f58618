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
