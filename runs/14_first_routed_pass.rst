First routed pass
=================

m1route takes m1clk's database after hold repair (run_m1's placement at ad4502d with the trees of
c7ccd1c, see *Global routing after the trees*) through ``grt``, ``route``, ``final`` and ``gds`` at
84a0d47, on 12 to 14 threads, in its own build folder, and then through the whole sign-off run and
our own checks. The block is routed with violations: the point of the pass is a complete set of
figures on a routed GDS, which names the work that is left.

.. image:: img/14_routed.png
   :width: 100%

m1route after detailed routing (``5_2_route.odb``, filler left out): met1 to met4 wires over the
logic, the channels between the crossbar SRAMs and the south edge full of met3.

Global routing
--------------

The first attempt (the stage as it stood at 0ad5435 with the repair on the global route already
taken out) inserted antenna diodes on the global route. Its first round found 3,907 violations and
inserted 12,059 diodes and 1,492 jumpers. The incremental reroute of 5,217 nets through the congestion
then ran for over 35 minutes on one thread without ending its first round of five, and the run was
stopped. ``grt`` now routes and reports only, and antennas are left to the route stage (84a0d47):

.. code-block:: text

   [INFO GRT-0096] Final congestion report:                              (m1route, grt)
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            732042        502306           68.62%             6 /  1 / 4957
   met2            791004        505738           63.94%             1 / 12 / 7063
   met3            753007        477576           63.42%             3 /  1 / 6368
   met4            536789        248057           46.21%             1 /  4 / 2302
   Total          2812842       1733677           61.63%            11 / 18 / 20690
   [INFO GRT-0018] Total wirelength: 15194496 um

The stage took 899 s (pin access 280 s, the route 482 s). On the global route's parasitics clk_core
reads -4.236 ns (TNS -2,795.6 ns, 3,520 endpoints), clk_half +0.240 and clk_quarter +17.211 ns.

The guides of this route, summed by the unit that drives each net and the units that it reaches
(``scripts/route_by_unit.tcl``), show where the wire goes. Top-level cells are the repair, hold and
port buffers:

.. code-block:: text

   128014 nets with guides, 31109 mm of guides                          (m1route, 5_1_grt.odb)
     6527.7 mm  21.0%  u_counters -> u_counters
     3874.1 mm  12.5%  bucket -> bucket
     3409.5 mm  11.0%  picker -> picker
     3270.3 mm  10.5%  u_queue -> u_queue
     2100.6 mm   6.8%  top -> u_counters
     1537.0 mm   4.9%  clock
     1406.7 mm   4.5%  u_xbar -> u_xbar
     1213.4 mm   3.9%  top -> bucket

The counters hold 16% of the cell area at synthesis (189,262 of 1,145,000 um2) and take 21% of the
wire inside the unit and about 30% with the buffered nets into it. Per um2 of cells that is 34 mm of
guides, against 15 mm in the buckets, 24 mm in the pickers and 22 mm in the queue: the counters'
update and read multiplexers gather one bit from each of 40 flows' registers, and each flow's 96 bits
sit together behind its clock gates, so every multiplexer bit spans the whole counter array.

Detailed routing
----------------

The router stops after its third iteration (``route_iterations`` 2), since each took 16 to 22 minutes
on 14 threads with this overflow:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
   * - 0
     - 125,536
     - 21 min 41 s
   * - 1
     - 61,831
     - 19 min 9 s
   * - 2
     - 55,614
     - 15 min 40 s

.. code-block:: text

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4     (m1route, iteration 2)
   Cut Spacing         60      0      2      0      4      0      4      0
   Metal Spacing        0   6818      0   1947      0   3968      0    909
   Min Hole             0     12      0      0      0      0      0      0
   Short                0  28875      5   6283      7   5097     44   1579

The stage took 3,910 s. With over 1,000 violations left the antenna round did not run, and
``check_antennas`` finds 2,454 nets and 5,193 pins over the ratio. The wire is 12.18 m with 1,160,647
vias. The final stage placed 501,950 filler cells, and found 4 names with a backslash before a plain
character (the divider flops' scan buffers and their nets, named in ``cts.tcl`` from an escaped bus
index) on which the SPEF reader stopped (STA-1670). ``final.tcl`` now takes the backslash out and
``cts.tcl`` no longer puts it in.

Timing with the final extraction (``6_final.rpt``, slow corner, setup): clk_core -5.587 ns (TNS
-4,662.4 ns, 4,483 endpoints), clk_half -0.061 ns (1 endpoint), clk_quarter +17.209 ns. The worst
path is again the counters' register read into ``cb_rdata[6]``.

Clock trees on the routed block
-------------------------------

``scripts/clock_report.tcl`` on ``6_final.odb`` with its SPEF, one corner a session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement parasitics (m1clk)
     - Routed, ss
     - Routed, ff
   * - clk_core mean / skew (ns)
     - 3.718 / 0.609
     - 3.968 / 0.984
     - 1.699 / 0.418
   * - clk_half mean / skew
     - 4.178 / 0.763
     - 4.329 / 1.285
     - 1.752 / 0.590
   * - clk_quarter mean / skew
     - 3.871 / 0.146
     - 4.071 / 0.472
     - 1.561 / 0.267
   * - worst crossing skew
     - 0.885 (quarter to half)
     - 1.229 (quarter to half)
     - 0.642 (quarter to half)

