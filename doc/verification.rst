Verification
============

The testbench ``minke_vxu_tb`` drives every port of ``minke_vxu`` and checks
every core output in every clk cycle against a cycle-accurate reference model,
the class ``vxu_model`` in the package ``vxu_ref_pkg``. Both are written from the interface
specification alone. The model holds the result queue and its credits, the
five request buffers, the array with its per-bank ordering, the gather passes
with merges, conflicts and the ``GATHER_SLOTS`` limit, the load and eviction
return pipes and both counters. Given the inputs of a cycle, it gives the exact
value of every ready, valid and data output for the next cycle.

How the bench checks
--------------------

Inputs change 0.2 clk periods after a rising edge. Much of the test code runs
inside class methods, and Verilator 5.046 does not always wake the design's
logic for variables written there (a leaf clock gate then missed a request).
The bench therefore copies its input variables to the design's pins from
module code every 50 ps. Late in the cycle the bench
compares the outputs with the model, and then steps the model over the coming
edge. It also compares the outputs with their values early in the cycle, so an
input that reaches an output without a register is seen. Hold values are checked
too. ``wb_``, ``gwb_``, ``lsu_ld_rdata`` and ``lsu_ev_rdata`` must keep the
last result or return while their valid is low. Data from sub-blocks that were
never written is not compared.

``GATHER_SLOTS`` is read from the ``ID`` register at the start of every run, and
the model and the expected latencies follow it. ``apb_pclk`` runs at 10 ns and
starts 0.37 ns late, so its edges never meet those of ``clk``. On the APB side
the bench checks that ``apb_prdata`` is 0 in every pclk cycle except the one in
which a read completes without an error. It also checks that all three APB
outputs are 0 while ``apb_presetn`` is sampled low. Counters are compared with
the model only while no gather is in flight.

The model takes a request at the edge at which the block takes it. A wrong
ready is therefore reported once, and the checks of later data stay
meaningful. Every run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a
watchdog ends a run that hangs. ``+trace`` prints the ports in every cycle, and
``+max_errors=N`` (default 10) sets how many mismatches end a run.

Runs
----

=================================  ==================================================================
Plusargs                           Contents
=================================  ==================================================================
``+test=workload``                 One operation (scans included), one conflict-free eight-element
                                   gather, one load and one drain per cycle for 300 cycles. Then
                                   80 cycles with loads and drains only. Prints the figures below.
``+test=ops``                      Every code at every element size, signed and unsigned. Lengths
                                   0, N, N+1 and 63, masks all zero and all one. Directed results,
                                   the first operation after 40 idle cycles, withdrawn valids.
``+test=scan``                     Prefix and segmented scans over masks, lengths and element sizes.
                                   Directed scans with identities and ignored mask bits.
``+test=gather``                   Gathers beside a fill, drain, load and eviction on other banks.
                                   Back-to-back eight-element gathers, merges and repeated
                                   locations. Two and eight sets on one bank, conflicts on several
                                   banks. Elements behind older fills, drains and evictions,
                                   gathers with no element. Counters read after each group.
``+test=array``                    Write, overwrite and read back in every bank, the first request
                                   of each kind after 40 idle cycles, a line replacement in one
                                   cycle, every same-edge outcome, and load and eviction order
                                   and return times.
``+test=order``                    A load and an eviction offered every cycle behind eight-set
                                   gathers on one bank. Every request returns, in order. A
                                   waiting load blocks a younger fill to its bank.
``+test=backpressure``             ``wb_ready`` and ``gwb_ready`` held low past the queue depths,
                                   released, then toggled in several patterns.
``+test=core_reset``               Core resets alone, in mid-traffic, of 1 to 12 cycles, and an
                                   access on every port in the first cycle after each. APB
                                   accesses during and just after a core reset. Then two sweeps
                                   at ``clk`` 1 ns: a one-cycle reset stepped in 0.5 ns from 1.9 ns
                                   before the setup edge of a ``CONFLICTS`` write, and of a read,
                                   to past its completion, and resets of 1 to 9 cycles ending
                                   from 3.4 ns before to 8.6 ns after it. Each access is checked
                                   against the core reset rules for counter accesses. Then the
                                   window after R1: a one-cycle reset 13.2 ns after the setup edge
                                   of a ``MERGES`` read, resets of 1 to 12 cycles during a counter
                                   read, both resets released together, a core reset inside an APB
                                   reset and an APB reset that ends inside a core reset, each
                                   followed by reads that must be served from the first setup edge
                                   outside the window, in the fifth or sixth access cycle at
                                   ``clk`` 1 ns, and again at 8, 10, 25 and 40 ns. Last, at ``clk``
                                   25 and 40 ns, core resets of one or two cycles ending just after
                                   the setup edge of a ``CONFLICTS`` write that waits behind a read,
                                   which must end with an error and leave the counter at 0. Then
                                   APB resets that meet a core reset: a write cut by an APB reset
                                   across a one-cycle core reset and a write in the first cycle
                                   after a second APB reset, at ``clk`` 10 ns against ``apb_pclk``
                                   9.968 ns, where the counter must hold the second write exactly
                                   when it ended without an error. An APB reset at the second and
                                   third ``apb_pclk`` edges after an 11-cycle core reset, and APB
                                   resets from before core resets of 2 to 31 cycles until 0 to 8
                                   ``apb_pclk`` cycles after R1 (2, 5 and 9 cycles at 40 ns), each
                                   followed by an access in the first cycle after the APB reset
                                   that must be served when it starts outside the window.
