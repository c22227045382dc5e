Placed timing of the full block
===============================

Run ``runA``: the stages from floorplan to detailed placement (``make detail``, eight threads) at
commit f06cec3, on the synthesized netlist of the *Synthesis mapping for delay* run (same RTL and
synthesis settings, so synthesis was not repeated). This flow builds gain trees for the resets and
the scan enable before global placement, and leaves scan_en free in every stage so that repair buffers
its nets. The functional slack below comes from ``scripts/func_slack.tcl`` on the placed database,
with scan_en held low as in sign-off's func mode (slow corner ss 1.60 V 100 C, 5% derate, the
specification's uncertainty, ideal clocks, placement parasitics).

.. image:: img/04_placed.png
   :width: 100%

Stages
------

.. code-block:: text

   floorplan: die 3359.84 x 2099.84 um, core 3339.60 x 2078.08 um, aspect 1.6000
   [INFO RSZ-0038] Inserted 6369 buffers in 14266 nets.        (gain trees before global placement)
   place: 383.69 s, 1096012 kB
   stitch: 12378 flops on clk_core in 6 chains
   [INFO RSZ-0034] Found 9385 slew violations.
   [INFO RSZ-0038] Inserted 11585 buffers in 8505 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   repair: 1683.34 s, 985936 kB
   Design area 3536987 um^2 51% utilization.

The standard cells take 1.261 mm2 after repair (3,536,987 um2 less 2,276,308 um2 of SRAMs), against
0.779 mm2 synthesized: scan flops, gain trees, repair buffers and taps. Repair took 28 minutes, against
63 minutes in the earlier detailed-placement run, whose flow held
scan_en low and strung the reset nets into chains of about 70 buffers after placement.

Functional slack
----------------

.. code-block:: text

   check  clock            worst       total  failing
   setup  clk_core        -2.889      -965.9      690
   setup  clk_half         3.326         0.0        0
   setup  clk_quarter     17.673         0.0        0
   hold   clk_core         0.048         0.0        0

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run (flow d7ac6ec)
     - runA (flow f06cec3)
   * - clk_core setup WNS / TNS (ns)
     - -2.367 / -853.9
     - -2.889 / -965.9
   * - failing clk_core endpoints
     - 882
     - 690
   * - clk_half, clk_quarter setup WNS (ns)
     - +3.653, +17.970
     - +3.326, +17.673
   * - hold WNS, fast corner (ns)
     - +0.047
     - +0.048
   * - repair time (s)
     - 3,769
     - 1,683

The bound at placement is -0.61 ns on clk_core (5% of the period), so clk_core misses by 2.3 ns. Every
failing endpoint lies in a few groups, all in logic that is too deep for one core cycle once the
placer has spread it over the middle band of the die. The worst endpoint of each group:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack (ns)
     - Count
     - Cause
     - RTL change
   * - ``u_queue/enq_ready``, ``free_count``
     - -2.414
     - 11
     - enqueue flow (binary) selects its count through a 40-way mux, then limit compare, drop, and the
       free-count adder
     - flow decoded at the input register; a drop returns its descriptor through a register
   * - ``u_queue/l_desc``, ``l_stamp``, DQ1 ``addr1``
     - -2.889
     - 41
     - granted flow (binary) selects head and stamp through 40-way muxes, then the DQ1 bypass
     - one-hot granted flow and an AND-OR select
   * - ``u_queue/candidate``, ``free_map``, DQ1 port 0
     - -1.962
     - 16
     - first-free search over the 512-bit bitmap through two levels of muxes, then 2.3 ns of wire to
       the flow tables
     - one-hot first bit and an OR per candidate bit; candidate copies for the SRAM and the tables
   * - ``u_queue/g_flow[*].count``, ``nonempty``
     - -2.482
     - 440
     - the grant leaves the pickers and the release arbiter at about 9.7 ns, then count +1/-1
     - counts +1 and -1 taken from the register, so the grant only selects; grant earlier (below)
   * - ``u_counters/cb_rdata``, counter clears and update
     - -2.118
     - 111
     - AXI address (clk_half) decoded and multiplexed over every core register in one core cycle
     - core-domain copy of the address a cycle ahead, read mux over two cycles
   * - port shapers ``dir_ok``, ``in_flight``
     - -1.905
     - 20
     - grant path from the picker's class register through the DWRR offer and the release arbiter
     - class offer registered a cycle ahead in the picker
   * - pickers ``current_pointer`` and pointer clock-gate enables
     - -0.681
     - 30
     - pointer loaded from the late grant
     - follows from the earlier grant
   * - buckets ``tokens``
     - -0.261
     - 10
     - the stage-O length register drives all 40 buckets through 5 ns of buffers across the die, then
       the bucket's one-cycle add
     - copies of the stage-O length nearer the buckets

The changes are made in ``bwm_queue``, ``bwm_picker``, ``bwm_release``, ``bwm_counters`` and ``bwm_axi``
and judged first by a timing probe of the synthesized netlist after fanout buffering, where the same
netlist read -0.19 ns; placement adds 2 to 2.5 ns of wire to the long paths, so the probe must show
about +2 ns on them.

Not checked here: the clock tree (ideal clocks), the shift-mode paths (scan_en held low) and routed
parasitics.
