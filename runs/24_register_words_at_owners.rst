Register words selected at their owners, and area mapping by unit
=================================================================

*Global route demand by net class* puts the counters' register read multiplexer and the register bits
that it gathers from the other units at 19.9% of run ctr's global route guides. Each bucket sent all 69
bits of its registers and the pickers their 512 quantum bits to the counters, which selected one word.
Review row C5 moves the word select to the owners: a bucket returns one 32-bit word, zero unless its
select bit is set, and a picker the quantum of the addressed class, so the counters take 1,344 bits from
the other units in place of 3,272. The bench passes (16 of 16 items, coverage 99.9% of lines and 98.7%
of branches, mutants 29 of 30 with the same head-stamp survivor and 20 of 20 in control logic, CI's
clean-clone dry run at 9be1071).

Cells
-----

The change costs cells, since every bucket now has its own select (per unit at synthesis):

.. list-table::
   :header-rows: 1

   * - Unit
     - main at 8b40eb6
     - with C5 (1c365a4)
     - with C5, ``ABC_AREA = 0`` for the whole block
   * - 40 buckets
     - 39,378
     - 43,844
     - 32,962
   * - counters
     - 23,364
     - 20,053
     - 14,209
   * - 4 pickers
     - 25,037
     - 25,734
     - 16,705
   * - crossbar, TDM receive and transmit, AXI
     - 3,478
     - 3,478
     - 2,472
   * - block
     - 113,982
     - 115,736
     - 83,673

115,736 cells lie above sign-off's size ceiling of 114,000, and at 44% they would derive a die of
3,386.06 x 2,116.16 um, larger than the outline frozen with the RTL. The floorplan now holds the
frozen die when a netlist derives a larger one (44.16% starting utilization for this netlist).

*Mapping for area by unit* had found no unit of the packet logic with slack to give up. Since then the
register read has two core periods (C3), so the counters were tried again, together with the units on
clk_half and clk_quarter, which that record had not tried. The Makefile runs a second synthesis with
``ABC_AREA = 0`` beside the first and takes those five modules from it (``scripts/merge_netlists.py``):
108,886 cells. The merge script's module names had kept the port list's opening parenthesis, so it had
never matched a module without parameters; this is fixed.

Runs
----

Run b8 is 1c365a4 (C5, delay mapping everywhere) with the frozen die, and run c8 is 9be1071, which adds
the area mapping of the five units; both on 8 threads from synthesis to ``grt``. Run r4 (main at
093ad4b, before C5) is the reference.

.. code-block:: text

   b8 5_1_grt
   met1            741143        511283           68.99%             9 /  1 / 4995
   met2            798679        502484           62.91%             1 /  8 / 4540
   met3            760843        464848           61.10%             4 /  1 / 5439
   met4            541728        222689           41.11%             1 /  3 / 1275
   [INFO GRT-0018] Total wirelength: 14936271 um

   c8 5_1_grt
   met1            737959        476541           64.58%             4 /  1 / 1935
   met2            798679        470840           58.95%             1 /  3 / 3887
   met3            760843        469552           61.71%             4 /  1 / 2866
   met4            541728        218345           40.31%             2 /  4 / 892
   [INFO GRT-0018] Total wirelength: 14295440 um

.. list-table::
   :header-rows: 1

   * - Run
     - Cells at synthesis
     - clk_core placed (ns, endpoints)
     - clk_core after setup repair on the trees
     - Global route, met1 / met2 / met3 / met4
     - Overflow
     - Wire (m)
     - clk_core on the global route (ns, endpoints)
   * - r4, before C5
     - 113,982
     - -0.235 (17)
     - -0.720 (44)
     - 5,554 / 5,527 / 6,841 / 1,609
     - 19,531
     - 15.06
     - -3.584 (2,263)
   * - b8, C5
     - 115,736
     - -0.200 (28)
     - -0.332 (26)
     - 4,995 / 4,540 / 5,439 / 1,275
     - 16,249
     - 14.94
     - -2.971 (3,015)
   * - c8, C5 and five units mapped for area
     - 108,886
     - -0.605 (79)
     - -1.064 (664)
     - 1,935 / 3,887 / 2,866 / 892
     - 9,580
     - 14.30
     - -3.600 (2,813)
   * - d8, as c8 with scan bands of 30 um
     - 108,886
     - -0.677 (579)
     - -0.905 (244)
     - 1,449 / 2,949 / 2,415 / 1,028
     - 7,841
     - 14.18
     - -4.256 (2,818)

