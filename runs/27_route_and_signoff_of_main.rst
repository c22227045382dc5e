Detailed route and sign-off of main, and the router's iterations
================================================================

Run d8 is the flow of main at acf672d on 8 threads: C5's word selects, the five units mapped for area and
the scan chains in bands of 30 um. Its files differ from main's (67abd42) in comments alone, so main
rebuilds it. The stages to ``grt`` ran in one session (*Register words selected at their owners, and area
mapping by unit*: 7,841 overflowing segments, clk_core -4.256 ns on the global route); ``route``,
``final``, ``gds`` and ``make signoff`` ran in the next, beside other runs, in the same scratch folder.
Its detailed route started on an overflowing global route, against the rule that judges ideas by the
global route first, to give the hand-off scripts and the sign-off figures a routed database of the
present RTL.

Detailed route
--------------

The router stops after its third iteration (``route_iterations`` 2), 4,679 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 103847.
   [INFO DRT-0199]   Number of violations = 50453.
   [INFO DRT-0199]   Number of violations = 44606.
   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Cut Spacing         82      0      0      0      2      0      0
   Metal Spacing        0   7390      0   1319      0   1915    235
   Min Hole             0      6      0      0      0      0      0
   Short                0  27592      1   3365      0   2312    387
   Total wire length = 11359669 um.
   Total number of vias = 1126885.
   [INFO ANT-0002] Found 2165 net violations.

The 1ada5cf route had 56,324 violations after the same three iterations, from 20,896 overflowing
segments. The violations do not sit where the global route overflowed. The router's report lists 20,091
of them (at most 10,000 of a type); per tile of 280 x 350 um, as in the demand report (x to the right, y
upward), against the global route's overflow in the same tiles:

.. code-block:: text

   router violations listed, 5_2_route               global route overflow, 5_1_grt
   364  505  425  492   71   16   60  134  137   21    8    0      4   0   0   0  43  18  27 296 549  44   38   4
   440  503  629  662    6    0    1  106  295   61   68    0      1   0   3   1  12   6  40 297 579 204  133   9
   676  753  673  669   99   37   88   56   18   47  175   54      0   0   0   2  19   0  81 220 549 466  646  64
   438  492  431  500  678  577  444  435  473  422  557  305      0   0   0   0  10   0   5   0 103 871 1234 157
   170  345  363  321  490  475  436  262  338  413  442  387     11  11   5   6  32  31   4   2  65 245  524 111
     1    0    0    0    0  118  348  353  326  306   80   16      3   0   2   0   0   7  11   5   1   0    9   3

14,389 of the listed violations (72%) lie in tiles where the global route overflowed by fewer than 20
segments, the pickers' region in the north-west most of all, and 4,096 (20%) in tiles with 100 or
more. So after three iterations the router had not yet worked off violations in regions with room to
spare.

More iterations
---------------

Run dr30 routed d8's ``5_1_grt.odb`` again on 8 threads with ``route_iterations`` 29 (scratch folder, the
setting alone changed). Its first three iterations repeat d8's to the count (103,847, 50,453 and 44,606),
and the iterations after them repair around the markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 44606.    (third iteration, 25 min 45 s)
   [INFO DRT-0199]   Number of violations = 11026.    (fourth, 18 min 45 s)
   [INFO DRT-0199]   Number of violations = 4194.     (fifth, 6 min 35 s)

.. dr30 progress

All iterations so far, each with its time on 8 threads (the machine shared with other runs):

.. code-block:: text

   iteration  0   103,847 violations   26.4 min
   iteration  1    50,453 violations   22.7 min
   iteration  2    44,606 violations   25.8 min
   iteration  3    11,026 violations   18.8 min
   iteration  4     4,194 violations    6.6 min
   iteration  5     2,988 violations    3.1 min
   iteration  6     2,813 violations    2.2 min
   iteration  7     2,686 violations    2.8 min
   iteration  8     2,552 violations    3.5 min
   iteration  9     2,397 violations    4.1 min
   iteration 10     2,206 violations    8.7 min
   iteration 11     2,086 violations    9.5 min
   iteration 12     2,008 violations   10.3 min
   iteration 13     1,979 violations    8.7 min
   iteration 14     1,895 violations   11.2 min
   iteration 15     1,888 violations   16.3 min

When this record was last written the run was in its seventeenth iteration, 1,888 violations after the sixteenth; it goes on to its thirtieth, and its end is not part of this record.

.. dr30 progress end

Sign-off of d8
--------------

``make signoff`` on d8's build (``signoff run signoff/bwm.toml -j 8``, then our own checks):

.. code-block:: text

   SIGNOFF FAIL bwm (not signed off): 21 passed; failed: record; open: routing, antenna, drc, lvs,
   slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults
   figures: synth_cells=1.0888e+05 die_area_um2=7.1465e+06 core_area_um2=7.0306e+06
   cell_area_um2=1.1719e+06 wire_length_um=1.136e+07 power_mw=157.05 period_ns=12.207
   setup_slack_ns=-5.6456 hold_slack_ns=-0.42652 timed_endpoints=98720 exceptions=5
   excepted_endpoints=452 multicycles=3

