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
