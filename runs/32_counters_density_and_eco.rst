Counters' placement density, and the ECO on extracted parasitics
================================================================

Where the counters' region overflows
------------------------------------

``scripts/net_demand.tcl`` on run r10's ``5_1_grt.odb`` (without the grt log, whose first table is from
before the detours and so no longer matches the guides) puts the overflow of the counters' region on the
counters' own nets. The three tiles of 280 x 350 um with the most overflow below XM3:

.. code-block:: text

   tile     x, y (um)              overflow   demand   room  classes (share of the demand)
   (10,2)   2800-3080, 700-1050        1250     8180   6930  counters, update path 29.3%; counters, read multiplexer 22.6%; counters, state and address into both 20.4%
   (9,2)    2520-2800, 700-1050        1027     6724   5697  counters, read multiplexer 28.4%; counters, update path 19.4%; counters, state and address into both 14.6%
   (10,1)   2800-3080, 350-700          524     3497   2973  counters, update path 41.0%; counters, state and address into both 19.3%; counters, read multiplexer 17.0%

In the whole block the counters' three classes hold 2,363 mm of guides (21% of 11,235 mm) and 50.3% of
the nets' demand in the overflowing gcells outside the SRAMs, from 14,919 cells with 22% of the
standard-cell area. At placement they sit at about the density of every other unit: a scratch count of
the 50 um bins in which counter cells hold most of the cell area gave 331 bins (0.83 mm2) at 27.7% cell
density in r10's ``3_1_global.odb``. The wiring of a 40-flow read-modify-write counter file (each stored
bit goes to the update gather, to the read gather and back from the write bus) needs more room than its
cell area asks, so we tried to give the counters more area and left the other units as they were.

Padding and partial blockages
-----------------------------

``set_placement_padding -instances`` on every ``u_counters`` cell (4 sites on each side) before the
Nesterov placement changed nothing: ``3_1_global.odb`` came out with the same instance, area and density
figures as r10's, to the last digit, so the global placer does not read the detailed placer's padding.

A soft blockage with a maximum density is read by the global placer as dummy cells on that share of the
sites. Over the region south of the array's middle and east columns at 50%:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       2643029.875 um^2     (r10)
   [INFO GPL-0017] Fixed instances area:       3441491.914 um^2     (p1, blockage at 50%)
   [INFO GPL-0009] Dummy instances:                643266

Three scratch runs, each from r10's ``2_4_pdn.odb`` with a scratch ``flow/place.tcl`` (4 or 3 threads),
were judged first at the placement probe (``scripts/placement_probe.tcl``: the ``grt`` stage's global
route of ``3_4_placed.odb`` without clock trees, 8 extra iterations) and, where that looked better, after
the clock trees at ``grt``:

* p1: blockage at 50% from XM2's west edge to the core's east edge, south of the array;
* p2: the same from XM2's east edge, so under the east column and its channel only;
* p3: p2 and a full soft blockage over the strip between the descriptor pair and the core's south edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Counter bins, cell density
     - clk_core placed (ns, TNS ns, endpoints)
     - Probe overflow (array / counters / elsewhere)
     - Overflow after the trees
     - Report's sum after the detours (array / counters / elsewhere)
     - Nets across SRAMs before / after the detours
     - clk_core on the global route (ns, TNS ns, endpoints)
   * - r10
     - 0.83 mm2, 27.7%
     - -0.677, -103.0, 579
     - 3,738 (2,677 / 987 / 66)
     - 7,841
     - 8,397 (4,857 / 3,444 / 96)
     - 61 / 47
     - -4.256, -3,228.3, 2,820
   * - p1
     - 1.40 mm2, 16.4%
     - -0.474, -14.4, 155
     - 4,273 (2,693 / 41 / 1,518)
     - 8,010
     - 16,492 (7,432 / 364 / 8,696)
     - 119 / 108
     - -3.309, -1,986.8, 2,448
   * - p2
     - 1.08 mm2, 21.1%
     - -0.223, -3.4, 38
     - 3,300 (756 / 261 / 2,255)
     - 6,845
     - 16,213 (1,159 / 1,155 / 13,899)
     - 70 / 121
     - -3.118, -2,271.7, 2,674
   * - p3
     - -
     - -0.776, -366.7, 1,220
     - 12,818 (7,349 / 2,263 / 3,100)
     - stopped
     - -
     - -
     - -

