Release runs
============

Release 1.3 is run release-6, a ``make signoff`` from a clean checkout of
the counter-access crossing that takes every core and APB reset into account
(RTL commit 11de2e5, signed off at commit 4d17bdf). It replaces release 1.2,
run release-5 on commit 75ff0ab, whose RTL still had the crossing that missed
short core resets and forgot a request cut by an APB reset. Release 1.1 was
run release-3 on commit 0d57bf0, which left the clock limits and 55 slew pins
open. Release 1.0 was run release-2 on commit 01bb43b, whose layout missed
setup by 24.7 ps at SS. The first attempt at release 1.0, run release-1 on
commit 091f579, did not run the sign-off command inside make, so it is kept
below as a record only.

Run release-4 is ``make signoff`` of commit c1ce8b3, whose ECO first round
is eco-22's, on release-3's ``8_final`` (see below). It missed setup, so its
ECO was taken back and its layout is not released.

Run release-8
-------------

Run release-8 is ``THREADS=8 make signoff SIGNOFF_ARGS="--record -j 6"`` at
commit cbf0245, whose second ECO round repairs hold to 4 ps above its target
instead of 10. Its RTL and flow up to ``8_final`` have the same content as
run release-7's, and the change lies in the timing branch that the first ECO
round skips, so release-7's stages up to ``9_split`` were kept and make built
the second round, the views, the sign-off and the own checks. It is the first
``make signoff`` of the mended counter-access crossing to finish.

Release-7's second round was first routed again from its placed database,
with a router report every two passes (run eco-26). It repeated release-7's
counts pass for pass (19,147, 3,814, 3,090, 2,011 and on to 1,302 after ten
passes, when it was stopped), and most violations lay in one corner::

    pass 8: 1,453 violations, 941 in x 0 to 10 um, y 90 to 100 um, 445 in y 100 to 110 um

Routing every signal net again from its guides on the same placement (run
eco-27) went from 40,578 violations to 840 in 13 passes, 693 of them in the
same square, and was stopped too. The square is the corner of the west strip
above the macro row, beside the west pins. It holds 709 cells in 12 by 9 um
(109 scan flops, 461 buffers and 125 inverters, 80% of the rows), and the
round had added 31 hold buffers there, each ahead of the issue register of an
``iss_src_b`` bit::

    hold27553 <- port iss_src_b[173] -> hold24934/A

On the first round's extraction 1,011 endpoints lay under the 10 ps hold
margin, 337 of them issue, result or gather write-back registers, and 331
under 4 ps. Release-6's round had kept 7.9 of its 10 ps at FF in sign-off, so
the margin became 4 ps.

=====================  ========  =========  ======================================
Stage                  Ended     Setup      Notes
=====================  ========  =========  ======================================
``9_eco`` (placed)     09:56     +0.5 ps    on the first round's extraction, 435
                                            hold buffers on 337 endpoints, 1,265
                                            nets to route again, none in the
                                            corner square
``9_eco``              10:17     +3.0 ps    clean in attempt 1, 7,872 violations
                                            to 0 in 8 passes (17 minutes);
                                            hold +2.9 ps, extracted
``9_final``            10:19     +2.8 ps    hold +13.1 ps, flow session
Views                  10:26
Sign-off command       11:01                27 minutes on 6 jobs
Own checks             11:10                ``make signoff`` exited with 2
=====================  ========  =========  ======================================

