Minke-VXU interface
===================

Minke-VXU executes predicated 256-bit integer vector operations and prefix
scans for the issue stage, and it holds the core's 32 KB two-way L1 data array,
from which it serves gathers, loads, evictions, fills and store-buffer drains
for the load-store unit (LSU). This document gives everything that can be seen
at the ports and registers. A testbench can be written from it alone.

Clocks and resets
-----------------

========================  ==========  ===========================================
Port                      Clock       Description
========================  ==========  ===========================================
``clk``                   core        1.0 GHz in functional mode
``rst_n``                 ``clk``     Core reset, active low, synchronous
``apb_pclk``              APB         100 MHz, asynchronous to ``clk``
``apb_presetn``           ``pclk``    APB reset, active low, synchronous
``scan_en``               both        Scan shift enable, 0 in functional mode
``scan_in[16:0]``         both        Scan chain inputs (chain 16 on ``apb_pclk``)
``scan_out[16:0]``        both        Scan chain outputs, 0 in the RTL
========================  ==========  ===========================================

Every port other than the APB ports and chain 16 of the scan ports belongs to
``clk``. All transfers use the usual valid/ready rules: a transfer completes at
a rising edge of its clock at which both valid and ready are high. A valid
output, once high, stays high with its data stable until the transfer
completes. The block does not require a valid input to stay high until it is
accepted. Every ready and valid output comes from a register, and no input
reaches an output without passing through a register.

In the tables below, edge A is the edge at which a request is accepted.

Issue and result ports (west edge)
----------------------------------

=====================  =====  ===================================================
Port                   Dir    Description
=====================  =====  ===================================================
``iss_valid``          in     Operation offered
``iss_ready``          out    Operation can be accepted
``iss_op[4:0]``        in     Operation code
``iss_esize[1:0]``     in     Element size: 0 is 8-bit, 1 is 16-bit, 2 and 3 are 32-bit
``iss_signed``         in     Signed compare, minimum and maximum
``iss_tag[7:0]``       in     Returned with the result
``iss_src_a[255:0]``   in     First operand
``iss_src_b[255:0]``   in     Second operand
``iss_mask[31:0]``     in     One bit per byte
``iss_vl[5:0]``        in     Vector length in elements
``wb_valid``           out    Result offered
``wb_ready``           in     Result can be taken
``wb_tag[7:0]``        out    Tag of the operation
``wb_data[255:0]``     out    Result data
``wb_be[31:0]``        out    Byte write enables
``wb_pred[31:0]``      out    Compare result, one bit per byte
``wb_pred_we``         out    Write the compare result to the predicate file
=====================  =====  ===================================================

Elements and predication
~~~~~~~~~~~~~~~~~~~~~~~~

An element of B bytes (B = 1, 2 or 4) occupies bytes B x i to B x i + B - 1,
so there are N = 32 / B elements. All arithmetic is two's complement and wraps.
The effective length is n = min(``iss_vl``, N). Element i is *active* when the
mask bit of its lowest byte (``iss_mask[B*i]``) is set and i < n. The other mask
bits of an element are ignored.

Operations
~~~~~~~~~~

=====  ===============  ==============================================================
Code   Name             Result for element i
=====  ===============  ==============================================================
0      ``ADD``          a + b
1      ``SUB``          a - b
2      ``MIN``          smaller of a and b, signed or unsigned
3      ``MAX``          larger of a and b, signed or unsigned
4      ``AND``          a & b
5      ``OR``           a | b
6      ``XOR``          a ^ b
7      ``SEL``          a where the mask bit is set, else b
8      ``CMPEQ``        a == b, to ``wb_pred``
9      ``CMPLT``        a < b, signed or unsigned, to ``wb_pred``
10     ``CMPLE``        a <= b, signed or unsigned, to ``wb_pred``
11     ``SCAN_ADD``     inclusive prefix sum of a over elements 0 to i
12     ``SCAN_MIN``     inclusive prefix minimum of a, signed or unsigned
13     ``SCAN_MAX``     inclusive prefix maximum of a, signed or unsigned
14     ``SEG_ADD``      inclusive prefix sum of a from the start of i's segment
15     ``SEG_MIN``      the same with minimum
16     ``SEG_MAX``      the same with maximum
17-31  reserved         nothing is written
=====  ===============  ==============================================================

