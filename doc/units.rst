Units and their connections
===========================

This page fixes the signals between the units of ``bwm``, so that each unit can
be written and tested on its own. Widths use ``NF`` for ``NUM_FLOWS``. Every
signal listed as registered leaves a flip-flop of its clock.

Clocks and resets
-----------------

``bwm_clocks`` drives the three functional clocks and the synchronized resets.

.. list-table::
   :header-rows: 1

   * - Net
     - Source
     - Meaning
   * - ``core_clk``
     - ``u_clocks/u_core_mux/X``
     - clk_core, or scan_clk with ``test_mode`` high
   * - ``half_clk``
     - ``u_clocks/u_half_mux/X``
     - clk_core / 2, or scan_clk with ``test_mode`` high
   * - ``quarter_clk``
     - ``u_clocks/u_quarter_mux/X``
     - clk_core / 4, or scan_clk with ``test_mode`` high
   * - ``core_rst_n``, ``half_rst_n``, ``quarter_rst_n``
     - ``bwm_sync`` in each domain
     - the pin reset after two flops of its own clock, or the pin itself with
       ``test_mode`` high; used as the asynchronous reset of the domain's flops

The three muxes are ``sky130_fd_sc_hd__mux2_2`` cells instantiated by name, so
that the constraints can create the generated clocks on their outputs. The
divider is a two-bit down-counter (3, 2, 1, 0) clocked by ``core_clk``; the half
clock is bit 0 and the quarter clock bit 1, so both rise together on the edge
that enters state 3.

Shared wrappers
---------------

``bwm_sram`` wraps one ``sky130_sram_2kbyte_1rw1r_32x512_8``:

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk``
     - both macro ports
   * - ``p0_en``, ``p0_we``, ``p0_mask[3:0]``, ``p0_addr[8:0]``, ``p0_wdata[31:0]``, ``p0_rdata[31:0]``
     - port 0, read or write
   * - ``p1_en``, ``p1_addr[8:0]``, ``p1_rdata[31:0]``
     - port 1, read only

An access is presented before a rising edge. Read data is valid from 3 ns
after the following falling edge until just after the next rising edge, and
unknown outside that window (the kit's model drives it unknown 1 ns after every
rising edge, with or without an access). So read data must be captured on the
rising edge that ends the cycle after the access, or used combinationally in
the second half of that cycle. A read on port 1 of the address that port 0
writes in the same cycle returns undefined data, so the units never do it.

``bwm_clock_gate`` has ``clk``, ``enable``, ``test_enable`` and ``gclk``, and
wraps ``sky130_fd_sc_hd__sdlclkp_1``. ``test_enable`` is ``test_mode | scan_en``.

``bwm_sync`` is a two-flop synchronizer of one bit (``clk``, ``d``, ``q``) with
no reset.

Control buses from ``bwm_axi``
------------------------------

``bwm_axi`` decodes each AXI access and passes it to one of two local buses.

The half-domain bus serves the crossbar's registers (``TDM_CTRL``,
``XBAR_CTRL``, ``STATUS`` bits 11:0, ``CONN_COUNT``, ``MAP``):

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``xb_req``
     - axi to xbar
     - one half cycle per access
   * - ``xb_we``, ``xb_addr[15:0]``, ``xb_wdata[31:0]``, ``xb_wstrb[3:0]``
     - axi to xbar
     - held from ``xb_req`` until ``xb_ack``
   * - ``xb_ack``
     - xbar to axi
     - one half cycle, one or more cycles after ``xb_req``; map accesses wait
       here while a count or copy runs
   * - ``xb_rdata[31:0]``, ``xb_err``
     - xbar to axi
     - valid with ``xb_ack``

The core-domain bus serves every register of the core domain. It is written
from half-domain registers that hold still while it is used.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``cb_req``
     - axi to core units
     - registered in clk_core, high for exactly one core cycle per access
   * - ``cb_we``, ``cb_addr[15:0]``, ``cb_wdata[31:0]``
     - axi to core units
     - stable from two core cycles before ``cb_req`` until two after it
   * - ``cb_rdata[31:0]``
     - ``bwm_counters`` to axi
     - registered; valid from the second core cycle after ``cb_req`` until the
       next ``cb_req``
   * - ``cb_err``
     - ``bwm_counters`` to axi
     - unmapped core address, valid with ``cb_rdata``

A write changes its register on the edge that ends the ``cb_req`` cycle. The
core units decode their own addresses. For the reads, ``bwm_counters`` sends
its address decode flops to the owners, which select the addressed word
themselves: each bucket gets its select bit (``flow_read_select``) and the word
index (``flow_read_word``) and returns 32 bits that are zero unless it is
addressed (``flow_read_data``), and each picker gets the class
(``quantum_read_class``) and returns that class's quantum (``quantum_read``,
16 bits per direction). ``port_capacity[63:0]`` and ``credits[63:0]`` come
from the port shapers' registers.

Release pipeline
----------------