Sign-off ended::

    FAIL  electrical   7 of 16 items passed
            fail slew/func/SS: 18 pins over; worst _079389_/A2 0.5306 ns (at most 0.32)
            fail slew/func/TT: 8 pins over; worst _079389_/A2 0.5266 ns (at most 0.32)
            fail slew/func/FF: 8 pins over; worst _079389_/A2 0.5277 ns (at most 0.32)
            fail pending/capacitance/*/SS: nothing fails under the pending row minke_vxu:electrical:capacitance/*/SS: remove the row
    FAIL  slack        36 of 40 items passed
            fail pending/setup/func/SS: nothing fails under the pending row minke_vxu:slack:setup/func/SS: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*/TT: nothing fails under the pending row minke_vxu:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL minke_vxu (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Setup and hold pass in both modes at every corner: setup +2.8, +124.5 and
+177.6 ps in ``func`` at SS, TT and FF (+494.3 ps in ``shift`` at SS), and
hold +13.1, +10.0 and +2.9 ps. Capacitance, clock slew (53.4 ps at TT) and
port skew (34.8 ps) pass too, and so do DRC, LVS, IR drop (1.14%), the bench,
gate-level simulation, mutants and the planted fault. The slack, clock slew
and capacitance rows were removed from ``signoff/pending``, and the slew rows
carry this run's figures. ``runs/signoff.csv`` holds the figures that
``--record`` wrote. With the rewritten rows, ``signoff run --only
slack,clocks,electrical`` on the same ``9_final`` ended SIGNOFF PARTIAL, with
slack and clocks passing and electrical open under the slew rows.

The six worst slew pins are the loads of ``net17231``, a BUFx12f at (63.3,
73.2) um in the first channel whose six gates lie at x = 158 to 167 um in the
third, about 100 um away over the macro row. The ECO had sized it up from
BUFx3, and on its estimate it then read under the limit, so it got no
repeater. Ten of the 18 pins at SS are within 1.4 ps of the limit. No change
was made for them.

Of the own checks, scan shift (17 chains), cells and the four-state check
passed, and these failed, as their rows in ``signoff/pending`` record::

    power ratio: SS idle/full 0.2203, limit 0.15 (limit applies)
    FAIL slow clk insertion: 10048 pins, 360.3 / 415.2 / 479.8 ps (min / mean / max), skew 119.6 ps, latest bank_rdata[375]_reg (limit 400.0 ps)
    FAIL slow clk register spread: 10040 pins, 360.3 / 415.2 / 479.8 ps (min / mean / max), skew 119.6 ps (limit 100.0 ps)

==========================  ========================  ========================
Figure (sign-off)           release-7, ``8_final``    release-8, ``9_final``
==========================  ========================  ========================
Setup, ``func``, SS         -62.1 ps                  +2.8 ps
Hold, FF                    -64.1 ps                  +2.9 ps
Slew pins, SS / TT / FF     745 / 112 / 136           18 / 8 / 8
Worst slew, SS              471.0 ps                  530.6 ps
Capacitance pins            1                         0
Clock slew, TT              325.4 ps                  53.4 ps
Port skew, SS               46.2 ps                   34.8 ps
Cell area                   9,645 um2                 9,733 um2
Idle power, SS              not run                   22.03%
==========================  ========================  ========================

Run release-7
-------------

Run release-7 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from an
empty ``build/``, with the RTL of ab21f22 and the flow of commit e6ab0d7,
whose global route stage repairs on its first routes (run route-10 in
``routing.rst``). It is the first layout of the mended counter-access
crossing to pass the detailed-route gate. It is not a release.

=====================  ========  =========  ======================================
Stage                  Ended     Setup      Notes
=====================  ========  =========  ======================================
``6_cts``              03:03     +3.4 ps    hold +10.0 ps, placement parasitics
``7_repair``           03:49     -2.6 ps    global-route parasitics, no overflow
``7_route``            04:33                0 router violations, 0 antenna faults
``8_final``            04:33     -62.1 ps   hold -29.7 ps, extracted, flow session
``9_split``            05:09     -74.4 ps   25 clock nets split, 17 port-register
                                            repeaters, clean in attempt 2
``9_eco`` (placed)     05:25     +0.5 ps    on the first round's extraction,
                                            26 repeaters, 1,193 hold buffers
=====================  ========  =========  ======================================

The second ECO round placed its repairs and asked for 2,714 nets to be routed
again. Its first route attempt stopped on a pin without an access point
(DRT-1231), as the ECO expects, and the second attempt went from 19,147
violations to 773 in 17 passes and rose to 3,276 in the next::

    eco route: attempt 1 stopped at u_lsu_ports.u_fill.g_slot\[0\].data\[10\]_reg/SE, so net21145 is routed again
    [INFO DRT-0199]   Number of violations = 816.
    [INFO DRT-0199]   Number of violations = 773.
    [INFO DRT-0199]   Number of violations = 3276.

The run was stopped there, at 07:28, 2 hours into the second round, so it has no
``9_final``, no views, and neither the sign-off command nor the own checks
ran inside make. Release-6's second ECO round routed clean with a similar
number of nets. Run release-8 above gives the cause and the fix.

Run signoff-4: sign-off of release-7's ``8_final``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the ECO routed, ``signoff run signoff/minke_vxu.toml -D stage=8_final``
judged the routed layout before its ECO, in 23 minutes on 6 cores. It ended
with SIGNOFF FAIL. Every check of function, structure, crossings,
equivalence, layout, DRC, LVS, power and IR drop passed, including the
planted fault, and these failed::

    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.062055 ns (at least 0), u_scan.s4_level_data[4]_reg/QN to wb_data[155]_reg/D; 62 of 21493 endpoints miss
            fail hold/func/FF: -0.064085 ns (at least 0), bank_rdata[593]_reg/QN to bank_rdata[588]_reg/SI; 156 of 21480 endpoints miss
    FAIL  clocks       14 of 17 items passed
            fail slew/func/TT: 325.38 ps (at most 60), bank_rdata[584]_reg/CLK; 92 of 10166 pins over
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row minke_vxu:clocks:port_skew/func/SS/clk: remove the row
    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 745 pins over; worst place15215/A 0.471 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst _074418_/Y 25.19 fF (at most 23.04)
    FAIL  record       15 of 24 items passed

The ECO exists to repair exactly these, and it did so on release-6's layout.
The port-register skew row was removed from ``signoff/pending``, since
nothing fails under it, and rows for setup and hold and for clock slew were
added with these figures. The record check failed on the bench figures,
which moved when the bench lengthened its power-up, and on the layout figures
of release-6. ``signoff run --only bench --record`` then wrote the bench
figures to ``runs/signoff.csv``. The layout figures there are still
release-6's.

Run release-6
-------------

Run release-6 is the first layout of the new ``vxu_apb``. A copy of the work
tree with the RTL of commit 11de2e5, with ``build/`` empty, ran
``THREADS=8 make grt``, then ``THREADS=12 make finish``, then
``THREADS=8 make views``. The copy was then moved to commit 4d17bdf, whose
RTL, constraints and flow are the same, with the file dates of every
unchanged file kept, and ran ``THREADS=8 make signoff SIGNOFF_ARGS="--record
-j 4"``, which rebuilt nothing and ran the sign-off command and the own checks
on that ``9_final``.

=====  =====================================================================
Time   Stage reached
=====  =====================================================================
15:13  ``THREADS=8 make grt`` from synthesis (55,443 logic cells)
15:23  ``5_place``
15:31  ``6_cts``
16:08  ``7_repair``, then ``THREADS=12 make finish``
16:55  ``7_route`` (0 violations) and ``8_final``, then ``THREADS=8 make views``
17:01  ``9_split``, 37 clock nets split, routed clean in its first attempt
17:36  ``9_eco``, routed clean in its second attempt
17:45  ``9_final`` and the views, then the move to 4d17bdf and ``make signoff``
18:32  Sign-off command finished
18:51  Own checks finished, and ``make signoff`` exited with status 2
=====  =====================================================================

The flow sessions read::

    7_repair: func, global-route parasitics, propagated clocks
    worst slack max -17.54
    worst slack min -49.62
    8_final: worst slack max -43.33, worst slack min -15.65 (extracted, flow session)
    eco: 44 drivers sized up for slew
    eco: 7 broadcast buffers copied
    eco: 18 repeaters on nets over the slew limit
    eco: setup pass 4 leaves -16.2 ps on the extraction

The second ECO round's first route attempt stopped on
``u_scan.s4_level_data[84]_reg/SE`` (DRT-1231), and the second was clean.

Sign-off ended::

    FAIL  electrical   1 of 13 items passed
            fail capacitance/func/SS: 1 pins over; worst _073712_/Y 24.37 fF (at most 23.04)
            fail slew/func/SS: 5 pins over; worst _068351_/B2 0.3343 ns (at most 0.32) [open: ...]
    PASS  slack        36 of 36 items passed
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.056952 ns (at most 0.05), u_lsu_ports.u_drain.g_slot[1].data[130]_reg/CLK at 0.3444, mean 0.4014; 119 of 2884 port registers over
    SIGNOFF FAIL minke_vxu (not signed off): 25 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup passes in both modes at every corner (+1.2, +108.5 and +163.0 ps in
``func`` at SS, TT and FF, +509.3 ps in ``shift`` at SS) and hold too (+27.8,
+16.8 and +7.9 ps). The worst setup path runs from ``gather_head_slot_reg``
to the address of bank 1's macro, so it rests on the SRAM model and is an
estimate. Slew is left on 5 pins at SS (5 at TT, 17 at FF), against 32 in
release-5, and the row keyed on the slew items covers them. Two misses are
new and had no row, so the verdict is FAIL. One capacitance pin, the output
of an AOI21x1 that drives two buffers 46 um away, is 1.3 fF over at every
corner. The port registers of the LSU drain buffer are 57.0 ps ahead of the
register mean at SS, against 50 ps. Both now stand in their own rows in
``signoff/pending``, with no repair tried yet. With those rows in place, a
second sign-off session on the same ``9_final`` (``--only
parasitics,electrical,clocks`` with its own output folder) read both checks
as open::

    OPEN  electrical   1 of 13 items passed
    OPEN  clocks       15 of 16 items passed
    SIGNOFF PARTIAL minke_vxu (not signed off): 1 passed; open: clocks, electrical; ...

so every miss of release-6 now stands in a row of its own. The crossings check passed with
the new handshake entries, and DRC, LVS, routing, equivalence, the bench on
the RTL and on both netlists from four starts, coverage and mutants (96.7% and
95%) pass. IR drop is 1.05%, and power at TT 90.58 mW (47.11 mW of it in the
macros, an estimate).

The own checks ran on ``9_final`` in the same make.

==================  ==============================================================  =======
Check               Result                                                          Verdict
==================  ==============================================================  =======
Scan shift          17 chains flush (chain 16 on ``apb_pclk`` holds 77 flops)       pass
Idle power          22.30% at SS (8.065 of 36.173 mW), 19.52% at TT (8.453 of       fail
                    43.297 mW)
Clock tree          latest ``clk`` pin 471.2 ps at SS against 400 ps                fail
                    (``bank_rdata[380]_reg``), registers 344.4 to 471.2 ps (spread
                    126.7 ps against 100 ps); FF passes
Cells and outline   1,388 SLVT of 73,022 cells (1.9%), aspect 1.702, start 46.0%    pass
Four-state reset    no control output unknown after reset                           pass
==================  ==============================================================  =======

Against release-5 the new layout has the same outline and flow, 149 more
logic cells, a clock mean 11.2 ps earlier at SS (401.4 against 412.6 ps) and
a setup margin of 1.2 ps where release-5 had 10.9 ps. ``make check-views``
read every view back in fresh sessions and passed, with none left unread.
``worst_paths.txt`` and ``runs/layout.png`` are
from this run.

=========================  ===============  ===============
Figure                     release-5        release-6
=========================  ===============  ===============
Setup, ``func``, SS        +10.9 ps         +1.2 ps
Hold, FF                   +6.2 ps          +7.9 ps
Slew pins, SS / TT / FF    32 / 29 / 38     5 / 5 / 17
Capacitance pins           0                1
Port skew, SS              47.3 ps          57.0 ps
Clock slew, TT             55.8 ps          54.0 ps
Idle power, SS             21.86%           22.30%
Cells and macros           21,100 um2       21,128 um2
=========================  ===============  ===============

Run release-5
-------------

Run release-5 is ``make signoff`` from a clean checkout of commit 75ff0ab,
with ``build/`` empty, run as release-3 was: ``THREADS=8 make grt``, then
``THREADS=12 make finish``, then ``THREADS=8 make signoff
SIGNOFF_ARGS="--record -j 4"``.

=====  =====================================================================
Time   Stage reached
=====  =====================================================================
01:15  Clean checkout of 75ff0ab, ``THREADS=8 make grt``
01:24  ``5_place``
01:32  ``6_cts``
02:10  ``7_repair``, then ``THREADS=12 make finish``
02:48  ``7_route`` and ``8_final``, then ``THREADS=8 make signoff SIGNOFF_ARGS="--record -j 4"``
03:09  ``9_split``, the ECO's first round, routed clean in its first attempt
04:20  ``9_eco``, routed clean in its third attempt
04:32  ``9_final`` and the views
05:07  Sign-off command finished
05:15  Own checks finished, and ``make signoff`` exited with status 1
=====  =====================================================================

Every stage up to ``8_final`` repeated release-3 to the picosecond (-53.52 ps
of setup at ``8_final``), and the ECO repeated eco-23: 37 clock nets split in
the first round, 59 drivers sized up and 7 broadcast buffers copied in the
second, setup passes ending at -45.0, -45.7, -34.6 and -34.0 ps on the
extraction, and the second round's route stopping on
``g_entry[3].data[186]_reg/SI`` and then ``g_entry[1].data[56]_reg/SI``
(DRT-1231) before its clean third attempt. The whole run took 4 hours.

Sign-off ran for 35 minutes and ended::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 32 pins over; worst _056456_/A 0.4545 ns (at most 0.32), place15746/A 0.3659 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN minke_vxu (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup passes in both modes at every corner (+10.9, +108.2 and +151.6 ps in
``func`` at SS, TT and FF, +524.2 ps in ``shift`` at SS) and hold too (+16.2,
+12.7 and +6.2 ps). Both clock limits pass: the farthest port register is
47.3 ps ahead of the mean of every register at SS, and the slowest clock pin
at TT has 55.8 ps of slew. Slew is left on 32 pins at SS (29 at TT, 38 at FF).
IR drop is 1.13%, power at TT 90.39 mW (47.04 mW of it in the macros, an
estimate), and DRC, LVS, routing, equivalence, the bench, coverage and
mutants pass. Every sign-off figure equals eco-23's partial sign-off. The
``--record`` option wrote the run's 22 recorded figures to
``runs/signoff.csv``. The lock item reads ``not applicable`` because the
clean checkout has no lock beside it, as in release-3.

The own checks ran on ``9_final`` in the same make.

==================  ==============================================================  =======
Check               Result                                                          Verdict
==================  ==============================================================  =======
Scan shift          17 chains flush                                                 pass
Idle power          21.86% at SS (7.881 of 36.057 mW), 19.10% at TT (8.249 of       fail
                    43.185 mW)
Clock tree          latest ``clk`` pin 476.5 ps at SS against 400 ps                fail
                    (``u_gather_result.assembly[191]_reg``), registers 361.4 to
                    476.5 ps (spread 115.1 ps against 100 ps); FF passes
Cells and outline   1,142 SLVT of 72,674 cells (1.6%), aspect 1.702, start 46.0%    pass
Four-state reset    no control output unknown after reset                           pass
==================  ==============================================================  =======

``make check-views`` read every view back in fresh sessions and passed, with
none left unread.

The worst setup path at SS and the worst hold path at FF are in
``worst_paths.txt``, cut from sign-off's timing reports of this run.
``runs/layout.png`` is this run's ``9_final``, and ``runs/congestion.png``,
the map of its repaired global route, is the same as release-2's, since
every stage up to it repeated release-2.

Run release-3
-------------

Run release-3 is ``make signoff`` from a clean checkout of commit 0d57bf0,
whose flow is that of run eco-19, with ``build/`` empty. It ran
``THREADS=8 make grt``, then ``THREADS=12 make finish``, then ``THREADS=8
make signoff SIGNOFF_ARGS="--record -j 4"``, as rebuild-1 had run the first
two, so that ``8_final`` could be compared with release-2's.

=====  =====================================================================
Time   Stage reached
=====  =====================================================================
19:28  Clean checkout of 0d57bf0, ``THREADS=8 make grt``
19:36  ``5_place``
19:42  ``6_cts``
20:09  ``7_repair``, then ``THREADS=12 make finish``
20:39  ``7_route``
20:40  ``8_final``, then ``THREADS=8 make signoff SIGNOFF_ARGS="--record -j 4"``
20:56  ``9_split``, the ECO's first round, routed clean in its first attempt
21:37  ``9_eco``, routed clean in its second attempt
21:47  ``9_final`` and the views
22:21  Sign-off command finished
22:29  Own checks finished, and ``make signoff`` exited with status 1
=====  =====================================================================

Every stage up to ``8_final`` repeated release-2 and rebuild-1 to the
picosecond (setup -289.39 ps at the first global route, repair rounds ending
at -108.8, -201.1 and -129.7 ps, and -53.52 ps at ``8_final``), and the ECO
repeated eco-19: 30 clock nets split, 60 drivers sized up, setup passes
ending at -22.8, -24.1, -16.9 and +7.5 ps on the extraction, and the same
DRT-1231 stop on ``g_entry[3].data[186]_reg/SI`` in the second round's first
attempt. The whole run took 3 hours 1 minute.

Sign-off ran for 34 minutes and ended::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 55 pins over; worst _077956_/B 0.5832 ns (at most 0.32)
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.053023 ns (at most 0.05), u_gather_result.u_queue.g_entry[0].data[55]_reg/CLK at 0.4673, mean 0.4142; 2 of 2886 port registers over
            fail slew/func/TT: 100.26 ps (at most 60), u_gather_result.assembly[217]_reg/CLK; 14 of 10099 pins over
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN minke_vxu (not signed off): 25 passed; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup passes in both modes at every corner (+12.7, +104.4 and +147.2 ps in
``func`` at SS, TT and FF, +524.2 ps in ``shift`` at SS) and hold too (+14.0,
+13.4 and +7.2 ps). IR drop is 1.13%, power at TT 90.34 mW (47.04 mW of it in
the macros, an estimate), and DRC, LVS, routing, equivalence, the bench,
coverage and mutants pass. Every figure equals eco-19's. The ``--record``
option wrote the run's 22 recorded figures to ``runs/signoff.csv``.

The own checks ran on ``9_final`` in the same make. The clock-tree check of
commit 0d57bf0 still judged the port registers against their own mean.

==================  ==============================================================  =======
Check               Result                                                          Verdict
==================  ==============================================================  =======
Scan shift          17 chains flush                                                 pass
Idle power          21.73% at SS (7.822 of 36.001 mW), 18.99% at TT (8.191 of       fail
                    43.133 mW)
Clock tree          port registers up to 69.4 ps from their own mean at SS and      fail
                    56.9 ps at FF (``g_entry[0].data[55]_reg``), on sign-off's
                    parasitics
Cells and outline   1,039 SLVT of 72,571 cells (1.4%), aspect 1.702, start 46.0%    pass
Four-state reset    no control output unknown after reset                           pass
==================  ==============================================================  =======

The current clock-tree check, run afterwards on the same ``9_final`` with
sign-off's parasitics, gives the latest ``clk`` pin at 487.3 ps at SS against
400 ps and a register spread of 113.5 ps against 100 ps, both failing, and
reports the farthest port register 53.0 ps after the mean of every register
at SS, 46.9 ps at TT and 42.8 ps at FF, as sign-off does. ``make check-views``
read every view back in fresh sessions and passed, with none left unread.

The worst setup path at SS (``gwb_ready`` to ``lsu_gth_ready_reg``, +12.7 ps)
and the worst hold path at FF (``u_scan.s2_data[81]_reg`` to
``u_scan.s3_data[113]_reg``, +7.2 ps) are in ``worst_paths.txt``, cut from
sign-off's timing reports. ``runs/layout.png`` is this run's ``9_final``, and
``runs/congestion.png``, the map of its repaired global route, is the same as
release-2's.

Run release-4
-------------

Run release-4 tested the ECO first round of run eco-22 (commit c1ce8b3)
through the whole sign-off. It is not a clean-checkout run. Release-3's
checkout was copied without its ECO stages, views and sign-off folders,
moved to c1ce8b3 at 22:25, and ``THREADS=8 make signoff SIGNOFF_ARGS="--record
-j 4"`` remade ``9_split`` and everything after it. No stage before the ECO
depends on a file that differs between the two commits.

The first round repeated eco-22 to the picosecond, although eco-22 had routed
on four threads and release-4 on eight. The second round repaired setup to
-45.0, -45.7, -34.6 and -34.0 ps on the extraction (release-3: +7.5 ps) and
routed 1,256 nets. Its route stopped on pins without an access point in its
first two attempts (``g_entry[3].data[186]_reg/SI``, then
``g_entry[1].data[56]_reg/SI``) and was clean in the third, at 23:48. The
final session read -11.73 ps of setup at SS (release-3: +12.74 ps).

Sign-off agreed::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.011727 ns (at least 0), u_lsu_ports.u_drain.head_slot_reg/QN to g_bank[0].u_bank.u_sram.u_macro/wd_in[34]; 2 of 21359 endpoints miss, by 0.01244 ns in all
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 55 pins over; worst _077956_/A 0.6115 ns (at most 0.32)
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row minke_vxu:clocks: remove the row

Every clock item passed: the farthest port register is 47.5 ps ahead of the
mean at SS (``g_entry[0].data[67]_reg``), 36.8 ps at TT and 33.8 ps at FF, and
no clock pin is over 60 ps at TT (worst 55.8 ps). The run ended
``SIGNOFF FAIL minke_vxu (not signed off): 24 passed; failed: slack, clocks;
open: electrical``, the clocks item failing only on its pending row.

The own checks ran in the same make, which ended at 00:39. The scan shift,
cells (1,131 SLVT of 72,652 cells, 1.6%) and four-state checks pass. Idle
power is 21.83% at SS (7.866 of 36.038 mW) and 19.08% at TT, and the clock
tree's latest ``clk`` pin is at 477.0 ps at SS with a register spread of
115.6 ps, both failing as in release-3. Setup passes at TT and FF
(+109.0 and +152.5 ps) and in ``shift`` (+524.2 ps), and hold at every corner
(+16.3, +12.7 and +4.7 ps). Slew is 55, 48 and 59 pins at SS, TT and FF.

The failing path runs from the drain request buffer at the east end to the
write data of bank 0's macro at the west end. Why the second round's repair
ended at -34.0 ps, against release-3's +7.5 ps, was not traced, and the clock
arrivals at the path's two ends were not compared with release-3's. The first
round's clock changes are kept in commit c1ce8b3 for a later attempt that
repairs setup with them, and the flow's ECO is eco-19's again, so that
``make signoff`` rebuilds release 1.1.

Run release-2
-------------

The checkout was cloned fresh into its own folder, with ``build/`` empty, and
``THREADS=8 make signoff`` started at 09:30 UTC. Detailed routing was about to
start at 11:13 when make was stopped and started again with ``THREADS=12``, to
finish within the day. No file changed, so make resumed at the detailed route,
and every stage from then on ran on 12 threads.

=====  =====================================================================
Time   Stage reached
=====  =====================================================================
09:30  Clean checkout of 01bb43b, ``THREADS=8 make signoff``
09:47  ``5_place``
10:03  ``6_cts``
11:13  ``7_repair``, and the restart on 12 threads
12:26  ``7_route``
12:36  ``9_eco_placed``
13:31  ECO routed clean in its second attempt
13:40  ``9_final`` and the views
14:29  Sign-off command finished
14:44  Own checks finished, and ``make signoff`` exited with status 2
=====  =====================================================================

Every stage up to the route repeated release-1 to the picosecond: 2,954 hold
buffers after the tree, setup -289.39 ps at the first global route, repair
rounds ending at -108.8, -201.1 and -129.7 ps, and +0.14 ps (hold -9.15 ps)
after the last repair on global-route parasitics. Detailed routing took 67
minutes on 12 threads and went from 36,413 violations to none. The ECO then
made the same changes as release-1's (162 slew and 3 capacitance misses, 92
buffers in 163 nets, 28 setup and 352 hold endpoints, 1,117 nets unrouted).

Its first route attempt stopped where every ECO on this placement has
stopped::

    [ERROR DRT-1231] Pin u_gather_result.u_queue.g_entry\[3\].data\[186\]_reg/SI does not have access point
    eco route: attempt 1 stopped at u_gather_result.u_queue.g_entry\[3\].data\[186\]_reg/SI, so _002746_ is routed again

The second attempt, in a fresh session, went from 4,488 violations through
307, 232 and 5 to none, and the ECO saved ``9_eco``. Release-1's ECO had
stopped at 294 violations instead.

============================  =================  =================
Figure (own session, SS)      ``8_final``        ``9_final``
============================  =================  =================
Setup WNS                     -53.5 ps           -24.7 ps
Setup TNS                     -0.441 ns          -0.090 ns
Hold WNS (slow corner)        -23.6 ps           -3.5 ps
Design area                   21,149 um2         21,199 um2
Router violations             0                  0
Slew over 320 ps (extracted)  532 pins           245 pins
============================  =================  =================

The timing is release-1's to the picosecond, so the ECO's route changed the
wires and not the timing. The worst slew pins are the same before and after
the ECO (``_077956_/B`` at 616.0 ps and 613.0 ps): ``repair_design`` found
162 slew misses on the extracted parasitics, but it buffers a net by its
placement length, and nets that are short in placement and long only because
their route climbs out of a channel are left as they were.

Sign-off
~~~~~~~~

``make signoff`` wrote every view from ``9_final`` and ran ``signoff run
signoff/minke_vxu.toml -D stage=9_final``, which took 45 minutes (2,673 s)
and ended::

    SIGNOFF OPEN minke_vxu (not signed off): 24 passed; open: slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The other 24 checks passed, among them the bench, coverage, mutants,
equivalence, gate-level simulation, crossings, LVS, DRC, routing, power, IR
drop, the grid, placement, corners, parasitics, exceptions and the SDC. Routing passed with no pending row, where
release-1's layout had 294 router violations left by its ECO. Every item that
failed stands in ``signoff/pending``::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.024702 ns (at least 0), bank_rdata[117]_reg/QN to u_gather_result.assembly[181]_reg/D; 14 of 21359 endpoints miss, by 0.09009 ns in all
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 198 pins over; worst _077956_/B 0.613 ns (at most 0.32)
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.077731 ns (at most 0.05), u_gather_result.u_queue.g_entry[0].data[55]_reg/CLK at 0.4945, mean 0.4168; 7 of 2886 port registers over
            fail slew/func/TT: 204.36 ps (at most 60), u_gather_result.assembly[236]_reg/CLK; 81 of 10099 pins over
    OPEN  record       0 of 1 items passed
            error run: runs/signoff.csv has no row for minke_vxu: run once with --record, and commit it

Sign-off's figures equal those of run signoff-3 on release-1's layout, apart
from routing. Hold passes at every corner (+2.6 ps at SS, +9.8 ps at TT,
+3.8 ps at FF), setup at TT and FF (+96.8 and +145.3 ps) and in ``shift``
(+524.2 ps at SS). IR drop is 1.04% on VDD and 1.13% on VSS. Power at TT is
90.28 mW, 47.04 mW of it in the macros (estimate).

The record item had no figures to compare with. A second run of the same
command on the same database, ``signoff run signoff/minke_vxu.toml -D
stage=9_final --record --out build/signoff_record -j 6``, ran from 14:19 to
15:01 and wrote its 22 recorded figures to ``runs/signoff.csv``, which is
committed as that command wrote it. Every other check of that run gave the
same verdict as the first, and the figures that were compared (setup, slew,
port-register skew and the 22 recorded ones) are the same. Its record item failed only on the
pending row that still stood for it (``nothing fails under the pending row
minke_vxu:record: remove the row``), and the row is removed, so later runs
compare their figures with release-2's.

The worst setup and hold paths were cut from sign-off's reports into
``worst_paths.txt``, which now holds release-3's. The worst setup path was launched from
``bank_rdata[117]_reg`` in the first channel by the leaf buffer
``clkbuf_4_5__f_g_bank[0].u_bank.read_clk``, which stands at the edge of the
second channel, so the register's clock arrives at 476.1 ps with 110.5 ps of
slew, 48 ps after the capturing assembly register's. The clock-slew cause of
run cts-4 therefore also costs this path about twice its miss.

Views and own checks
~~~~~~~~~~~~~~~~~~~~

``make check-views`` ran after the run, in the same checkout, and read every
view back in fresh sessions: LEF, Liberty at SS, TT and FF (clock insertion at
``clk`` 358.9 to 510.9 ps, 263.4 to 407.0 ps and 208.4 to 348.0 ps), the
netlist with its 2,387 ports, SPEF at each corner, SDC for both modes and the
GDS (the SRAM cell empty), and ended ``VIEWS PASS`` with no view left unread.

``make signoff`` then ran the own checks on ``9_final``. Two of them fail,
so make exited with status 2.

==================  ==============================================================  =======
Check               Result                                                          Verdict
==================  ==============================================================  =======
Scan shift          17 chains flush                                                 pass
Idle power          21.58% at SS (7.749 of 35.907 mW), 18.91% at TT (8.146 of       fail
                    43.069 mW), 590 s
Clock tree          SS registers 372.7 to 503.5 ps (spread 130.8 ps), port          fail
                    registers up to 95.5 ps from their mean at SS and 92.1 ps at
                    FF (``u_gather_result.u_queue.g_entry[0].data[55]_reg``), on
                    sign-off's parasitics
Cells and outline   781 SLVT of 72,576 cells (1.1%), aspect 1.702, start 46.0%,     pass
                    final 49.6%
Four-state reset    no control output unknown after reset                           pass
==================  ==============================================================  =======

Each figure equals release-1's on its ``9_final``. The whole ``make signoff``
took 5 hours 14 minutes, with the detailed route and everything after it on
12 threads.

Run release-1
-------------

Run release-1 is ``make signoff`` from a clean checkout, with ``build/`` empty,
on eight threads. It started at 15:43 UTC on commit 3a5c992. The sources of
release 1.0 are commit 091f579: it differs from 3a5c992 only in the ECO
stage, the finish stage's abstract, the views and the documents, and the run
took those changes in at stage boundaries, as follows.

=====  ===============================================================================
Time   Event
=====  ===============================================================================
15:43  Clean checkout of 3a5c992, ``THREADS=8 make signoff``
17:35  After the global-route stage the checkout moved to 24b34ec (ECO and views
       scripts) and ``make signoff`` was started again. No stage before the ECO
       depends on a file that changed.
20:23  The finish stage of ``9_final`` stopped in the stream-out: KLayout reads
       every LEF beside the DEF, and ``8_final.lef`` and ``9_final.lef`` both
       define ``minke_vxu``. Commit 671e93f writes each abstract into its own
       folder.
20:35  ``make signoff`` started again on 091f579. ``flow/finish.tcl`` and
       ``flow/eco.tcl`` were dated back so that make kept ``8_final`` and
       ``9_eco``: the finish change moves only the abstract LEF, and 091f579
       holds the ECO script that made ``9_eco``.
20:40  The finish stopped again on the ``9_final.lef`` that the first attempt
       had left beside the DEF. It was removed and ``make signoff`` started
       again.
=====  ===============================================================================

Stages
~~~~~~

Synthesis to the clock tree took 41 minutes and matched route-2 exactly (setup
+0.21 ps and 2,954 hold buffers after the tree). The global-route stage repeats
route-2's first round to the picosecond and then differs, because route-2's
later rounds ran from saved databases::

    congestion: 7_grt overflow 0 in 0 gcells
    worst slack max -289.39
    global route: repair round 1 ends at -108.8 ps
    global route: repair round 2 ends at -201.1 ps
    global route: repair round 3 ends at -129.7 ps
    7_repair: func, global-route parasitics, propagated clocks
    worst slack max 0.14
    worst slack min -9.15

The final step inside the global-route parasitics took setup from -129.7 to
+0.1 ps, so detailed routing started within the gate, with no overflow in any
round. Hold buffers in the rounds were 2,029, 1,280 and 254. Detailed routing
went from 36,413 violations to none in 88 minutes.

============================  =================  =================
Figure (own session, SS)      ``8_final``        ``9_final``
============================  =================  =================
Setup WNS                     -53.5 ps           -24.7 ps
Setup TNS                     -0.441 ns          -0.090 ns
Hold WNS (slow corner)        -23.6 ps           -3.5 ps
Design area                   21,149 um2         21,199 um2
Router violations             0                  294
============================  =================  =================

The ECO started from the extracted figures of ``8_final`` (-53.52 ps setup,
-23.66 ps hold over both corners). It buffered 163 nets for 162 slew and 3
capacitance misses, repaired 28 setup endpoints (16 buffers, 23 cells resized,
14 of them to SLVT) and 352 hold endpoints (146 hold buffers), to an estimated
+0.35 ps and +10.0 ps, and unrouted 1,117 nets. Its first detailed route
stopped in the third pass::

    [ERROR DRT-1231] Pin u_gather_result.u_queue.g_entry\[3\].data\[186\]_reg/SI does not have access point
    eco: route attempt 1 stopped at u_gather_result.u_queue.g_entry\[3\].data\[186\]_reg/SI, so _002746_ is routed again

The second attempt ran all 64 passes and stopped at 294 violations from the
fifth pass on (137 shorts, 84 end-of-line keep-outs, 33 metal spacings, 21
end-of-line spacings, 19 cut spacings), each between two nets or a net and a
macro or supply. Why the router stopped improving was not read further. The
script carried on and saved ``9_eco`` with them, which is a fault of the stage:
it must stop on a route that is not clean.

An attempt that also routes the nets of every cell abutting a changed cell
(1,128 cells, 2,361 nets), on the idea that the router picks pin access for a
run of abutting cells together, was started on a copy of ``8_final`` and
stopped in its first pass (10,689 violations) for lack of time. It is not in
the flow.

Views, sign-off and the own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` wrote every view from ``9_final`` and ended at 21:08 with
exit 2. The sign-off command itself did not run::

    SIGNOFF ERROR: another run is using build/signoff/minke_vxu; give another --out

A ``make -n signoff`` had been started in the same checkout at 20:52 to read
the plan of the resumed run. Make runs a recipe line that holds ``$(MAKE)``
even under ``-n``, and the ``signoff`` recipe is one such line, so that dry
run started a real ``signoff run`` in the same folder. It was stopped at
21:21, before it finished, and its partial results are not used. Release 1.0
therefore has no sign-off verdict. ``make check-views`` was not run on these
views.

The own checks ran twice on ``9_final``: once by hand at 20:45, beside the
views, and once by ``make signoff`` at about 21:05.

==================  ===========================================  ====================================
Check               20:45                                        ``make signoff``
==================  ===========================================  ====================================
Scan shift          17 chains pass, PASS                         not read
Cells and outline   781 SLVT of 72,576 cells (1.1%), aspect      the same, PASS
                    1.702, start 46.0%, final 49.6%, PASS
Clock tree          SS registers 334.0 to 424.6 ps, port         port registers 95.5 ps from their
                    registers 47.8 ps from their mean at SS      mean at SS and 92.1 ps at FF, FAIL
                    and 39.3 ps at FF, PASS
Four-state reset    PASS                                         PASS
Idle power          21.58% at SS (7.749 of 35.907 mW), 18.91%    not read
                    at TT, FAIL
==================  ===========================================  ====================================

The two clock-tree results disagree. The second read the parasitics that the
interrupted sign-off run had begun to write in ``build/signoff``, and the
first did not find them there, so they were timed on different parasitics.
Which one stands was not settled; the clock item stays open.

The layout picture (``runs/layout.png``) and the congestion map of the
repaired global route (``runs/congestion.png``) are from this run.

After the run
~~~~~~~~~~~~~

Sign-off ran afterwards on the same ``9_final`` with its own output folder,
as run signoff-3 (``signoff.rst``): SIGNOFF FAIL, with setup at -24.7 ps at
SS, 198 pins over the slew limit, port-register skew of 77.7 ps and clock
slews up to 204 ps open, and hold passing at every corner. The own clock-tree
check on sign-off's SPEF of that run gave 95.5 ps at SS, so the clock row is
a fail.

``make check-views`` read every view of this run in fresh sessions and passed:
LEF, Liberty at SS, TT and FF, netlist (72,584 instances, 2,387 ports), SPEF at
each corner, SDC for both modes and GDS (155 cells, the SRAM cell empty), with
no view left unread.