``iss_signed`` selects signed comparison for ``MIN``, ``MAX``, ``CMPLT``,
``CMPLE`` and the scan minimum and maximum, and is ignored otherwise. Scans use
only ``iss_src_a``.

Which elements are written depends on the class of the operation:

=====================  =================================  ===============================
Class                  Mask meaning                       Elements written
=====================  =================================  ===============================
``ADD`` to ``XOR``     predicate                          active elements
``SEL``                chooses a (1) or b (0)             every element i < n
compares               predicate                          none (``wb_pred`` instead)
prefix scans           predicate                          active elements
segmented scans        segment starts                     every element i < n
reserved codes         none                               none
=====================  =================================  ===============================

In a prefix scan an inactive element contributes the identity of the operation:
0 for the sum, the largest value for the minimum (0x7f..f signed, all ones
unsigned) and the smallest value for the maximum (0x80..0 signed, 0 unsigned).
So element i of the result is the sum, minimum or maximum of the active
elements 0 to i.

In a segmented scan element i starts a segment when i = 0 or its mask bit is
set. Element i of the result combines elements s to i, where s is the highest
segment start that is not above i. Elements at or above n take no part.

For a compare, all B bits of ``wb_pred`` that belong to element i are set when
the element is active and the comparison holds, and are 0 otherwise.

Result fields
~~~~~~~~~~~~~

Each accepted operation gives exactly one result transfer, in issue order, with
the operation's tag.

================  ===============================================================
Field             Value
================  ===============================================================
``wb_be``         All B bits of every written element set, every other bit 0
``wb_data``       The result in the bytes of written elements, 0 in every other byte
``wb_pred``       Compare result as above, 0 for every other operation
``wb_pred_we``    1 for ``CMPEQ``, ``CMPLT`` and ``CMPLE``, else 0
================  ===============================================================

While ``wb_valid`` is low, ``wb_tag``, ``wb_data``, ``wb_be``, ``wb_pred`` and
``wb_pred_we`` hold the values of the last result, and have no defined value
before the first result after a core reset.

Latency and credits
~~~~~~~~~~~~~~~~~~~

The execution latency is fixed at 6 cycles: an operation accepted at edge A is
offered with ``wb_valid`` high in the cycle after edge A + 5, so with
``wb_ready`` high its transfer completes at edge A + 6. When ``wb_ready`` is
low, results wait in a result queue of 8 entries and leave in order. A
waiting result is offered in the cycle after the previous result is taken.

``iss_ready`` is high in the cycle after an edge exactly when fewer than 8
operations are outstanding after that edge. An operation is outstanding from
the edge that accepts it to the edge at which its result transfer completes.
With ``wb_ready`` held high, one operation can be accepted every cycle.

Gather port (east edge) and gather results (west edge)
------------------------------------------------------

===========================  =====  ====================================================
Port                         Dir    Description
===========================  =====  ====================================================
``lsu_gth_valid``            in     Gather offered
``lsu_gth_ready``            out    Gather can be accepted
``lsu_gth_tag[7:0]``         in     Returned with the result
``lsu_gth_elem_valid[7:0]``  in     Element e is requested
``lsu_gth_way[7:0]``         in     Way of element e in bit e
``lsu_gth_set[63:0]``        in     Set of element e in bits 8e+7 to 8e
``lsu_gth_sub[15:0]``        in     Sub-block of element e in bits 2e+1 to 2e
``lsu_gth_word[15:0]``       in     32-bit word of element e within its sub-block
``gwb_valid``                out    Gather result offered
``gwb_ready``                in     Gather result can be taken
``gwb_tag[7:0]``             out    Tag of the gather
``gwb_data[255:0]``          out    Element e in bits 32e+31 to 32e
``gwb_be[31:0]``             out    Bits 4e+3 to 4e equal ``lsu_gth_elem_valid[e]``
===========================  =====  ====================================================

Element e reads word w = ``lsu_gth_word[2e+1:2e]`` (bits 32w+31 to 32w) of the
sub-block that bank b = 4 x way + sub holds at its set. The data of an element
that is not requested is 0. Tag lookup stays in the LSU, which sends resolved
locations.

