Placed timing within the bound
==============================

Run ``runB2``: ``make detail`` from synthesis at commit 02a2a30 plus the placement density of the next
commit (0.50), six threads. The RTL takes the second round of stage-P changes that *RTL changes for the
placed timing* planned for the nine endpoints left in runB. Functional slack from
``scripts/func_slack.tcl`` on the placed database (slow corner, 5% derate, the specification's
uncertainty, ideal clocks, placement parasitics).

.. image:: img/07_placed.png
   :width: 100%

The changes
-----------

- ``bwm_picker``: the turn test (deficit after the edge plus quantum above zero) is formed for all eight
  classes at once from registers, each as the sign of one sum, and the late choice of the next class
  only selects one of the eight results. The eligibility bit enters each flow's terms last.
- ``bwm_port_shaper``: the direction test with a grant and the one without are both registered, and the
  registered grant selects one after the edge, so the late grant of stage P ends at a flop of its own.
- ``bwm_counters``: a release in O sets its flow's select flop, and the update cycle reads the flow's
  counters through it, so the stage-O flow register drives 40 small decoders instead of the counter
  multiplexers, and the same-flow bypass and the three base registers are gone.
- Placement density 0.50 instead of 0.60, since runA's global routing of the band that 0.60 packed ran
  dozens of extra iterations against overflow.

The bench passed every run after each change, mutants 29 of 30 and 20 of 20 in control. Synthesis gave
111,643 cells (107,720 in runB): the eight parallel turn tests cost about 1,250 cells a picker, and the
counters lost about 1,500.

Figures
-------

.. code-block:: text

   repair: 507.94 s, 998804 kB
   check  clock            worst       total  failing
   setup  clk_core        -0.063        -0.3       10
   setup  clk_half         3.473         0.0        0
   setup  clk_quarter     18.180         0.0        0
   hold   clk_core         0.047         0.0        0
   hold   clk_half         0.163         0.0        0
   hold   clk_quarter      0.086         0.0        0

.. list-table::
   :header-rows: 1

   * - Figure
     - runA
     - runB
     - runB2
   * - clk_core setup WNS / TNS (ns)
     - -2.889 / -965.9
     - -1.477 / -24.9
     - -0.063 / -0.3
   * - failing clk_core endpoints
     - 690
     - 60
     - 10
   * - clk_half, clk_quarter setup WNS (ns)
     - +3.326, +17.673
     - +3.464, +18.100
     - +3.473, +18.180
   * - hold WNS, fast corner (ns)
     - +0.048
     - +0.047
     - +0.047
   * - repair time (s)
     - 1,683
     - 1,379
     - 508
   * - die (um)
     - 3,359.84 x 2,099.84
     - 3,368.58 x 2,105.28
     - 3,372.72 x 2,108.00

Every clock now lies within 5% of its period at placement: the ten failing endpoints (five queue empty
flags, four bucket token bits and one port shaper count) miss by 2 to 63 ps, against the -0.61 ns bound
on clk_core. The floorplan and scan check passes all 81 items on this database, and the eight chains
hold 2,104 and 2,103 flops on clk_core (six chains), 407 on clk_half and 163 on clk_quarter.

Not checked here: clock trees (ideal clocks), the shift mode, and routed parasitics.
