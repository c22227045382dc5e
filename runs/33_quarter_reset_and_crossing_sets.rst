Picks in flight across a quarter reset, the clock report's crossing sets, and run r11
=====================================================================================

Picks in flight across a quarter reset
--------------------------------------

A pick counts as in flight from P until the core edge after its descriptor leaves the release port
(specification, *Port shapers*), and ``rel_valid`` falls on the first core edge after the quarter domain
enters reset, a transfer on that edge still counting (interface, *Descriptor ports*). The release stage
held ``rel_fire`` in a flop that ``quarter_rst_n`` cleared. The quarter reset leaves its synchronizer
just after a clk_quarter edge, so the transfer on the entry edge set ``rel_fire`` and the reset cleared
it before the next edge, and the transfer on the edge after it found the flop held clear. Each port
shaper's ``in_flight`` is a core count that only ``core_rst_n`` clears and that only ``rel_fire`` takes
down, so each such reset left up to two picks counted in flight, and the direction's credit margin short
by them, until a core reset.

``rel_fire`` is now a flop without reset (fd7f6d6). It is 0 from the first core edge of a core reset,
since ``rel_valid`` is, so the four-state reset simulation of the RTL still passes (RESET PASS). Its
users are the four port shapers, where it takes down ``in_flight`` and spends a credit; the credit
counter is held cleared by the quarter reset on both edges where these two spends land, as it was. The
other core registers that follow a quarter-domain signal are the credit toggle's seen flag, which the
quarter reset clears with the toggle, and the frame tick's seen flags in the port shapers and the queue,
which the core reset clears: a quarter reset that asserts while ``frame_toggle`` is 1 gives one extra
frame tick, a bounded effect that the specification lists under *Known limitations*, and no count is
left behind by it.

The bench's ``test=quarter_credits`` (run with ``test=credits``) gives direction 1 a framer of 12
buffers, one flow with the largest rate and burst and a limit of 512, and three quarter resets, each with
six picked descriptors waiting behind ``rel_ready`` low and a transfer on every core edge from Q0 + 2 to
the edge after the domain's entry (Q0 + 8). After each reset it checks that nothing is queued or offered
and that ``CREDITS[1]`` reads 12; then, with no more credits returned, 16 packets are enqueued and exactly
12 must leave, with ``CREDITS[1]`` at 0 afterwards:

.. code-block:: text

   release stage of fd7f6d6^ (rel_fire cleared by the quarter reset):
   quarter_credits: 6 of 16 packets released on 12 credits after 3 quarter resets, CREDITS[1] reads 6
   BENCH FAIL: 2 mismatches in test=quarter_credits, first: 6 packets released on 12 credits after 3 quarter resets
   fd7f6d6:
   quarter_credits: 12 of 16 packets released on 12 credits after 3 quarter resets, CREDITS[1] reads 0
   BENCH PASS

The scoreboard's credit model charged the transfer on the edge after the entry against the count after
the reset; its spend lands while the counter is held cleared, so the model now ends that pick without a
charge. The test adds 835 core cycles alone and 8,523 with the frame that the run of ``test=credits``
waits for. CI's test command on f560d30 (``--only lock,design,bench,coverage,mutants -j 6``): bench 16 of
16 items (the runs took 50 s in all), lines 99.9%, branches 98.7%, mutants 96.7% and 100% in control,
the survivor the head stamp bit listed in the README.

Crossing sets of the clock report
---------------------------------

The clock report took the launch registers of a crossing from the start points of each endpoint's worst
setup path, one path per endpoint, so a register that launches into a crossing but starts no endpoint's
worst path was left out. It now takes every register start point in the fan-in of the group's capture
registers that the launch clock clocks, as the flow's ``crossing_registers`` does, and judges, as before,
the largest difference between any capture and any launch arrival of the group; beside it stands the
largest difference within a pair joined by a path, with the pair. On run r11's ``4_1_cts.odb`` at ss
with the placement estimate, the old report (54df616^) and the new one:

.. code-block:: text

   crossing                launches (old)  launches (new)  skew old (ns)  skew new (ns)  pair (ns)
   clk_core to clk_half                 2              35          0.319          0.371      0.371
   clk_half to clk_core                42              82          0.431          0.431      0.416
   clk_half to clk_quarter             33              34          0.314          0.314      0.313
   clk_quarter to clk_core              8              22          0.852          0.858      0.779
   clk_quarter to clk_half             43              51          0.437          0.437      0.437

``make clock-report-fault`` now also moves the clock pin of ``u_counters/cb_rdata[8]``, a launch
register of clk_core to clk_half that starts no endpoint's worst path, two tree levels up
(``scripts/clock_tap_fault.tcl``). On r11's ``4_1_cts.odb`` (ss, placement estimate) the new report
fails that crossing and names the register, where the old one, on the same faulty database, kept its
two launch registers and passed:

