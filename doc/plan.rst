Minke-VXU plan
==============

Minke-VXU is the vector execution unit of one performance core. It executes
predicated 256-bit integer operations and prefix scans for the issue stage, and
it holds the core's 32 KB two-way L1 data array, from which it serves gathers,
loads, evictions, fills and store-buffer drains for the load-store unit. It is
one flat hard macro in ASAP7, named ``minke_vxu``, closed at 1.0 GHz at the slow
corner. What is seen at the ports and registers is specified in the Minke-VXU
interface document. This document gives the implementation: units, pipelines,
clocks, resets, floorplan and power, with the sizes and margins behind them.

Targets
-------

=======================================  =============================================
Item                                     Target
=======================================  =============================================
Core clock ``clk``                       1.0 GHz, setup uncertainty 30 ps
APB clock ``pclk`` (port ``apb_pclk``)   100 MHz, asynchronous, setup uncertainty 300 ps
Hold uncertainty                         8 ps on both clocks
Timing corners                           setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV
West edge budgets                        400 ps input, 400 ps output
East edge budgets                        500 ps input, 450 ps output
APB budgets                              4.5 ns input and output
Modes                                    ``func``, and ``shift`` at 100 MHz on both clocks
Outline                                  rectangle, aspect 1.5 to 2, starting utilization 46%
Routing                                  signals on M1 to M7, M8 and M9 for power only
Static IR drop                           3% per rail, with 3 mW per SRAM macro
SLVT share                               at most 25% of cells
Latency                                  scan result at most 7 cycles, gather data at most 6
Idle power                               standard-cell power at most 15% of full load
=======================================  =============================================

The SRAM has a typical timing view only, so sign-off derates it by 10% instead
of 5%, and every figure that rests on it is an estimate.

Units
-----

==========================  =====================================================
Module                      Function
==========================  =====================================================
``vxu_issue``               issue register and predication
``vxu_alu``                 lane ALU: add, subtract, compare, minimum, maximum, logic, select
``vxu_scan``                prefix and segmented scan network over 32 byte lanes
``vxu_result``              result select, 8-entry result queue, issue credits
``vxu_lsu_ports``           request buffers of the five LSU ports, load and eviction return registers
``vxu_gather_arb``          array scheduler, gather merge and conflict logic, pass record
``vxu_bank`` (8)            bank input select, SRAM wrapper, read register
``vxu_xbar``                read crossbar, one 32-bit word per gather slot
``vxu_gather_result``       gather assembly register and 7-entry gather result queue
``vxu_apb``                 APB registers, counters and the clock-domain handshake
``vxu_sram``                wrapper of one ``fakeram_256x128``
``vxu_clock_gate``          wrapper of the ICG cell
``vxu_sync``                two-flop synchronizer
==========================  =====================================================

``GATHER_SLOTS`` sets how many gather elements the arbiter and the crossbar
serve in one cycle. It may be 4 to 8. The setting is chosen after the first
synthesis to bring the cell count nearest 50,000, and runs/ records the count at
each setting tried. Trial synthesis gave 60,076 logic cells at 8 slots, 60,234 at
6 and 57,766 at 4, so the design uses 4. An eight-element gather then takes two
passes, which gives 0.5 such gathers a cycle and a latency of 6.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit d3e0350, with ``GATHER_SLOTS`` = 4. Synthesis gives
55,294 logic cells and 59,118 cells with buffers, ties and the eight macros.
The die is 273.08 um by 162.27 um (core 268.76 um by 157.95 um). From here on,
every RTL change needs a reason from a report, a review or a failing test, and
its commit states it.

Pipelines
---------

Every vector operation has one fixed latency, so results leave in issue order
and never collide. Edge A is the edge that accepts the request.

=======  =================================================  ==================================================
Edge     Execution pipeline                                 Gather pipeline
=======  =================================================  ==================================================
A        issue register captures the operands               request captured in the gather buffer
A + 1    predication and ALU operation registered           pass: merge and conflict check, banks capture addresses
A + 2    scan levels at byte distances 1 and 2              SRAM read, data registered beside the bank
A + 3    scan level at byte distance 4                      crossbar, lanes registered in the assembly register
A + 4    scan level at byte distance 8                      gather result queue entry written
A + 5    scan level at byte distance 16, result select,     result transfer completes
         byte enables, queue written