``record`` failed because ``runs/signoff.csv`` held the 1ada5cf run's figures. The ``lock`` check has
nothing to compare in a scratch folder outside the project's place. The routing check's rule item did
not run: its tile session was killed for memory (13.3 GB) while dr30 and another run shared the
machine, so that item stands as not run in that sign-off. It ran in a second session of sign-off on the
same build, ``signoff run signoff/bwm.toml --only bench,size,placement,routing,power,slack,constrained,exceptions
--record -j 2``, which also wrote ``runs/signoff.csv`` from d8's figures: 37,817 markers of the router's
own rule check (met1 shorts 21,814, met1 spacing 7,213, met2 shorts 2,958, met3 shorts 1,999, met3
spacing 1,905, met2 spacing 1,300, and 627 more on met4 and the cuts), with no open nets and no net
outside the die or above met4.

.. list-table::
   :header-rows: 1

   * - Class
     - 1ada5cf, clean checkout
     - d8
   * - router violations after three iterations
     - 56,324
     - 44,606
   * - routing, shorts in sign-off's count
     - 17,559
     - 14,165
   * - antenna nets
     - 2,409
     - 2,165
   * - DRC markers of the kit's deck
     - 18,991 in 16 rules
     - 15,549 in 13 rules (m1.2 9,917, m2.2 2,968, m3.2 1,841, m1.7 594)
   * - LVS
     - 5,176 shorts, 25,902 wires on the SRAMs' inner met1
     - 4,867 shorts, 14,197 wires on the SRAMs' inner met1
   * - func setup at ss
     - -4.894 ns (4,993 endpoints), the register read
     - -5.646 ns (2,782 of 31,049), ``u_counters/update_select[33]`` to ``bytes_write[30]``
   * - recovery and removal
     - recovery -0.393 ns at ss (2)
     - removal -0.222 ns at ss (2), the half reset synchronizer to ``u_xbar/xb_rdata[4]``
   * - func hold
     - -0.014 ns at ff (1)
     - -0.317 ns at ff (34), -0.427 ns at tt (32), -0.382 ns at ss (14),
       ``u_tdm_rx/ingress_parity`` to ``u_xbar/data_write_enable[0]``
   * - shift hold
     - -0.402 ns at ss (31 inputs)
     - -0.245 ns at ss (8), -0.365 ns at tt, -0.279 ns at ff, the same path
   * - clock pin slew at tt over 150 ps
     - 2,215 pins
     - 2,857 of 13,592 (worst 288.8 ps)
   * - port skew
     - scan_clk 3.649 ns at ss
     - scan_clk 3.579 ns at ss (limit 1.5), clk_core 0.575 ns at ss (limit 0.5, 55 of 358 port registers)
   * - slew and capacitance at ss
     - 6,340 and 865 pins
     - 6,022 and 978 pins, worst in the counters (6.259 ns, 973.8 fF)
   * - static IR drop
     - 0.39%
     - 0.47% VDD, 0.46% VSS (power 157.05 mW, an estimate with the SRAM's figure)
   * - cells, buffers and ties aside
     - -
     - 104,580 (ceiling 114,000)

The clock report on the final database with each corner's SPEF (``make clock-report``):

.. code-block:: text

   ss: clock   sinks  mean(ns)  min(ns)  max(ns)  skew(ns)  insert skew
       clk_core 13028   4.035    3.417    4.805    1.388    FAIL   FAIL
       clk_half   431   4.807    4.112    5.639    1.527    FAIL   FAIL
       clk_quarter 163  4.043    3.905    4.109    0.204    pass   pass
       crossing skew: core to half 0.188, half to core 1.027 FAIL, half to quarter 1.510 FAIL,
       quarter to core 0.399, quarter to half 1.733 FAIL
       quarter to half hold -0.382 ns (266 endpoints), ingress_parity to data_write_enable[0]
   ff: skew 0.492 / 0.624 FAIL / 0.081 ns; crossing quarter to half 0.706 ns FAIL; quarter to half
       hold -0.317 ns

Our own checks in the same ``make signoff``: the clock report fails as above (7 misses at ss, 2 at ff);
the floorplan and scan check passes 81 of 81 on ``6_final.odb``; the scan shift simulation passes all
eight chains of the final netlist (six clk_core chains of 2,170 or 2,171 flops, 407 on clk_half, 163 on
clk_quarter; 2,235 shift cycles of scan_clk at 50 ns, SCAN PASS, 300 s); the four-state reset simulation
passes (RESET PASS, 13 s). ``make views`` built the fourteen files of the hand-off from ``6_final.odb`` (GDS, abstract LEF, both netlists, the pin list, the SDC of both modes, SPEF at ss and ff, a Liberty model for each mode at ss and ff, and their checksums), each in its own OpenROAD session; they are views of a block that is not signed off.

What the runs decide
--------------------

Most of the router's violations after three iterations are iterations not yet run, not congestion: the
fourth and fifth iterations took them from 44,606 to 4,194 in 25 minutes. The cap of three iterations,
set while the global route overflowed by 20,000 segments to keep a run within a session, therefore
hid how much of the routing class the router can clear. The routing, DRC, LVS and antenna figures of
this sign-off come from the capped route, and the timing and clock figures from its detours.
