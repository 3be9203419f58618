# Minke-VXU runs

Every run of the flow that decided something. Slack is in ps at the SS
corner in `func` mode, with placement parasitics and ideal clocks unless the
stage says otherwise. Hold is the worst hold slack of the same session.
Overflow is the global-route estimate after ten rounds. Area is the design
area that OpenROAD reports, macros included.

| Run | RTL commit | Stage reached | WNS | TNS (ns) | Hold | Overflow | DRC | Area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|
| place-1 | first RTL, 8 slots | detailed placement | -249.5 | -85.7 | +11.7 | not read | not routed | 21,958 | [placement.rst](placement.rst) |
| place-2 | first RTL, 8 slots, final flow scripts | detailed placement | -253.2 | -81.0 | +11.6 | 6,886 in 4,408 gcells | not routed | not read | [placement.rst](placement.rst) |
| place-3 | b6617db, 4 slots, scan stages split | detailed placement | -210.6 | -82.2 | +11.8 | not read | not routed | 20,678 | [placement.rst](placement.rst) |
| place-4 | 333d39c, 4 slots, paths shortened | detailed placement | +28.1 | 0.0 | +19.9 | 313 in 301 gcells | not routed | 20,521 | [placement.rst](placement.rst) |

Trial synthesis at each slot setting is recorded in
[synthesis_slots.rst](synthesis_slots.rst).
