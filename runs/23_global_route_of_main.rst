Global route of main, and how far one placement moves it
========================================================

Run r4 takes main at 093ad4b (RTL 079206c: the class decode in the pickers, review row C4; the register
read's two core periods from the address decode flops with the assertion ``address_held``, review row C3;
pins off the SRAM stretches) from synthesis to the global route. Synthesis, floorplan, pins, scan, power
grid, placement and scan stitching come from a clean-clone dry run of ``.ci/run`` on 8 threads (113,982
cells at synthesis); ``repair`` through ``grt`` ran on 7 threads beside nothing else. It is run r3's
netlist and flow with two differences: the functional constraints now carry the register read's two-cycle
exception, and placement ran on 8 threads where r3's ran on 7.

.. code-block:: text

   r4 5_1_grt
   met1            739430        502732           67.99%             5 /  1 / 5554
   met2            798679        503055           62.99%             2 / 11 / 5527
   met3            760843        474759           62.40%             6 /  1 / 6841
   met4            541728        235505           43.47%             1 /  4 / 1609
   [INFO GRT-0018] Total wirelength: 15057462 um

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core placed (ns, endpoints)
     - clk_core after setup repair on the trees (ns, endpoints)
     - Global route, met1 / met2 / met3 / met4
     - Overflow
     - Wire (m)
     - clk_core on the global route (ns, endpoints)
   * - r3, placement on 7 threads, no register read exception
     - -0.695 (789)
     - not recorded
     - 3,482 / 2,650 / 5,074 / 838
     - 12,044
     - 15.33
     - -5.374 (2,437)
   * - r4, placement on 8 threads, with the exception
     - -0.235 (17)
     - -0.720 (44)
     - 5,554 / 5,527 / 6,841 / 1,609
     - 19,531
     - 15.06
     - -3.584 (2,263)

Stage figures of r4 (``report_stage``, slow corner for setup and fast for hold, placement parasitics up to
``shift_hold``): ``4_1_cts`` setup -4.013 ns (605 endpoints) and hold -3.479 ns before repair;
``4_2_cts_repair`` setup -0.720 ns (44), clk_half +0.792 ns; ``4_3_cts_hold`` hold +0.050 / +0.055 /
+0.064 ns in the three domains; ``5_1_grt`` clk_half -0.053 ns (1 endpoint), clk_quarter +16.355 ns, hold
+0.327 ns or better. Stage times on 7 threads: repair 798 s, detail 82 s, cts 114 s, cts_trim 282 s,
cts_repair 3,638 s, cts_hold 107 s, shift_hold 133 s, grt 1,337 s.

The register read no longer heads the global route's paths. The worst clk_core path runs from a bucket's
class register to a picker's quantum of the turn:

.. code-block:: text

   Startpoint: g_bucket[15].u_bucket/class_index[0]$_DFF_PN0_
   Endpoint: g_direction[2].u_picker/turn_quantum[3]$_DFFE_PN0P_
   g_direction[2].u_picker/turn_quantum[3]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)   14.78   18.36   -3.58 (VIOLATED)

Since review row C4 this path runs through the picker's own decode of the flow's three class bits; the
path's cells were not read in detail, so whether the decode or the distance (the picture puts the pickers,
green, in the north-west and the buckets, blue, in the middle band, as in r3) makes most of it is open.

What the run decides
--------------------

The overflow rose by 62% from r3 to r4 with the same netlist. The exception changes only the paths from the
address decode flops, so the main difference is the placement, which OpenROAD's placer makes differently
on another thread count. So one run's overflow at this level carries a spread of at least 12,044 to 19,531,
and the gain that r3 recorded against run ctr (14,371) lies inside that spread: it does not show that the
pin stretches and the class decode lower the overflow. Ideas must now be judged on more than one placement,
or by the guides' demand in the overflowing edges (*Global route demand by net class*), which moves less
than the overflow's total. The pattern is the same in both runs: horizontal overflow (met1 and met3) in
bands south of the crossbar array, between the buckets and pickers in the west and the counters in the
east, and vertical crossings of the array's lower row and of DQ1. No detailed route was started.

Picture (``scripts/unit_map.py`` on ``5_1_grt.odb`` with its congestion report; colours as in *Crossbar
array on the east side*; the report lists 15,791 markers with 19,216 overflow):

.. image:: img/23_r4_grt_units_overflow.png

Correction
----------

Runs b7 and b8 later placed one netlist on 7 and on 8 threads with the same result up to the clock
trees (*Register words selected at their owners, and area mapping by unit*). So the thread count is not
what separates r3 from r4. The register read's exception, which changes the timing-driven repair after
placement, is the remaining difference.