A + 6    result transfer completes
=======  =================================================  ==================================================

The execution latency is 6 against a bound of 7, and the gather latency is 5
against a bound of 6. The spare gather cycle is kept for the slot setting: below
8 slots a gather with more elements than slots takes a second pass and a latency
of 6.

The scan network is a Kogge-Stone tree over 32 byte lanes. A level at byte
distance d combines lane i with lane i - d, with carries cut at element
boundaries. A 16-bit element skips distance 1 and a 32-bit element distances 1
and 2, so one network serves every element size. ALU results ride the same
stages to keep the latency fixed.

The adders of the level at distance 1 are cut at every byte and those at
distance 2 at every 16 bits, since wider elements skip those levels. The two
short levels share one stage, and each of the three 32-bit levels has a stage
of its own. The last one shares its stage with the result select, which is
only a few gates deep. The first placement, with two 32-bit levels in one
stage, missed the clock by 250 ps at SS.

Each level has a comparator beside its adder, and a minimum or maximum waits
for no sum. The lane selects of each level are decoded from the segment flags
one stage ahead and registered with the data. The operation controls therefore
load only the select logic and never a 256-bit datapath, and for the same reason
the issue register holds a decoded copy of the operation for each 32-bit word.
In the last stage the sign restore and the byte enables are applied to both
candidate bytes before the compare resolves, and the result goes straight into
the queue.

Array scheduler
---------------

