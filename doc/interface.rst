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
     - {flow[5:0], length[13:0], handle[15:0]}, with a length of 0 to 16,383 bytes. A length of 0 is
       queued and released like any other.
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
both high. ``enq_ready`` is low while the core domain is in reset and in the
first cycle after the reset ends, and while no descriptor is free, and high
otherwise. A transfer takes a descriptor at once, a dropped enqueue gives it
back on the next clk_core edge, and a released one is given back before it
reaches the release port. An accepted enqueue is dropped, and
counted in its flow's drop counter, when the flow already holds its descriptor
limit. An enqueue to a flow at or above ``NUM_FLOWS`` is dropped and counted in
``DROP_INVALID``. Every dropped enqueue is reported on ``enq_drop`` with its
handle exactly three cycles after the transfer (transfer on edge t, ``enq_drop``
high from edge t+3 to edge t+4), so that the switch block can free its buffer.
A handle that is not dropped leaves on the release port exactly once.

``rel_valid`` is low while the core domain is in reset and while the quarter
domain is in reset. Once high, ``rel_valid`` and ``rel_data`` hold until the
transfer, with one exception. ``rel_valid`` falls on the first clk_core edge
after the quarter domain enters reset, and a transfer on that edge still counts.
A descriptor that was offered and not taken is offered again, with the same
``rel_data``, after the quarter reset. Packets of one flow leave in the order in
which they were enqueued.

TDM ports
---------

A frame is 2,560 clk_quarter cycles (125 us). The ingress frame timer T counts
0 to 2,559 and is loaded with 0 in the cycle in which ``tdm_in_fsync`` of the
reference direction (``TDM_CTRL.ref``) is sampled high. An ingress fsync of any
direction that is sampled high while T is not 0 sets that direction's bit in
``STATUS`` bits 3:0. The fsync that loads T, and every fsync sampled in the
same cycle, sets no misaligned bit. Slot p of every direction occupies cycles 5p
to 5p+4 of T. The byte of the cycle in which the strobe is high is taken; with
no strobe in the window the byte is 0xFF, and with several the last one is
taken.

The egress frame timer E equals T delayed by D = 8 cycles: E = (T - 8) mod
2560. After T is reloaded, E runs on for 8 cycles and then restarts at 0.
Egress slot p occupies cycles 5p to 5p+4 of E, ``tdm_out_strobe`` is high in
cycle 5p, and ``tdm_out_fsync`` in cycle 0. In the egress frame that starts
8 cycles after ingress frame k ends, egress slot s of direction d carries the
ingress byte of direction a, slot b of frame k when the active map entry of
(d, s) is connected with source (a, b), and the entry's idle code otherwise.
Until an ingress frame has been written completely after a half-domain reset,
connected slots send 0xFF. While the quarter domain is in reset, all TDM outputs
are zero.

A reference fsync that is sampled while T is not at its wrap reloads T in mid
frame, for example after a write that moves ``TDM_CTRL.ref`` to a direction of
another frame phase. The egress frames around that jump carry mixed data from
the ingress frames on both sides of it. From the reload of T to the end of the
egress slot 0 that follows it, the egress bytes of every slot are undefined.

Register map
------------

Registers are 32 bits wide at word addresses. Address bits 1:0 are ignored.
Reserved bits read 0. An access to an unmapped address, or to a register whose
domain is in reset, returns SLVERR and changes nothing, and a read answered
with SLVERR returns 0. A write to a read-only register (``ID``, ``NUM_FLOWS``,
``CONN_COUNT``, ``CREDITS``, ``FLOW_TOKENS``) returns OKAY and changes nothing.
Writes to core-domain registers ignore ``wstrb`` and write the whole word.
Writes to ``TDM_CTRL``, ``XBAR_CTRL`` and ``STATUS`` take effect only with
``wstrb[0]`` set, since all their writable bits lie in byte 0. ``MAP`` writes
honour every byte strobe.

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
       [8] swap pending, equal to ``XBAR_CTRL`` bit 0; [9] count running; [10]
       copy running; [11] active page
       (0: A, 1: B); [16] core domain in reset; [17] quarter domain in reset.
       Bits 9 and 10 read 0 while the pages are cleared after a half reset.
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
     - framer credits of direction d, signed, sign-extended, saturating at
       32,767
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
     - RW (byte strobes)
     - shadow page entry of egress slot s, direction d: [15] connected; if set
       [10:9] source direction and [8:0] source slot, else [7:0] idle code.
       Reads return all 16 bits of an entry as written.

The flow index f runs from 0 to ``NUM_FLOWS`` - 1, and the addresses of higher
flows are unmapped.

Where requests meet
-------------------