``+test=apb_reset``                APB resets alone, with core traffic running, during ID reads,
                                   counter reads and counter writes. An access in the first cycle
                                   after each. Then a one-cycle APB reset at every pclk edge of a
                                   ``MERGES`` read, followed in the first cycle after it by a
                                   ``CONFLICTS`` read or write, with ``clk`` at 8, 10, 25 and 40 ns
                                   in 3 to 12 phases against pclk, each within the stated bound.
                                   At ``clk`` 1 ns, a one-edge APB reset with no access and one at
                                   each cycle of a cut counter read or write, and APB resets of 2
                                   to 17 edges, one right after another, with the bus idle or
                                   cutting a read, each followed by a ``CONFLICTS`` read set up in
                                   the first cycle after it, which must complete in its fifth or
                                   sixth access cycle. Then pairs of APB resets of one or two
                                   edges, 1 to 13 ``apb_pclk`` cycles apart, the first with the
                                   bus idle or cutting a ``MERGES`` read or a ``CONFLICTS``
                                   write, with the same check on the first access after the
                                   second, and a cut write that must land at most once and before
                                   that access. The length and pair trials run again at 40 ns.
                                   Last, each after its own power-up and before any counter
                                   access has been answered, one APB reset of 1 to 14 edges in
                                   four ``clk`` phases, or two of one or two edges 1 to 7
                                   ``apb_pclk`` cycles apart, followed in the first cycle after
                                   it by a ``CONFLICTS`` read or a ``MERGES`` write and read-back,
                                   with the same check at ``clk`` 1 ns.
``+test=apb``                      ID timing, errors for writes to ``ID`` and for unmapped offsets,
                                   counter writes and reads, back-to-back accesses, wrap at 2^32,
                                   and chained counter accesses with the core clock at 25 ns,
                                   slower than pclk.
``+test=random +seed=1``, ``2``    Random requests on every port with random readies, withdrawn
                                   valids and one short core reset. Counters checked at the end.
=================================  ==================================================================

The workload run prints these figures. Throughput counts accepted requests
over 300 cycles of full load. A latency runs from the edge that accepts a
request to the edge at which its result transfer completes. The power windows
are simulation times in ns, and the idle window starts 32 cycles after the
last operation or gather.

=====================================  ==========================================
Figure                                 Meaning
=====================================  ==========================================
``ops_per_cycle``                      Operations accepted per cycle
``gathers_per_cycle``                  Gathers accepted per cycle
``scan_latency_cycles``                Longest scan latency
``gather_latency_cycles``              Longest conflict-free gather latency
``full_start_ns``, ``full_end_ns``     Full-load window
``idle_start_ns``, ``idle_end_ns``     Idle window, 48 cycles long
=====================================  ==========================================

Design review cases
-------------------

=====================================================  ==========================================
Case                                                   Where it is tested
=====================================================  ==========================================
Conflict-free gather beside a fill, drain, load and    ``gather``: latency 5, or 6 below 8 slots
eviction on other banks                                for more elements than slots, all five
                                                       requests taken at one edge
Back-to-back eight-element gathers                     ``gather``: accepted every cycle at 8
                                                       slots, every other cycle below 8, each
                                                       with latency 5 or 6
Fill 0x1 then drain 0x2 reads 0x2                      ``array``: every bank, by load, gather
                                                       and eviction
Loads and evictions behind conflicting gathers         ``order``
First request of each kind after 40 idle cycles        ``array`` (all six ports), ``ops``
Line replacement in one cycle                          ``array``
Each reset alone in mid-traffic, access in the         ``core_reset``, ``apb_reset``
first cycle after it
Core reset during a counter read, reads just           ``core_reset``
after the reset
Loads and evictions behind a fill, with and            ``array``: order, data and return times
without a drain
Transfer at the first reset edge is dropped            ``core_reset``
Fill and load performed at the first reset edge        ``core_reset``: the fill completes, the
                                                       load returns nothing
One-cycle reset with results waiting                   ``core_reset``
One-cycle reset with a load, an eviction or a gather   ``core_reset``: the array model's
return in flight                                       counterexamples, each seen to fail on a
                                                       copy whose return valid takes only
                                                       ``rst_n``
Merges, conflicts and their counters                   ``gather``, ``apb``, every random run
=====================================================  ==========================================

Choices where the specification is not explicit
-----------------------------------------------

The bench takes these readings. Change the model if the specification is
later made explicit in another way.

- Outside the access phase only ``apb_prdata`` is checked, since APB leaves
  ``apb_pready`` and ``apb_pslverr`` free there.

Not checked
-----------

- The loss of a counter increment when a write falls in the same core cycle,
  because the bench cannot place an APB access on a given core edge.
