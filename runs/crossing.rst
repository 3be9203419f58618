Counter-access crossing
=======================

Run crossing-1 checked the counter-access crossing of commit e3754aa (a Gray
count of core resets) against the one of release 1.3 (a core reset notice
with a four-phase acknowledgement). It ran the sign-off bench, coverage and
mutants on the RTL, the four-state check, and simulations of ``vxu_apb``
alone with Icarus Verilog. Those simulations are kept outside the repository,
so they cannot be repeated from a checkout. In them a synchronizer resolves to
either value when its input changes within 0.15 ns of an edge, ``clk`` runs at
1 to 60 ns against ``apb_pclk`` at 10 ns, and random core and APB resets meet
random counter reads and writes, with the outcome of every access checked
against a model of the counters.

Release 1.3's crossing acknowledged a core reset notice only with no request
outstanding and ended every access without a request with an error while the
notice was visible, so at 1.0 GHz a read set up at the sixth ``apb_pclk``
edge after a one-cycle reset ended with ``apb_pslverr``. A first rewrite
acknowledged the notice at once. Its review found that a second core reset
during the flight of the first one's acknowledgement lost its notice, so a
write in progress during it was performed, and that two APB resets close
together at slow ``clk`` let the next access complete with the cut access's
answer (design review cases 23 and 24). Two further versions that cleared the
notice synchronizer during both resets still served an access that started
during a core reset beginning just after an APB reset, because the core saw
the end of the APB reset late. The count replaced the notice.

=====================================================  ==================  ==================
Measure of ``vxu_apb`` alone                           Release 1.3         e3754aa
=====================================================  ==================  ==================
Latest setup edge after R1 that can error, clk 1 ns    8th                 2nd
Access cycle of the first access after an APB reset    8th                 5th
Runs serving an access in progress at a core reset     not run             0 of 47
Runs with APB resets every 15 pclk cycles that fail    4 of 4, clk 31, 60  1 of 18, clk 60
=====================================================  ==================  ==================

A failing run there performed an access twice or served one without
performing it. The one failure of e3754aa was one access of 8,236.

At clk 1 ns the new crossing still ends an access with an error when it starts
a few ``apb_pclk`` cycles after an APB reset that was asserted while the core
was seen in reset, because no reset count is trusted until the core has
answered the report of both resets. The interface states that time. The
remaining failure at clk 60 ns, with APB resets every 15 ``apb_pclk`` cycles,
is listed in the design review (case 24) and not fixed.

On the RTL the sign-off bench passed 16 of 16 items, coverage reached 100% of
lines and branches, and mutants 96.7% of all and 90% of control, with three
survivors in ``vxu_apb`` (``done`` stuck at 0 in the flush echo, ``~apb_pready``
stuck at 1 in ``access``, and ``first_cycle`` stuck at 1 in the capture of the
count). The four-state check passed with a ``CONFLICTS`` read after power-up,
and power-up with both resets held for 5 ``apb_pclk`` cycles plus 5 ``clk``
cycles gave known outputs from four-state and random starts at every ``clk``
period tried. No layout of this RTL has been run.

Run crossing-2
--------------

Run crossing-2 checked the crossing of commit 40e2f10 against that of
e3754aa, with the bench tests of commits 52590bb and d19f7ba, the sign-off
bench, coverage and mutants, the four-state check, and the same kind of
simulations of ``vxu_apb`` alone, now with APB resets of up to 60 cycles
during core resets, APB resets every 6 to 40 ``apb_pclk`` cycles, and rules
that no longer leave out accesses near a second reset of either kind.

At ``clk`` 10 ns, e3754aa held its flush echo low during a core reset and then
let it rise again with a flush level that the APB side had already dropped, so
a write after a second APB reset completed with the error answer of the cut
write before it, and its own request was then performed. At 1.0 GHz every APB
reset that met a core reset started a round trip before any reset count was
trusted, and a second APB reset waited for the first flush to return to zero.
40e2f10 waits out a cut request by its answer rising and falling, which at
1.0 GHz takes two ``apb_pclk`` cycles, with a flush as the fallback, drops a
flush only after the core has reported seeing it, and clears the core's count
only before its first step after power-up.

Two faults of intermediate versions were found on the way. A flush dropped as
soon as the answer had come back could still be in the core's synchronizer
when the next flush was raised, and at ``clk`` 40 ns with APB resets every 15
cycles an access was performed twice (design review case 27). A version that
cleared the count in every long overlap of both resets could return it to a
value that an access had taken, when a second core reset began just as the
APB reset ended (case 21). The first was seen in these simulations and the
second found by reading the logic.

=========================================================  ============  ============
Measure                                                    e3754aa       40e2f10
=========================================================  ============  ============
Bench tests of 52590bb, cases failing                      4 of 4        0 of 4
Latest setup edge after R1 that errored, clk 1 ns, random  2nd           2nd (11.1 ns)
First access after an APB reset, clk 1 ns                  5th to 7th    5th or 6th
Random runs failing, clk 1 to 40 ns                        not rerun     0 of 54
Mutants caught, all and control                            29/30, 19/20  30/30, 19/20
=========================================================  ============  ============

The 54 random runs of the final RTL covered about 1.3 million counter accesses,
with ``clk`` at 1.0 ns (rated rules checked) and at 1.05 to 40 ns. The longest
time from the setup edge to the completion of a first access after an APB
reset was 50 ns at 1 ns and 360 ns at 40 ns, inside the interface's bound of 13
``apb_pclk`` cycles plus 16 ``clk`` cycles (146 ns and 770 ns). The latest
errored start after R1 at 40 ns was 50.4 ns, inside 3 ``apb_pclk`` cycles plus
1 ``clk`` cycle (70 ns). A first batch at clk 27 ns ran into its own power-up,
which was shorter than the new requirement, and ended with every access in
error because the handshake state had stayed unknown. The simulations are kept
outside the repository, so they cannot be repeated from a checkout, and no
bench run places the second core reset of case 21.

On the RTL the sign-off bench passed 16 of 16 items, coverage reached 551 of
551 lines and 214 of 214 branches, and the four-state check passed with both
resets held for 320 ``clk`` cycles. The only surviving mutant is
``~apb_pready`` stuck at 1 in the access decode (verification notes,
section Mutants).

The sign-off crossings check, run on a floorplan of the netlist, then found
that synthesis had removed the count's clear: the first-step flag could only
be set, so Yosys took it as set from power-up. Commit ab21f22 lets the flag
drop again during a clear window while the count is 0, where a clear changes
nothing, and names the crossing entries as the netlist names them. On a
floorplan of that netlist (55,637 logic cells) the crossings check passed 6 of
6 items, and the bench, the four-state check and 48 random runs passed again.
The layout rows of the routing record (runs route-7 and route-8) are of
40e2f10's netlist.

