Minke-VXU integration notes
===========================

Minke-VXU is delivered as one flat hard macro, ``minke_vxu``, for each of the
four performance cores. This note tells you what the core integration needs to
place it, connect it and time it.

Views
-----

============  ==================================================  ======================
View          File                                                Made by
============  ==================================================  ======================
Layout        ``build/minke_vxu/views/minke_vxu.gds``             ``make views``
Abstract      ``build/minke_vxu/views/minke_vxu.lef``             ``make views``
Timing        ``build/minke_vxu/views/minke_vxu_<corner>.lib``    ``make views``
Netlist       ``build/minke_vxu/views/minke_vxu.v``               ``make views``
Parasitics    ``build/minke_vxu/views/minke_vxu.spef``            ``make views``
Constraints   ``constraints/minke_vxu_func.sdc``,                 committed, and copied
              ``constraints/minke_vxu_shift.sdc``                 by ``make views``
============  ==================================================  ======================

The timing views are written for the slow, typical and fast corners, each in a
session of its own and with the clock ports' driving cells removed, so that a
view carries neither another corner's delays nor the driver's delay in its
arcs. ``FINAL`` in the Makefile names the database that the views come from.

The views are rebuilt from the committed sources by ``make``. None of them is
committed.

Pins and supplies
-----------------

The issue, result and gather result pins are on the west edge, the load-store
unit pins on the east edge, and the APB, clock, reset and scan pins on the north
edge. On the east edge the load and eviction data, their valid bits and the five
``lsu_*_ready`` outputs sit in the upper 74 um, beside the logic band, and the
request inputs below them, beside the macro row. The supplies ``VDD`` and ``VSS`` are pins on M9, and the block uses no
routing layer above M7 for signals, so the core can route over it on M8 and M9
only where it connects to those straps.

Clocks and budgets
------------------

The block expects ``clk`` at 1.0 GHz and ``apb_pclk`` at 100 MHz with no phase
relation. The port budgets in the constraints are the ones the core must meet:
400 ps on the west edge, 500 ps in and 450 ps out on the east edge, and 4.5 ns
on APB, all counted from the mean clock arrival at the block's port registers.
In scan shift both clocks run at 100 MHz and every port has 2.0 ns.

The first routed design (run signoff-1) has a mean insertion delay of 520 ps on
``clk`` at SS and 306 ps at FF, and 83 ps and 50 ps on ``pclk``. It does not
meet timing yet, so these figures will move.

Resets
------

``rst_n`` and ``apb_presetn`` are synchronous to their own clocks and can be
asserted independently. The Minke-VXU interface document gives what each does
alone. Note that a transfer at the first edge of a core reset is dropped, and
that the ports accept again in the first cycle after the reset ends.

Figures that rest on the SRAM model
-----------------------------------

The ``fakeram_256x128`` macro has a typical timing view only and an abstract
power model. Timing through the macros is derated by 10%, and the IR-drop
figure counts 3 mW per macro. Both are estimates until the macro's real views
are available.