The probe's region sums come from ``scripts/congestion_regions.py`` on each probe's report; after the
trees they are the sums of ``5_1_congestion.rpt``, which holds the state after the detours.

.. figure:: img/32_p2_probe_units_overflow.png

   Run p2 at the placement probe: placement by unit (counters red, queue orange, buckets blue) and the
   probe's overflow per 20 um tile. The counters spread over the south-east, and the queue wraps round
   the east descriptor SRAM.

.. figure:: img/32_p2_grt_overflow.png

   Run p2 after the trees and the detours: the array is nearly clean, and the overflow sits where the
   queue meets the east descriptor SRAM and along the border between the queue and the counters.

The blockage does what it was meant to: the counters' region loses nearly all of its overflow in p1 and
most of it in p2, placed timing improves, and clk_core on the global route is 0.9 to 1.1 ns better than
r10's. But the area that the counters gain is taken from the queue, which is placed tighter round the east
descriptor SRAM, and the overflow moves there. After the trees p2 overflows by 6,845 segments against
7,841; its detours then find 70 nets across SRAMs, and the incremental route of the detoured nets through
the queue's congestion leaves 121 (r10: 61 and 47), with twice r10's overflow by the report's sum. p3,
which only keeps cells out of the strip under the descriptor pair, rearranged the whole placement and
overflowed by 12,818 at the probe, so a single placement run moves with small changes to its inputs, and
one run of each setting is not a measurement of that setting alone.

None of the three goes forward: p2, the best at the probe and before the detours, leaves more nets across
SRAMs and more overflow after them than r10, and a detailed route of it would start from a worse global
route. ``flow/place.tcl`` is unchanged. What the runs show is that the counters' region and the queue
round the east descriptor SRAM compete for the same area south of the array, and that the block's wiring,
rather than its cell area, sets the room that they need.

Antenna diodes in the ECO
-------------------------

The route stage repairs antennas only on a route with at most 1,000 violations, which no route of this
block has reached, so r10 left 2,092 nets over the antenna ratio. The ECO routes the whole block again in
any case, so a trial put ``repair_antennas -iterations 1 -ratio_margin 30 -diode_only`` on r10's routed
wires at the start of its slow session (run e1's first two tries, 8 threads):

.. code-block:: text

   [INFO GRT-0012] Found 3233 antenna violations.
   [INFO GRT-0015] Inserted 12609 diodes.
   eco: 2092 nets over the antenna ratio on the routed wires, 12609 diodes

In the first try every unchanged cell was LOCKED while the repair legalized its diodes, as it is around
the ECO's own legalization. The legalization after the repair then moved only 3,617 of its 16,383 added
and resized cells and left 92 overlaps (``DPL-0005``), each of a resized cell against a diode, a tap or a
neighbour, and the stage stopped on ``check_placement``. The placer keeps the movable set of its first
call within a session, so the second try locks nothing around the diode repair; its legalization then
moved all 16,383 cells and passed. But the router's counts doubled:

.. list-table::
   :header-rows: 1

   * - Router violations
     - Iteration 0
     - Iteration 1
   * - r10's route stage
     - 106,776
     - 49,716
   * - ECO without diodes (trial re, and e1)
     - 117,862
     - 59,838
   * - ECO with 12,609 diodes (e1, second try, stopped)
     - 196,264
     - 117,647

So the ECO inserts no diodes (``eco_antenna_diodes`` in ``flow/settings_route.tcl``, with these figures),
and the antenna class stays with the router's violations: diodes on this route cost more violations than
they clear antenna nets.

The ECO's slow session on r10's route
-------------------------------------

Run e1 is ``flow/eco.tcl`` with ``ECO_CORNER=slow`` on r10's ``5_2_route.odb`` (a clone of 804ee9c
with the ECO, route settings, ``final`` and Makefile of the commit that adds this record, whose inputs
to the route equal r10's; 8 threads), run to its end for the first time, then ``final``, which now reads
the ECO's database, and the GDS. It repeats trial re (*Release run, wider channels after the trees, and repair
after routing*) to the figure through the router's third iteration:

.. code-block:: text

   [INFO RSZ-0034] Found 1070 slew violations.
   [INFO RSZ-0036] Found 198 capacitance violations.
   [INFO RSZ-0038] Inserted 102 buffers in 1163 nets.
       final |       0 |    2761 |        0 |    117 |     0 |    +0.4% |   -2.481 |     -522.3 | ...
   eco: after repair, 13 new nets across SRAMs, 37 connections round them with 74 buffers
   eco: 294 cells added, 3106 resized
   eco: wires taken off 116035 nets
   [INFO DRT-0199]   Number of violations = 117862.     (iteration 0)
   ...
   [INFO DRT-0199]   Number of violations = 1230.       (iteration 12)
   eco_setup: 4207.65 s, 12559900 kB