Passes, merges and conflicts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Gathers are served one at a time, in acceptance order. A gather is served in
passes, one pass a cycle, starting in the cycle after it is accepted or after
the previous gather's last pass, whichever is later. In each pass every bank
that the gather still needs, and that no older request needs (see `Array
ordering`_), reads the set of the lowest-numbered element that is still
waiting on that bank. Every waiting element on that bank with that set is
served by that read, which is a *merge*. Elements on the same bank with another
set wait for a later pass, which is a *bank conflict*. A pass serves at most
``GATHER_SLOTS`` elements, lowest-numbered first. ``GATHER_SLOTS`` is a design
parameter from 4 to 8, which the ``ID`` register gives. At 8 the limit never
binds. A gather with no requested element takes one pass that serves nothing.

Two elements with the same location both receive the word. Two elements in
the same sub-block and set with different words are merged, each receiving its
own word.

Latency and credits
~~~~~~~~~~~~~~~~~~~

Let edge P be the edge that ends a gather's last pass. The result is offered in
the cycle after edge P + 3 and, with ``gwb_ready`` high, its transfer completes
at edge P + 4. A conflict-free gather that no older request delays has P = A + 1
and a latency of 5 cycles. Each further pass adds one cycle. Results wait in a
gather result queue of 7 entries and leave in acceptance order. A waiting
result is offered in the cycle after the previous result is taken.

A gather holds its entry in the gather request buffer until the edge that ends
its last pass. ``lsu_gth_ready`` is high in the cycle after an edge exactly
when, after that edge, the gather request buffer (2 entries) has a free entry and fewer than 7
gathers are outstanding. A gather is outstanding from the edge that accepts it
to the edge at which its result transfer completes. When ``GATHER_SLOTS`` is
below 8, ``lsu_gth_ready`` is also low for the cycle after an edge that accepts
a gather with more requested elements than ``GATHER_SLOTS``.

While ``gwb_valid`` is low the ``gwb_`` outputs hold the values of the last
result. Like the ``wb_`` outputs, they have no defined value after a core reset
until the next result.

Line ports (east edge)
----------------------

=========================  =====  ======================================================
Port                       Dir    Description
=========================  =====  ======================================================
``lsu_fill_valid``         in     Line fill of one sub-block offered
``lsu_fill_ready``         out    Fill can be accepted
``lsu_fill_way``           in     Way
``lsu_fill_set[7:0]``      in     Set
``lsu_fill_sub[1:0]``      in     Sub-block
``lsu_fill_data[127:0]``   in     Data written to the whole sub-block
``lsu_drn_*``              both   The same fields for a store-buffer drain
``lsu_ld_valid``           in     Load of one sub-block offered
``lsu_ld_ready``           out    Load can be accepted
``lsu_ld_way``             in     Way
``lsu_ld_set[7:0]``        in     Set
``lsu_ld_sub[1:0]``        in     Sub-block
``lsu_ld_rvalid``          out    Load data returned, for one cycle
``lsu_ld_rdata[127:0]``    out    Load data
``lsu_ev_valid``           in     Eviction read of one line offered
``lsu_ev_ready``           out    Eviction can be accepted
``lsu_ev_way``             in     Way
``lsu_ev_set[7:0]``        in     Set
``lsu_ev_rvalid``          out    Eviction data returned, for one cycle
``lsu_ev_rdata[511:0]``    out    Sub-block k in bits 128k+127 to 128k
=========================  =====  ======================================================

Fills and drains write a whole sub-block, since the macros have no write mask.
Each of the five request ports (gather, fill, drain, load, eviction) has its own
request buffer of 2 entries. Except for the gather port, whose rule is given
above, a port's ready is high in the cycle after an edge exactly when its
buffer holds fewer than 2 requests after that edge.

A request is *performed* at the edge at which the banks it uses capture their
address. With no older request on its banks, a fill, drain, load or eviction
accepted at edge A is performed at edge A + 1. A load or eviction performed at
edge P returns its data with ``lsu_ld_rvalid`` or ``lsu_ev_rvalid`` high for the
one cycle after edge P + 2, so an undelayed load returns 3 cycles after it is
accepted. The return ports have no ready and no tag: loads are performed one at
a time in acceptance order and return in that order, and so are evictions.
``lsu_ld_rdata`` and ``lsu_ev_rdata`` hold their last values while their valid
is low, and have no defined value after a core reset until the next return.

Array ordering
--------------

The array is eight single-port banks of 256 sets of 128 bits. Bank b = 4 x way
+ sub-block holds sub-block b mod 4 of way b / 4. A fill, drain or load uses one
bank, an eviction the four banks of its way, and a gather pass the banks of the
elements that it serves.

