Interface of the bandwidth manager
==================================

The block ``bwm`` has one clock pin for normal operation (``clk_core``), one
for scan shift (``scan_clk``), a reset pin per clock domain, and four groups of
data ports: TDM and framer credits on clk_quarter, descriptors on clk_core, and
AXI4-Lite control on clk_half. Every output leaves from a flip-flop, and every
input is captured in a flip-flop of its port's clock before it is used.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     -
     - 81.92 MHz core clock
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 20 MHz, used only with ``test_mode`` high
   * - ``div_sync``
     - in
     - clk_core
     - one-cycle pulse that marks a common rising edge of the divided clocks
   * - ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``
     - in
     - own domain
     - domain resets, active low, at least two periods of the domain's clock
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - scan controls, both low in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     - scan chains (``scan_out`` is tied low until the chains are stitched)
   * - ``tdm_in_data[31:0]``
     - in
     - clk_quarter
     - ingress byte of direction d on bits ``8d+7:8d``
   * - ``tdm_in_strobe[3:0]``
     - in
     - clk_quarter
     - bit d high in the one cycle of a slot window that carries direction d's byte
   * - ``tdm_in_fsync[3:0]``
     - in
     - clk_quarter
     - bit d high in the first cycle of direction d's ingress frame
   * - ``tdm_out_data[31:0]``
     - out
     - clk_quarter
     - egress byte of direction d on bits ``8d+7:8d``, held for the whole slot window
   * - ``tdm_out_strobe[3:0]``
     - out
     - clk_quarter
     - high in the first cycle of every egress slot window
   * - ``tdm_out_fsync[3:0]``
     - out
     - clk_quarter
     - high in the first cycle of every egress frame
   * - ``cred_count[15:0]``
     - in
     - clk_quarter
     - packet credits returned by framer d in this cycle, bits ``4d+3:4d`` (0 to 15)
   * - ``enq_valid``, ``enq_ready``
     - in, out
     - clk_core
     - enqueue handshake
   * - ``enq_data[35:0]``
     - in
     - clk_core
     - {flow[5:0], length[13:0], handle[15:0]}
   * - ``enq_drop``
     - out
     - clk_core
     - high for one cycle, three cycles after an enqueue that was dropped
   * - ``enq_drop_handle[15:0]``
     - out
     - clk_core
     - buffer handle of the dropped enqueue, valid with ``enq_drop``
   * - ``rel_valid``, ``rel_ready``
     - out, in
     - clk_core
     - release handshake
   * - ``rel_data[37:0]``
     - out
     - clk_core
     - {direction[1:0], flow[5:0], length[13:0], handle[15:0]}
   * - ``s_axi_*``
     - 
     - clk_half
     - AXI4-Lite slave: 16-bit byte address, 32-bit data, ``awprot`` and ``arprot`` ignored

Descriptor ports
----------------

A transfer takes place on a rising edge of clk_core where valid and ready are
both high. ``enq_ready`` is low while the core domain is in reset and while no
descriptor is free, and high otherwise. An accepted enqueue is dropped, and
counted in its flow's drop counter, when the flow already holds its descriptor
limit. An enqueue to a flow at or above ``NUM_FLOWS`` is dropped and counted in
``DROP_INVALID``. Every dropped enqueue is reported on ``enq_drop`` with its
handle exactly three cycles after the transfer (transfer on edge t, ``enq_drop``
high from edge t+3 to edge t+4), so that the switch block can free its buffer.
A handle that is not dropped leaves on the release port exactly once.

``rel_valid`` is low while the core domain is in reset and while the quarter
domain is in reset. Once high, ``rel_valid`` and ``rel_data`` hold until the
transfer. Packets of one flow leave in the order in which they were enqueued.

TDM ports
---------

A frame is 2,560 clk_quarter cycles (125 us). The ingress frame timer T counts
0 to 2,559 and is loaded with 0 in the cycle in which ``tdm_in_fsync`` of the
reference direction (``TDM_CTRL.ref``) is sampled high. An ingress fsync of any
direction that is sampled high while T is not 0 sets that direction's bit in
``TDM_STATUS.misaligned``. Slot p of every direction occupies cycles 5p to 5p+4
of T. The byte of the cycle in which the strobe is high is taken; with no strobe
in the window the byte is 0xFF, and with several the last one is taken.