At ss seven figures miss: clk_core's and clk_half's mean and skew, and the crossings half to quarter
(0.703), quarter to core (0.746) and quarter to half (1.229 ns). At ff all pass. The clock nets run on
met3 and met4, which carry most of the detours round the congestion, so the trees lost what the
balance had set on placement parasitics.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on m1route's final database
   * - floorplan and scan check
     - 81 of 81 pass after the chain walk was taught to pass hold delay cells; before, it stopped at
       the first ``dlygate`` that hold repair had put on a chain (7 failures); utilization 50.25% of
       the core with taps, buffers and macros, filler left out
   * - scan shift simulation
     - 8 of 8 chains (2,104 x 4, 2,103 x 2, 407, 163 flops), SCAN PASS, 320 s
   * - four-state reset simulation (RTL)
     - RESET PASS, 14 s
   * - clock report
     - 7 misses at ss, none at ff (above)
   * - hand-off views
     - abstract LEF, Liberty at both corners, netlist, SPEF and SDC, 265 s

Sign-off
--------

``signoff run signoff/bwm.toml -D build=build/pass2 -j 12 --record`` on m1route's ``6_final.odb``,
GDS and synthesized netlist (84a0d47, both modes, ss, tt and ff), started at 20:08 of the session:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, size, bench, structure, coverage, equiv, mutants, gatesim, rtl, crossings
     - pass (bench 16 of 16, gatesim 24 of 24, equivalence and RTL match 6 of 6 each)
   * - placement, macros, grid, corners, parasitics, constrained, exceptions, sdc
     - pass
   * - power, ir
     - pass: 161 mW, static drop 0.39% on VDD and on VSS (7.0 mV), an estimate, since the SRAM's
       power is the specification's 6 mW
   * - slack
     - 41 of 48: func setup -7.297 ns at ss (5,056 of 30,644 endpoints, TNS -7,196 ns, from
       ``u_counters/address_index[1]`` to ``cb_rdata[22]``); func hold -0.121 ns at ff (23 endpoints,
       crossbar scan inputs); shift hold -0.622 ns at ss (27 endpoints, ``cred_count`` into the port
       shapers) and removal -0.003 ns (2 endpoints)
   * - electrical
     - 6 of 19: 6,154 pins over the 1.5 ns slew limit at ss (worst 4.668 ns in the counters), 832 over
       capacitance (worst 534 fF)
   * - clocks
     - 12 of 16: clock pin slew over 150 ps at tt on 2,185 of 13,192 pins; scan_clk's port skew
       3.649 ns at ss at the two divider flops on the core root
   * - antenna
     - 0 of 1: 2,454 nets over the ratio
   * - lvs
     - 8 of 10: 5,173 shorts, and 23,446 wires touching the SRAMs' inner met1 at their edges
   * - routing
     - 4 of 21: the router's violations (met1 spacing 6,611, met3 3,892, met2 1,930, met4 795, cut
       shorts and spacing, shorts)
   * - drc
     - 3 of 19: 18,051 markers in 16 rules of the kit's deck, nearly all metal spacing (m1.2 10,288,
       m2.2 3,566, m3.2 2,841, m4.2 225) and small holes (m1.7 772, m2.7 215); density not checked

The run took 2 h 9 min, of which the DRC deck took 74 minutes, and ended with:

.. code-block:: text

   SIGNOFF FAIL bwm (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

Each of the seven failed checks is now a row of ``signoff/pending`` with its figure, and
``runs/signoff.csv`` holds the run's 16 figures (setup slack -7.297 ns, hold slack -0.622 ns, cell
area 1.159 mm2, wire 12.18 m, 160.7 mW). Bench, coverage (99.9% of lines, 98.0% of branches) and
mutants (29 of 30, 20 of 20 in control) passed in the same run.

What was not done
-----------------

No timing repair ran after the trees: the repair on the global route does not end on this overflow,
and no ECO on the routed database was attempted, since the miss (-5.6 ns on clk_core) is not one for
an ECO. The antenna round and further router iterations were left out for time.

What follows
------------

Every routed figure traces back to the same cause: the global route overflows by 20,690 segments, and
most of the wire is the counters' multiplexers, then the buckets and pickers. The overflow makes the
router's violations, stretches the register read to -5.6 ns, and detours the clock nets. The next work
is the counters' structure (fewer and shorter multiplexer wires, judged by this route length table and
at global route), then the routing and clock figures again.

The 23,446 places where LVS finds a routed wire touching an SRAM's inner met1 have not been
diagnosed. The first ones lie well inside ``u_xbar/u_xm1`` (for example at 1673.64, 1342.11 um), not
at its edge, and the layout picture shows signal wires drawn across the SRAMs. The SRAM's abstract
obstructs met1 and met2 with one rectangle each, 0.62 um inside its outline, and met3 and met4 only
in parts (61 and 143 rectangles), so the wires over the macros and their vias are the first place to
look.