In c8 no endpoint of the five area-mapped units fails at placement (``scripts/func_slack.tcl`` on
``3_4_placed``: 44 failing endpoints in the queue, 19 in a picker, 13 in buckets, 3 in port shapers, worst
-0.605 ns at a queue flow's ``nonempty``). On the global route the worst path ends in the counters'
update stage (``u_counters/bytes_write[21]``, -3.600 ns), so the area-mapped adder of the release update
costs slack once the wires take their detours. In b8 the worst path is a bucket's token loop
(``g_bucket[19].u_bucket/tokens[27]``, -2.971 ns). Hold after ``cts_hold`` is +0.050 ns or more in every
domain in both runs, and c8's ``shift_hold`` leaves +0.056 ns on scan_clk.

Stage times in seconds (8 threads, three runs side by side): b8 synth 331, place 879, repair 1,142,
cts_repair 5,469, grt 1,303; c8 synth 332 with the second synthesis 486 beside it, place 526, repair
1,383, cts_repair 2,664, grt 1,236.

Scan chain order
----------------

The stitch stage orders each domain's flops in a serpentine of bands across the die and cuts it into
chains. A scratch measure on b8's global placement put one serpentine through all 13,592 scan flops at
482 mm from flop to flop with the stage's bands of 100 um, and at 298 mm with bands of 27 to 33 um
(454 mm at 10 um). Run d8 is c8 with bands of 30 um: its global placement is c8's to the bit (the same
``3_1_global.odb``), and from the stitch on it overflows by 7,841 against 9,580 with 0.12 m less wire.
Its placed clk_core is -0.677 ns (579 endpoints) against -0.605 ns (79), 0.067 ns past the 5% bound
at placement, and on the global route -4.256 ns, again in the counters' release update
(``bytes_write[29]``); hold misses on the global route's parasitics by 0.139 ns on 6 clk_half endpoints.
So the shorter chains lower the overflow, and the repair after placement, which the new SCD loads change,
came out worse in this one placement. The flow takes the 30 um bands (``flow/stitch.tcl``).

Thread count
------------

Run b7 was b8 on 7 threads. Its logs of the ten stages from ``floorplan`` to ``cts_trim`` are line for
line those of b8 except for the thread count, the folder and the stage times, and it was stopped in
``cts_repair``. So OpenROAD's placement did not
depend on the thread count here, and the record *Global route of main, and how far one placement moves it*
was wrong to put r3's and r4's difference (12,044 against 19,531) on the thread count. The one other
difference between those runs is the register read's two-cycle exception, which changes every
timing-driven repair after placement (``repair`` and ``cts_repair``). That the repair stages alone move the
overflow by 60% is likely but was not measured separately.

Pictures
--------

Placement by unit and overflow per 20 um tile (``scripts/unit_map.py``; colours as in *Crossbar array on
the east side*). Run b8, 12,722 markers with 15,931 overflow:

.. image:: img/24_b8_grt_units_overflow.png

Run c8, 7,917 markers with 9,334 overflow:

.. image:: img/24_c8_grt_units_overflow.png

What the runs decide
--------------------

C5 took 17% off the overflow of r4 on an otherwise equal flow, the area mapping of the counters and
the slow units a further 41%, with 4.3% less wire, and the shorter scan chains another 18%. In c8 the overflow has left the band between the
buckets and the crossbar array. It sits in the counters' region in the east and in vertical crossings of
the middle column of the crossbar array (XD1 and XM2), so the counters' own update and read structure
and the nets that cross the array's middle column are the next causes to work on. 7,841 segments are
still far above the few hundred that a detailed route can clear, and clk_core misses by 3.6 to 4.3 ns on
the global route, so the flow keeps C5, the area mapping and the 30 um bands, and the closure stays open.

``scripts/net_demand.tcl`` on c8's ``5_1_grt.odb`` (one thread) confirms the picture. The counters' three
classes make 60.3% of the nets' demand in the overflowing gcell edges outside and inside the SRAMs
(update path 23.8%, read multiplexer 18.2%, state and address into both 18.3%) while they hold 21.3% of
the guides, and the crossbar's own nets make 72.8% of the demand inside the SRAMs' footprints:

.. code-block:: text

   tile     x, y (um)              overflow   demand   room  classes (share of the demand)
   (10,2)   2800-3080, 700-1050        1730    11051   9321  counters, update path 27.8%; counters, read multiplexer 22.2%; ...
   (9,2)    2520-2800, 700-1050        1204     7922   6718  counters, read multiplexer 28.6%; counters, update path 19.6%; ...
   (8,4)    2240-2520, 1400-1750        565      574      9  other, xbar 93.9%; other, axi 6.1%

Each counter flop takes its data from one of the write stage's 80 broadcast bits and feeds both the
update's and the register read's 40-input selects, so the counters' region carries three wide buses
over all 40 flows. A scratch run (e8) gave the counters' cells one site of padding on each side with
``set_placement_padding -instances`` before the global placement, to give them more room. Its global
placement reported the same movable area (1,020,492 um2) and the same congestion in every routability
iteration as c8's, so the global placer does not take padding set per instance, and the run was stopped.
Room for the counters needs another means, or fewer wires in their region.

``scripts/macro_crossings.py`` on d8's global route finds 56 nets that make 2,823 of its 6,687 congestion
markers straight across SRAMs: 21 across XD1, 21 across XM2 and 14 across XM3, and none across the
descriptor pair or the array's west column. They are the crossbar's own logic and repair nets, three
nets of clk_core's upper tree and two of the counters. Where these nets start and end was not traced.
