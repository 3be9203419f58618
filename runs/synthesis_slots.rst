Gather slot count from trial synthesis
======================================

The plan sets ``GATHER_SLOTS`` after the first synthesis, to bring the cell
count nearest 50,000. The RTL was synthesized at three settings with the
project's synthesis script (LVT cells, flops mapped to DFFHQN, before scan
replacement). Logic cells exclude buffers, ties and the eight macros.

=============  ===========  ===========  ================
GATHER_SLOTS   Logic cells  All cells    Cell area (um2)
=============  ===========  ===========  ================
8              60,076       64,472       19,188
6              60,234       64,321       19,094
4              57,766       61,676       18,836
=============  ===========  ===========  ================

The slot count moves the size far less than the plan expected. The crossbar
and the assembly steering shrink at fewer slots, but the slot compaction that
is needed below 8 slots adds back most of it at 6. Most of the cells are in the
result queues (8 and 7 entries of about 300 bits), the scan network and the
request buffers, which the specification fixes.

``GATHER_SLOTS`` is set to 4, the setting nearest 50,000 cells. An
eight-element gather then takes two passes. The workload run measures 0.5
gathers per cycle and a longest conflict-free gather latency of 6 cycles, both
at their limits, and one operation per cycle with a scan latency of 6.

The 8-slot count comes from the flow's first full run, and the 6- and 4-slot
counts from synthesis runs of the same script on copies of the RTL with the
top's default changed.