.. code-block:: text

   new: clk_core to clk_half   35   34   2.96-3.85   3.97-4.07   1.108  FAIL   1.108  u_counters/cb_rdata[8]$_DFF_PN0_/CLK, u_axi/rdata[8]$_DFFE_PN0P_/CLK
   old: clk_core to clk_half    2   34   3.74-3.85   3.97-4.07   0.326 pass

Run r11: the flow of fd7f6d6 from a clean checkout
--------------------------------------------------

Run r11 is ``NUM_CORES=8 make gds`` in a clean checkout of fd7f6d6, every stage from synthesis. Stage
times on this machine, which ran r10's stages about twice as fast:

.. code-block:: text

   synth: 315.54 s   synth_area: 461.10 s   place: 363.32 s   repair: 1003.46 s   cts_trim: 220.79 s
   cts_repair: 2440.45 s   cts_hold: 89.45 s   shift_hold: 95.59 s   grt: 934.73 s   route: 7896.95 s

The netlist differs from r10's by the one flop that lost its reset, and the placement moved with it
(*Known weaknesses* in the README: a placement moves far with small changes to its inputs):

.. code-block:: text

   figure                                   r10 (84c132e)      r11 (fd7f6d6)
   placed clk_core at ss (3_4_placed)       -0.677 ns, 579 ep  -1.012 ns, 68 ep, TNS -32.0 ns
   after cts_repair                         -                  -1.133 ns, 657 ep
   global route overflow after the trees    7,841              11,061
   nets across SRAMs before / after detours 61 / 47            57 / 54
   clk_core on the global route             -4.256 ns          -4.541 ns (3,216 ep, u_counters drops)
   router violations, iterations 0 / 2 / 12 106,776 / 45,701 / 1,253   116,093 / 50,318 / 1,810
   antenna nets after the route             2,092              2,069

``scripts/route_violations.py`` on r11's ``5_2_route.odb`` puts 1,807 of the 1,810 violations inside five
crossbar SRAMs (XM3 468, XD1 429, XM2 402, XD0 267, XM1 241 markers, 10 to 16 nets each), 1,692 shorts on
met1 to met4, 116 spacing markers and 2 cut shorts in all, 3 outside every macro. The route took 7,897 s (r10 3,548 s), about
six cores busy on average (13 h 29 min of router CPU time in 1 h 59 min).

The ECO's slow session started on r11's route at 00:11 and was stopped in its first extraction: its
second whole detailed route would have taken about two more hours on this machine, past the time left
for sign-off, so r11 has no ``5_3_eco_setup.odb``.

.. figure:: img/33_r11_routed.png

   Run r11 routed (the route stage's database through ``final``; cell outlines and wires).

Run r11r: sign-off of r11's route without the ECO
-------------------------------------------------

Run r11r takes r11's ``5_2_route.odb`` through ``flow/final.tcl`` (in place of the ECO's database) and
the GDS recipe of the Makefile in a scratch build, with the synthesis netlist, floorplan and SRAM views of
r11, and runs in a checkout of 54df616 (the RTL and flow of fd7f6d6, with the bench, the clock report and
the documents of this record) ``signoff run signoff/bwm.toml -j 6``, then the views' SPEF at ss and ff,
the clock report at both corners, the floorplan and scan check and the scan shift simulation. The
sign-off command's ``lock`` item reads N/A in that scratch folder, which has no locked limits beside it.

The sign-off command took 4,131 s (peak 13.96 GB):

.. code-block:: text

   OPEN  antenna      2069 nets break an antenna rule
   OPEN  electrical   slew at ss 6,181 pins (worst 6.484 ns, u_counters/_12128_/B), capacitance 965 (954.8 fF, gain6668/X)
   OPEN  slack        setup/func/ss -5.8418 ns, g_bucket[15].u_bucket/class_index[2] to u_queue/g_flow[17].nonempty, 3455 of 31039 endpoints
                      hold/func/tt -0.04072 ns, hold/func/ff -0.12441 ns: u_tdm_rx/quarter_phase to u_xbar/phase_seen
                      hold/shift ss / tt / ff -0.52647 / -0.34536 / -0.24058 ns: scan_in[7] and rst_quarter_n into u_clocks/u_quarter_rst_sync
   OPEN  clocks       clock pin slew at tt 308.96 ps, 2816 of 13592 pins; scan_clk port skew 3.4309 ns at ss, 1.9477 ns at tt
   OPEN  lvs          3768 wires that touch the SRAM's inner met1; 1 short (VDD, VSS and u_counters/drops_stored[440] at a tap)
   OPEN  routing      92 shorts; markers: met2 short 654, met3 short 574, met1 short 406, met4 short 153, met3 spacing 54, met4 spacing 50, 7 others
   OPEN  drc          m2.2 419, m1.2 353, m1.7 58, m3.2 25, m4.2 18, m2.7 13, m1.1 2, via.1a_b 2 (890 markers)
   FAIL  record       setup_slack_ns: -5.8418, recorded as -3.5019 (within 0.244)
   figures: synth_cells=1.0888e+05 cell_area_um2=1.1699e+06 wire_length_um=1.1339e+07 power_mw=157.69 period_ns=12.207
            setup_slack_ns=-5.8418 hold_slack_ns=-0.52647 timed_endpoints=98698 exceptions=5
   SIGNOFF FAIL bwm (not signed off): 21 passed; failed: record; open: routing, antenna, drc, lvs, slack, clocks,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults

``record`` compared the figures with ``runs/signoff.csv`` as it stood, run e1's (r10's route with the
ECO's slow session). The IR drop is 0.47% on both rails. Removal and clk_core's port skew, open in e1,
pass. Without the ECO, r11r stands against r10 (also without the ECO) at setup -5.842 against -5.676 ns,
6,181 against 6,085 slew pins, 92 against 87 shorts, 890 against 652 DRC markers and 3,768 against 957
wires on the SRAMs' inner met1, in line with the larger overflow and the 54 nets across SRAMs. The kit's
DRC finds no met3 minimum-area marker, as expected of a database that no extraction rewrote.

The hold misses are new in kind. In func mode ``u_tdm_rx/quarter_phase`` to ``u_xbar/phase_seen``
(clk_quarter to clk_half) misses by 0.124 ns at ff, where r10 missed on ``ingress_parity`` to
``data_write_enable[0]``. In shift mode the quarter reset synchronizer's first and second stages take
``rst_quarter_n`` and ``scan_in[7]`` with 0.24 to 0.53 ns too little hold; both start at ports, so their
hold depends on the input delay budgets and the clk_quarter leaf at the synchronizer, which the ECO's
hold session would pad. Neither was traced further in this run.

The own checks of ``make signoff``, run by hand on r11r's final database in the same folder:

.. code-block:: text

   clock report ss: misses 9 (exit 1)          clock report ff: misses 0
   check_floorplan: 81 passed, 0 failed, 0 skipped
   scan-sim: SCAN PASS, 277.68 s
   views: the SPEF at ss and ff only, for the clock report

Clock report at ss (final database, ``bwm_ss.spef``):

.. code-block:: text

   clock          sinks  mean(ns)   min(ns)   max(ns)  skew(ns)  insert skew
   clk_core       13028     3.887     3.454     4.481     1.027  FAIL   FAIL
   clk_half         431     4.388     4.027     5.137     1.110  FAIL   FAIL
   clk_quarter      163     4.487     4.276     5.276     1.000  FAIL   FAIL

   crossing (launch, capture)  launches  captures  launch(ns) capture(ns)  skew(ns)        pair(ns)
   clk_core to clk_half              35        34   3.89-4.02   4.06-4.15     0.266  pass     0.265
   clk_half to clk_core              82      2778   4.09-4.45   3.74-4.09     0.708  FAIL     0.644
   clk_half to clk_quarter           34        81   4.48-4.72   4.28-4.43     0.449  pass     0.315
   clk_quarter to clk_core           22       154   4.28-5.28   3.71-4.04     1.564  FAIL     1.463
   clk_quarter to clk_half           51       186   4.28-4.98   4.03-5.14     0.955  FAIL     0.863

At ff every clock passes (skew 0.411, 0.439 and 0.394 ns) and every crossing (0.090 to 0.490 ns). The
worst pair of clk_quarter to clk_core is ``g_direction[1].u_port_shaper/credit_sample[2]`` at 5.28 ns
to ``credit_count[5]`` of the same shaper at about 3.81 ns: the quarter tree's leaves at the port shapers'
credit samples come out latest, and they set clk_quarter's mean and skew too. The clock-tap fault of
``make clock-report-fault`` on r11r's final database (ss, placement estimate) fails clk_core to clk_half
at 1.111 ns and names ``u_counters/cb_rdata[8]``.

What was not run: the ECO's slow and hold sessions on r11, the views' abstract LEF and timing models of
r11r, ``make clock-report-fault`` as a whole on r11r (its fourth case was run by hand as above), and a
sign-off of r11 with the ECO.

``runs/signoff.csv`` is now run r11r's: ``signoff run signoff/bwm.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record -j 4 --out build/signoff_record``
in r11r's folder (35 min, beside the whole sign-off) wrote its 17 figures (``record``: N/A, written and
not compared); setup -5.8418 ns, hold -0.526474 ns, cell area 1.1699e+06 um2, power 157.69 mW.