.. list-table::
   :header-rows: 1

   * - Router violations after iteration
     - 0
     - 2
     - 3
     - 5
     - 10
     - 12
   * - r10's route stage
     - 106,776
     - 45,701
     - -
     - -
     - -
     - 1,253
   * - e1, the ECO's whole second route
     - 117,862
     - 53,366
     - 12,868
     - 2,573
     - 1,475
     - 1,230

The stage's own reports, each on an extraction of the database that it stands for (``rcx`` with the
platform's rules, slow corner, the flow's constraints):

.. list-table::
   :header-rows: 1

   * - ``report_stage``
     - clk_core setup (ns, TNS ns, endpoints)
     - clk_half hold (ns)
     - Slew / capacitance pins over the limit
   * - before (r10's wires)
     - -5.047, -3,068.7, 2,442
     - -0.239
     - 4,498 / 873
   * - after (e1's wires)
     - -3.160, -861.2, 1,259
     - -0.204
     - 1,308 / 179

The worst path after the ECO runs from a bucket's ``direction`` flop through a picker into the queue's
``nonempty`` flag of flow 32; it starts with a ``nor2_1`` whose output slews at 3.15 ns over a detour
(0.11 pF), which the repair did not reach because its net was routed again only afterwards. 2,025 nets
remain over the antenna ratio (r10: 2,092).

Sign-off of run e1
~~~~~~~~~~~~~~~~~~

``signoff run signoff/bwm.toml -j 8 --record`` in e1's folder (56 minutes, beside run h1's detailed route
and sign-off checks):

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.1936e+06 wire_length_um=1.1392e+07 power_mw=157.82 period_ns=12.207
            setup_slack_ns=-3.502 hold_slack_ns=-0.34419 timed_endpoints=98720 exceptions=5
   SIGNOFF OPEN bwm (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack, clocks,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Class
     - r10 (route stage)
     - e1 (ECO's slow session)
   * - func setup at ss
     - -5.676 ns, 2,777 endpoints
     - -3.502 ns, 1,804 endpoints
   * - func hold at ss / tt / ff
     - -0.369 / -0.422 / -0.313 ns
     - -0.289 / -0.344 / -0.256 ns
   * - shift hold at ss / tt / ff
     - -0.237 / -0.363 / -0.277 ns
     - -0.156 / -0.286 / -0.219 ns
   * - removal at ss
     - -0.220 ns, 2 endpoints
     - -0.132 ns, 4 endpoints
   * - slew / capacitance pins at ss
     - 6,085 / 984
     - 2,908 / 258
   * - clock pins over 150 ps at tt
     - 2,843
     - 2,943
   * - antenna nets
     - 2,092
     - 2,025
   * - routing check: shorts, other markers
     - 87, 1,314
     - 85, 1,308 and 4,738 met3 min-area
   * - DRC markers of the kit's deck
     - 652 in 8 rules
     - 536 in 7 rules and 4,737 of m3.6
   * - LVS: wires on SRAMs' inner met1, shorts
     - 957, 1
     - 1,002, 2
   * - clock report misses at ss / ff
     - 7 / 1
     - 7 / 0

The hold path, ``u_tdm_rx/ingress_parity`` to ``u_xbar/data_write_enable[0]`` (quarter to half), is the
same in every mode and corner. The slow session repairs setup, slew and capacitance only; the hold
figures move because the second route changes the clock nets' wires. The own steps on e1's database: the
clock report misses 7 figures at ss and none at ff (clk_core 4.004 ns mean, skew 1.449 ns; clk_half
4.744 ns, 1.429 ns; quarter to half 1.625 ns), the floorplan and scan check passes 81 of 81, and the scan
shift simulation passes all eight chains (SCAN PASS, 166 s).

.. figure:: img/32_e1_routed.png

   Run e1 routed after the ECO's slow session.

The 4,737 m3.6 markers are new. r10's final DEF holds 12,035 ``RECT`` patches in its routing, e1's none:
the ECO extracted its new wires (``eco_extract after``) before writing the database, and OpenRCX rewrites
each net's wire on the way. A scratch test on ORFS's gcd example (its ``5_1_grt.odb``, three router
iterations) showed it: the DEF written after the route holds 17 patches, the DEF written after
``extract_parasitics`` none. ``flow/eco.tcl`` now writes the database before that extraction, and run e2
repeats e1 with that order (the flow of the commit that adds this record, 8 threads, 4,594 s beside
other runs). Its router counts equal e1's at every iteration and its stage report after the ECO equals
e1's (clk_core -3.160 ns, TNS -861.2 ns, 1,259 endpoints); its final DEF holds 11,704 patch rectangles
(r10 12,035, e1 none). ``signoff run --only routing,drc,slack -j 8`` on e2: the routing check counts 85 shorts and 1,305 markers and no min-area marker (e1: 85, 1,308 and 4,738); its DRC was still running when the session's runs were stopped, so the kit's deck has not judged e2; slack gives e1's figures to the picosecond (setup -3.502 ns at ss, hold -0.344 ns at tt).

The ECO's fast session on r10's route
-------------------------------------

Run h1 is ``flow/eco.tcl`` with ``ECO_CORNER=fast`` on r10's ``5_2_route.odb`` in place of the slow
session's database (6 threads), to see what hold repair on extracted wires does before the two sessions
run in a row. Its ``final`` was a scratch copy that reads ``5_4_eco_hold.odb``.

.. code-block:: text

   [INFO RSZ-0046] Found 112 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |  -0.427 | -16.718 | u_xbar/data_write_enable[0]$_DFF_PN0_/D
   final |       0 |       6 |            0 |    +0.0% |  -0.008 |  -0.008 | u_xbar/data_write_enable[0]$_DFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: 81 cells added, 0 resized
   eco_hold: 5318.87 s, 10484616 kB

The stage counts 81 new instances against the repair's 6 hold buffers; which other cells the session
added was not traced. The router's counts follow r10's within 5% at every iteration (106,793 at iteration
0, 1,285 at 12 against 1,253), since the netlist hardly changed.

.. list-table::
   :header-rows: 1

   * - ``report_stage`` at ff
     - clk_core hold (ns)
     - clk_half hold (ns, endpoints)
     - asynchronous (removal, ns)
     - clk_core setup at ff (ns)
   * - before (r10's wires)
     - -0.025
     - -0.427, 73
     - -0.134
     - 2.843
   * - after (h1's wires)
     - +0.029
     - -0.049, 2
     - +0.206
     - 2.850

``signoff run signoff/bwm.toml --only routing,slack,electrical,clocks,antenna -j 6`` on h1's GDS and
database (a scratch ``final`` that reads ``5_4_eco_hold.odb``):

.. code-block:: text

   OPEN  slack        47 of 48 items passed, 1657 s
           fail setup/func/ss_100C_1v60: -5.8795 ns (at least 0), u_counters/update_select[33]$_DFF_PN0_/Q
           to u_counters/bytes_write[30]$_DFF_PN0_/D; 2787 of 31049 endpoints miss, by 4196 ns in all

Every hold and removal item passes, in both modes at ss, tt and ff: the worst hold paths in sign-off's
reports stand at +0.312, +0.110 and +0.036 ns in func and +0.292, +0.110 and +0.036 ns in shift (ss, tt,
ff), against r10's -0.369, -0.422 and -0.313 ns in func. So six hold buffers on the quarter to half path
close the hold class and review case S3's shift-mode hold on r10's route. Setup at ss is r10's less
0.2 ns (-5.880 ns), since the session repairs no setup. Its slew and capacitance (6,026 and 984 pins at
ss) stay r10's. Its routing check counts 95 shorts and 4,920 met3 min-area markers, from the same
extraction before the database was written, and its clock items are r10's (scan_clk's port skew 3.580
ns, 297 ps of clock pin slew at tt).

What follows
------------

- The ECO's slow session is now part of the flow: ``final`` reads ``5_3_eco_setup.odb``, and
  ``runs/signoff.csv`` holds run e1's figures. Its hold session is to run after it, and a second slow
  round would reach the nets that the second route lays longer (e1's 2,908 slew pins).
- The counters' region and the queue round the east descriptor SRAM compete for the area south of the
  array. Spreading the counters by placement density moves the overflow rather than removing it, so the
  next step for the global route is the counters' wiring itself (each of 3,840 stored bits feeds the
  update gather and the read gather and takes the write bus), within the size check's ceiling of 114,000
  cells, which leaves about 5,100 above the 108,886 of synthesis.
