Placement at 1.0 GHz
====================

The first full-size placements missed the clock at SS by about 250 ps. The
last one, place-4, meets it with 28 ps to spare before any timing repair.

First placements
----------------

place-1 and place-2 used the first RTL at 8 gather slots. The timer's worst
paths all ran through the scan network::

    max_delay/setup group clk
    _114632_/D (SDFHx1_ASAP7_75t_L)       932.98 1182.53 -249.54 (VIOLATED)

Grouped by the clock net of the endpoint register, the misses were:

===================  ==========  ===================
Stage                Worst (ps)  Failing endpoints
===================  ==========  ===================
scan stage 3         -249.5      192
scan stage 2         -212.5      240
ALU stage 1          -48.7       93
scan stage 4         -7.6        7
===================  ==========  ===================

Two full 32-bit scan levels shared stage 3, each an adder or a comparison
followed by a select, and one control register (``minmax``) drove several
hundred loads through a buffer tree of about 230 ps before the first adder
gate. The flow alone could not recover this: timing repair with LVT cells
reached -213 ps, and with SLVT allowed -159 ps. place-2 also showed a global
route overflow of 6,886 in 4,408 gcells, most of it over bank 7 and the east
strip.

Changes
-------

place-3 set ``GATHER_SLOTS`` to 4 and moved the scan levels so that each 32-bit
level has a stage of its own, with the level at distance 16 in the result
stage. The short levels at distances 1 and 2 were cut to 8- and 16-bit
adders. This fixed stages 3 and 4, but the slot limit lengthened the
arbiter-to-macro path (-118 ps at the macro inputs, -211 ps at the pass
record), and stage 2, the ALU and the result queue still missed.

place-4 took these RTL changes, with behaviour and latencies unchanged:

- A separate segmented comparator for minimum and maximum in each scan level,
  and per-lane selects decoded a stage earlier, so no control net drives
  more than a few dozen loads.
- A decoded copy of the operation per 32-bit word in the issue register.
- Credit and ready flops that choose between precomputed values with the late
  input (``iss_valid``, ``wb_ready``, ``lsu_gth_valid``) last.
- The result queue's ready goes to its output clock gate instead of a hold mux
  across 329 bits.
- The scheduler keeps the registered reset out of its cone, and the
  per-element bank and set relations of the head gather are precomputed.

Result
------

=========================================  ==========  ==========
Item                                       place-1     place-4
=========================================  ==========  ==========
Worst setup slack                          -249.5 ps   +28.1 ps
Total negative slack                       -85.7 ns    0
Failing endpoints                          533         0
Arbiter to macro (``ce_in``, bank 4)       +13.7 ps    +32.1 ps
``lsu_ld_rdata`` output                    +369.6 ps   +375.6 ps
Global route overflow (gcells)             not read    301
Logic cells at synthesis                   60,076      55,480
=========================================  ==========  ==========

The worst path of place-4 runs from ``gwb_ready`` (400 ps input delay) to a
flop of the gather credit logic::

    max_delay/setup group port_in
    _102790_/D (SDFHx1_ASAP7_75t_L)       942.08  913.97   28.10 (MET)

The last RTL change, a thermometer count of outstanding gathers (commit
d3e0350), was placed only in a separate build that used an earlier copy of the
flow scripts. It gave a worst slack of +22.4 ps with no failing endpoint, and
the ``gwb_ready`` path into the count rose from +4 ps to +68 ps. The committed
figures above are those of place-4.

What was not checked: these are placement figures with ideal clocks and
estimated wires. No clock tree, routing or extraction has been run on place-4,
hold was read at SS only, and the shift mode was not timed. The 313 overflows
must be gone before detailed routing.

Run place-5: corridor floorplan
-------------------------------

Route-1 detoured the nets between the bank channels and the east strip over the
logic band, because over the macros only M6 runs east to west and placement
saw them as short. Place-5 takes the rows out of both end strips beside the
macro row, so cells below the band sit only in the channels, and puts the
load and eviction data and the five ``lsu_*_ready`` pins on the part of the
east edge beside the band. The outline is the RTL-freeze core, 4,977 sites by
585 rows. The RTL is d3e0350, unchanged.

=========================================  ==========  ==========
Item                                       place-4     place-5
=========================================  ==========  ==========
Worst setup slack                          +28.1 ps    -9.6 ps
Total negative slack                       0           -16.3 ps
Failing endpoints                          0           3
Cells in the end strips beside the row     not read    0
Design area (cells and macros)             20,521 um2  20,044 um2
=========================================  ==========  ==========

The three failing endpoints are ``ce_in`` of bank 0 (-9.6 ps), a scan level
register (-1.2 ps) and one SI pin, all repaired after the clock tree. The
``lsu_ld_rdata`` outputs keep more than 256 ps of slack from the band::

    g_bank[0].u_bank.u_sram.u_macro/ce_in (fakeram_256x128)  920.00  929.58   -9.58 (VIOLATED)
    lsu_ld_rdata[110] (output)            520.00  263.22  256.78 (MET)

Global placement left 157 cells in the strips before legalization, and none
after it, so the floorplan check now judges the legal placement.

Run place-6: channels kept for the banks
----------------------------------------

Run signoff-3 traced its slews, clock slews and worst setup path to cells in
the channels. In release-1's ``5_place`` the four channels held 3,473 to 4,020
cells, 33 to 41% of their 1,344 um2 of rows, of which a pair's two banks need
about 160 um2. Global placement had filled them with crossbar, gather-result
(995 cells in channels 0 and 1) and LSU-port logic (544 cells in channel 3).

The floorplan now puts a partial blockage over each channel, which leaves
global placement 30% of its sites. The legalizer took that blockage as a full
one and failed on 2,105 cells that global placement had left in the channels
(DPL-0036), so the blockages turn soft before legalization. Run place-6 is
the flow of commit df4d36b to legal placement from release-1's netlist, on
eight threads:

==================================  ==================  ==================
Figure                              release-1           place-6
==================================  ==================  ==================
Cells in the channels at placement  3,473 to 4,020      1,597 to 1,841
Channel rows used                   33.1 to 40.7%       11.8 to 13.3%
``u_gather_result`` cells in them   995 (global place)  5 (global place)
Floorplan check                     pass (no blockage   pass
                                    verdict then)
==================================  ==================  ==================

The cell counts include the taps and endcaps of the channel rows. The run
goes on through the clock tree and routing as run route-3.
