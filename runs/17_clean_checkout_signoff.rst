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

``make signoff`` then ran ``signoff run signoff/bwm.toml -j 10`` on the GDS (both modes, ss, tt and ff;
its longest check, the DRC deck, took 79 minutes) and our own scripts. The whole run, clone to summary,
took 14,291 s (3 h 58 min). The summary that it wrote (``build/flow/signoff_summary.txt``), shortened:

.. code-block:: text

   FAIL  signoff run signoff/bwm.toml -j 10
           fail setup_slack_ns: -4.8936, recorded as -7.2969 (within 0.244)
   SIGNOFF FAIL bwm (not signed off): 21 passed; failed: record; open: routing, antenna, drc, lvs,
   slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  make --no-print-directory clock-report CLOCK_SPEF=.../6_final.spef
   pass  make --no-print-directory check-floorplan PLACED=.../6_final.odb
   81 passed, 0 failed, 0 skipped
   pass  make --no-print-directory scan-sim ODB=.../6_final.odb
   SCAN PASS
   pass  make --no-print-directory reset-sim
   RESET PASS
   pass  make --no-print-directory views

Every check that failed is on ``signoff/pending`` (the verdict calls them open) except ``record``: the
setup slack differs from the figure that m1route's run put in ``runs/signoff.csv``, since the slack
depends on the trees, which m1route had built in a separate session. The slack figures were renewed
afterwards with ``signoff run --only slack --record`` on this run's build. The lock check has nothing
to compare in a clone outside the project's home.

.. list-table::
   :header-rows: 1

   * - Check
     - Result (clean checkout, 1ada5cf)
     - m1route (84a0d47)
   * - slack
     - func setup -4.894 ns at ss (4,993 of 30,644 endpoints, TNS -7,695 ns, the register read into
       ``cb_rdata``); recovery -0.393 ns at ss (2 endpoints); func hold -0.014 ns at ff (1 endpoint);
       shift hold -0.402 ns at ss (31 input endpoints)
     - -7.297 ns; hold -0.121 ns at ff; shift hold -0.622 ns
   * - electrical
     - 6,340 pins over the slew limit at ss (worst 4.5 ns), 865 over capacitance; 4 scan ports without
       a buffer
     - 6,154 and 832
   * - clocks
     - clock pin slew over 150 ps at tt on 2,215 pins; scan_clk port skew 3.649 ns at the divider flops
     - 2,185 pins; 3.649 ns
   * - routing, lvs, drc, antenna
     - 17,559 shorts in sign-off's count (router: 56,324 violations); LVS 5,176 shorts and 25,902 wires
       touching the SRAMs' inner met1; DRC 18,991 markers in 16 rules; 2,409 antenna nets
     - 17,107; 5,173 and 23,446; 18,051; 2,454
   * - power, ir, coverage, mutants
     - 160.7 mW, 0.39% drop per rail; 99.9% lines, 98.0% branches; 29 of 30, 20 of 20
     - the same
   * - our own checks
     - floorplan and scan 81 of 81 (50.26% of the core placed), 8 of 8 chains SCAN PASS (223 s), RESET
       PASS, views (90 and 123 s); clock report: 5 misses at ss (clk_core 3.974 / 0.953 ns, clk_half
       4.258 / 0.991 ns, quarter to half 0.881 ns), none at ff
     - 81 of 81, SCAN PASS, RESET PASS; 7 misses at ss

LVS's macro faults were looked at in m1route's DEF: 2,690 met1 and 2,381 met2 points of signal
routes lie more than 1 um inside an SRAM's outline, where the abstract obstructs both layers whole.
They are the router's unresolved shorts against the obstruction, so they follow the congestion and
are not a fault of the abstract.

What this run does not cover
----------------------------

It holds the RTL frozen before the counters' change. The frozen RTL (414d6ca), the shift-mode hold
stage and the scan port buffers have run only to the global route (*Counters in two stages*).