The egress frame timer E equals T delayed by D = 8 cycles: E = (T - 8) mod
2560. Egress slot p occupies cycles 5p to 5p+4 of E, ``tdm_out_strobe`` is high
in cycle 5p, and ``tdm_out_fsync`` in cycle 0. In the egress frame that starts
8 cycles after ingress frame k ends, egress slot s of direction d carries the
ingress byte of direction a, slot b of frame k when the active map entry of
(d, s) is connected with source (a, b), and the entry's idle code otherwise.
Until an ingress frame has been written completely after a half-domain reset,
and while the quarter domain is in reset, the idle code is sent (quarter reset:
all outputs zero).

Register map
------------

Registers are 32 bits wide at word addresses. Reserved bits read 0. An access
to an unmapped address, or to a register whose domain is in reset, returns
SLVERR and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 10 44

   * - Address
     - Name
     - Domain
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - half
     - RO
     - 0x42574D01
   * - 0x0004
     - ``TDM_CTRL``
     - half
     - RW
     - [1:0] reference direction for the ingress frame sync (reset 0)
   * - 0x0008
     - ``XBAR_CTRL``
     - half
     - RW
     - [0] swap request: write 1 to request a page swap; reads 1 while it is pending
   * - 0x000C
     - ``STATUS``
     - half
     - RO, W1C
     - [3:0] misaligned ingress fsync per direction (sticky, write 1 to clear);
       [8] swap pending; [9] count running; [10] copy running; [11] active page
       (0: A, 1: B); [16] core domain in reset; [17] quarter domain in reset
   * - 0x0010
     - ``NUM_FLOWS``
     - half
     - RO
     - number of flows
   * - 0x0014
     - ``DROP_INVALID``
     - core
     - RO, W clears
     - enqueues to a flow at or above ``NUM_FLOWS`` (16 bits, saturating)
   * - 0x0020 + 4d
     - ``PORT_CAPACITY[d]``
     - core
     - RW
     - [15:0] radio payload of direction d in bytes per frame (reset 0xFFFF)
   * - 0x0030 + 4d
     - ``CONN_COUNT[d]``
     - half
     - RO
     - [9:0] connected slots of egress direction d in the active page
   * - 0x0040 + 4d
     - ``CREDITS[d]``
     - core
     - RO
     - framer credits of direction d, signed, sign-extended
   * - 0x0100 + 32d + 4c
     - ``QUANTUM[d][c]``
     - core
     - RW
     - [15:0] DWRR quantum of class c of direction d in bytes (reset 1536)
   * - 0x1000 + 16f
     - ``FLOW_RATE[f]``
     - core
     - RW
     - [19:0] tokens added every core cycle, in units of 2^-16 byte (reset 0)
   * - 0x1004 + 16f
     - ``FLOW_BURST[f]``
     - core
     - RW
     - [15:0] bucket ceiling in bytes (reset 0)
   * - 0x1008 + 16f
     - ``FLOW_CTRL[f]``
     - core
     - RW
     - [0] enable (reset 0); [5:4] direction; [10:8] class; [25:16] descriptor
       limit, 0 to 512 (reset 512)
   * - 0x100C + 16f
     - ``FLOW_TOKENS[f]``
     - core
     - RO
     - integer part of the flow's tokens, signed, sign-extended
   * - 0x2000 + 16f
     - ``REL_PKTS[f]``
     - core
     - RO, W clears
     - released packets (32 bits, wrapping)
   * - 0x2004 + 16f
     - ``REL_BYTES[f]``
     - core
     - RO, W clears
     - released bytes (32 bits, wrapping)
   * - 0x2008 + 16f
     - ``DROP_PKTS[f]``
     - core
     - RO, W clears
     - dropped enqueues (16 bits, saturating)
   * - 0x200C + 16f
     - ``MAX_SOJOURN[f]``
     - core
     - RO, W clears
     - longest sojourn of a released packet in frame ticks (16 bits, saturating)
   * - 0x8000 + 8s + 2d
     - ``MAP[s][d]``
     - half
     - RW (16-bit lanes)
     - shadow page entry of egress slot s, direction d: [15] connected; if set
       [10:9] source direction and [8:0] source slot, else [7:0] idle code
