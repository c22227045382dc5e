Routability iterations driven by the global router
==================================================

Run d8's global placement (the flow of main at acf672d) reached its routability iterations with the
placer's own congestion estimate, which found a third of all routing tiles over capacity (``place.log``):

.. code-block:: text

   [INFO GPL-0040] Routability iteration: 1
   [INFO GPL-0041] Total routing overflow: 2646.9194
   [INFO GPL-0042] Number of overflowed tiles: 53327 (35.57%)
   [INFO GPL-0051] Inflated area:               84598.828 um^2 (+7.53%)

So it spread its inflation thinly over the whole die (7.5% in the first round, 1 to 2% in each later
one), while the global route overflows in two places only, the counters' region and the crossbar
array's middle column (*Register words selected at their owners, and area mapping by unit*). Run f4 let
the routability iterations read the global router's congestion instead (``global_placement
-routability_use_grt``), with the layer adjustments of the ``grt`` stage set before the placement, so
that the inflation would go where the router overflows. Everything else is d8: its netlist and its
``2_4_pdn`` database, 4 threads, scratch folder.

The router's congestion did not fall after the third round, and each round inflated more cells; the
placer kept the third round's placement, with 420,817 um2 inflated in its first round (+37.5%):

.. code-block:: text

   [INFO GPL-0048] Routing congestion (1.5910) lower than previous minimum (1e+30). Updating minimum.
   [INFO GPL-0048] Routing congestion (1.4553) lower than previous minimum (1.591). Updating minimum.
   [INFO GPL-0048] Routing congestion (1.4210) lower than previous minimum (1.455). Updating minimum.
   [INFO GPL-0049] Routing congestion (1.4270) higher than minimum (1.4210). Consecutive non-improvement count: 1.
   [INFO GPL-0049] Routing congestion (1.4558) higher than minimum (1.4210). Consecutive non-improvement count: 2.
   [INFO GPL-0049] Routing congestion (1.5484) higher than minimum (1.4210). Consecutive non-improvement count: 3.
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Both placed databases (``3_4_placed``, after the scan chains, the repair and the detailed placement) were
routed by the ``grt`` stage's router in a scratch session (``pin_access``, ``global_route
-congestion_iterations 8 -allow_congestion``, the same layer adjustments), without clock trees:

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core at ``3_4_placed`` (ns, endpoints)
     - Global route, met1 / met2 / met3 / met4
     - Overflow
     - Wire (m)
   * - d8, the placer's estimate
     - -0.677 (579)
     - 428 / 2,232 / 812 / 282
     - 3,754
     - 13.41
   * - f4, the global router's congestion
     - -6.307 (2,223)
     - 12,888 / 51,694 / 4,042 / 10,121
     - 78,745
     - 16.92

In f4 the repair after placement ended at -0.937 ns, and the detailed placement then moved cells up to
231 um (d8: within the placement's usual few um), which gave the -6.307 ns. The router's congestion
drove an inflation that the die's room could not absorb near the SRAMs, so the cells were packed
elsewhere and the wires grew by a quarter. The idea was dropped, and the flow keeps the placer's
estimate.

The figures of d8 here also give the step that the clock trees and the repair after them add on the
same placement: 3,754 overflowing segments on ``3_4_placed`` against 7,841 on ``5_1_grt``.