- ``scan_out``, which the netlist drives from the stitched chains. The
  four-state check covers it on the RTL, and the scan shift check on the
  netlist.

Four-state check
----------------

``scripts/check_fourstate.sh`` simulates the RTL with Icarus Verilog, where every
register starts at x. Both resets are
held for 320 clk cycles, the power-up length of 30 ``apb_pclk`` cycles plus 8
``clk`` cycles with some margin, with every input at 0. The script then checks the
readies, valids, ``lsu_ld_rvalid``, ``lsu_ev_rvalid``, ``apb_pready``,
``apb_pslverr`` and ``scan_out``, both during reset and for 40 clk cycles after
release, and then during a ``CONFLICTS`` read, whose answer crosses both clock
domains and must complete within 40 pclk cycles. ``wb_pred_we`` is a result field, which the interface leaves undefined
before the first result, so it is not checked. The script exits non-zero on an unknown
output or on any tool error. ``scripts/check_fourstate.sh --bad`` applies a patch
from ``tests/cases`` to a copy of the RTL, which removes the reset
of ``apb_pready``. It exits 0 only when the check reports that output as
unknown.

Gate-level checks of the project
--------------------------------

Four scripts measure the targets that the sign-off command does not. Each reads
the final netlist or database by default, reports its progress, and fails when
it cannot run. Each also has a bad case that must fail.

==================================  =========================================  ==============================
Script                              What it checks                             Bad case
==================================  =========================================  ==============================
``scripts/check_scan_shift.sh``     flushes a pattern through all 17 chains    two SI connections swapped
                                    in Icarus, and checks each chain's         in chain 6
                                    length, polarity and flop order against
                                    the chain report of the flow
``scripts/check_power_ratio.sh``    runs the workload on the netlist, takes    every clock gate's SE tied
                                    the activity of the full-load and idle     to 1
                                    windows, holds idle standard-cell
                                    power at SS to 15% of full load, and
                                    reports TT and a breakdown by group,
                                    unit and clock gate beside it
``scripts/check_clock_tree.tcl``    insertion delay of ``clk`` at most         eight buffers in front of one
                                    400 ps and register spread at most         port register's clock pin,
                                    100 ps at SS, with FF, the macros          which must be named as the
                                    against their read registers and the       latest pin
                                    port registers against the mean of
                                    every register (judged by sign-off)
                                    reported beside them
``scripts/check_cells.tcl``         SLVT share at most 25% of the standard     every third cell swapped to
                                    cells, aspect 1.5 to 2, starting           SLVT
                                    utilization 46%
==================================  =========================================  ==============================

The power check cannot trace the testbench itself, because Verilator 5.046
stops with an internal error whenever tracing is on. The workload therefore runs
untraced and records every port change, and a small replay bench drives the
same netlist with tracing on. The replay's outputs must match the testbench's
in every cycle. Glitch power is left out, since the simulation has no delays.

The scan shift check probes every flop by name. Two flops listed in each
other's place would go unnoticed with a chance of about 2^-32, and a flop on
the wrong clock with about 2^-16.

Mutants
-------

``signoff run signoff/minke_vxu.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic. On the current RTL the bench catches all
30 and 19 of the 20. The survivor is in ``vxu_apb``, and no test that keeps to
the specification and to APB can see it: ``~apb_pready`` stuck at 1 in the
access decode. With ``apb_pready`` high the state machine takes its first
branch whatever the decode gives, and the capture of the reset count waits for
a new access. The only other reader, the load of the hold registers, needs a
request to be raised, which happens only when no request or cut request is
outstanding, so it reloads the completing access's own address and data, which
the core does not read before the next raise. Only an address that changes
while ``apb_pready`` is high would show it, which APB does not allow.

In a four-state simulation the core's flag that records the first step of its
reset count starts unknown, and the if statement that keeps the count then
takes the else branch and clears it. The four-state check therefore shows known
outputs after power-up, and in silicon either power-up value of the flag is
safe, because the count only has to change between a request and a later
reset.

Planted faults
--------------

Faults that the drawn mutants do not reach are kept as patches in
``tests/cases/``. The sign-off ``faults`` check applies each to a copy of the
project, where the named check must fail, and CI runs it beside the bench.

===========================  =============================================  ===========================
Patch                        Fault                                          Caught by
===========================  =============================================  ===========================
``apb_cut_widened.patch``    ``vxu_apb`` takes every APB reset cycle and    ``+test=apb_reset``, first
                             every unanswered request as a cut request      access after an APB reset
                                                                            that follows power-up
===========================  =============================================  ===========================

Running the bench locally
-------------------------

Build with Verilator from the project's root. Take the file list from the
design description and add the macro and clock-gate models::

    verilator --binary --timing --timescale 1ns/1ps -j 4 --top minke_vxu_tb \
      <design.json files> sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_L.v \
      tb/vxu_ref_pkg.sv tb/minke_vxu_tb.sv

Then run ``obj_dir/Vminke_vxu_tb +test=NAME +period_ns=1.0`` for each entry of
the table above.
