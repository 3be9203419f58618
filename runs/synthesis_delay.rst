Synthesis delay target
======================

The ABC script of ``flow/synth.tcl`` ran with ``-D 1000`` but had no ``{D}`` in
it, so no step of the mapping saw a delay target. The script now places
``{D}`` on ``map``, ``upsize`` and ``dnsize`` and ends with ``stime`` to log the
delay that ABC reached. Three syntheses of RTL commit d3e0350 were run (run
synth-delay), each in about 1.5 minutes:

==================  ===============  ==================  ============  ===============
ABC delay target    ABC delay (ps)   ABC area (units)    Logic cells   Cell area (um2)
==================  ===============  ==================  ============  ===============
none (before)       620.71           4,602.09            55,294        18,573.0
700 ps              699.33           4,590.94            55,294        18,561.8
600 ps (kept)       620.71           4,602.09            55,294        18,573.0
==================  ===============  ==================  ============  ===============

ABC's log of the 700 ps run::

    ABC: + map -B 0.9 -D 700
    ABC: Cannot meet the target required times (700.00). Continue anyway.
    ...
    ABC: ... Area = 4590.94 ( 93.9 %)   Delay = 699.33 ps

The mapper cannot meet either target before buffering, so it maps for delay
in every case. The target then only limits ``upsize`` and lets ``dnsize`` give
back area up to it. At 700 ps ABC gave up 79 ps on its worst path for 0.2% of
cell area. At 600 ps, below what ABC reaches, the netlist is the same file as
without a target, so placement and timing are unchanged by construction and no
placed comparison was run. The 600 ps target is derived in the plan's timing
budgets and is kept.
