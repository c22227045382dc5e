Placement of the full block
===========================

Run ``make stitch`` and ``make check-floorplan`` at commit ed6cf07 (the flow of 0cd7eb0 and the RTL of
b7ed145 differ from it only in the release unit's reset of its credit-spend flag), 40 flows, four
threads. The same stages ran again from a clean clone in the CI script (1,241 s in all, with the bench).

.. image:: img/placed.png
   :width: 100%

Floorplan and placement
-----------------------

.. code-block:: text

   floorplan: cells 778968 um2, macros 2276308 um2, core 6943809 um2
   [INFO IFP-0104] Effective utilization:                0.440
   [INFO IFP-0105] Number of instances:                 106968
   floorplan: die 3359.84 x 2099.84 um, core 3339.60 x 2078.08 um, aspect 1.6000
   floorplan: u_xbar/u_xd0/u_macro     at  1119.640  1571.460 R0
   floorplan: u_queue/u_dq0/u_macro    at    70.380    74.160 R0
         497 |   0.0991 |  5.430942e+06 |          |  6.53e-07 |
   stitch: chain 0 on clk_core, 2063 flops
   stitch: chain 6 on clk_half, 407 flops
   stitch: chain 7 on clk_quarter, 163 flops

The die is 3,359.84 x 2,099.84 um (7.055 mm2) at 44.0% starting utilization, with the crossbar SRAMs
as a 3 x 2 array under a 100 um north strip and the descriptor SRAMs side by side in the south-west.
Global placement ended at 9.9% overflow of its density target and 5.43 m of half-perimeter wire. Every
one of the 12,948 flip-flops is a scan flip-flop, and the eight chains hold 2,063 flops each on clk_core
(six chains), 407 on clk_half and 163 on clk_quarter. The floorplan and scan check passed all 81 of its
items, and ``signoff run --early`` on the stitched database passed lock, exceptions (3), constrained
(19), sdc (21) and the tap rule, with 91,920 timed endpoints (``build/lead/early1``).

The logic sits in one band across the middle of the die, between the descriptor SRAMs and the
crossbar array, at the placer's density target of 0.60. The north-west and the channels of the
crossbar array stay nearly empty, which leaves room for the buffers that repair will add.

Repair
------

``repair_design`` after stitching had not finished after 100 minutes on 107,967 nets (``make repair``,
started at the stitched database). A second run that first repaired to a 1.5 ns slew limit took 35
minutes for that pass and was still in its 0.5 ns pass at 97% of the nets after 55 more. So no timing
after repair exists yet, and the placed slack at the slow corner is not known. The figures at global
placement, before any buffering, are dominated by the unbuffered reset and scan-enable nets of about
13,000 loads each and say nothing about the logic.

The best estimate of the logic's timing is the wire-load timing of the same netlist after fanout
buffering (*Synthesis mapping for delay*): clk_core -0.189 ns at 40 flows, 20 failing endpoints, all
in the pickers' DWRR deficit arithmetic from the current class register.

What follows
------------

- Buffer the reset, scan-enable and clock-gate-enable nets before global placement, so that
  ``repair_design`` after placement sees only local slew and capacitance faults.
- Cut the per-flow cost in the RTL: the pickers search eight classes over every flow (about 2,800 cells
  a picker), and the queue's per-flow state is read through 40-way multiplexers. Fewer cells shorten
  every stage of the flow as well as moving the count toward the planned size.
- Take the DWRR deficit update out of the picker's one-cycle loop (register the class choice and add
  the quantum a cycle later), which removes the 20 failing endpoints of the wire-load timing.
