First synthesis and the flow count
==================================

Run ``make synth`` (ORFS synthesis, ``SYNTH_HIERARCHICAL = 1``, ABC with a 10.4 ns target) on the full
RTL at commit f88ff74, with the shaper units of 23939d6 and ``NUM_FLOWS = 48``. The netlist is
``build/flow/results/1_synth.v`` and the counts are from ``build/flow/reports/synth_stat.txt``.

Result
------

The block synthesized to 75,032 cells and 852,000 um2 of cells beside the eight SRAMs (3.128 mm2 in
all), with 14,846 flip-flops. That is twice the planned 38,000 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Cells a flow
     - Planned (64 flows)
   * - bwm_bucket
     - 48
     - 27,016
     - 563
     - 21,100
   * - bwm_queue
     - 1
     - 17,482
     - about 280
     - 7,500
   * - bwm_counters
     - 1
     - 12,919
     - about 270
     - 7,500
   * - bwm_picker
     - 4
     - 11,336
     - about 236
     - 4,000
   * - bwm_port_shaper
     - 4
     - 2,554
     -
     - 600
   * - bwm_xbar
     - 1
     - 1,624
     -
     - 1,300
   * - bwm_release
     - 1
     - 903
     -
     - 600
   * - bwm_axi
     - 1
     - 411
     -
     - 2,500
   * - bwm_tdm_rx, bwm_tdm_tx
     - 2
     - 377
     -
     - 1,200
   * - bwm_clocks, wrappers, top
     -
     - 40
     -
     - 200

Diagnosis
---------

The part that does not grow with the flow count is about 9,000 cells. Each flow costs about 1,375
cells, against the 550 of the plan, for three reasons. The bucket holds 85 flip-flops (rate 20, burst
16, control 16, tokens 33) and its 34-bit carry-save loop. Each flow's queue state (head, tail, count
and a 23-bit stamp, 51 bits) comes with its share of the 48-way read multiplexers (4,454 mux4 cells in
the netlist). Each picker searches eight classes over every flow, so the four pickers hold 32 search
trees of the flow width.

Decision
--------

``NUM_FLOWS`` is set to 40, the smallest count that the specification accepts and the one nearest the
planned size: about 9,000 + 40 x 1,375 = 64,000 cells at synthesis. The block stays over the planned
38,000 cells, within the locked ceiling of 76,000 for the placed count. The per-flow cost of the pickers
and of the queue's read multiplexers is where the next reduction lies, and it is listed as open.