Each of the five LSU ports has a request buffer of two entries. An age matrix
over the ten entries records which entry is older, with same-edge requests
ordered drain, eviction, fill, load, gather. In every cycle each buffer's oldest
entry is performed unless an older entry anywhere needs one of its banks. This
keeps the order of requests on each bank and lets requests on other banks go
ahead. It also keeps loads, evictions and gathers each in acceptance order, so
their return ports need no tag. The ordering rules were model-checked in Murphi
before the scheduler's RTL was written (``make model``). The section `Model
check of the array scheduler`_ gives what the models cover.

Clocks
------

Both clocks enter on the north edge. The tree root for ``clk`` is a BUFx12
buffer at the centre of the logic band, and ``pclk`` clocks only the APB block
at the middle of the north edge.

The clock tree is built in three steps (``flow/cts.tcl``):

1. The gates whose enable comes from registers and that clock at least 64
   registers are placed beside the root buffer, so that the long branches to
   their registers are gated. Gates whose enable comes from a port stay beside
   their registers, and so do the bank read gates.
2. Every clock gate is sized from the wrapper's ICGx1 to an ICGx4, whose clock
   pin has the same capacitance. An ICGx1 drove gated nets of up to 36 fF with
   465 ps of slew in run route-1. The tree builder then builds the root net
   over the gates and the ungated registers, and a tree below each gate, with
   delay buffers that balance the gated and ungated branches. Clock wires are
   estimated on M5.
3. Each macro clock pin is then connected to the clock of its bank's read gate
   through a chain of BUFx4 cells beside the pin, one cell at a time until the
   macro's clock arrival reaches the mean of the registers'. Without the chain
   the macros are clocked about 250 ps before the registers that drive their
   inputs, and the arbiter-to-macro paths miss.

The tree has three targets at SS, each from a budget:

- Port registers within 50 ps of the mean arrival of all ``clk`` registers at
  every corner. Port budgets count from that mean, and sign-off holds the port
  registers to 5% of the period.
- Insertion delay at most 400 ps. The 5% OCV derate applies to each side of a
  path, so a hold check from an input port sees about 10% of the insertion
  delay as lost margin (40 ps at 400 ps) on top of the 8 ps uncertainty.
- Register arrival spread at most 100 ps. The crossbar stage from the bank read
  registers to the assembly register keeps about 90 ps for skew, and the SRAM
  read and arbiter stages keep more.

Run cts-2 in runs/ gives the figures against these targets.

Clock gating
~~~~~~~~~~~~

Each stage of both pipelines, the request buffers, the result queues and each
bank's read register sit behind ``vxu_clock_gate`` instances. A gate near the
root takes as its enable the OR of the valid flops of the stages it clocks and
of the stage that feeds them, so its enable comes from registers and it opens at
the edge after a handshake. Gates that clock flops with a reset also take the
registered core reset into their enable, so that reset reaches every such flop
whatever its state at power-up. Every request register at a port is gated at the
leaf, near its pins, by that port's valid and ready, because no registered
enable can open at the handshake edge itself. The output register of each
result queue is gated at the leaf in the same way by its port's ready, which
arrives too late to drive a hold select across the whole register. When the
block is idle, only the valid bits, credit counters, synchronizers and the APB
block are clocked.

Loads and drains continue while the vector unit is idle, so the selects of the
crossbar and of the eviction return path stay at zero unless a gather or an
eviction uses them.

Power windows
~~~~~~~~~~~~~

Idle power is measured in the ``+test=workload`` run of the testbench on the gate-level netlist
with its parasitics. ``clk`` runs at 1.0 GHz and ``apb_pclk`` at 100 MHz with no APB transfer.
The testbench holds ``wb_ready`` and ``gwb_ready`` high and leaves the fill and eviction ports idle.

Full-load window
   300 ``clk`` cycles, starting 40 cycles into the loaded phase. A new operation, gather, load and
   drain are offered on their ports each time the previous one is accepted. Operations are accepted
   in every cycle, and gathers in every cycle at 8 gather slots or in every second cycle below 8.
   The 8 elements of each gather are spread over the 6 banks that the load and drain do not use.
   The load and drain banks move every 32 cycles, with the next gather offered.

Idle window
   48 ``clk`` cycles. ``iss_valid`` and ``lsu_gth_valid`` are lowered just after the edge that
   closes the full-load window, and no operation or gather is offered after it. One load and one
   drain are still offered per cycle, to banks ``n mod 8`` and ``(n + 3) mod 8`` in cycle ``n``.
   The window opens 32 cycles after the full-load window closes.

Standard-cell power is the total less the SRAM macros, and it contains the clock tree and clock
gates. Idle standard-cell power must be at most 15% of full-load standard-cell power at SS
(0.63 V, 100 C). The ratio at TT (0.7 V, 25 C) is reported beside it and does not decide the
result. Both corners use the same parasitics and the single SRAM view. You can run
``scripts/check_power_ratio.sh`` to report both ratios with a breakdown by group, unit and clock gate.

Clock-domain crossing
~~~~~~~~~~~~~~~~~~~~~

The APB block runs on ``pclk``. The counters and the control bits that they use
run on ``clk``. Three four-phase handshakes cross through ``vxu_sync``:

- Counter access. The APB side raises a request at the first edge of the
  access phase and holds the address and data stable while it is raised. The
  core answers each request once, with a done flag and an error flag. It
  performs the request only while no core reset notice is raised or pending,
  and answers with an error otherwise. The APB side completes the access with
  the answer, and raises no new request until it has seen the done flag drop.
  The request synchronizer and the answer flops take no core reset, so a
  request is answered while the core is in reset, and an answer given before a
  reset stands.
- Core reset notice. A core reset raises a notice that stays raised until the
  reset has ended and the APB side has acknowledged it. The APB side
  acknowledges only with no request outstanding, ends every access that has
  no request raised with an error while it sees the notice, and raises no
  request until the notice has dropped. A reset that meets a notice that is
  still returning sets a pending flag, which raises a new notice afterwards.
- Flush. An APB reset drops the request, which can still reach the core. The
  APB side then raises a flush, which the core answers once it sees the
  request low with its answer dropped, and no request is raised until the
  flush has returned.

The error and the completion of an access therefore come from one decision in
the core, and an access that ends with an error was never performed. Crossing
paths are bounded by ``set_max_delay`` of 1.0 ns with ``set_false_path -hold``.

Resets
------

Both resets are synchronous and active low. Only control registers take a
reset. ``rst_n`` is registered once before it fans out. The flops that drive
valid outputs clear while ``rst_n`` or its registered copy is low, and the flops
that drive ready outputs clear while ``rst_n`` is low and load their empty-state
value while only the copy is low. A reset of one cycle therefore clears every
valid output for two cycles and every queue once, and the ports accept again in
the first cycle after it. No bank is accessed while the registered copy is low.

Scan
----

Every flop is replaced by a scan flop (SDFHx1 to SDFHx3) after synthesis, and the
chains are stitched by location after global placement. Chains 0 to 15 run on
``clk`` and chain 16 on ``pclk``, so that no chain crosses a domain. No chain ends
on a synchronizer's first stage. The ICG test enable is ``scan_en``.

The ``clk`` flops are grouped by clock branch, the net that clocks them, which
is the output of one clock gate or the ungated root. Branches are taken from
west to east by the mean position of their flops, each as a serpentine over
columns of its own flops, and the sequence is cut into 16 chains of equal count.
A chain therefore crosses from one branch to another only where one branch
ends, and a flop's SI is launched on the same gated net as the flop itself
nearly everywhere. Chains that follow location alone crossed branches at most
links, which put about 7,500 hold misses on SI pins (run cts-1 in runs/).
Chain 16 follows the nearest neighbour from its scan input. The scan flop has
only an inverting output, so the value at ``scan_out`` is inverted once for
each flop in the chain.

========  ==========  =====
Chain     Clock       Flops
========  ==========  =====
0 to 9    ``clk``     627
10 to 15  ``clk``     626
16        ``pclk``    73
========  ==========  =====


Floorplan
---------

The macros form one row along the south edge, flush with the core edge. The row
holds four facing pairs, one per sub-block from west to east. In each pair the
way 0 macro is mirrored so that its pins face east, the way 1 macro faces west,
and the 20 um channel between them holds both banks' input selects and read
registers. Neighbouring pairs abut back to back, since those edges carry no
pins. A 2 um halo lies on the pin edges only. The macro clock pins are at the
top of the pin edge, next to the logic.

The row is 4 x (2 x 16.72 + 20) = 213.76 um long. The eight macros take
8 x 16.72 x 84 = 11,236 um2.

The core was sized at RTL freeze from the synthesized netlist after scan
replacement. With 8,302 um2 of standard cells, 46% utilization gives a core of
(8,302 + 11,236) / 0.46 = 42,474 um2. At an aspect of 1.7 that is 4,977 sites by
585 rows, or 268.76 um by 157.95 um, and ``frozen_core`` in the flow settings
keeps that outline while the design is closed. Each end strip beside the macro
row is (268.76 - 213.76) / 2 = 27.5 um wide, above the 20 um minimum, and the
logic band above the row is 73.95 um tall.

The end strips hold no rows beside the macro row. Cells below the band sit only
in the four channels, so every bus that runs east to west (fill and drain data,
load and eviction data, the crossbar inputs) runs in the band and drops into the
channels from there. Over the macros only M6 runs east to west, and in the first
routed run (route-1 in runs/) nets from the channels to cells in the east strip
were detoured over the band without buffers. The strips are routing corridors
for the pins beside the row. The band and channels give
19,875 + 5,376 = 25,251 um2 of rows, so the cells start at 33% of them.

The west edge carries 1,197 signal pins at 0.132 um. The east edge puts the load
and eviction data (642 pins) beside the band at 0.115 um, since their registers
sit at the east end of the band, and the 428 request pins below them at
0.196 um. M4, which carries these pins, has a track pitch of 0.048 um. The north
edge carries 120 pins on M5 over the middle 60% of its length.

The logic band above the row is arranged by data flow. The issue registers,
predication, ALU and scan network sit in the north of the west half, beside the
``iss_`` and ``wb_`` pins. The crossbar sits above the middle pairs and sends its
lanes west along the south of the band to the gather result queue at the west
end of the band, whose ``gwb_`` pins lie below it beside the macro row. The LSU
request buffers, the load and eviction return registers and the arbiter sit at
the east end, beside the ``lsu_`` pins. The APB block sits at the middle of the
north edge.

Power grid
----------

The block takes VDD and VSS on M9 straps, 1.6 um wide at a 20 um pitch, which
are also its supply pins. M8 straps of the same size run under them, and M7
straps 0.544 um wide, one under each M9 strap, carry the current between M8 and
M6, since both run east to west. M6 (0.288 um) and M5 (0.12 um) straps stand
5.4 um apart over the whole core, and the cell rails on M1 and M2 follow the
rows. Each macro has 110 M4 bars per supply running across its width, and the
three M5 straps that cross it drop vias onto every bar.

Static drop is limited to 3% per rail at TT, with the workload's power and
3 mW per macro added. The block is one flat level, so the limit is not shared
out further inside it. Run signoff-1 measured 1.29%, with current entering at
all 14 M9 pin shapes.

Timing budgets
--------------

SRAM read stage. The macro's access is 218 ps, or 240 ps with the 10% derate.
Data reaches the read register beside the bank, a few micrometres away, so the
stage has about 700 ps of slack.

Arbiter to macro. The banks capture their address at the end of the pass cycle.
The macro's setup is 50 ps (55 ps derated), and the clock uncertainty takes
30 ps, which leaves about 915 ps for the scheduler and the wire along the row.

Load and eviction data. The read registers beside the far banks are up to about
230 um from the east pins, so load and eviction data are registered again at
the east end. The 450 ps output budget then covers only a clock-to-output delay
and a short wire.

Logic depth. Synthesis maps for a delay target of 600 ps on each path between
registers. From the 1,000 ps cycle, the uncertainty takes 30 ps, 5% OCV about
50 ps, the flop's clock-to-output and setup about 90 ps at SS, and about 230 ps
is kept for wires, which cross up to 270 um of the block. ABC reaches 621 ps in
its own delay model, so it sizes for delay on every path. A target of 700 ps
let it downsize to 699 ps for 0.2% less cell area, which the wires cannot
afford.

Ports. West inputs arrive 400 ps and east inputs 500 ps into the cycle, so every
input is captured without logic ahead of its register, and the leaf clock gates
take the port's valid and a registered ready as their enable.

Model check of the array scheduler
----------------------------------

Two Murphi models check the ordering and replay rules at the smallest size at
which requests collide: two banks forming one way of two sub-blocks (so an
eviction needs both), two sets, two-element gathers and buffers of two entries.
``make model`` builds and runs both with rumur, and ``bash model/run.sh --bad``
runs each seeded fault, every one of which gives a counterexample.

================  ============================================================  =============
Model             Checks                                                        States
================  ============================================================  =============
Messages          data of every return, return order, no unexpected return,     1,733,256
                  no return after reset, oldest request can always proceed,
                  deadlock
Pipeline          one access per bank per cycle, no access while the            1,926,353
                  registered reset is low, data rule, load and eviction order,
                  gathers in order, no overflow, readys, bounded wait
================  ============================================================  =============

The models found one fault in the rules as first written. If only the output
valid flops of the return paths take ``rst_n``, and the flops behind them take
the registered copy, a reset of one cycle lets a load, eviction or gather return
through for a request that the reset dropped. Every valid output of the core
domain therefore clears while either ``rst_n`` or its copy is low, and the bench
has a directed one-cycle reset for each return path.

The models also settled these points, which the interface states:

- A request performed at the first reset edge still completes in the array.
- Blocking is decided on the state at the start of the cycle, so an element
  served in a pass still blocks younger requests to its bank in that cycle.
- A bank is read only when the pass serves an element on it, and the slot limit
  takes priority over a merge.
- Each port has its own ready, so a line replacement is ordered only by
  acceptance. The LSU must not offer the fill of a line before the eviction of
  its victim has been accepted.

The models leave out more than four requests held at once in the pipeline model
(three in the message model), two ways with four sub-blocks, the gather credit
and slot-limit stalls of ``lsu_gth_ready``, result back-pressure, the counters
and the crossbar. The return pipelines are checked only in a pipeline run with
at most two requests held.
