Cuts over the SRAMs, and guides round them (runs r12, r12b and r12g)
=====================================================================

The faults
----------

The GDS of ac6f815's whole flow from a clean checkout (with the ECO's slow session; not one of this
record's runs) breaks two rules of the kit's ``sky130A_mr.drc`` inside SRAM outlines: via.2 (via1
spacing, 0.17 um) at (2848.885, 1393.843) um, inside XM3 (``u_xbar/u_xm3/u_macro``), and via3.1 (a via3 that is not a rectangle) at (1890.880, 1646.635) um,
inside XD1, 6.26 um from its west edge on the macro's own met4 supply ring. Sign-off's ``drc`` did not
show them: its help (*decks*) says that it reads the kit's macros as black boxes, checking the spacing of
the block's metal to theirs and shorts. A rule between the block's cuts and the macro's own cuts, or the
union of a block cut with one of the macro's, lies outside that.

The kit's SRAM alone
--------------------

``sky130A_mr.drc`` on ``sky130_sram_2kbyte_1rw1r_32x512_8.gds`` alone, with its front-end, back-end and
grid rules (``feol=1 beol=1 offgrid=1``, 4 threads, 117 s) gives no marker, so every marker over an SRAM
in the block's GDS comes from the block. The macro's LEF covers its layout: every met1 and met2 shape of
the GDS lies under the LEF's obstructions or pins, and on met3 and met4 only 16 and 107 small pieces do
not (3.65 and 24.4 um2, the stubs behind the pins at the macro's edge).

The check: ``make macro-drc``
-----------------------------

``scripts/macro_drc.py`` cuts a window round each of the eight SRAM instances out of the GDS (the outline
and 10 um on every side), copies the pin (datatype 16) and fill (datatype 28) shapes of li1 and met1 to
met5 onto the drawn layer, and runs ``sky130A_mr.drc`` with its front-end, back-end and grid rules on
each window, keeping the hierarchy, since the deck leaves some implant and well rules out inside cells
named as SRAMs. A marker counts when it lies within 8 um of the outline; cutting the layout makes shapes
that the deck flags in the outer 2 um of each window, which lie in the part of the die that sign-off's
``drc`` reads. A marker that the deck reports in a cell's own coordinates counts once for each placement
of that cell. A window whose deck run leaves no report, or a marker without a readable place, fails the
check.

``make macro-drc-fault`` writes a copy of the GDS with two via1 cuts 0.10 um apart and two via3 cuts that
overlap by half over each SRAM, in the top cell, and requires every window to gain a via.2 and a via3.1
marker against the check on the GDS itself. On the power grid stage's GDS of run r12 (``2_4_pdn.odb``
streamed with the Makefile's recipe):

.. code-block:: text

   macro_drc: fault at (411.930, 282.430) um: a via1 pair, and a via3 pair 5 um above
   ... (one for each of the eight SRAMs)
   macro-drc-fault: window0 via.2: 0 markers on the GDS, 1 on the faulty copy
   macro-drc-fault: window0 via3.1: 0 markers on the GDS, 1 on the faulty copy
   ... (the same in windows 1 to 7)
   macro-drc-fault: MACRO DRC FAIL with via.2 and via3.1 over every SRAM, as required

The route's faults
------------------

Run r12 is ``NUM_CORES=8 make grt`` in this checkout with an empty build folder (the flow of ac6f815;
synthesis 155 and 210 s side by side, placement 215 s, repair 693 s, ``grt`` 608 s). Its global route
equals r11's: 57 nets across SRAMs before the detours and 54 after. Run r12b routes that database with the
route stage of ac6f815 on 6 threads (5,990 s): 116,093, 55,379 and 50,318 violations after iterations 0,
1 and 2 and 1,810 after iteration 12, as r11 on 8 threads, 1,807 of them inside five crossbar SRAMs
(``scripts/route_violations.py``: XM3 468, XD1 429, XM2 402, XD0 267, XM1 241); the
antenna round does not run. Taken through ``flow/final.tcl`` (without the ECO) and the GDS, its windows
give 911 markers, the same rules and counts that sign-off's ``drc`` gave on r11r (m2.2 419, m1.2 353,
m1.7 58, ...) and besides them 13 via.2 markers inside XM3 and 8 more m1.2:

