# Minke-VXU runs

Every run of the flow that decided something. Slack is in ps at the SS
corner in `func` mode, with placement parasitics and ideal clocks unless the
stage says otherwise. Hold is the worst hold slack of the same session.
Overflow is the global-route estimate after ten rounds up to place-4, and the
global route itself from route-1 on. Area is the design area that OpenROAD
reports, macros included. From signoff-1 on the figures are sign-off's, with
extracted parasitics.

| Run | RTL commit | Stage reached | WNS | TNS (ns) | Hold | Overflow | DRC | Area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|
| place-1 | first RTL, 8 slots | detailed placement | -249.5 | -85.7 | +11.7 | not read | not routed | 21,958 | [placement.rst](placement.rst) |
| place-2 | first RTL, 8 slots, final flow scripts | detailed placement | -253.2 | -81.0 | +11.6 | 6,886 in 4,408 gcells | not routed | not read | [placement.rst](placement.rst) |
| place-3 | b6617db, 4 slots, scan stages split | detailed placement | -210.6 | -82.2 | +11.8 | not read | not routed | 20,678 | [placement.rst](placement.rst) |
| place-4 | 333d39c, 4 slots, paths shortened | detailed placement | +28.1 | 0.0 | +19.9 | 313 in 301 gcells | not routed | 20,521 | [placement.rst](placement.rst) |
| cts-1 | d3e0350, scan stitched, tree with delay-matched macro clocks | clock tree and repair | +0.25 | 0.0 | -29.7 | not read | not routed | 21,615 | [clock_tree.rst](clock_tree.rst) |
| route-1 | d3e0350, route of cts-1 | detailed route and GDS | -651 (global-route parasitics) | -153.3 | -215.6 | 0 after 50 rounds | 0 | 21,615 | [routing.rst](routing.rst) |
| signoff-1 | d3e0350, final database of route-1 | whole sign-off run | -780 (extracted, SS) | -216.3 | -262.2 | 0 | 0 | 21,440 cells and macros | [signoff.rst](signoff.rst) |
| eco-1 | d3e0350, timing ECO on signoff-1 | stopped in incremental global route | -85.7 (estimate) | -1.5 | +10.0 (estimate) | not finished | not routed | +2.3% | [eco.rst](eco.rst) |
| synth-delay | d3e0350, ABC delay target 600 ps | synthesis | same netlist as before | | | | | 18,573 (cells) | [synthesis_delay.rst](synthesis_delay.rst) |
| place-5 | d3e0350, corridor floorplan, outline frozen | detailed placement | -9.6 | -0.016 | +19.7 | not read | not routed | 20,044 | [placement.rst](placement.rst) |
| cts-2 | d3e0350, ICGx4 gates, scan chains by clock branch | clock tree and repair | +0.21 | 0.0 | +10.0 | not read | not routed | not read | [clock_tree.rst](clock_tree.rst) |
| power-2 | d3e0350, database of cts-2 | idle power, SS and TT | | | | | | | [idle_power.rst](idle_power.rst) |
| route-2 | d3e0350, route of cts-2 with repair rounds | detailed route (7_route) | -1.9 (global-route parasitics) | -0.002 | -38.8 | 0 in every round | 0 router violations | 21,140 | [routing.rst](routing.rst) |
| signoff-2 | d3e0350, final database of route-2 | whole sign-off run, partial at this record | -42.7 (extracted, SS) | -0.443 | -31.1 (FF) | 0 | 0 router violations | 21,140 | [signoff.rst](signoff.rst) |
| power-3 | d3e0350 and a copy with split age gates, databases of signoff-2 and of a new clock tree | idle power traced to cells, SS and TT | | | | | | | [idle_power.rst](idle_power.rst) |
| model-1 | 3a5c992, array scheduler models | `make model`, 5 runs and 15 seeded faults | | | | | | | [model.rst](model.rst) |
| eco-2 | d3e0350, ECO on route-2 | stopped in the ECO's detailed route | +0.54 (estimate) | | +10.0 (estimate) | | DRT-1231 stop | | [eco.rst](eco.rst) |
| release-1 | 091f579 (RTL d3e0350), `make signoff` from a clean checkout | views and own checks; sign-off command did not run | -24.7 (9_final, own session, extracted) | -0.090 | -3.5 (slow corner) | 0 in every round | 294 router violations after the ECO | 21,199 | [release.rst](release.rst) |
| signoff-3 | 091f579, final database of release-1 | whole sign-off run | -24.7 (extracted, SS) | -0.090 | passes at SS, TT and FF | 0 | routing and sampled DRC pass; 294 router violations unseen | 21,199 | [signoff.rst](signoff.rst) |
| reroute-1 | copy of release-1's 9_eco | router violations' nets routed again | | | | | 294 to 0 | | [eco.rst](eco.rst) |
| place-6 | df4d36b (RTL d3e0350), partial blockage over the channels | detailed placement | not read | | | | not routed | | [placement.rst](placement.rst) |
| route-3 | df4d36b (RTL d3e0350), route of place-6 | final stage (8_final) | -74.2 (extracted, flow session) | -2.266 | -9.7 | 0 in every round | 0 router violations | 21,045 | [routing.rst](routing.rst) |
| eco-3 | 0b85baf, first ECO round on release-1's 8_final | stopped in the ECO's detailed route | +20.4 (estimate) | | +10.0 (estimate) | | 804 router violations, unchanged by rerouting | | [eco.rst](eco.rst) |
| eco-4 | 5bd8482, first ECO round on release-1's 8_final; its placed database routed in fresh sessions | ECO routed and extracted | -439.6 (extracted, flow session) | -15.333 | +2.4 | | 804 in the ECO session; 0 in the second fresh session | | [eco.rst](eco.rst) |
| cts-3 | 5bd8482 with leaf clusters of at most 20 um, release-1's placement | detailed route, stopped at 5 violations | +0.10 (7_repair, global-route parasitics) | 0 | -54.5 | 0 in every round | 5, unchanged for 25 passes | | [clock_tree.rst](clock_tree.rst) |
| eco-5 | fa88239 with copies of clock leaf buffers that reach across the macro row, on release-1's 8_final | ECO route, stopped after its third attempt | +0.35 (estimate) | | +4.3 (estimate) | | three DRT-1231 stops, no clean route | | [eco.rst](eco.rst) |
| release-2 | 01bb43b (RTL d3e0350), `make signoff` from a clean checkout, release 1.0 | whole sign-off run and own checks | -24.7 (extracted, SS) | -0.090 | +2.6 at SS, +9.8 at TT, +3.8 at FF | 0 in every round | 0 after the route and after the ECO | 21,199 | [release.rst](release.rst) |
| cts-4 | 01bb43b with leaf drivers moved to their registers and copied per region, release-2's placement | clock tree and repair, then a global route at TT for figures | +0.16 (6_cts, placement) | | +10.0 (2,243 and 60 hold buffers in its two forms) | | not routed | | [clock_tree.rst](clock_tree.rst) |
| eco-6 | e4c599f with nets split at their slow sinks, release-2's 8_final | first ECO round routed and extracted, then stopped | -168.4 (extracted, flow session) | -3.002 | -47.8 | | 0 after the ECO route | | [eco.rst](eco.rst) |
| eco-8 | c34b7e8's clock split in one ECO round, release-2's 8_final | partial sign-off (parasitics, slack, clocks, electrical) | -21.5 (extracted, SS) | -0.068 | +1.9 at SS, -1.3 at TT, -3.3 at FF | | 0 after the ECO route | 21,201 | [eco.rst](eco.rst) |
| eco-7 | c34b7e8, two ECO rounds, release-2's 8_final | partial sign-off (parasitics, slack, clocks, electrical) | -26.4 (extracted, SS) | -0.073 | +14.7 at SS, +14.4 at TT, +4.5 at FF | | 0 after both ECO routes | 21,214 | [eco.rst](eco.rst) |
| eco-9 | 3dc08fa, second ECO round on eco-7's first | partial sign-off (parasitics, slack, clocks, electrical) | -21.3 (extracted, SS) | -0.070 | +4.7 | | 0 after the ECO route | 21,214 | [eco.rst](eco.rst) |
| eco-10 | margin, flavour swaps and the skipped clock nets, second round on eco-7's first | stopped in its first ECO route attempt | +20.1 (ECO estimate) | | +4.6 (ECO estimate) | | not routed | | [eco.rst](eco.rst) |
| eco-11 | margin, flavour swaps, clock clusters, both rounds on release-2's `8_final` | partial sign-off (parasitics, slack, clocks, electrical) | -10.0 (extracted, SS) | -0.034 | -0.85 (FF) | | 0 after both ECO routes | 21,204 | [eco.rst](eco.rst) |
| eco-12 | eco-11's script with data repeaters, first round | stopped in its first ECO route attempt | -55.5 (ECO estimate) | | -21.8 (ECO estimate) | | not routed | | [eco.rst](eco.rst) |
| eco-13 | eco-12's script with buffer copies, first round | stopped in its second ECO route attempt | -55.5 (ECO estimate) | | -36.8 (ECO estimate) | | 10,157 after two passes of the first attempt | | [eco.rst](eco.rst) |
| eco-14 | margin and flavour swaps, second round on eco-7's first | partial sign-off (parasitics, slack) | -20.5 (extracted, SS) | -0.052 | +2.8 (FF) | | 0 after the ECO route | 21,217 | [eco.rst](eco.rst) |
| eco-15 | extraction read again between setup passes, buffer copies for far clock clusters, drivers of slow nets sized up; both rounds on release-2's `8_final` | whole sign-off run and own checks | +5.1 (extracted, SS) | 0 | +12.4 at SS, +9.9 at TT, -3.4 at FF | | 0 after both ECO routes | 21,215 | [eco.rst](eco.rst) |
| eco-16 | eco-15's second round without pin swaps, up to six setup passes, on eco-15's `9_split` | ECO routed; no finish stage or sign-off, database lost | +10.4 (ECO estimate on the extraction read again) | | | | 0 after the ECO route | | [eco.rst](eco.rst) |
| eco-17 | a third ECO round with timing repair only, on eco-15's `9_eco` | ECO routed; no finish stage or sign-off, database lost | +10.7 (ECO estimate on the extraction read again) | | | | 0 after the ECO route | | [eco.rst](eco.rst) |
| rebuild-1 | 6a09857 (RTL d3e0350), clean checkout to `8_final` on a replaced machine | final stage (8_final) | -53.5 (extracted, flow session) | -0.441 | -23.6 | 0 in every round | 0 router violations | 21,149 | [eco.rst](eco.rst) |
| eco-19 | constraints read after the extraction, no clock split in the second round, re-estimate after the driver swaps; both rounds on rebuild-1's `8_final` | whole sign-off run and own checks | +12.7 (extracted, SS) | 0 | +14.0 at SS, +13.4 at TT, +7.2 at FF | | 0 after both ECO routes | 21,216 | [eco.rst](eco.rst) |
| eco-18 | eco-19's changes with gate moves and per-cluster buffer copies in the first round | partial sign-off (parasitics, slack, clocks, electrical) | +11.2 (extracted, SS) | 0 | +9.2 at SS, +14.5 at TT, +4.8 at FF | | 0 after both ECO routes | not read | [eco.rst](eco.rst) |
| eco-20 | eco-18 with data repeaters on the nets left over the slew limit | stopped in its second ECO route attempt (memory) | -24.6 (ECO estimate on the extraction read again) | | | | 18 when stopped | | [eco.rst](eco.rst) |
| release-3 | 0d57bf0 (RTL d3e0350), `make signoff` from a clean checkout, eco-19's flow, release 1.1 | whole sign-off run and own checks | +12.7 (extracted, SS) | 0 | +14.0 at SS, +13.4 at TT, +7.2 at FF | 0 in every round | 0 after the route and after both ECO routes | 21,216 | [release.rst](release.rst) |
| eco-21 | gate moves where no register is early, buffer moves with their last cluster, copies for every cluster; first round on rebuild-1's `8_final` | second ECO round's route, stopped in its third attempt | -35.4 (ECO estimate on the extraction read again) | | | | not finished | | [eco.rst](eco.rst) |
| eco-22 | eco-21 with buffer moves only 20 um from every sink; first round on rebuild-1's `8_final` | first ECO round routed, clocks read on its extraction | not read | | | | 0 after the first ECO route | | [eco.rst](eco.rst) |
| release-4 | c1ce8b3 (eco-22's first round) on release-3's `8_final`, `make signoff` in a copy of release-3's checkout | whole sign-off run and own checks | -11.7 (extracted, SS) | -0.012 | +16.3 at SS, +12.7 at TT, +4.7 at FF | | 0 after both ECO routes | 21,225 | [release.rst](release.rst) |
| eco-23 | 2fbba71: eco-22's first round, broadcast buffers copied per channel in the second | partial sign-off (parasitics, slack, clocks, electrical) | +10.9 (extracted, SS) | 0 | +16.2 at SS, +12.7 at TT, +6.2 at FF | | 0 after both ECO routes | 21,229 | [eco.rst](eco.rst) |
| eco-24 | d9b5733: eco-23 with a repeater halfway along the modelled route of each net left over the slew limit, second round on eco-23's first | partial sign-off (parasitics, slack, clocks, electrical) | +10.9 (extracted, SS) | 0 | +16.0 at SS, +12.2 at TT, +5.3 at FF | | 0 after the second ECO route | 21,232 | [eco.rst](eco.rst) |
| eco-25 | 1ba7a0f: eco-24 with copies and repeaters from 20 ps under the slew limit, no swap to a weaker cell; second round on eco-23's first | partial sign-off (parasitics, slack, electrical) | -15.1 (extracted, SS) | -0.023 | +15.9 at SS, +13.4 at TT, +4.8 at FF | | 0 after the second ECO route | 21,253 | [eco.rst](eco.rst) |
| release-5 | 75ff0ab (RTL d3e0350), `make signoff` from a clean checkout, eco-23's flow, release 1.2 | whole sign-off run and own checks | +10.9 (extracted, SS) | 0 | +16.2 at SS, +12.7 at TT, +6.2 at FF | 0 in every round | 0 after the route and after both ECO routes | 21,229 | [release.rst](release.rst) |
| release-6 | 11de2e5 (new counter-access crossing), signed off at 4d17bdf; `make grt`, `make finish`, `make views` and `make signoff` from an empty `build/`, eco-24's flow, release 1.3 | whole sign-off run and own checks | +1.2 (extracted, SS) | 0 | +27.8 at SS, +16.8 at TT, +7.9 at FF | 0 in every round | 0 after the route and after both ECO routes | 21,128 cells and macros | [release.rst](release.rst) |
| crossing-1 | e3754aa, counter-access crossing with a reset count | RTL: sign-off bench, coverage, mutants, four-state check, simulations of `vxu_apb` alone | | | | | | | [crossing.rst](crossing.rst) |
| route-4 | e3754aa, ECO 9157599, reset-count crossing | global-route repair, stopped on overflow after round 3 | -166.6 (global-route parasitics, round 2) | -5.59 | -99.6 | 5,220 in 904 gcells at the west edge | not routed | not read | [routing.rst](routing.rst) |
| crossing-2 | 40e2f10, crossing that waits out a cut request by its answer, count cleared only before its first step | RTL: sign-off bench, coverage, mutants, four-state check, simulations of `vxu_apb` alone | | | | | | | [crossing.rst](crossing.rst) |
| route-5 | e3754aa, route-4's `6_cts`, constraints read on the first route | global-route repair, stopped in round 3 | -269.5 (global-route parasitics, round 2) | -4.50 | -120.3 | 0 | not routed | not read | [routing.rst](routing.rst) |
| route-6 | route-5 with one repair round and the final repair on the routes | `7_repair` | -31.2 (global-route parasitics) | -0.098 | -44.8 | 0 | not routed | not read | [routing.rst](routing.rst) |
| route-7 | 40e2f10, flow of 8ec6686, from an empty `build/` | global-route repair, stopped in round 3 | -254.6 (global-route parasitics, round 2) | not read | -184.4 | 0 | not routed | not read | [routing.rst](routing.rst) |
| route-8 | route-7's `6_cts` with no repair rounds, final repair on the routes | `7_repair`; detailed route refused by its 30 ps gate | -51.7 (global-route parasitics) | -1.04 | -78.6 | 0 | not routed | not read | [routing.rst](routing.rst) |
| route-9 | ab21f22, from an empty `build/`, no repair rounds | `7_repair`; outside the detailed-route gate | -259.3 (global-route parasitics) | -1.77 | -77.3 | 0 | not routed | 20,814 | [routing.rst](routing.rst) |
| route-10 | ab21f22, flow of e6ab0d7: repair of design rules and setup on the first global routes with incremental routing | `7_repair`, inside the detailed-route gate | -2.6 (global-route parasitics) | -0.004 | -77.3 | 0 | not routed at this stage | not read | [routing.rst](routing.rst) |
| release-7 | ab21f22, flow of e6ab0d7, `make signoff` from an empty `build/` | stopped in the second ECO round's route (773 violations after 17 passes, 3,276 after 18) | -62.1 (`8_final`, flow session, extracted) | -1.21 | -29.7 | 0 | 0 after detailed route and after the first ECO route | 21,010 | [release.rst](release.rst) |
| signoff-4 | release-7's `8_final`, before the ECO | whole sign-off run: FAIL on slack, clocks and record, electrical open | -62.1 (extracted, SS) | -1.21 | -64.1 (FF) | 0 | 0 | 9,645 (cells) | [release.rst](release.rst) |
| eco-26 | release-7's second ECO round, routed again from its placed database with a router report every two passes | stopped after 10 passes (1,302 violations), counts equal to release-7's | | | | | 941 of 1,453 after 8 passes in one 10 um square at the west pins | | [release.rst](release.rst) |
| eco-27 | release-7's second ECO round, every signal net routed again from its guides | stopped after 13 passes (840 violations, 693 of them in the same square) | | | | | 840 | | [release.rst](release.rst) |
| release-8 | ab21f22, flow of cbf0245 (hold margin of 4 ps in the second ECO round), `make signoff` on release-7's stages to `9_split` | whole `make signoff`: sign-off FAIL on stale pending rows and 18 slew pins, own checks fail on idle power and clock tree | +2.8 (extracted, SS) | 0 | +2.9 (FF) | 0 | 0 | 9,733 (cells) | [release.rst](release.rst) |

Trial synthesis at each slot setting is recorded in
[synthesis_slots.rst](synthesis_slots.rst). The congestion map of route-1 is
[route-1_congestion.png](route-1_congestion.png), and [layout.png](layout.png) is
release-8's routed layout.
The congestion map of route-2, from its repaired global route, is
[congestion.png](congestion.png), and that of route-10's `7_repair`, drawn by
`flow/congestion_map.tcl` and `scripts/draw_congestion.py`, is
[route-10_congestion.png](route-10_congestion.png).

[signoff.csv](signoff.csv) is written by `signoff run --record` and holds the
figures of release-8's sign-off, which later runs are compared with. It
records figures, not a pass: release-8 is not signed off.
