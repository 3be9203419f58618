Release 1.0 run
===============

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
------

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
----------------------------------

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
-------------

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