Where two requests meet on one flow, counter, register or map page, the outcome is fixed as follows.
Core-domain events are counted in core cycles, and a core register write lands on one clk_core edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Enqueue and release of one flow in one cycle
     - Both take place. The release takes the flow's oldest descriptor, and the enqueued one joins
       behind every earlier enqueue of the flow. This also holds when the release takes the flow's last
       queued descriptor, and the new one can then be released next with no cycle lost.
   * - Configuration write and the bucket update of that flow in one cycle
     - The update that ends on the write's edge uses the old ``FLOW_RATE`` and ``FLOW_BURST``, and every
       later update the new ones. The tokens are kept. A burst below the current tokens cuts them to the
       new burst at the next update. A ``FLOW_CTRL`` write acts on picks and enqueues from the next core
       cycle, and descriptors already picked keep the direction they were picked for. A lower descriptor
       limit removes no descriptor, and enqueues are dropped until the flow is below it.
   * - ``QUANTUM`` write and the class becoming current in one cycle
     - The class takes the quantum that ``QUANTUM`` held before the write for this turn, and the new one
       from its next turn.
   * - Counter read while the counter counts
     - The read returns the counter as it stood in one core cycle during the access, with every event
       before that cycle and none after it, never a mix of two values. ``REL_PKTS`` and ``REL_BYTES``
       count a descriptor on the clk_core edge after it enters the release FIFO, the earliest edge on
       which it can leave the release port, so they run up to six descriptors ahead of the port and never
       behind it. ``DROP_PKTS`` counts a drop on the clk_core edge after ``enq_drop`` reports it.
   * - AXI write and read offered in the same cycle
     - The port serves one access at a time. A write is taken once both its address and its data are
       offered, and a write offered together with a read goes first.
   * - Counter clear (write) and an event in one cycle
     - The counter holds that one event afterwards, so no event is lost.
   * - ``STATUS`` write-1-to-clear and a new misaligned fsync in one cycle
     - The bit stays set.
   * - AXI map access during a count or a copy
     - The access waits, with no response, until the count or copy ends (about 512 clk_half cycles),
       and then takes effect. Map reads and writes wait alike.
   * - AXI map write while a swap is pending (count done, waiting for the frame wrap)
     - The write is accepted at once and restarts the connected-slot count. The swap waits for the new
       count, so the counts in ``CONN_COUNT`` always describe the page that is live.
   * - AXI map write in the clk_half cycle in which the swap commits
     - The swap goes first. The write waits until the copy after the swap has ended (about 512 clk_half
       cycles), and then writes the new shadow page.
   * - Swap request during a copy
     - The request waits for the copy to end. A map access that waits for the same copy is served
       first, and the count runs after it. The swap follows the count.
       ``XBAR_CTRL`` bit 0 reads 1 from the request until the swap. A request while one is pending, or
       a write of 0, has no effect.
   * - Swap timing
     - The swap commits at the first ingress frame wrap (T = 0) after a count that no map write has
       followed. The egress frame that starts 8 cycles later is the first on the new page, and
       ``CONN_COUNT`` changes at that wrap. A quarter reset counts as a wrap only as the quarter domain
       enters reset after an odd number of clk_quarter edges since it last left reset: a swap whose
       count is done then commits. Leaving reset commits no swap, and a swap still pending after a
       quarter reset commits at the first wrap after it.
   * - Access to a core register while the core domain is in reset
     - SLVERR, and the write changes nothing. So is an access during which the core domain enters
       reset. Once ``STATUS`` bit 16 reads 0, core register accesses are served.
   * - Access while the half domain is in reset
     - No handshake takes place, since the AXI ready signals are low. An access under way when the
       half reset starts is abandoned with no response. A core register write that had already been
       passed to the core domain takes effect.

Resets of one domain
--------------------

Each domain enters and leaves reset on its own clock, two to three of its periods after its reset pin
moves, and each reset may be used alone. The first cycle after a domain leaves reset is an ordinary
cycle for its ports, except that ``enq_ready`` is still low in the first cycle after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset
     - At the ports during the reset
     - Cleared
     - Kept, and after the reset
   * - core
     - ``enq_ready``, ``rel_valid`` and ``enq_drop`` low. Core register accesses return SLVERR.
     - Every queued descriptor, without a report on ``enq_drop``. The release FIFO. All flow, class
       and port configuration, tokens, counters and ``DROP_INVALID``, to their reset values.
     - ``CREDITS``, the map, ``CONN_COUNT`` and TDM traffic are kept. ``enq_ready`` rises on the first
       clk_core edge after the reset ends, so it is low in the first cycle after the reset.
   * - half
     - The AXI ready signals low. Egress sends 0xFF in every slot.
     - ``TDM_CTRL``, ``XBAR_CTRL``, ``STATUS`` bits 11:0, a pending swap, ``CONN_COUNT`` (to 0), and
       both map pages, which are set to 0x00FF after the reset ends, with page A active.
     - All core registers and counters are kept. Map accesses wait until the pages are cleared (about
       512 clk_half cycles). Connected slots send 0xFF until a full ingress frame has been written.
   * - quarter
     - TDM outputs held at zero, TDM inputs and ``cred_count`` ignored, ``rel_valid`` low.
     - The frame timers, and ``CREDITS`` (to 0). No frame ticks reach the shaper or the stamps, except
       one extra tick when the reset asserts while the internal frame toggle is 1 (a known limitation).
     - Queues, counters, configuration and the map are kept. T runs from 0 until the reference fsync
       loads it. The first egress frame carries the bytes that its page held from before the reset, and
       later frames the frame before, as usual. Descriptors
       picked before the reset leave after it, and ``CREDITS`` can fall to -6 until the framer's new
       grants arrive.
