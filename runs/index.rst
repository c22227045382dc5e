Runs
====

One row a run, newest last. Slack is at the slow corner (ss, 1.60 V, 100 C) with 5% OCV and the
specification's uncertainty; hold is at the fast corner (ff, -40 C, 1.95 V). Area is the standard-cell
area beside the eight SRAMs. A dash means that the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - synth_real3, stock mapping, 48 flows
     - f88ff74
     - synthesis
     - -13.935 (wire load)
     - -15,710.7
     - -
     - -
     - -
     - 0.852
     - *First synthesis and the flow count*; *Synthesis mapping for delay*
   * - variant_real_C, speed script without adder map, 40 flows
     - 0cd7eb0
     - synthesis
     - -5.741 (wire load)
     - -1,928.0
     - -
     - -
     - -
     - 0.786
     - *Synthesis mapping for delay*
   * - variant_real_B, delay mapping, 40 flows
     - 0cd7eb0
     - synthesis
     - -0.189 (wire load)
     - -1.6
     - -
     - -
     - -
     - 0.779
     - *Synthesis mapping for delay*
   * - flow B, delay mapping, 40 flows
     - ed6cf07
     - global placement, scan stitched
     - -
     - -
     - -
     - -
     - -
     - 0.779
     - *Placement of the full block*
   * - runA, gain trees and free scan_en, 40 flows
     - f06cec3
     - detailed placement
     - -2.889 (func)
     - -965.9
     - +0.048
     - -
     - -
     - 1.261
     - *Placed timing of the full block*
   * - runB, queue, picker, release and counter timing changes
     - 04e7d4a
     - detailed placement
     - -1.477 (func)
     - -24.9
     - +0.047
     - -
     - -
     - 1.260
     - *RTL changes for the placed timing*
   * - runB2, second stage-P round, density 0.50
     - 02a2a30
     - detailed placement
     - -0.063 (func)
     - -0.3
     - +0.047
     - -
     - -
     - 1.267
     - *Placed timing within the bound*
   * - runB2, own clock trees, setup and hold repair
     - 85473c9
     - clock trees, repaired
     - -0.014 (func)
     - -0.0
     - +0.019
     - -
     - -
     - -
     - *Clock trees and repair on the placed block*
   * - runB2, global routing probe, eight extra iterations
     - 85473c9
     - global routing with congestion
     - -2.034 (flow)
     - -1,564.9
     - -
     - 102,830
     - -
     - -
     - *Clock trees and repair on the placed block*

   * - run_c30, even spread at density 0.30
     - 0de044a + setting
     - detailed placement, routing probe
     - -1.144 (flow)
     - -296.0
     - -
     - 43,790 (probe)
     - -
     - -
     - *Placement for global routing*
   * - run_c35r, routability-driven at density 0.35
     - d276600
     - detailed placement, routing probe
     - -0.261 (flow)
     - -15.9
     - -
     - 17,105 (probe)
     - -
     - -
     - *Placement for global routing*
   * - run_c35r, first own tree, setup and hold repair
     - d276600
     - clock trees, repaired
     - -0.332 (flow)
     - -3.2
     - +0.050
     - -
     - -
     - -
     - *Clock trees with bounded loads*
   * - run_c35t, H-tree, setup and hold repair
     - 55aacc8 (first step)
     - clock trees, repaired
     - -0.705 (flow)
     - -163.4
     - +0.031
     - -
     - -
     - -
     - *Clock trees with bounded loads*
   * - run_c35g, run_c35r's trees, global routing with 15 extra iterations
     - d276600
     - global routing with congestion
     - -
     - -
     - -
     - 33,483
     - -
     - -
     - *Placement for global routing*
   * - run_c35s, run_c35r's placement before repair, legalized
     - d276600
     - detailed placement, routing probe
     - -
     - -
     - -
     - 4,250 (probe)
     - -
     - -
     - *Placement for global routing*
   * - run_c35x, router-estimated routability, before repair
     - d276600 + settings
     - detailed placement, routing probe
     - -3.666 (in repair, stopped)
     - -1,569.3
     - -
     - 66,684 (probe)
     - -
     - -
     - *Placement for global routing*
   * - run_c35i, repair buffers placed again
     - d276600 + scratch stage
     - global placement
     - -11.342 (flow)
     - -6,547.4
     - -
     - -
     - -
     - -
     - *Placement for global routing*
   * - run_base, run_c35r's flow again (0.5 ns slew limit)
     - e59b764
     - detailed placement
     - -0.261 (flow)
     - -15.9
     - -
     - -
     - -
     - -
     - *Slew limit and the repair after placement*
   * - run_rd, counters' read selection by flow (RTL change, not kept)
     - e59b764 + RTL change
     - global placement, stopped
     - -
     - -
     - -
     - 15,153 (placer's estimate, round 6)
     - -
     - -
     - *Slew limit and the repair after placement*
   * - run_s15, run_base's placement repaired at a 1.5 ns slew limit
     - e59b764 + constraints
     - detailed placement, routing probe
     - -0.147 (flow)
     - -0.6
     - -
     - 8,726 (probe)
     - -
     - 1.152
     - *Slew limit and the repair after placement*
   * - run_m1, the flow with the 1.5 ns slew limit
     - ad4502d
     - detailed placement
     - -0.321 (flow)
     - -2.4
     - -
     - -
     - -
     - 1.145
     - *Slew limit and the repair after placement*
   * - clock trees with gates in the leaf level, last stage balanced, on run_base's placement
     - 4aa73dd
     - clock trees (``cts_trim``)
     - -
     - -
     - -
     - -
     - -
     - -
     - *Clock trees with gates in the leaf level and a balanced last stage*
   * - run_m1, H-tree, setup and hold repair
     - 668251d
     - clock trees, repaired
     - -0.260 (flow)
     - -1.4
     - +0.051
     - -
     - -
     - -
     - *Global routing after the trees*
   * - run_m1, global routing with 25 extra iterations
     - a0fd374
     - global routing with congestion
     - -7.819 (global route parasitics)
     - -12,990.0
     - -
     - 30,888
     - -
     - -
     - *Global routing after the trees*
   * - m1clk, run_m1's placement with the reworked trees, setup and hold repair
     - c7ccd1c
     - clock trees, repaired
     - -0.010 (flow)
     - -0.0
     - +0.051
     - 20,744 (probe)
     - -
     - -
     - *Global routing after the trees*
   * - m1route, diodes on the global route (stopped in the antenna round's reroute)
     - 0ad5435, grt without repair
     - global routing
     - -
     - -
     - -
     - 20,690
     - -
     - -
     - *First routed pass*
   * - m1route, routed in three router iterations, filled, GDS
     - 84a0d47
     - GDS, whole sign-off run
     - -7.297 (sign-off, func, ss)
     - -7,196.0
     - -0.121 (sign-off, func, ff)
     - 20,690
     - 55,614 (router)
     - 1.159
     - *First routed pass*
   * - clean checkout, ``make signoff``: synthesis to GDS, the whole sign-off and our own checks
     - 1ada5cf
     - GDS, whole sign-off run
     - -4.894 (sign-off, func, ss)
     - -7,695
     - -0.402 (sign-off, shift, ss)
     - 20,896
     - 56,324 (router), 18,991 (deck)
     - 1.161
     - *Sign-off from a clean checkout*; *Global routing overflow by stage*
   * - clean checkout's databases probed with the global router after each stage
     - 1ada5cf
     - global routing probes
     - -
     - -
     - -
     - 2,839 / 8,479 / 19,151
     - -
     - -
     - *Global routing overflow by stage*
   * - placement with one site of padding, probed
     - 1ada5cf
     - global placement, probe
     - -
     - -
     - -
     - 39,309
     - -
     - -
     - *Global routing overflow by stage*
   * - clock gate clusters of 400 um, probed after the trees
     - 1ada5cf
     - clock trees, probe
     - -
     - -
     - -
     - 18,221
     - -
     - -
     - *Global routing overflow by stage*
   * - one clock gate per enable above leaf buffers, probed after the trees
     - 1ada5cf
     - clock trees, probe
     - -
     - -
     - -
     - 18,399
     - -
     - -
     - *Global routing overflow by stage*
   * - ctr, counters in two stages, shift-mode hold, scan port buffers
     - 414d6ca, flow 64266ac
     - global routing
     - -4.371 (global route parasitics)
     - -2,636.5
     - +0.050 (shift, placement)
     - 14,371
     - -
     - 0.819 (synthesis)
     - *Counters in two stages*
   * - ctr's global route, demand by net class (``scripts/net_demand.tcl``)
     - 414d6ca, flow 64266ac
     - global routing (database read, not rerun)
     - -
     - -
     - -
     - 14,371 (log), 14,325 (gcell grid)
     - -
     - -
     - *Global route demand by net class*
   * - syS, speed script for every unit
     - 4838615 (RTL 414d6ca)
     - detailed placement, global route probe
     - -2.623 (placement)
     - -4,116.7
     - -
     - 22,929 (placement probe; ctr 8,596)
     - -
     - -
     - *Mapping for area by unit*
   * - syM, speed script, pickers mapped for delay
     - 4838615 (RTL 414d6ca)
     - detailed placement
     - -1.083 (placement)
     - -1,045.1
     - -
     - -
     - -
     - -
     - *Mapping for area by unit*
   * - ctr's ``4_4_shift_hold`` with 229 detour buffers beside the SRAMs, global route probe
     - 4838615 (RTL 414d6ca)
     - global routing probe
     - -4.26 (global route parasitics)
     - -2,149.0
     - -
     - 17,379 (ctr 14,371)
     - -
     - -
     - *Global routes across the SRAMs*
   * - ctr's ``4_4_shift_hold``, CUGR probe
     - 4838615 (RTL 414d6ca)
     - global routing probe
     - -
     - -
     - -
     - 94,548 nets overflowing (CUGR's count)
     - -
     - -
     - *Global routes across the SRAMs*
   * - fpE, crossbar array on the east side
     - 4838615 with the array in three rows of two (RTL 414d6ca)
     - global routing
     - -3.840 (global route parasitics)
     - -5,614.6
     - -0.099 (clk_half, placement)
     - 78,136
     - -
     - 0.819 (synthesis)
     - *Crossbar array on the east side*
   * - nf32 and nf48, the frozen RTL synthesized at 32 and 48 flows
     - 5eba3d9 (RTL 414d6ca)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 97,184 and 128,566 cells
     - specification, *Corrected cell budget*
   * - r3, pins off the SRAM stretches and the class decode in the pickers
     - 4838615 with those changes (RTL 414d6ca with the class decode)
     - global routing
     - -5.374 (global route parasitics)
     - -3,269.7
     - -0.428 (clk_half, global route parasitics)
     - 12,044
     - -
     - 0.821 (synthesis)
     - *Pins off the SRAM stretches and the class decode in the pickers*
   * - r3d, as r3 at placement density 0.45
     - as r3
     - global routing
     - -4.229 (global route parasitics)
     - -2,604.3
     - -0.140 (clk_half, global route parasitics)
     - 35,314
     - -
     - 0.821 (synthesis)
     - *Pins off the SRAM stretches and the class decode in the pickers*

   * - r4, the flow and RTL of main with the register read's two core periods, placement from CI
     - 093ad4b (RTL 079206c)
     - global routing
     - -3.584 (global route parasitics)
     - -2,560.5
     - +0.327 (global route parasitics)
     - 19,531
     - -
     - 0.821 (synthesis)
     - *Global route of main, and how far one placement moves it*

   * - b8, review row C5 (word selects at the register owners), frozen die
     - 1c365a4 (flow of acb56f2)
     - global routing
     - -2.971 (global route parasitics)
     - -3,725.0
     - +0.171 (global route parasitics)
     - 16,249
     - -
     - 0.828 (synthesis)
     - *Register words selected at their owners, and area mapping by unit*
   * - c8, as b8 with the crossbar, TDM, AXI and counters mapped for area
     - 9be1071
     - global routing
     - -3.600 (global route parasitics)
     - -3,247.4
     - -0.067 (clk_half, global route parasitics)
     - 9,580
     - -
     - 0.821 (synthesis)
     - *Register words selected at their owners, and area mapping by unit*
   * - d8, as c8 with scan chains stitched in bands of 30 um
     - 9be1071 with the stitch change
     - global routing
     - -4.256 (global route parasitics)
     - -3,157.3
     - -0.139 (clk_half, global route parasitics)
     - 7,841
     - -
     - 0.821 (synthesis)
     - *Register words selected at their owners, and area mapping by unit*
   * - f4, as d8 with the routability iterations read from the global router (4 threads, stopped after the placement probe)
     - acf672d with a scratch change of ``flow/place.tcl``
     - detailed placement, global route probe
     - -6.307 (placement parasitics)
     - -1,317.9
     - +0.049
     - 78,745 (placement probe; d8: 3,754)
     - -
     - -
     - *Routability iterations driven by the global router*
   * - g8, review row C6 (the counter word select at each flow), 8 threads
     - a7c792e (withdrawn in 9fbec3f)
     - global routing
     - -3.382 (global route parasitics)
     - -2,165.2
     - -
     - 116,923 (placement probe 96,191)
     - -
     - -
     - *Counter word select at each flow, withdrawn*
   * - d8, routed and signed off (``make signoff`` in its scratch checkout, 8 threads)
     - acf672d (files as main's but for comments)
     - sign-off
     - -5.646 (sign-off, ss)
     - -4,029
     - -0.427 (tt), -0.317 (ff)
     - 7,841
     - 44,606 router violations; 15,549 markers of the kit's deck
     - 1.172
     - *Detailed route and sign-off of main, and the router's iterations*
   * - dr30, d8's global route with ``route_iterations`` 29 (8 threads, scratch setting)
     - acf672d with a scratch setting
     - detailed routing (running when last recorded)
     - -
     - -
     - -
     - 7,841
     - see the record
     - 1.172
     - *Detailed route and sign-off of main, and the router's iterations*
   * - t28, d8's floorplan placed at density 0.28 (3 threads, scratch setting)
     - 0614259 with a scratch setting
     - placement, global route probe
     - -1.305 (placement)
     - -640.5
     - -
     - 9,827 (placement probe)
     - -
     - -
     - *Placement density against the global route*
   * - t31, d8's floorplan placed at density 0.31 (3 threads, scratch setting)
     - 0614259 with a scratch setting
     - placement, global route probe
     - -0.675 (placement)
     - -20.5
     - -
     - 3,599 (placement probe; d8's 3,754)
     - -
     - -
     - *Placement density against the global route*
   * - k1, d8's trees routed globally with clock nets on met1 to met4 (3 threads, scratch setting)
     - 0614259 with a scratch setting
     - global routing
     - -
     - -
     - -
     - 7,747 (d8's 7,841)
     - -
     - -
     - *Placement density against the global route*
   * - rel, ``make signoff`` in a clean checkout of 0614259 (8 threads), to the global route
     - 0614259
     - global routing (then restarted at 2025587)
     - -4.256 (global route parasitics)
     - -3,157.3
     - -
     - 7,841 (as d8)
     - -
     - 1.172
     - *Router iterations, and detours round the SRAMs*
   * - h8, d8's stages to ``grt`` and the router stopped after iteration 12 (8 threads)
     - 0614259
     - sign-off
     - -5.033 (flow's extraction, ss)
     - -3,079.6
     - -
     - 7,841
     - 2,008 router violations, 1,995 of them inside three SRAMs
     - 1.172
     - *Router iterations, and detours round the SRAMs*
   * - dt, detours round the SRAMs on h8's route, routed again globally (4 threads, scratch script)
     - 2025587's pass on h8's database
     - incremental global routing
     - -
     - -
     - -
     - 61 nets with guides across SRAMs before, 4 after
     - -
     - -
     - *Router iterations, and detours round the SRAMs*
   * - rel, continued at 910e6d9: ``grt`` with the detours, route and ``make signoff`` (8 threads)
     - 910e6d9
     - sign-off
     - -5.676 (sign-off, ss)
     - -4,149
     - -0.313
     - 7,841, 47 nets across SRAMs after the detours
     - 1,253 router violations, 1,251 of them inside four SRAMs; kit's deck 652 markers
     - 1.174
     - *Incremental global route, the ECO's detailed route, and wider crossbar channels*
   * - h8eco2, ECO slow session on h8's route, extended-wire nets rerouted (4 threads, scratch)
     - 4ca3bc7's ``flow/eco.tcl``
     - ECO detailed route, stopped in its first iteration
     - -2.312 (repair's estimate)
     - -548.0
     - -
     - -
     - 498,963 at 30% of the first iteration (a whole route: 25,759)
     - -
     - *Incremental global route, the ECO's detailed route, and wider crossbar channels*
   * - w1, crossbar channels of 100 um between columns and rows (6 threads, scratch setting)
     - 910e6d9 with a scratch setting
     - placement, global route probe
     - -0.888 (placement)
     - -373.5
     - -
     - 3,464 (placement probe; d8's 3,754), 18 nets across SRAMs (d8 38)
     - -
     - -
     - *Incremental global route, the ECO's detailed route, and wider crossbar channels*
   * - w2, crossbar channels of 100 um between columns (6 threads, scratch setting)
     - 910e6d9 with a scratch setting
     - placement, global route probe
     - -0.995 (placement)
     - -36.3
     - -
     - 4,533 (placement probe), 20 nets across SRAMs
     - -
     - -
     - *Incremental global route, the ECO's detailed route, and wider crossbar channels*
   * - r10, ``make signoff`` in a clean checkout of 84c132e (8 threads), the release run of 1.0
     - 84c132e
     - sign-off
     - -5.676 (sign-off, ss)
     - -4,149
     - -0.313
     - 7,841, 47 nets across SRAMs after the detours (as rel)
     - 1,253 router violations, 1,251 of them inside four SRAMs; kit's deck 652 markers (as rel)
     - 1.174
     - *Release run, wider channels after the trees, and repair after routing*
   * - rc, crossbar channels of 100 um between columns and rows, to the global route (4 threads, scratch setting)
     - 84c132e with a scratch setting
     - global routing
     - -6.097 (global route parasitics)
     - -5,761.6
     - -
     - 8,612 (array 1,444, counters 6,097 of the report's 8,714), 46 nets across SRAMs after the detours
     - -
     - -
     - *Release run, wider channels after the trees, and repair after routing*
   * - rb, repair on the global route's parasitics after the detours (3 threads, scratch ``grt``)
     - 84c132e with a scratch stage, r10's databases to ``shift_hold``
     - global routing (its detailed route stopped in pin access)
     - -2.058 (global route parasitics; -4.256 before)
     - -779.6
     - -
     - report's sum 10,058 (r10 8,397), 64 nets across SRAMs
     - -
     - -
     - *Release run, wider channels after the trees, and repair after routing*
   * - re, ECO slow session on r10's route with a whole second detailed route (5 threads)
     - ``flow/eco.tcl`` of this record
     - ECO detailed route, stopped in iteration 3
     - -2.481 (repair's estimate; -5.047 on the extraction before)
     - -522.3
     - -
     - -
     - 53,366 after iteration 2 (r10 45,701)
     - -
     - *Release run, wider channels after the trees, and repair after routing*
   * - p1, counters' region at half placement density from XM2's west edge (4 threads, scratch ``place.tcl``)
     - 804ee9c with a scratch stage, r10's ``2_4_pdn.odb``
     - global routing
     - -3.309 (global route parasitics; -0.474 placed)
     - -1,986.8
     - -
     - 8,010 (report's sum after the detours 16,492; probe 4,273), 108 nets across SRAMs after the detours
     - -
     - -
     - *Counters' placement density, and the ECO on extracted parasitics*
   * - p2, the same from XM2's east edge (4 threads)
     - 804ee9c with a scratch stage, r10's ``2_4_pdn.odb``
     - global routing
     - -3.118 (global route parasitics; -0.223 placed)
     - -2,271.7
     - -
     - 6,845 (report's sum after the detours 16,213; probe 3,300), 121 nets across SRAMs after the detours
     - -
     - -
     - *Counters' placement density, and the ECO on extracted parasitics*
   * - p3, p2 and no cells under the descriptor pair (3 threads)
     - 804ee9c with a scratch stage, r10's ``2_4_pdn.odb``
     - placement probe (stopped in the trees)
     - -0.776 (placed)
     - -366.7
     - -
     - probe 12,818
     - -
     - -
     - *Counters' placement density, and the ECO on extracted parasitics*
   * - e1, the ECO's slow session on r10's route, whole second detailed route, ``final``, GDS and sign-off (8 threads)
     - the commit that adds *Counters' placement density, and the ECO on extracted parasitics*, r10's ``5_2_route.odb``
     - sign-off (SIGNOFF OPEN, 21 passed)
     - -3.502 (sign-off; -3.160 on the stage's extraction, -5.047 before)
     - -1,269
     - -0.256 (sign-off, func at ff; -0.344 at tt)
     - -
     - 1,230 router violations; sign-off DRC 536 in 7 rules and 4,737 m3.6 (patches dropped by the extraction)
     - 1.194
     - *Counters' placement density, and the ECO on extracted parasitics*
   * - h1, the ECO's hold session on r10's route, whole second detailed route, scratch ``final`` (6 threads)
     - the commit that adds *Counters' placement density, and the ECO on extracted parasitics*, r10's ``5_2_route.odb``
     - sign-off of routing, slack, electrical, clocks and antenna
     - -5.880 (sign-off)
     - -4,196
     - +0.036 (sign-off, worst hold item, func and shift at ff)
     - -
     - 1,285 router violations
     - -
     - *Counters' placement density, and the ECO on extracted parasitics*
   * - e2, run e1 again with the ECO's database written before its last extraction (8 threads)
     - de8c769, r10's ``5_2_route.odb``
     - sign-off of routing and slack (DRC stopped unfinished)
     - -3.502 (sign-off)
     - -1,269
     - -0.256 (sign-off, func at ff)
     - -
     - 1,230 router violations; routing check 85 shorts, 1,305 markers, no min-area marker
     - -
     - *Counters' placement density, and the ECO on extracted parasitics*
   * - r11, ``make gds`` from a clean checkout (8 threads), the ECO's slow session stopped
     - fd7f6d6
     - detailed route
     - -4.541 (global route); -1.012 (placed)
     - -32.0 (placed)
     - -
     - 11,061
     - 1,810 router violations
     - -
     - *Picks in flight across a quarter reset, the clock report's crossing sets, and run r11*
   * - r11r, r11's route through ``final`` and the GDS without the ECO, signed off (6 threads)
     - 54df616, r11's ``5_2_route.odb``
     - sign-off
     - -5.842 (sign-off)
     - -6,949
     - -0.124 (sign-off, func at ff)
     - -
     - 890 (kit deck); routing check 92 shorts, 1,898 markers
     - 1.170
     - *Picks in flight across a quarter reset, the clock report's crossing sets, and run r11*
   * - r12, ``make grt`` with an empty build folder (8 threads)
     - 19fcd65 (the flow of ac6f815)
     - global route
     - -4.54 (global route)
     - -
     - -
     - 11,061
     - -
     - -
     - *Cuts over the SRAMs, and guides round them*
   * - r12b, r12's global route with the route stage of ac6f815, ``final`` and the GDS without the ECO (6 threads)
     - 19fcd65, r12's ``5_1_grt.odb``
     - GDS
     - -
     - -
     - -
     - -
     - 1,810 router violations; ``make macro-drc`` 911 markers over five SRAMs, 13 via.2 inside XM3
     - -
     - *Cuts over the SRAMs, and guides round them*
   * - r12g, r12's global route with guides round the SRAMs (``make route``, 8 threads); its first route through ``final`` and the GDS without the ECO, signed off (5 threads)
     - 79312d5, r12's ``5_1_grt.odb``; sign-off at 19fcd65
     - sign-off
     - -5.848 (sign-off)
     - -5,537
     - -0.106 (sign-off, func at ff)
     - -
     - 41 router violations; 12 (kit deck); routing check 12 shorts, 37 markers; ``make macro-drc`` 9 markers, no cut marker
     - 1.170
     - *Cuts over the SRAMs, and guides round them*
