Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and who were given only the requirements and the plan. Each worked concrete
cases through it, and each fault below was shown with a failing case. A second
reading of the plan added cases 11 to 15. The floorplan change that took the
cells out of the end strips beside the macro row, split the east pins and
sized the clock gates had a reading of its own, which added cases 16 to 18. The plan was changed for each fault
that held, and the last column names the bench run or placed-run report that
covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The array did one operation a cycle in acceptance order, so a
       conflict-free gather accepted with a fill, drain, load and eviction on
       other banks reached the banks four cycles late (latency 9, bound 6).
     - high
     - The array is scheduled per bank. A request waits only for older
       requests on its own banks.
     - ``test=gather`` (same-edge gather beside four requests on other banks,
       latency 5, or 6 at 4 slots for more than four elements), ``make model``
   * - 2
     - Below 8 slots a gather accepted the cycle after an eight-element
       gather waited for its second pass and took 7 cycles.
     - high
     - Below 8 slots ``lsu_gth_ready`` is low for the cycle after a gather with
       more elements than slots. The spare stage is not used at 8 slots.
     - ``test=gather`` (back-to-back eight-element gathers), placed timing
       report of the arbiter-to-macro paths (run place-4: +32 ps at 4 slots)
   * - 3
     - The kit's SRAM model ORs write data into the word, so a fill of 0x1 and
       a drain of 0x2 read back 0x3.
     - high
     - Every simulation uses the project's own model of ``fakeram_256x128``,
       which replaces the word, and the sign-off configuration names it.
     - ``test=array`` (write, overwrite and read in every bank)
   * - 4
     - Loads and evictions had no ready, so loads arriving during a long
       conflicting gather overflowed any buffer.
     - high
     - ``lsu_ld_ready`` and ``lsu_ev_ready`` come from registers, and the
       interface gives every buffer depth.
     - ``test=order`` (a load and an eviction every cycle behind eight-set
       gathers)
   * - 5
     - A root gate enabled by a registered busy flag opened one edge late, so
       the first operation after idle read stale operands.
     - high
     - Root gates take the OR of the valid flops of their stages and of the
       stage feeding them, and every port request register is leaf-gated by
       its valid and ready.
     - ``test=array`` (first operation, gather, fill, drain, load and eviction
       after 40 idle cycles), ``test=ops``
   * - 6
     - With the same-edge order fill, drain, eviction, a line replacement put
       the new data into the eviction and the victim's drain overwrote the new
       line.
     - medium
     - The same-edge order is drain, eviction, fill, load, gather.
     - ``test=array`` (line replacement in one cycle), ``make model``
   * - 7
     - Registering ``rst_n`` kept the readys high for two edges after reset
       was asserted and delayed the first accept after it.
     - medium
     - The ready and valid flops take ``rst_n`` directly. A transfer at the
       first edge with ``rst_n`` low is dropped.
     - ``test=core_reset``, ``test=apb_reset``
   * - 8
     - An APB access waiting on the core hung for as long as the core stayed
       in reset.
     - medium
     - The APB side ends the access with ``apb_pslverr`` once it sees the
       core unavailable, and the core's acknowledge is held low in reset.
     - ``test=core_reset`` (core reset during a counter read, reads just
       after it)
   * - 9
     - With 20 um end strips there was no room for the platform's 10 um halo
       between the macro pairs.
     - medium
     - Backs of neighbouring macros abut, and a 2 um halo lies on pin edges
       only.
     - floorplan check in CI, placed congestion estimate (run place-4: 313
       overflows in 301 gcells, not yet routed)
   * - 10
     - Load and eviction data went from the far banks' read registers straight
       to the east pins and missed the 450 ps output budget.
     - medium
     - Load and eviction data are registered again at the east end.
     - placed timing report of ``lsu_ld_rdata`` and ``lsu_ev_rdata`` (run
       place-4: +376 ps)
   * - 11
     - Two loads performed out of order, or together, returned on one data bus
       with no tag, so one was lost or given to the wrong load.
     - high
     - Each port is served from its buffer's oldest entry, one a cycle, and a
       waiting entry blocks younger requests to its banks, so loads and
       evictions are each performed and returned in acceptance order.
     - ``test=array`` (fill and load to bank 0, then a load to bank 1, with and
       without a drain, and the same for evictions), ``make model``
   * - 12
     - A gate whose enable was only the OR of valid flops never opened in
       reset, so pointers that powered up non-zero were never reset.
     - high
     - Every gate that clocks flops with a reset also takes the registered
       core reset into its enable.
     - gate-level simulation from random starts (signoff ``gatesim``), not
       run yet because no final netlist exists
   * - 13
     - A fill accepted at the first reset edge was still written to the array.
     - medium
     - No bank is accessed while the registered core reset is low.
     - ``test=core_reset`` (fill at the first reset edge, load after reset)
   * - 14
     - Idle power was planned for a silent block, though scalar code keeps
       sending loads and drains.
     - medium
     - Crossbar and eviction selects stay at zero unless a gather or eviction
       uses them, and the idle window of the workload keeps a load and a drain
       every cycle.
     - ``test=workload`` idle window, idle-to-full-load power script
   * - 15
     - A one-cycle core reset let a queued result out after reset and left
       ``iss_ready`` at a stale value.
     - medium
     - Valid flops clear while ``rst_n`` or its registered copy is low, and
       ready flops load their empty-state value while only the copy is low.
     - ``test=core_reset`` (one-cycle reset with results queued)
   * - 16
     - With the end strips empty beside the row, the five ``lsu_*_ready``
       outputs placed among the request pins were driven from the band down
       an 84 um corridor, about 160 ps at SS, which passes the 450 ps output
       budget only with a clock latency below 335 ps.
     - medium
     - The ready pins sit with the load and eviction data on the part of the
       east edge beside the band.
     - floorplan check in CI (pin sides), sign-off port budgets at SS
   * - 17
     - The plan did not say when the clock gates are sized. Sized after the
       tree was balanced, an ICGx4 would reach its registers up to 155 ps
       earlier than the ICGx1 it replaced, and the macro delay chains would
       be tuned to a stale register mean.
     - low
     - Every gate is sized to ICGx4 before the tree builder runs, and the
       macro chains are tuned after it.
     - clock tree stage log and the own clock-tree check
   * - 18
     - The plan gave no power grid or IR budget, though the limit of 3% per
       rail counts 3 mW for each macro, which draws it through its own M4
       supply bars.
     - medium
     - The plan gives the grid (layers, widths, pitches, the macro
       connections) and the static IR limit of 3% per rail at TT.
     - sign-off ``grid`` and ``ir`` with 3 mW per macro
