Synthesis mapping for delay
===========================

The first netlist of the full RTL (ORFS's default ABC script with the stock adder map) missed clk_core
by 13.9 ns once its fanout was buffered. We compared three mappings, each with pre-placement fanout
buffering and a wire-load timing at the slow corner (ss, 1.60 V, 100 C, 5% derate, 0.35 ns
uncertainty). The stock mapping ran at 48 flows (``synth_real3``), the other two after ``NUM_FLOWS``
was set to 40 (``synth_C``, ``synth_B``); the timing runs are ``variant_real_*`` under
``build/flow/``. A fourth run, the stock mapping at 40 flows (``build/lead_flow``), gives the cell
count of the two mappings at the same size.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Flows
     - Cells
     - Cell area (mm2)
     - clk_core WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - stock: ABC speed script and adder map
     - 48
     - 70,356
     - 0.852
     - -13.935
     - -15,710.7
     - 3,199
   * - speed script, no adder map, ``-noabc``
     - 40
     - 70,253
     - 0.786
     - -5.741
     - -1,928.0
     - 530
   * - ``ABC_AREA = 1``, no adder map, ``-noabc``
     - 40
     - 106,960
     - 0.779
     - -0.189
     - -1.6
     - 20

The worst path in every mapping ran from a picker's current class register through the DWRR deficit
arithmetic. The stock adder map and Yosys's own early ABC pass turn the 18-bit deficit and 34-bit token
sums into ripple chains of ``ha_1`` and ``fa_1``, at about 1.2 ns a stage at the slow corner. With both
off, the ABC script that maps for delay builds parallel-prefix adders from small gates.

Decision
--------

The third mapping is the flow's (``flow/config.mk``). At 40 flows it has 1.8 times the cells of the
stock mapping (106,636 in the flow's netlist against 59,588) and 8% more cell area (0.779 against 0.722
mm2), which the 44% starting utilization absorbs. Its count lies inside the size check of sign-off
(synthesized cells at most 1.5 x 76,000 = 114,000) and far above the planned 38,000 cells; the cell
count is listed as open in ``signoff/pending``.