.. code-block:: text

   window2 at (1141.260, 1102.260) um: 18 markers       (XM1)
   window3 at (1884.620, 1102.260) um: 367 markers      (XM2)
     via.1a_b 2: (1947.795, 1324.805); (1947.945, 1324.805)
   window4 at (2627.980, 1102.260) um: 254 markers      (XM3)
     via.2 13: (2848.240, 1338.653); (2848.240, 1338.653); (2847.740, 1331.220)
   window5 at (1141.260, 1585.260) um: 110 markers      (XD0)
   window6 at (1884.620, 1585.260) um: 162 markers      (XD1)
   total: m2.2 419, m1.2 361, m1.7 58, m3.2 25, m4.2 18, m2.7 13, via.2 13, via.1a_b 2, m1.1 2
   MACRO DRC FAIL

The via.2 markers lie 0.6 um from the x of the one in ac6f815's GDS and 55 um below it, inside XM3. The
via3.1 marker was not reproduced: that GDS's final database comes from the ECO's second detailed route, which r12b
does not have.

The markers lie where the router left its violations: inside the SRAM outlines, on nets whose global
route guides run across a macro. The detailed router keeps to the guides, so such a net gets wires and
cuts on the macro's obstructed met1 to met3 and beside its ring on met4. On r12's global route 60 nets have
guides more than 10 um inside an SRAM: 54 signal nets, each a piece of a detoured connection (from its
driver to a detour buffer, or from a buffer on) that the incremental global route lays across a macro
again, since the grt log names no connection without a detour, and 6 upper
clock tree nets (``clk_core_upper5_14_0_net`` runs 249 um into XM3, ``clk_core_upper4_6_0_net`` 234 um into
XM2), which get no detour buffers. The guides at an SRAM's pins reach at most 8.64 um inside it.

The fix: guides round the SRAMs
-------------------------------

Before the detailed route, ``macro_guides`` (``flow/macro_detour.tcl``, called by ``flow/route.tcl`` and
by the ECO before its detailed route) replaces the guides of each signal or clock net whose guides run
more than 10 um inside a macro: from the net's driver to each of its other pins, one L that misses every
macro, or a path round one through the middle of its channel (the detours' ``detour_corners``);
horizontal pieces on met3, vertical pieces on met2 and met4 (met4 alone for clock nets), a stack of met1
to met4 at each pin and corner, and a macro's pin reached from 8 um outside the macro's nearest edge.
On r12's global route it gives 60 nets 146 paths in 24 s and leaves none inside a macro.

Run r12g is the route stage of 79312d5 on r12's global route (``make route``, 8 threads):

.. code-block:: text

   iteration      0        1       2      3      4    5    6   7   8   9  10  11  12
   r12b      116,093  55,379  50,318  ...                                          1,810
   r12g      113,654  53,222  48,433  9,985  1,764  520  265  93  86  86  42  41   41

Of r12g's 41 violations, 24 lie outside every macro (14 nets) and 17 at XM2's south-east corner, within
1.3 um of it (7 nets): met1 shorts 20, met2 shorts 7, spacing 14. The first detailed route took 59 minutes.
Its database before the antenna round (``5_2_route_first.odb``), through ``flow/final.tcl`` and the GDS,
gives these windows:

.. code-block:: text

   window2 at (1141.260, 1102.260) um: 2 markers        (XM1)
   window3 at (1884.620, 1102.260) um: 7 markers        (XM2)
     m2.2 5: (2568.870, 1103.345); (2568.093, 1103.595); (2567.807, 1103.595)
   total: m2.2 5, m4.2 2, m1.2 2
   MACRO DRC FAIL

No cut rule is broken over any SRAM. The nine metal markers are at XM2's south-east corner and at XM1,
where the router's violations stand, and sign-off's ``drc`` and routing checks read them too.

Sign-off of r12g's first route
------------------------------

Run r12g's ``5_2_route_first.odb`` (the route stage's database before its antenna round) went through
``flow/final.tcl`` in place of the ECO's database and through the GDS recipe of the Makefile in a scratch
build with r12's synthesis netlist, floorplan and SRAM views, and ``signoff run signoff/bwm.toml -j 5``
ran in a checkout of 19fcd65 there (3,080 s). Its ``lock`` item reads N/A in that folder, which has no
locked limits beside it. The clock report, the floorplan and scan check, the scan and reset simulations
and the views were not run on it.

