Design review
=============

The plan was reviewed before design work started. Each case below was worked
through the plan as it stood and showed a fault, and the plan was changed for
each fault that held. Cases 1 to 10 come from the first reading and cases 11
to 15 from a second one. Cases 16 to 18 come from the reading of the floorplan
change that took the cells out of the end strips beside the macro row, split
the east pins and sized the clock gates. Cases 19 to 22 come from the reading
of the counter-access crossing with three handshakes, worked through a cycle
model of the plan with synchronizers that resolve on their second or third
edge, and their fixes and cases 23 and 24 from the reading of its
replacement, with random simulations of ``vxu_apb`` in which a synchronizer
resolves to either value when its input changes near an edge. Cases 25 and 26
come from the reading of that replacement at other clock ratios and with both
resets together, and case 27 from the same random simulations of its fix.

Bench runs are named by their plusargs. In run signoff-2 every bench run
passed on the RTL, and on the routed netlist of route-2 from an all-ones start
and from three random starts. ``make model`` runs the Murphi models outside CI
and has no run record. The plan gives their state counts. The last column
gives the result and says plainly where a covering check is missing, weaker
than the case needs, or failing.

.. list-table::
   :header-rows: 1
   :widths: 3 22 7 22 24 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - The array did one operation a cycle in acceptance order, so a
       conflict-free gather accepted with a fill, drain, load and eviction on
       other banks reached the banks four cycles late (latency 9, bound 6).
     - high
     - The array is scheduled per bank. A request waits only for older
       requests on its own banks.
     - ``test=gather`` (same-edge gather beside four requests on other banks,
       latency 5, or 6 at 4 slots for more than four elements), ``make model``
     - Passes.
   * - 2
     - Below 8 slots a gather accepted the cycle after an eight-element
       gather waited for its second pass and took 7 cycles.
     - high
     - Below 8 slots ``lsu_gth_ready`` is low for the cycle after a gather with
       more elements than slots. The spare stage is not used at 8 slots.
     - ``test=gather`` (back-to-back eight-element gathers), sign-off setup at
       the macro inputs (run place-4 estimated +32.1 ps at 4 slots)
     - The bench passes. Timing fails on the routed layout: in run signoff-2
       four arbiter-to-macro endpoints miss setup at SS, worst -15.8 ps at
       ``addr_in`` of bank 4 (an estimate, through the SRAM's typical view).
       Open, with the rest of the setup misses.
   * - 3
     - The kit's SRAM model ORs write data into the word, so a fill of 0x1 and
       a drain of 0x2 read back 0x3.
     - high
     - Every simulation uses the project's own model of ``fakeram_256x128``,
       which replaces the word, and the sign-off configuration names it.
     - ``test=array`` (fill 0x1, then drain 0x2, read back by load, gather and
       eviction in every bank)
     - Passes. The sign-off configuration and the scan shift and power checks
       all read the project's model.
   * - 4
     - Loads and evictions had no ready, so loads arriving during a long
       conflicting gather overflowed any buffer.
     - high
     - ``lsu_ld_ready`` and ``lsu_ev_ready`` come from registers, and the
       interface gives every buffer depth.
     - ``test=order`` (a load and an eviction every cycle behind eight-set
       gathers, every accepted request returned)
     - Passes.
   * - 5
     - A root gate enabled by a registered busy flag opened one edge late, so
       the first operation after idle read stale operands.
     - high
     - Root gates take the OR of the valid flops of their stages and of the
       stage feeding them, and every port request register is leaf-gated by
       its valid and ready.
     - ``test=array`` (first operation, gather, fill, drain, load and eviction
       after 40 idle cycles), ``test=ops`` (first operation after 40 idle
       cycles)
     - Passes.
   * - 6
     - With the same-edge order fill, drain, eviction, a line replacement put
       the new data into the eviction and the victim's drain overwrote the new
       line.
     - medium
     - The same-edge order is drain, eviction, fill, load, gather.
     - ``test=array`` (drain, eviction and first fill of a line replacement at
       one edge), ``make model`` (a fill ahead of its edge's drain is one of
       its seeded faults)
     - Passes.
   * - 7
     - Registering ``rst_n`` kept the readys high for two edges after reset
       was asserted and delayed the first accept after it.
     - medium
     - The ready and valid flops take ``rst_n`` directly. A transfer at the
       first edge with ``rst_n`` low is dropped.
     - ``test=core_reset`` (transfers at the first reset edge, every port
       accepting in the first cycle after resets of 1 to 12 cycles),
       ``test=apb_reset``
     - Passes.
   * - 8
     - An APB access waiting on the core hung for as long as the core stayed
       in reset.
     - medium
     - The core answers a request also while in reset, with an error, and
       the APB side ends an access that has no request raised with
       ``apb_pslverr`` while it sees the core reset notice.
     - ``test=core_reset`` (core reset during a counter read, reads just
       after it)
     - Passes.
   * - 9
     - With 20 um end strips there was no room for the platform's 10 um halo
       between the macro pairs.
     - medium
     - Backs of neighbouring macros abut, and a 2 um halo lies on pin edges
       only.
     - Floorplan check in CI (orientation, abutment of each pair, 2 um halo on
       the pin edges), the routes of run route-2, sign-off routing and DRC
     - Passes. Route-2 routed globally with no overflow and no congestion
       rounds, and in detail with no violations, which replaces the placed
       estimate of run place-4 (313 overflows in 301 gcells). The DRC of run
       signoff-2 ran on 96 of 476 windows and did not judge 51,154 markers in
       17 rules that stock blocks also break.
   * - 10
     - Load and eviction data went from the far banks' read registers straight
       to the east pins and missed the 450 ps output budget.
     - medium
     - Load and eviction data are registered again at the east end.
     - Sign-off output timing of ``lsu_ld_rdata`` and ``lsu_ev_rdata``
       (run place-4 estimated +375.6 ps)
     - Passes. Run signoff-2 gives +288.4 ps on ``lsu_ld_rdata`` and
       +266.8 ps on ``lsu_ev_rdata`` at SS, on extracted parasitics.
   * - 11
     - Two loads performed out of order, or together, returned on one data bus
       with no tag, so one was lost or given to the wrong load.
     - high
     - Each port is served from its buffer's oldest entry, one a cycle, and a
       waiting entry blocks younger requests to its banks, so loads and
       evictions are each performed and returned in acceptance order.
     - ``test=array`` (fill and load to bank 0, then a load to bank 1, with and
       without a drain, and the same for evictions), ``make model``
     - Passes.
   * - 12
     - A gate whose enable was only the OR of valid flops never opened in
       reset, so pointers that powered up non-zero were never reset.
     - high
     - Every gate that clocks flops with a reset also takes the registered
       core reset into its enable.
     - Sign-off ``gatesim`` (every bench run on the routed netlist from all
       ones and from three random starting states), four-state check in CI
       (every register of the RTL starts unknown)
     - Passes. Run signoff-2 ran ``gatesim`` on the route-2 netlist, 48 runs.
   * - 13
     - A fill accepted at the first reset edge was still written to the array.
     - medium
     - No bank is accessed while the registered core reset is low.
     - ``test=core_reset`` (fill at the first reset edge, load after reset)
     - Passes.
   * - 14
     - Idle power was planned for a silent block, though scalar code keeps
       sending loads and drains.
     - medium
     - Crossbar and eviction selects stay at zero unless a gather or eviction
       uses them, and the idle window of the workload keeps a load and a drain
       every cycle.
     - ``test=workload`` idle window, ``scripts/check_power_ratio.sh``
     - Fails. Run signoff-2 measures 21.6% of full load at SS against 15%
       (19.0% at TT). The crossbar draws 0.002 mW of the 7.748 mW idle power
       at SS, and the rest comes mostly from the loads and drains, the clock
       trunk and leakage. Open in sign-off.
   * - 15
     - A one-cycle core reset let a queued result out after reset and left
       ``iss_ready`` at a stale value.
     - medium
     - Valid flops clear while ``rst_n`` or its registered copy is low, and
       ready flops load their empty-state value while only the copy is low.
     - ``test=core_reset`` (one-cycle reset with results queued)
     - Passes.
   * - 16
     - With the end strips empty beside the row, the five ``lsu_*_ready``
       outputs placed among the request pins were driven from the band down
       an 84 um corridor, about 160 ps at SS, which passes the 450 ps output
       budget only with a clock latency below 335 ps.
     - medium
     - The ready pins sit with the load and eviction data on the part of the
       east edge beside the band.
     - Floorplan check in CI (pin sides), sign-off port budgets at SS
     - Weaker than stated. The floorplan check only requires every ``lsu_``
       pin on the east edge on M4, so it would also pass with the ready pins
       beside the macro row. The pin table of route-2 puts them at y = 159.6
       to 160.0 um, beside the band, and in run signoff-2 they keep +278.3 ps
       or more at SS. No check fails if they move.
   * - 17
     - The plan did not say when the clock gates are sized. Sized after the
       tree was balanced, an ICGx4 would reach its registers up to 155 ps
       earlier than the ICGx1 it replaced, and the macro delay chains would
       be tuned to a stale register mean.
     - low
     - Every gate is sized to ICGx4 before the tree builder runs, and the
       macro chains are tuned after it.
     - Clock tree stage log and the own clock-tree check
     - Weaker than stated. The stage log of run cts-2 shows all 59 gates
       sized to ICGx4 before the tree is built and the macro chains tuned
       after it (1 to 5 buffers a macro), but no check fails if the order
       changes. The own clock-tree check reports each macro against its
       bank's read registers without a limit. On route-2 the macros arrive
       0.5 to 68.7 ps before the mean of their read registers at SS (run
       signoff-2).
   * - 18
     - The plan gave no power grid or IR budget, though the limit of 3% per
       rail counts 3 mW for each macro, which draws it through its own M4
       supply bars.
     - medium
     - The plan gives the grid (layers, widths, pitches, the macro
       connections) and the static IR limit of 3% per rail at TT.
     - Sign-off ``grid`` and ``ir`` with 3 mW per macro
     - Passes. Run signoff-2 measures 0.99% on ``VDD`` and 1.15% on ``VSS``
       at TT. The analysis feeds each rail at all 14 M9 straps as ideal
       sources, which reads low.
   * - 19
     - An APB reset that overlaps a core reset, or outlasts it, holds back the
       acknowledgement of the core reset notice, so the first counter access
       after the APB reset ends with an error although the plan served it
       normally. Both resets released together at power-up do the same.
     - high
     - The notice and its acknowledgement are gone. The core counts its
       resets, the count crosses to the APB side also during an APB reset,
       and each access carries the count that it found in its first access
       cycle. The core performs a request only if no core reset has ended
       since.
     - ``test=core_reset``: both resets released together, a core reset
       inside an APB reset, and an APB reset that ends inside a core reset,
       each followed by reads that must be served from the first setup edge
       outside the window
     - Passes on the RTL. No layout of this RTL has been signed off.
   * - 20
     - The crossing's handshake flops take no reset, so that the news of a
       core reset keeps crossing during an APB reset, and at power-up they
       would stay unknown in a four-state simulation.
     - medium
     - When both resets have been seen together for 20 ``apb_pclk`` cycles,
       the APB side sets its handshake state idle, and before its first step
       after power-up the core clears its reset count. The interface requires
       both resets low together for at least 30 ``apb_pclk`` cycles plus 8
       ``clk`` cycles at power-up, and a ``clk`` period of at most 4
       ``apb_pclk`` periods, within which a cut request has been answered and
       dropped before those 20 cycles end.
     - Four-state check, which holds both resets for 320 ``clk`` cycles and
       then reads ``CONFLICTS``
     - Passes on the RTL. The check does not run the shortest allowed reset.
   * - 21
     - A core reset count that is cleared whenever both resets are seen
       together for long can return to a value that an access has already
       taken: the core leaves reset and steps its count, the access takes it,
       and a second core reset that begins before the core sees the end of
       the APB reset clears the count, which its end steps to the same value.
       The access is then performed although it was in progress during the
       second reset.
     - medium
     - The count is cleared only before its first step after power-up, so it
       changes only by steps afterwards. In a four-state simulation the flag
       that records the first step starts unknown and the clear still
       happens. In silicon either power-up value is safe.
     - Four-state check, and random simulations of ``vxu_apb`` alone with APB
       resets of up to 60 cycles during core resets (run crossing-2)
     - Passes there. The random simulations are kept outside the repository,
       and no bench run places a second core reset at the end of a long
       overlap.
   * - 22
     - At 1.0 GHz a counter access completes in the sixth access cycle when a
       synchronizer resolves on its third edge, not always in the fifth.
     - low
     - The interface says the fifth or the sixth.
     - ``test=apb`` prints the access cycles of a counter read
     - Printed, not checked against the fifth or sixth cycle.
   * - 23
     - With the notice design, a second core reset that begins while the
       acknowledgement of the first is on its way had its notice cleared by
       that acknowledgement, so a write in progress during the second reset
       was performed. A one-cycle second reset at rated clocks shows it.
     - high
     - The notice is replaced by the reset count of case 19, which steps at
       the end of every core reset, so each reset is counted.
     - ``test=core_reset`` (resets of 1 to 12 cycles during a counter read)
     - Weaker than the case needs. No bench run places a second reset in
       the flight time of the first one's news.
   * - 24
     - With two APB resets close together at a slow ``clk``, the APB side took
       the flush echo of the first as that of the second, raised the next
       request while the cut one was still crossing, and the next access
       completed with the cut access's answer.
     - high
     - The core reports the flush level that it sees and, separately, that it
       was idle while it saw the flush high, and neither report takes a reset.
       The APB side drops a flush only after the core has reported it high,
       raises one only after the core has reported it low, and takes as proof
       only the echo of a flush raised after the last cut.
     - ``test=apb_reset`` (APB resets of 1 to 17 cycles, cut accesses at
       ``clk`` 8 to 40 ns), and random simulations of ``vxu_apb`` alone with
       APB resets every 15 ``apb_pclk`` cycles at ``clk`` 1 to 40 ns (run
       crossing-2)
     - Passes. The random simulations are kept outside the repository.
   * - 25
     - At ``clk`` 10 ns the flush echo was forced low during a core reset and
       rose again with a flush level that the APB side had already dropped,
       while the next request was still in the request synchronizer. The APB
       side took it as the echo of the flush after a second APB reset, the
       next write completed with the cut write's error answer, and its own
       request was then performed.
     - high
     - As in case 24, the echoes take no reset, and a cut request is waited
       out before the next request is raised.
     - ``test=core_reset`` (a write cut by an APB reset across a one-cycle
       core reset, then a write in the first cycle after a second APB reset,
       ``clk`` 10 ns, checked against a read 15 ``apb_pclk`` cycles later)
     - Passes on the RTL of this change.
   * - 26
     - An APB reset that met a core reset or the cycles after it made the
       first counter access after it end with an error, and a second APB reset
       soon after the first made it complete in its seventh access cycle, at
       1.0 GHz. The interface had excused both.
     - high
     - No reset count is distrusted after an APB reset, and the core clears
       its count only at power-up (cases 20 and 21). A
       request cut by an APB reset is gone once its answer has been seen to
       rise and fall, which at 1.0 GHz happens within two ``apb_pclk``
       cycles, so the flush is needed only at slower clocks. An APB reset that
       cuts no request waits for nothing.
     - ``test=core_reset`` (an APB reset at the second and third edges after
       an 11-cycle core reset, and APB resets from before core resets of 2 to
       31 cycles until 0 to 8 ``apb_pclk`` cycles after R1) and
       ``test=apb_reset`` (two APB resets 1 to 13 ``apb_pclk`` cycles apart)
     - Passes on the RTL of this change.
   * - 27
     - A flush that was dropped before the core had seen it could still be in
       the core's synchronizer when the next flush was raised, so the core's
       echo of the old flush was taken as that of the new one. At ``clk``
       40 ns with APB resets every 15 ``apb_pclk`` cycles an access was
       performed twice.
     - high
     - A flush is dropped only after the core has reported seeing it high
       (case 24).
     - Random simulations of ``vxu_apb`` alone (run crossing-2)
     - Passes there. Kept outside the repository. The bench does not reach
       it.

