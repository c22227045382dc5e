Sign-off from a clean checkout
==============================

``make signoff`` ran once from a fresh clone of 1ada5cf (the RTL frozen then, af230d4's) with
``NUM_CORES=10``: every stage from synthesis to GDS, the sign-off command on the result, and our own
checks, with nothing taken from earlier runs. It is the first run of the whole chain in one go; m1route
had been stitched together from stages run by hand.

.. image:: img/17_clean_checkout_routed.png
   :width: 100%

The routed block (``5_2_route.odb``, filler left out) matches m1route's: the same netlist and the same
scripts give the same placement to the last figure (clk_core -0.321 ns on 37 endpoints after detailed
placement, as in run_m1).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth
     - 204
     - 111,643 cells
   * - floorplan, pins, scan, pdn
     - 72
     - 3,372.72 x 2,108.00 um
   * - place, stitch, repair, detail
     - 1,521
     - clk_core -0.321 ns (37 endpoints), hold +0.048 ns
   * - cts, cts_trim, cts_repair, cts_hold
     - 1,463
     - clk_core -0.307 ns (20 endpoints) after setup repair, placement parasitics
   * - grt
     - 960
     - 20,896 overflowing segments (5,211 / 6,681 / 6,414 / 2,590), 15.19 m; clk_core -2.583 ns
   * - route
     - 4,305
     - 126,788, 62,755 and 56,324 violations after the router's three iterations (22, 22 and 18
       minutes); 2,409 antenna nets; 12.18 m of wire, 1,160,976 vias
   * - final, gds
     - 236
     - 501,842 filler cells; clk_core -3.606 ns (4,487 endpoints, TNS -5,065 ns) on the extraction
   * - total, synthesis to GDS
     - 8,761
     - 2 h 26 min

Sign-off and our own checks
---------------------------

SIGNOFF_PLACEHOLDER