Requests are ordered by acceptance. Requests accepted at the same edge are
ordered drain, eviction, fill, load, gather. In every cycle, the oldest request
of each port's buffer is performed if no older request in any buffer needs one
of its banks. A request that is still waiting in a buffer, even behind another
of its own port, blocks every younger request to its banks. Requests to other
banks go ahead. A bank is therefore used by at most one request a cycle, and a
read returns the data of every write accepted before it and of none accepted
after it.

Each port has its own ready, so requests on different ports are ordered only
by the edges that accept them. In a line replacement the LSU must not offer the
fill of a line before the eviction of its victim has been accepted, or the
eviction returns the new data.

An element of a gather that waits for an older request on its bank counts as a
bank conflict, as described under `Bank-conflict and merge counters`_.

Outcomes where requests meet on one bank or location:

==============================================  ===============================================
Case                                            Outcome
==============================================  ===============================================
Drain and fill to one location, same edge       The fill's data remains
Two writes to one location, different edges     The later one's data remains
Eviction and fill to one line, same edge        The eviction returns the old line
Drain and eviction to one line, same edge       The eviction returns the drained data
Fill or drain and load, same edge, one place    The load returns the written data
Write and gather element, same edge, one place  The element returns the written data
Load or gather, then a write to it, later edge  The read returns the data from before the write
Loads to different banks                        Performed in acceptance order, one a cycle
Gather elements on one bank and set             One read (merge)
Gather elements on one bank, different sets     One pass each, lowest element's set first
==============================================  ===============================================

APB registers (north edge)
--------------------------

========================  =====  ===============================================
Port                      Dir    Description
========================  =====  ===============================================
``apb_psel``              in     Select
``apb_penable``           in     Access phase
``apb_pwrite``            in     Write
``apb_paddr[11:0]``       in     Byte address
``apb_pwdata[31:0]``      in     Write data
``apb_prdata[31:0]``      out    Read data
``apb_pready``            out    Access completes
``apb_pslverr``           out    Access failed
========================  =====  ===============================================

===========  =============  ======  ======  ============================================
Offset       Name           Access  Domain  Contents
===========  =============  ======  ======  ============================================
0x000        ``ID``         RO      pclk    0x4D56 in bits 31 to 16, 0x01 in 15 to 8,
                                            ``GATHER_SLOTS`` in 7 to 0
0x010        ``CONFLICTS``  RW      clk     Bank-conflict counter, 32 bits
0x014        ``MERGES``     RW      clk     Merge counter, 32 bits
===========  =============  ======  ======  ============================================

Accesses follow the APB protocol with wait states. ``apb_pready``,
``apb_prdata`` and ``apb_pslverr`` come from registers. An access to ``ID`` or
to an unmapped address completes in the second cycle of its access phase. A read
of ``ID`` returns its value with ``apb_pslverr`` low. A write to ``ID``, and any
access to an offset not in the table, completes with ``apb_pslverr`` high and
changes nothing. ``apb_prdata`` is 0 except in the cycle in which a read
completes without an error.

An access to ``CONFLICTS`` or ``MERGES`` crosses into the core domain through a
four-phase request and acknowledge handshake, with the address and data held
stable while they cross, and ``apb_pready`` stays low until it completes. With
``clk`` at 1.0 GHz it completes in the fifth cycle of its access phase, or in
the sixth when a synchronizer resolves late. At any clock ratio allowed in
`Resets`_, and with no reset, it completes within 7 ``apb_pclk`` cycles plus
8 ``clk`` cycles from the start of its access phase. A write loads the counter with
``apb_pwdata``. A read returns the counter's value at the core edge at which the
access is performed. When a write and a counter increment fall in the same core
cycle, the write wins and that cycle's increment is lost.

Bank-conflict and merge counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both counters wrap at 2^32 and clear on core reset. In every gather pass:

- ``MERGES`` increases by the number of elements served in the pass less the
  number of bank reads the pass makes.
- ``CONFLICTS`` increases by the number of the gather's waiting elements that
  the pass leaves unserved because their bank reads another set in this pass or
  because an older request needs their bank. Elements that wait only because of
  the ``GATHER_SLOTS`` limit are not counted.

