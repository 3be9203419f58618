First whole sign-off run
========================

Run signoff-1 was ``signoff run signoff/minke_vxu.toml -j 8`` on the routed
database and GDS of run route-1 (``8_final``), both modes and the SS, TT and FF
corners. It took 17 minutes and ended::

    SIGNOFF FAIL minke_vxu (not signed off): 10 passed; failed: gatesim, equiv, rtl,
    structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
    corners, parasitics; open: slack, clocks, electrical, record

Sixteen of the failed checks failed only on their pending rows: every item of
gatesim, equiv, rtl, structure, crossings (with the four ``[[crossing]]`` entries
of the APB handshake), placement, macros, grid, routing, antenna, power, ir, drc,
lvs, corners and parasitics passed, and signoff/pending now drops those rows. What
is left is timing, the clock tree and the slews.

What failed
-----------

::

    fail setup/func/SS: -0.78047 ns (at least 0), bank_rdata[73]_reg/QN to u_gather_result.assembly[73]_reg/D;
         1162 of 21359 endpoints miss, by 216.3 ns in all
    fail hold/func/SS: -0.2622 ns (at least 0), bank_rdata[343]_reg/QN to bank_rdata[80]_reg/SI;
         655 of 21359 endpoints miss, by 30.53 ns in all
    fail slew/func/SS: 7739 pins over; worst place17311/A 1.345 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.051999 ns (at most 0.05), s1_data[21]_reg/CLK at 0.4685, mean 0.5205;
         6 of 2880 port registers over

The worst setup path has two causes. The launching read register sits behind
the bank 0 read gate, an ICGx1 whose output drives 36 fF with 465 ps of slew,
so the register is clocked 230 ps after the gather assembly register that it
feeds. The data then crosses the macro row on nets that the router took over
the logic band: an INVx1 driving a 6.6 fF load with 310 ps of slew takes 534 ps.
Placement estimated these nets as straight and short, so they were never
buffered. The hold misses are the same clock skew seen from the other side, on
the scan paths between read registers of different banks.

Figures
-------

==========================  ============================  ====================================
Figure                      signoff-1                     Limit
==========================  ============================  ====================================
Setup slack, SS / TT / FF   -780 / -520 / -379 ps         at least 0 ps
Hold slack, SS / TT / FF    -262 / -223 / -208 ps         at least 0 ps
Setup slack, ``shift`` SS   +490 ps                       at least 0 ps
Clock latency (SS)          520 ps mean
Clock skew (SS)             324 ps
Port-register skew (SS)     52 ps                         50 ps
Clock slew                  348 ps                        60 ps at TT
Power at TT                 91.9 mW, 47.1 mW in macros    estimate, with 3 mW for each macro
Static IR drop              1.29% (9.0 mV)                3%, fed over the M9 pins
Router violations, DRC      0, 0                          0
Placed cells                79,337
Wire length                 1.10 m, 952,734 vias
Coverage                    100% of lines and branches    90%
Mutants                     100%, and 95% in control      26 of 30 and 14 of 20
==========================  ============================  ====================================

The project's own checks on the same netlist and database:

======================  ==========================================================  ======
Check                   Result                                                      Verdict
======================  ==========================================================  ======
Scan shift              17 chains, lengths 627, 626 and 73 as stitched, every       pass
                        flop in order
Cell mix and outline    SLVT 134 of 79,337 cells (0.2%), aspect 1.70, starting      pass
                        utilization 46.0%, final 50.5%
Clock tree              registers 467 to 791 ps at SS, port registers up to         fail
                        51.4 ps from their mean at FF
Idle power              8.93 mW idle against 44.63 mW full load, 20.0%              fail
Four-state reset        no control output unknown after reset                       pass
======================  ==========================================================  ======

Not checked
-----------

IR drop was read with the supply fed over all 14 M9 pin shapes, which reads low.
The DRC deck ran on 96 of the die's 476 windows (the tool's draw); 48,143 markers
in 17 rules that stock blocks also break were not judged. The SRAM has no GDS, so
LVS took its LEF pins, and every figure through the macros is an estimate. The
run was not recorded in runs/signoff.csv.

Run signoff-2: route-2 layout
-----------------------------

Sign-off ran on the final database of route-2 (``signoff run -D stage=8_final``,
started right after the final stage). These items had finished when this record
was written; clocks, DRC, antenna and the record were still running::

    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    OPEN  electrical   1 of 13 items passed
    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.042702 ns (at least 0), u_scan.s4_level_data[160]_reg/QN to wb_data[165]_reg/D; 32 of 21359 endpoints miss
            fail hold/func/FF: -0.031065 ns (at least 0), u_gather_result.u_queue.g_entry[2].data[91]_reg/QN to u_gather_result.u_queue.g_entry[2].data[5]_reg/SI; 49 of 21359 endpoints miss

