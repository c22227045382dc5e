Clock trees and repair on the placed block
==========================================

Run ``runB2`` from its placed database (*Placed timing within the bound*) through the flow's own tree
(``flow/cts.tcl`` at 85473c9), the divider tap and root delay (``cts_trim``), setup repair at the slow
corner (``cts_repair``) and hold repair at the fast corner (``cts_hold``), eight threads. The clock
figures come from ``scripts/clock_report.tcl`` on the database after hold repair, one corner a session,
placement parasitics.

Clock report
------------

.. code-block:: text

   Clock report: 4_3_cts_hold.odb, corner slow, parasitics from the placement estimate

   clock          sinks  mean(ns)   min(ns)   max(ns)  skew(ns)  insert skew
   clk_core       12628     5.168     4.489     5.717     1.228  FAIL   FAIL
   clk_half         431     5.519     5.141     5.739     0.598  FAIL   pass
   clk_quarter      163     4.683     4.367     4.729     0.361  FAIL   pass

   crossing (launch, capture)  paths setup(ns)  hold(ns)  launch(ns) capture(ns)  skew(ns)
   clk_core to clk_half           34     5.438     0.445   5.11-5.31   5.45-5.55  0.444 pass
   clk_core to clk_quarter         0  no paths  no paths           -           -  -
   clk_half to clk_core         2939     3.315     0.911   5.35-5.74   4.95-5.65  0.789 FAIL
   clk_half to clk_quarter        81    16.742     1.201   5.30-5.54   4.61-4.73  0.931 FAIL
   clk_quarter to clk_core       223     3.208     0.979   4.37-4.65   5.05-5.62  1.253 FAIL
   clk_quarter to clk_half       266    14.204     0.115   4.37-4.73   5.27-5.74  1.371 FAIL

   Clock report: 4_3_cts_hold.odb, corner fast, parasitics from the placement estimate

   clock          sinks  mean(ns)   min(ns)   max(ns)  skew(ns)  insert skew
   clk_core       12628     2.005     1.713     2.252     0.539  -      pass
   clk_half         431     2.105     1.949     2.193     0.245  -      pass
   clk_quarter      163     1.796     1.662     1.816     0.154  -      pass

   crossing (launch, capture)  paths setup(ns)  hold(ns)  launch(ns) capture(ns)  skew(ns)
   clk_core to clk_half           34     9.414     0.115   1.98-2.09   2.07-2.13  0.147 pass
   clk_core to clk_quarter         0  no paths  no paths           -           -  -
   clk_half to clk_core         2939     8.580     0.245   2.03-2.19   1.89-2.22  0.304 pass
   clk_half to clk_quarter        81    20.700     0.362   2.01-2.13   1.76-1.81  0.364 pass
   clk_quarter to clk_core       223     8.246     0.256   1.66-1.78   1.99-2.20  0.540 pass
   clk_quarter to clk_half       266    19.907     0.035   1.66-1.81   2.00-2.19  0.531 pass

The crossing skew is the largest difference between any capture and any launch register of the group,
so it bounds every pair. Every inter-clock group has positive setup and hold slack at both corners; the
core-to-quarter group is empty, as the specification plans.

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup WNS / TNS (ns), failing
     - hold WNS at ff (ns)
   * - placed, ideal clocks
     - -0.063 / -0.3, 10
     - +0.047
   * - tree built, before repair
     - -1.374 / -911.4, 2,157
     - -
   * - after setup repair (621 s)
     - -0.014 / -0.0, 2
     - -
   * - after hold repair (fast corner alone)
     - -
     - +0.019 (core), +0.035 (half), +0.082 (quarter)

So the block holds setup and hold with the built trees at both corners, within 14 ps on two core
endpoints, before routing. clk_half and clk_quarter keep 3.4 ns and 16.8 ns of setup slack.

What misses
-----------

The trees miss every insertion target at the slow corner (5.168, 5.519 and 4.683 ns against 3.5, 4.0
and 4.0 ns), the core skew (1.228 ns against 0.6 ns) and four of the five non-empty crossing groups
(0.789 to 1.371 ns against 0.7 ns). On this placement, spread at a density of 0.50, the own tree's core
figures are worse than on runA's denser placement (4.414 ns, 0.908 ns). At the fast corner every skew
and crossing figure passes.

The tree stage's own measurement was wrong for the divided clocks: with both corners loaded, the trim
read clk_half at 4.879 ns and clk_quarter at 4.060 ns, 0.6 ns below what a session with the slow corner
alone reads. The tree stages now load the slow corner alone.

Global routing
--------------

The global routing stage (``flow/grt.tcl``) ran on this database for 35 minutes and was in its
fourteenth extra iteration against overflow, with no figure of the remaining overflow, when it was
stopped. A probe of the same router and layer adjustments (met1 0.45, met2 0.35, met3 0.15, met4 0.1)
with eight extra iterations and congestion allowed gave the figures:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            734084        424861           57.88%            10 /  2 / 35545
   met2            791004        443187           56.03%             2 / 11 / 26368
   met3            753007        408489           54.25%             9 /  2 / 29316
   met4            536789        229398           42.74%             2 /  7 / 11601
   [INFO GRT-0018] Total wirelength: 13647399 um
   [WARNING GRT-0115] Global routing finished with congestion.

So the block does not route at this placement: 102,830 overflowing track segments in all. The first
20,000 congestion markers of the report, summed over a grid of 400 x 300 um (x to the right, y upward,
origin at the die's south-west corner), lie in the band of logic between the descriptor SRAMs and the
crossbar array:

.. code-block:: text

   y 2100      0      0      0      0      0      0      0      0      0
   y 1800      0      0      0     16     29     15      0      4      0
   y 1500      0      0      7     68    219     41    142     23      0
   y 1200      0      6     39    364    470    665    304      0      0
   y  900      2    151    699   1031   2058   1029   2051   3890     48
   y  600      7    831   3010   2423   7181   1143   3660   7866    430
   y  300     99   1498    980    783    721    175    601    826     78
   y    0      0     19    309     56      0      0      0      0      0
            x 0    400    800   1200   1600   2000   2400   2800   3200

Nets of ``bwm_counters`` are named in most of the markers, then the queue, the buckets, the pickers
and the crossbar. The counters hold 40 x 96 bits and the read mux over every core register, and they
sit in the same band as the buckets and pickers, whose eligibility and class bits fan out to all four
pickers. With global-route parasitics and its detours, clk_core read -2.034 ns (TNS -1,564.9 ns, 2,107
endpoints), against -0.014 ns after the tree with placement parasitics.

The same probe on placed databases, before any tree, shows how much the density alone gives. runB2's
placement (density 0.50) left 71,811 overflowing segments (met1 24,300, met2 18,705, met3 21,234, met4
7,572), and the same netlist placed at a density of 0.40 (the flow of 0de044a with that one setting
changed in a scratch copy, build folder ``exp40``; placed clk_core -0.100 ns in the flow's report) left
48,075 (15,686, 12,681, 14,753, 4,955). A third less, so the density is part of the cause but not all
of it.

What follows: spread the band into the empty north-west and south-east of the die (a lower density, or
padding on the counters' and buckets' cells), soft blockages over the crossbar array's channels, whose
mouths the placer filled, and a narrower read path from the counters to the register bus. Detailed routing, GDS and the whole sign-off wait for a placement that routes.

