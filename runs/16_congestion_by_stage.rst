Global routing overflow by stage
================================

The run from a clean checkout at 1ada5cf (*Sign-off from a clean checkout*) reproduced m1route's global
route: 20,896 overflowing segments against 20,690. Its placement alone, probed with the same global
route, overflows by 2,839. To find where the rest comes from, each database of that run was probed
with the ``grt`` stage's router settings (``pin_access``, ``global_route -congestion_iterations 8
-allow_congestion``, layer adjustments met1 0.45, met2 0.35, met3 0.15, met4 0.1) in scratch sessions
on 4 threads, about 20 minutes each.

.. list-table::
   :header-rows: 1

   * - Database
     - met1 / met2 / met3 / met4
     - Overflow
     - Wire (m)
   * - ``3_1_global``, legalized (placement only)
     - 521 / 1,246 / 822 / 250
     - 2,839
     - 13.61
   * - ``3_4_placed`` (scan chains, repair, detailed placement)
     - 2,209 / 3,266 / 2,405 / 599
     - 8,479
     - 14.42
   * - ``4_1_cts`` (clock trees and their balance)
     - 4,672 / 6,271 / 6,121 / 2,087
     - 19,151
     - 15.14
   * - ``4_1_cts``, clock nets allowed on met1 to met4
     - 4,942 / 6,622 / 5,583 / 1,787
     - 18,934
     - 15.14
   * - ``5_1_grt`` (the flow's stage, after setup, hold and shift repair)
     - 5,211 / 6,681 / 6,414 / 2,590
     - 20,896
     - 15.19

The clock trees add the largest step. Letting the clock nets use every signal layer changes almost
nothing, so the clock wire's layers are not the cause. The trees add 3,110 cells and 72,000 um2 (6.7%
of the cell area): the clock gates grow from 301 to 1,923, since each gate is cloned for every cluster
of at most 12 of its registers within 200 um, and clock buffers from 1,847 to 3,109. Every clone takes
the gate's enable and test enable nets along, so the half-perimeter of the nets into the gates' GATE
and SCE pins grows from 17.8 mm to 165.6 mm. The two scratch trees below show that the clones are not
what makes the step. The counters' region in the east gains most, then the buckets and the counters'
read and update logic west of the middle (overflow markers per 280 x 350 um tile, x to
the right, y upward):

.. code-block:: text

   3_4_placed                                       4_1_cts
     0  0   0   0    0   14   23 138  30  12   6   0     0  0   0   0   0   15  28 240  65   9    6   0
     0  0   0   0   16  224   99 131   7  63  77   3     0  0   0   0  52  222  88 229  81 118  177   4
     0  0   2  20  530 1003  385 138   0 193 230   6     0  0  10  21 942 1316 489 185 143 523  723  47
     0  0   0   3  511  794  214   5   0 187 642 234     0  0   0  24 782 1148 459  36   1 536 1612 874
    14 11  13  34  513  567   61   2   0  41 144 126    18 12  23  58 868  810 159   6   2 238  757 692
     0  0   1   0   65   24    0   0   0   0  12  19     0  0   3  41 247  63   0   0   0   1  131 223

Placement padding
-----------------

A global placement with one site of padding on each side of every cell (``-pad_left 1 -pad_right 1``
on the routability-driven pass, same netlist and floorplan) overflowed by 39,309 at the placement
probe (11,725 / 16,729 / 7,381 / 3,474, 15.37 m) against 2,839 without: the padded cells filled the
density target sooner and the routability loop stopped after 9 rounds at a weighted congestion of 1.28.
The idea was dropped.

Fewer clock gate clones
-----------------------

The same placement (``3_4_placed`` of 1ada5cf) went through ``cts`` and ``cts_trim`` with the gate
clusters' span raised from 200 to 400 um (``clock_tree_options gate``), in a scratch copy of the flow:

.. list-table::
   :header-rows: 1

   * - Gate span
     - Gate clones
     - Overflow after the trees
     - Wire (m)
     - clk_core mean / range at ss (placement parasitics)
   * - 200 um (the flow)
     - 1,622
     - 19,151
     - 15.14
     - 3.739 / 3.402 to 4.011 ns
   * - 400 um
     - 794
     - 18,221 (4,341 / 6,003 / 5,735 / 2,142)
     - 15.09
     - 3.771 / 3.402 to 4.130 ns

Half the clones took 5% off the overflow and widened clk_core's range past the 0.6 ns skew limit, so the
setting stays.

A second scratch tree kept one gate per enable and hung a leaf buffer under it for each cluster of 16
of its registers within 200 um, in place of the clones. It left the cell count as it was (126,688 cells
against 126,839, 2,730 leaf buffers where the clones had been), overflowed by 18,399 after the trees
(3,800 / 4,983 / 6,369 / 3,247, 14.99 m), and its untuned balance left
clk_core between 3.40 and 8.61 ns. So the clones and their enable nets are not what makes the step. A
likely cause, not yet checked against the guides, is that before the trees each clock is one net over
thousands of pins, which the probe may route loosely, while after them every register's clock pin is a
routed connection of a leaf net in the densest regions. Either way the remedies left are fewer
registers and cells in those regions (the cell count stands at three times the planned 38,000) and
more room where they sit.