An element that waits several passes counts once in each. Below 8 slots, an
element on a bank that reads another set counts as a conflict even when the
slot limit would also have held it back, and when the slot limit holds back the
lowest waiting element of a bank, the bank is not read and its other waiting
elements with another set count as conflicts. A pass that ends at edge P adds
to the counters at edge P + 1.

Resets
------

Each reset can be asserted alone, at any time, for any number of cycles. At
power-up both resets must be low together, with both clocks running, for at
least 30 ``apb_pclk`` cycles plus 8 ``clk`` cycles, so that the handshake
between the two domains starts from known values.

The counter accesses cross between the clocks correctly when the ``clk``
period is at most 4 ``apb_pclk`` periods (``clk`` at 25 MHz or faster against
``apb_pclk`` at 100 MHz). Every rule and time in this section and in `APB registers (north
edge)`_ holds in that range.

Core reset
~~~~~~~~~~

Let edge R0 be the first edge at which ``rst_n`` is sampled low and edge R1 the
first edge after it at which ``rst_n`` is sampled high.

- A request on any core port that completes its handshake at R0 is dropped: it
  is never performed and never answered. A result or return that was offered in
  the cycle before R0 and taken at R0 counts as delivered.
- In every cycle after R0 up to edge R1, every ready and valid output of the
  core domain is low (``iss_ready``, ``wb_valid``, ``gwb_valid``,
  ``lsu_*_ready``, ``lsu_ld_rvalid``, ``lsu_ev_rvalid``).
- Every operation, gather and request in flight is dropped, and both counters
  clear. The data array keeps its contents: no bank is written or read after
  edge R0 until edge R1, and a request dropped at R0 never reaches a bank. A
  request that was performed at R0 itself completes in the array, but its data
  is not returned.
- In the cycle after R1 every ready output is high, so a transfer can complete
  at edge R1 + 1. A reset of one cycle (R1 = R0 + 1) behaves the same way.

While the core is in reset the APB side keeps running, and an access to ``ID``
is not affected. In the rules for ``CONFLICTS`` and ``MERGES`` below, an access
starts at the ``apb_pclk`` edge that samples its setup phase.

- An access that is in progress at any time from R0 to R1, or that starts in
  that time, completes with ``apb_pslverr`` high and ``apb_prdata`` 0, and a
  write then has no effect. The access completes even while the core stays in
  reset.
- The exception is an access that the core performed at edge R0 + 1 or
  earlier, whose answer can reach the APB side before the news of the reset.
  It completes without an error. A read returns the value from before the
  reset, and a written value is cleared by the reset.
- After R1, an access can still complete with an error while the news of the
  reset crosses. When the ``clk`` period is at most half the ``apb_pclk``
  period, as at 1.0 GHz against 100 MHz, an access that starts more than 3
  ``apb_pclk`` cycles after R1 is served normally, whatever access was in
  progress during the reset. At any other ratio the window is 3 ``apb_pclk``
  cycles plus 1 ``clk`` cycle. The window counts from R1 of the last core
  reset alone, also after several resets in a row and whether or not an APB
  reset meets the core reset or the cycles after it.
- A counter access is told apart from the core resets that it meets by a
  6-bit count of them, so at most 63 core resets may end between the start
  of one counter access and its completion.
- An access that completes with an error was never performed, so it leaves the
  counter unchanged.

APB reset
~~~~~~~~~

While ``apb_presetn`` is sampled low, ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are 0, and an access in progress is abandoned. ``apb_psel`` must
be low while ``apb_presetn`` is low. The core keeps running, and the counters
keep their values and keep counting. A write to a counter that the APB reset
interrupts may or may not take effect, and it takes effect at most once and
before the next counter access is performed. An access whose setup phase is in
the first cycle after the reset ends is served normally. A counter access then
waits until the core has finished its part of the interrupted access. With
``clk`` at 1.0 GHz it still completes in the fifth or sixth cycle of its
access phase, also after APB resets close together and also when the APB
reset meets a core reset. At any ratio it completes within 13 ``apb_pclk``
cycles plus 16 ``clk`` cycles from the edge that samples its setup phase. The
window after a core reset (see `Core reset`_) applies as well.

Scan
----

``scan_en`` must be 0 in functional operation. With ``scan_en`` high, both
clocks run at 100 MHz and the 17 chains shift from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 15 are clocked by ``clk`` and chain 16 by
``apb_pclk``. Chains are stitched after placement, so their lengths are given
in the plan.