The pickers, the release stage and the queue share the P stage. The pickers
offer one flow per direction from registered state, ``bwm_release`` grants one
direction in the same cycle, and every unit updates on the edge that ends P.
The top level instantiates one bucket per flow as ``g_bucket[f].u_bucket``, and
one picker and one port shaper per direction as ``g_direction[d].u_picker`` and
``g_direction[d].u_port_shaper``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Stage
     - Meaning
   * - ``flow_nonempty[NF-1:0]``
     - queue, pickers
     - registered
     - flow holds descriptors that are accepted and not yet granted; set by an enqueue in E1, cleared by
       a grant of the last one: ``enq | (nonempty & ~(grant & count == 1))``, where count excludes a grant of
       the flow in D
   * - ``flow_eligible[NF-1:0]``
     - buckets, pickers
     - from registers, one gate
     - flow enabled and its tokens not negative
   * - ``flow_dir[2*NF-1:0]``, ``flow_class[3*NF-1:0]``
     - buckets, pickers
     - registered
     - direction and class of each flow (``FLOW_CTRL``); each picker decodes the class bits of every
       flow into its eight class masks
   * - ``flow_limit[10*NF-1:0]``
     - buckets, queue
     - registered
     - descriptor limit of each flow
   * - ``pick_valid[3:0]``, ``pick_flow[23:0]``
     - pickers, release
     - P
     - flow offered by each direction (6 bits each)
   * - ``dir_ok[3:0]``
     - port shapers, release
     - registered tests, selected by the registered grant
     - direction has credits less picks in flight above zero and its capacity
       bucket is not negative
   * - ``grant_valid``, ``grant_dir[1:0]``, ``grant_flow[5:0]``
     - release, pickers, port shapers, queue
     - P
     - the pick taken in this cycle
   * - ``deq_valid``, ``deq_dir[1:0]``, ``deq_flow[5:0]``, ``deq_length[13:0]``, ``deq_sojourn[15:0]``
     - queue, release, buckets, pickers, port shapers, counters
     - O, registered
     - a descriptor enters the release FIFO
   * - ``deq_handle[15:0]``
     - queue, release
     - O, registered
     - buffer handle of that descriptor
   * - ``rel_fire``, ``rel_fire_dir[1:0]``
     - release, port shapers
     - registered
     - a descriptor left the release port in the last cycle
   * - ``drop_valid``, ``drop_flow[5:0]``, ``drop_invalid``
     - queue, counters
     - registered
     - ``drop_valid`` is high for every dropped enqueue, in the cycle of its ``enq_drop``;
       ``drop_invalid`` qualifies it as a drop for a flow at or above NF, and ``drop_flow`` is the flow as
       requested

TDM and crossbar
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Clock
     - Meaning
   * - ``ingress_slot[8:0]``, ``ingress_cycle[2:0]``
     - tdm_rx, xbar and tdm_tx
     - quarter, registered
     - ingress frame timer T as slot and cycle (0 to 4) in the slot window
   * - ``ingress_parity``
     - tdm_rx, xbar
     - quarter, registered
     - parity of the frame in which the current slot window lies
   * - ``ingress_word[31:0]``
     - tdm_rx, xbar
     - quarter, registered
     - bytes of the current slot window, lane d from direction d, 0xFF where no strobe came; complete
       while ``ingress_cycle`` is 4
   * - ``ingress_misaligned[3:0]``
     - tdm_rx, xbar
     - quarter, registered
     - a direction's frame sync sampled away from the frame start
   * - ``quarter_phase``
     - tdm_rx, xbar
     - quarter, registered
     - toggles every quarter cycle, so that the crossbar takes each quarter event once
   * - ``reference_direction[1:0]``
     - xbar, tdm_rx
     - half, registered
     - ``TDM_CTRL.ref``
   * - ``egress_word[31:0]``
     - xbar, tdm_tx
     - half, registered
     - egress bytes of the next slot window, lane d for direction d, loaded by tdm_tx in the first cycle
       of the window

Crossings into the core domain
------------------------------

``frame_toggle`` (quarter, registered in ``bwm_tdm_rx``) changes once at every
wrap of the ingress frame timer. Core units detect a change to count frame
ticks. ``conn_count[39:0]`` (half, registered in ``bwm_xbar``) holds the four
connected-slot counts of the page that is live, 10 bits each, and changes only
at the ingress frame wrap that commits a swap, before ``frame_toggle`` changes.
``quarter_rst_n`` is the asynchronous clear of the port shapers' credit
counters, which are clk_core flops, so they stay cleared while it is low. It
is timed at the edge relation like any other crossing. ``bwm_release`` samples
it into its ``rel_valid`` flop (``rel_valid`` is the FIFO's next output valid
and ``quarter_rst_n``), so ``rel_valid`` falls at the first core edge after
``quarter_rst_n`` falls. The port shapers capture ``cred_count`` in a
clk_quarter register of their own and move it into the core domain with a
toggle. ``bwm_axi`` samples ``core_rst_n`` and ``quarter_rst_n`` in clk_half
for ``STATUS`` bits 16 and 17.