=================================  ======================  ======================
Figure                             signoff-1 (route-1)     signoff-2 (route-2)
=================================  ======================  ======================
Setup at SS                        -780 ps, 1,162 ends     -42.7 ps, 32 ends
Hold at SS / TT / FF               -262 / -223 / -208 ps   -11.6 / -20.7 / -31.1 ps
Slew over 320 ps at SS             7,739 pins              510 pins
Capacitance over limit at SS       98 pins                 1 pin
Clock registers at SS (own check)  467 to 791 ps           374.7 to 512.0 ps
Port registers from mean (own)     51.4 ps at FF, fail     48.4 ps at SS, pass
Idle power at SS (own check)       not measured            21.6% (TT 19.0%)
Scan shift (own check)             pass                    pass, 17 chains
Cells (own check)                  pass, SLVT 0.2%         pass, SLVT 0.8%
=================================  ======================  ======================

The worst setup path runs from the last scan level to the result register at
the west edge, and the hold misses are SI pins of the two result queues. The
timing ECO on the routed database (``make eco``) was not run on route-2.

Run signoff-3: release-1 layout
-------------------------------

Sign-off ran on the final database of run release-1 (``signoff run
signoff/minke_vxu.toml -D stage=9_final -j 8`` in that checkout, with its own
output folder). It took 40 minutes and ended::

    SIGNOFF FAIL minke_vxu (not signed off): 23 passed; failed: routing; open: slack, clocks, electrical, record

Bench, coverage, mutants, equivalence, gate-level simulation, crossings, LVS,
DRC on its 96 sampled windows, power, IR drop, the grid and the placement
passed. The lock was not compared, because that checkout has no lock beside
it. What is left::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.024702 ns (at least 0), bank_rdata[117]_reg/QN to u_gather_result.assembly[181]_reg/D; 14 of 21359 endpoints miss, by 0.09029 ns in all
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 198 pins over; worst _077956_/B 0.613 ns (at most 0.32)
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.077742 ns (at most 0.05), u_gather_result.u_queue.g_entry[0].data[55]_reg/CLK at 0.4945, mean 0.4168; 7 of 2886 port registers over
            fail slew/func/TT: 204.36 ps (at most 60), u_gather_result.assembly[236]_reg/CLK; 81 of 10099 pins over
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row minke_vxu:routing: remove the row

Setup agrees with the flow's own session to the picosecond. Hold passes at
every corner, where the flow's session had -3.5 ps at the slow corner with
scan enable free. The routing items pass: sign-off did not find the 294
violations that the ECO's router reported, and those nets lie outside the DRC
windows that it drew.

The three open items have one cause. The four channels between the macro pairs
hold 4,000 to 5,000 cells each in this layout: besides the banks' input selects
and read registers, crossbar and gather-result logic (996 cells of
``u_gather_result`` in channels 0 and 1), LSU port logic (544 cells in channel
3), hold buffers and tree buffers. A net between two channels cannot cross the
macros below M5, so its route climbs into the logic band and comes down again.
Placement, the tree and every repair estimate it as a straight line. The
worst slew is a BUFx5 in channel 2 driving NAND2 gates in channels 0 and 1,
pins 107 um apart on 53.7 fF of wire. The clock slew is a BUFx12 of the
lane-7 assembly branch in channel 1 driving six assembly registers in channel
0 over 28 fF. The worst setup path runs from a bank 0 read register through
the crossbar to a gather assembly register, and its last gate, an OR4x1,
drives 23 fF of wire with 298 ps of slew.

The own clock-tree check read sign-off's SPEF of this run and gave the port
registers 95.5 ps from their mean at SS and 92.1 ps at FF, which settles the
two readings in ``release.rst``: the 47.8 ps reading was on placement
estimates, since the check found no SPEF. The check now times a routed
database on sign-off's SPEF or else on the flow's own beside the database, and
fails when neither exists.

Run release-2
-------------

The sign-off of release 1.0 ran inside ``make signoff`` of run release-2 and
is recorded with that run (``release.rst``). It ended with SIGNOFF OPEN. Its
figures equal signoff-3's on the same placement and timing, and its routing
items pass without a pending row, because the ECO stage now routes until the
router reports no violation.