.. code-block:: text

   OPEN  routing      12 shorts; markers: met1 short 18, met2 short 6, met1 spacing 6, met2 spacing 6, met4 spacing 1
   OPEN  drc          m1.2 5, m2.2 5, m4.2 2 (12 markers)
   OPEN  lvs          5 shorts: VDD with g_bucket[21].u_bucket/_0320_ and _0326_ (2489, 953 um), _0316_ with _0324_,
                      u_xbar/net928, net11003 and net10902, net9953 with net9909, net10909 with net11047 (XM2's south-east corner)
   OPEN  antenna      2101 nets break an antenna rule
   OPEN  slack        setup/func/ss -5.8481 ns (3455 of 31039 endpoints, g_bucket[15].u_bucket/class_index[2] to u_queue/g_flow[17].nonempty)
                      hold/func ss / tt / ff -0.23197 / -0.19545 / -0.10612 ns: u_xbar/map_port0_slot[6] to u_xbar/u_xm0/u_macro/addr0[6]
                      removal/func ss / tt / ff -0.05724 / -0.05199 / -0.06078 ns: u_half_rst_sync/second_stage to u_xbar/xb_rdata[20]
                      hold/shift ss / tt / ff -0.53367 / -0.34381 / -0.234 ns: scan_in[7] and rst_quarter_n into u_quarter_rst_sync
                      removal/shift tt / ff -0.0064 / -0.06677 ns: rst_half_n to u_xbar/xb_rdata[20]
   OPEN  clocks       clock pin slew at tt 302.07 ps, 2817 of 13592 pins; scan_clk port skew 3.4382 ns at ss
   OPEN  electrical   slew at ss 6180 pins (worst 6.472 ns, u_counters/_12128_/B), capacitance 954 (clk_half_root_2/Y 2314 fF)
   PASS  record       19 of 19 items passed (against runs/signoff.csv, run r11r's figures)
   figures: synth_cells=1.0888e+05 cell_area_um2=1.1699e+06 wire_length_um=1.132e+07 power_mw=157.89
            setup_slack_ns=-5.8481 hold_slack_ns=-0.53367 timed_endpoints=98698 exceptions=5
   SIGNOFF OPEN bwm (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

Against r11r, the same global route without the new guides: DRC 12 markers against 890, the routing
check 12 shorts and 37 markers against 92 and 1,898, and LVS no wire on an SRAM's inner met1 (3,768 in
r11r), but 5 shorts against 1, all where the router left violations. Setup, slew and clock slew stand
where they were. The func hold misses into XM0's ``addr0[6]`` and the removal misses into
``xb_rdata[20]`` are new. Three clk_half tree nets (``clk_half_root_2_net``, ``clk_half_root_3_net`` and
``clk_half_upper2_1_9_net``) are among the 60 that took new guides, and their longer paths round the
crossbar SRAMs may move clk_half's leaves; this was not traced. The
ECO's hold session, which passed every hold and removal item on r10's route (run h1), has not run on
r12g.

The antenna round
-----------------

With 41 violations left, r12g's route stage ran its antenna round (at most 1,000 violations,
``flow/settings_route.tcl``). ``check_antennas`` found 2,101 nets over the ratio; ``repair_antennas``
put in 12,655 diodes and 1,519 jumpers on 701 nets in its first pass and 1,567, 671, 288 and 155 diodes in
the next four. The second detailed route, from the same guides:

.. code-block:: text

   iteration      0       1       2       3       4       5       6       7       8
   violations  218,738  92,911  81,308  40,786  24,140  18,948  16,414  15,312  14,294 at 90%

It was stopped in its ninth iteration, 2 h 7 min into the antenna round, since at that rate it would not
come near the first route's 41. The route stage now keeps the antenna round's route only if it leaves no
more violations than the first route, and otherwise writes the first route as ``5_2_route.odb`` with the
first route's antenna report (``flow/route.tcl``); on r12g that is the first route with 2,101 nets over
the antenna ratio. This rule has not run as a whole: r12g ran the stage before it, and its files were set
to what the rule writes from the first route's database and reports.

The ECO on the new guides
-------------------------

The ECO's slow session (``flow/eco.tcl`` of 6562237) ran on r12g's first route in a scratch build on 6
threads. After its repair (354 cells added, 3,431 resized, 72 detour buffers for 11 nets that the repair
took across SRAMs) and its incremental global route, no net had guides more than 10 um inside an SRAM, so
``macro_guides`` changed none. Its detailed route had 128,450 and 63,787 violations after iterations 0
and 1 when it was stopped at the end of the session, so it gives no GDS and no figure of the ECO path.

.. figure:: img/34_r12g_routed.png

   Run r12g routed (the route stage's database before its antenna round, through ``final``; cell
   outlines and wires).
