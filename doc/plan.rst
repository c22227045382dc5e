The bandwidth manager
=====================

``bwm`` is the only bandwidth manager of a nodal microwave backhaul chip. It serves three radio
directions and a local drop/insert port. For each of the four directions it switches up to 16 E1
(512 timeslots a frame) through a slot crossbar, and it queues and shapes the Ethernet packets that
share the radios with those E1. Packets themselves stay in the switch block next door. We see only
their descriptors (flow, length and buffer handle), hold them in per-flow queues, and hand them back on
the release port when the flow's token bucket, its class, and its direction's radio allow.

The block is one flat sky130hd design of about 38,000 cells and eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (512 words of 32 bits, one read/write and one read port).
It has one functional clock pin, ``clk_core`` at 81.92 MHz (40 x 2.048 MHz), and divides it by two and
four on the block for the crossbar and the TDM ports. It sustains one enqueue and one release every core
cycle and switches all 2,048 slots of every 125 us frame. The ports and registers are specified in
*Interface of the bandwidth manager*, and the signals between units in *Units and their connections*
(the unit connections).

Units
-----

.. list-table:: Planned cell counts, before synthesis
   :header-rows: 1
   :widths: 20 10 50 20

   * - Unit
     - Clock
     - Function
     - Planned cells, 48 flows
   * - ``bwm_clocks``
     - core
     - dividers, clock muxes, reset synchronizers
     - 200
   * - ``bwm_tdm_rx``, ``bwm_tdm_tx``
     - quarter
     - ingress capture, egress drive, frame timer
     - 1,200
   * - ``bwm_xbar``
     - half
     - data pages, map lookups, page swap, map copy, connected-slot counts
     - 1,300
   * - ``bwm_queue``
     - core
     - linked lists over 512 descriptors, free bitmap, descriptor limits, enqueue and release pipelines
     - 6,900
   * - ``bwm_bucket`` (one per flow)
     - core
     - token bucket and configuration of one flow
     - 15,800
   * - ``bwm_picker`` (one per direction)
     - core
     - DWRR over eight classes, round robin inside a class
     - 3,000
   * - ``bwm_port_shaper`` (one per direction)
     - core
     - framer credits and capacity bucket of one direction
     - 600
   * - ``bwm_release``
     - core
     - one release a cycle among four directions, release FIFO
     - 600
   * - ``bwm_counters``
     - core
     - per-flow counters, core register reads
     - 5,600
   * - ``bwm_axi``
     - half
     - AXI4-Lite slave, register decode, requests into the core domain
     - 2,500
   * - total
     -
     -
     - about 37,700

``NUM_FLOWS`` sizes the buckets, flow state, counters and picker masks. A bucket whose one-cycle loop
closes at the slow corner is one carry-save row over the integer bits of tokens, rate and debit, one
prefix adder, and a compare of the integer part against the burst. We planned about 330 cells for it, and
with its share of queue state, counters and picker masks about 550 a flow. At that cost the full 64 flows
would come to about 46,500 cells, which is (46,500 - 38,000) / 550 = 15.5 flows more than the planned
size allows, so the plan started at 48 flows (about 37,700 cells).

The first synthesis at 48 flows gave 75,032 cells, about 9,000 that do not depend on the flow count and
about 1,375 a flow, two and a half times the planned cost (run record *First synthesis and the flow
count*). The difference lies almost entirely in the per-flow logic. A bucket holds 85 flip-flops and a
34-bit loop, each flow's head, tail, count and stamp come with their share of the flow-wide read
multiplexers of the queue, and each of the four pickers searches eight classes over every flow.
``NUM_FLOWS`` was therefore set to 40 from that synthesis, the smallest count that the requirements
accept and the one nearest the planned size. Even at 40 flows the block stays well above the planned
38,000 cells, and the run records hold the cell and area figures of each netlist. The flow field stays 6
bits wide at any ``NUM_FLOWS``.

Corrected cell budget
~~~~~~~~~~~~~~~~~~~~~

The budget above assumed 550 cells a flow and a netlist mapped for area. The flow maps for delay, which
was needed for clk_core (run record *Synthesis mapping for delay*; a unit mapped for area misses clk_core
by 1 to 2.6 ns at placement, run record *Mapping for area by unit*). The frozen RTL (414d6ca) synthesized
with the flow's settings at 32, 40 and 48 flows gives the cost of a flow and the part that does not grow
with the flow count, unit by unit (cells at synthesis, clock gates included, from ``synth_stat.txt`` of
each run; the 40-flow netlist is run ctr's, the others were synthesized with ``VERILOG_TOP_PARAMS``
"NUM_FLOWS 32" and "NUM_FLOWS 48"):

.. list-table:: Cells at synthesis by unit and flow count, delay mapping
   :header-rows: 1

   * - Unit
     - 32 flows
     - 40 flows
     - 48 flows
     - Cells a flow (32 to 48)
     - Independent of the flow count
   * - buckets (one a flow)
     - 32,263
     - 40,375
     - 47,619
     - 960
     - about 1,550 (the buckets grow a little less than linearly)
   * - counters
     - 19,265
     - 23,356
     - 27,663
     - 525
     - 2,470 (address decode, non-flow registers, read stage)
   * - queue
     - 14,277
     - 16,608
     - 19,068
     - 299
     - 4,700 (lists, free bitmap, pipelines)
   * - four pickers
     - 22,042
     - 23,495
     - 24,836
     - 175 (44 each)
     - 16,460 (4 x 4,115: DWRR deficit arithmetic, quanta)
   * - four port shapers
     - 4,773
     - 4,773
     - 4,773
     - 0
     - 4,773
   * - crossbar, TDM, release, AXI, clocks, top level
     - 4,564
     - 4,601
     - 4,607
     - 0
     - about 4,580
   * - total
     - 97,184
     - 113,208
     - 128,566
     - 1,961
     - 34,420

A flow costs about 1,960 cells, against the 550 planned: its bucket takes 960 (85 flip-flops, the
34-bit token loop as a parallel-prefix adder built from small gates, its configuration registers), the
counters 525 (the flow's counters and its share of the update and read multiplexers), the queue 300 (the
flow's head, tail, count and stamp and their share of the flow-wide multiplexers) and the pickers 175
(the flow's terms in each direction's eight class masks and searches). About 34,400 cells do not grow
with the flow count, against about 9,000 planned, mostly the pickers' deficit arithmetic. The corrected
planned size at 40 flows is therefore 34,420 + 40 x 1,961, about 112,900 cells, against the
requirements' estimate of about 38,000 and 113,208 measured (run ctr). No flow count that the
requirements accept comes near 38,000 with this mapping, so ``NUM_FLOWS`` stays 40.

Two later changes move these figures. The word selects at the register owners (review row C5) add
about 112 cells to a bucket and 174 to a picker and take 3,311 off the counters, 115,736 cells in all.
The counters, whose register read now has two core periods, and the crossbar, TDM and AXI units, on the
divided clocks, keep slack at placement when mapped for fewer cells, and take that mapping from a second
synthesis: the counters then have 14,209 cells and those four units 2,472, so the block has 108,886
(run record *Register words selected at their owners, and area mapping by unit*, run c8).

TDM and crossbar
----------------

A frame is 125 us, which is 2,560 clk_quarter, 5,120 clk_half or 10,240 clk_core cycles. Each direction
carries 512 slots, and slot p occupies quarter cycles 5p to 5p+4 of the frame. The framer raises the
strobe in the one cycle of the window that carries the byte. A window without a strobe stores the idle
fill 0xFF, so every byte of a page is rewritten in every frame.

The ingress frame timer T counts 0 to 2,559 in clk_quarter and is loaded with 0 by the frame sync of the
reference direction (``TDM_CTRL.ref``). The other directions' frame syncs are only checked against it.
At the end of each slot window the four bytes form one word, byte lane d from direction d, and the
crossbar writes it into data page XD0 or XD1 at address p through port 0. Frame k writes the page of
parity k. The word carries that parity with it, because slot 511's word reaches the crossbar after T has
wrapped and would otherwise land in the next frame's page.

Egress frame k+1 reads the page that ingress frame k wrote. The egress timer E equals T delayed by D
quarter cycles. For each egress slot the crossbar reads the map entries of all four directions (one word
from each SRAM of the active map pair at the slot address, through port 1), then one data word per
connected direction (port 1 of the data page, at most four reads). A connected entry gives source
direction a and slot b, and the egress byte is lane a of word b. An unconnected entry gives its own idle
code.

A reference frame sync away from the wrap reloads T in mid frame, for example after a write that moves
``TDM_CTRL.ref`` to a direction of another frame phase. The page parity and the egress timer follow the
jump, so the egress frames around it carry mixed data from the ingress frames on both sides of it.

Egress delay and the page races
...............................

Both data pages are in use around every frame boundary, and the egress delay D keeps the two sides from
meeting on one word. We count in quarter cycles at the pins. The word of ingress slot p is written w
cycles after its window ends, and the first data read of egress slot q is made L cycles before that
slot's window begins on the pins. Because the crossbar runs on clk_half, L and w move in steps of half a
quarter cycle.

Take ingress frame k. Its slot 511 window ends at T = 2,560, so the word is written at 2,560 + w. Egress
slot 0 of frame k+1 begins at 2,560 + D and reads at 2,560 + D - L. A read on the same edge as the write
returns undefined data, so we need

   2,560 + w < 2,560 + D - L, that is D > L + w.

At the other end, the last data read of egress slot 511 of frame k+1 comes at 2,560 + 2,555 + D - L',
where L' <= L is the lead of a slot's last read. Ingress slot 0 of frame k+2 overwrites that page when
its window ends, at 5,120 + 5 + w. So we need 5,115 + D - L' < 5,125 + w, that is D - L' < 10 + w. We
hold to the stricter D - L' < 10, which is then true for any write latency.

The requirements let egress frames lag ingress frames by one frame plus at most 8 quarter cycles, and we
take all of it, D = 8, to leave the most room on the first inequality. With D = 8 the second one asks
only for L' > -2, which every pipeline meets, and the first asks for

   L + w < 8, that is L + w <= 7.5 quarter cycles.

The ingress side registers the pins, so a slot's word is complete one cycle after its window ends. The
crossbar registers the write in the first half of the following cycle and the SRAM takes it at the end
of that cycle, so w = 2. For each egress slot the crossbar reads the map 5 quarter cycles before the
window, and then the data page for directions 0 to 3 in four consecutive half cycles, so L = 3.5 and
L' = 2. That gives L + w = 5.5, 2.5 cycles inside the first bound, and D - L' = 6 for the
second. test=tdm_edges checks connections from slot 511 to slot 0 and from slot 0 to slot 511 on every
direction, frame by frame, at D = 8.

Connection map
..............

Four SRAMs hold two map pages. XM0 and XM1 form page A, XM2 and XM3 page B. One word holds the 16-bit
entries of one slot for two egress directions (directions 0 and 1 in the first SRAM of a pair,
directions 2 and 3 in the second). Bit 15 of an entry marks it connected. Bits 10:9 and 8:0 are then the
source direction and slot, and otherwise bits 7:0 are the idle code. Egress lookups read the active
page. AXI writes the shadow page through port 0 of the shadow pair, with a byte mask that follows every
byte strobe of the write, so a write can change a single byte of an entry. AXI reads the shadow page
through port 1.

A page swap runs in three steps.

1. Count. The swap request (``XBAR_CTRL`` bit 0, and ``STATUS`` bit 8 with it, set from the request
   until the swap) starts a count of the connected entries of each egress direction in the shadow page,
   through port 1 of the shadow pair, in 512 half cycles (12.5 us).
2. Commit. At the first ingress frame wrap after the count ends, the shadow page becomes active. The
   egress frame that starts D cycles later is the first to use it, so every egress frame uses one page.
   The four 10-bit counts (``conn_count``) switch at that wrap, before the frame tick (``frame_toggle``)
   changes, so the capacity credited for that frame uses the new counts.
3. Copy. The crossbar then copies the new active page into the new shadow page (port 0 of both pairs,
   512 half cycles), so the shadow starts as a copy of what is live.

Map accesses wait while a count or copy runs, since both use the ports that AXI needs. A swap requested
during a copy waits for the copy to end. Between the end of the count and the commit a swap can wait up
to one frame, and map writes are accepted in that time. Each such write restarts the count, and the
commit waits for the new count (rule 2 below). A swap and an accepted map write never fall in one cycle.
In the half cycle of the commit the swap goes first, and the write waits until the copy has ended.

Descriptor queues
-----------------

Two SRAMs hold the descriptors, both at the descriptor's number. DQ0 holds {length 14, handle 16}. DQ1
holds the link word {stamp 23, next 9}, in which next is the flow's following descriptor and stamp is the
arrival stamp of that following descriptor. Each flow keeps head, tail, count (0 to 512) and the arrival
stamp of its head in flops, and a 512-bit bitmap marks the free descriptors. A flow holds the descriptors
that it has accepted and not yet granted, and its count is their number.

An enqueue takes a free descriptor n and writes DQ0[n]. If the flow holds descriptors, it also writes the
link word of the old tail, DQ1[tail] = {stamp of n, n}. Otherwise n becomes the head, and its stamp goes
into the head-stamp flops. The stamp of every descriptor thus sits next to its address, in the flow's
flops for the head and in the link word that points to it for any other descriptor, so the release
pipeline has the stamp as soon as it has the address. Each SRAM takes at most one write and one read a
cycle, and all 512 descriptors can hold packets. The stamp is the frame tick count of the cycle in which
the enqueue is in E1.

Each flow has a descriptor limit (``FLOW_CTRL`` bits 25:16). An enqueue to a flow that already holds its
limit is still accepted, then dropped and counted, so one backlogged flow cannot take the pool from the
others. So is an enqueue to a flow at or above ``NUM_FLOWS``.

The enqueue side has two working stages. E0 is the input register and the limit check. The check adds to
the flow's count an accepted enqueue of the same flow that is still in E1, because that one joins the
count only at the end of E1, and takes off a grant of the flow that is in D, which leaves the count only
at the end of D. E1 takes the candidate descriptor, writes DQ0, and either links the old tail
or, for an empty flow, writes the head and its stamp. Two more stages carry a drop to the port, so a
dropped enqueue leaves on ``enq_drop`` with its handle exactly three cycles after the transfer (rule 1
below). The counters take the drop in that same cycle and count it on the next edge. ``drop_valid`` is high for every drop,
``drop_invalid`` marks one for a flow at or above ``NUM_FLOWS``, and ``drop_flow`` is the flow as
requested.

A transfer reserves a descriptor at once. A drop returns it at the end of E0, and a release returns one
at the end of L. ``enq_ready`` is a register that is set when this free count is above zero after the
edge. It is low in a core reset and still low in the first cycle after one ends, since it rises on the
first edge after the reset. Otherwise it is low only while every descriptor is reserved.

An enqueue in E1 adds one to its flow's count, and a grant takes one off at the end of its D cycle, from
the one-hot flow register of D, so the grant, which is settled late in P, never reaches the 40 count
registers. An enqueue in E1 and a grant in D of one flow in one cycle leave the count unchanged.
``flow_nonempty`` is a registered flag per flow, set by an enqueue in E1 and cleared in P by a grant of
the last counted descriptor, where the counted descriptors are the count less a grant of the flow in D:

   nonempty <= enqueue | (nonempty & ~(grant & (count - grant_in_d) = 1)).

D reads its flow's flag to learn whether the granted descriptor has a successor. By then the flag holds
the grant itself and every enqueue up to the end of P.

Release pipeline
................

A release passes four stages. A grant is the pick that the release stage takes in P.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - P
     - Each direction's picker offers one eligible flow, the release stage grants one direction, and the
       chosen flow's flag and picker pointers update at the end of the cycle, so the next pick sees them.
       Its count follows at the end of D.
   * - D
     - The head and its stamp are read from the flow's flops, or taken from DQ1's output when L holds the
       same flow (a flow granted in the cycle before). Both SRAMs are addressed with the head, and the
       flow's flag tells whether the descriptor has a successor. The address, stamp and flag are
       registered.
   * - L
     - The words arrive in the half cycle after the falling edge. If the descriptor has a successor and D
       does not hold the same flow, L writes the link word's next and stamp into the flow's head and head
       stamp. The sojourn, the current frame tick less the registered stamp, is computed. The descriptor
       returns to the free bitmap at the end of L.
   * - O
     - Length, handle and sojourn are registered. The length is debited from the flow's bucket and from
       the direction's capacity bucket, and the descriptor enters the release FIFO. In the next cycle the
       flow's class is charged and the counters' add stage runs, and the counters are written in the cycle
       after.

A flow granted in consecutive cycles needs its new head in D of the second grant, one cycle after D of
the first. That head and its stamp come straight from DQ1's output in the half cycle after the falling
edge, and the head addresses the next read, so one backlogged flow also releases every cycle. L writes
the head only when D does not hold the same flow, because D has then used the link word already. This
half-cycle path is the tightest one behind the descriptor SRAMs. The stamp only passes through it into a
register, and the subtraction for the sojourn has the whole of L.

Release FIFO depth
..................

The release FIFO has six entries, of which the output register (``rel_data``) is one, and ``rel_ready``
only pops it. The release stage grants only while the free entries, six less the occupied ones, exceed
the grants in D, L and O. So a fall of ``rel_ready`` at any moment still leaves an entry for every
descriptor already granted. The depth follows from how long a grant holds its entry.

.. list-table::
   :header-rows: 1

   * - Cycle
     - t
     - t+1
     - t+2
     - t+3
     - t+4
     - t+5
   * - Grant of cycle t
     - P, entry reserved
     - D, in flight
     - L, in flight
     - O, in flight, written at the end
     - on the port, popped at the end
     - entry free

So a grant holds its entry in the five cycles t to t+4. The occupancy counts a pop on the edge that pops,
so at one grant a cycle P in cycle c sees three grants in flight (c-1 to c-3) and one occupied entry (c-4
on the port). With N entries it grants while N - 1 > 3. Five entries would already grant every cycle
with ``rel_ready`` high, and the sixth entry is a margin over that. Every grant satisfies occupied + in
flight + 1 <= 6, so no descriptor ever finds the FIFO full.

``rel_valid`` is a flop of its own, loaded with the FIFO's next output valid and ``quarter_rst_n``. It
therefore falls at the first core edge after ``quarter_rst_n`` falls, and a transfer on that edge still
counts. A descriptor that was offered and not taken stays in the output register and is offered again
after the quarter reset. Apart from a core reset, this is the only case in which ``rel_valid`` falls
before the transfer.

Queue hazards
.............

Four cases meet on one flow or one descriptor. None of them needs a forwarding path beyond the one for
consecutive grants, because an enqueue writes a link word at least one cycle before any release can
read it.

Enqueue and grant of one flow in one cycle. Both take effect: the count gains the enqueue at the end of
E1 and loses the grant at the end of its D cycle. E1 chooses
between linking the old tail and writing a new head from the flag at the start of the cycle, so a grant
of the flow's last descriptor x in that cycle still finds x linked to the new descriptor n. D then sees
the flag set and reads x's link word one cycle after it was written, and L makes n the head, with its
stamp.

Grant of a flow's last descriptor, then an enqueue to the flow. When the grant of x comes first, D sees
the flag clear, so x has no successor and L leaves the head alone. The enqueue reaches E1 in D's cycle
at the earliest, finds the flow empty, and writes head and head stamp for n at the end of that cycle. D
has read the head register during the cycle, before that write. L writes a head only for a descriptor
with a successor, so an enqueue's head write and L's head write never fall on one flow in one cycle.

Consecutive grants of one flow. D takes the address and stamp from DQ1's output, and L does not write
the head, as described above. Had L written it, the head would point to the descriptor that D has just
granted.

Reuse of a freed descriptor. A granted descriptor returns to the free bitmap at the end of L, after both
its words have been read. The candidate leaves the bitmap when it is chosen, so the encoder works from
the registered bitmap alone. A freed descriptor can become the candidate on the next edge at the
earliest and is written in E1 in the cycle after, two edges after it was freed. An enqueue therefore
never overwrites words that a release still needs, and neither SRAM is read and written at one address
in one cycle, which the macro leaves undefined.

Model checking
..............

The queue protocol is model-checked in Murphi at the smallest size at which requests collide, 2 flows and
4 descriptors (``make model``, with rumur, outside CI). Both models check that every descriptor belongs to
exactly one list, to the free bitmap or to a read in flight, that every accepted handle comes back exactly
once, released in order per flow or reported as dropped, and that the queues can always drain.

* ``queue_msg`` covers the messages between the enqueue port, the queue manager, the descriptor reads,
  the free bitmap, the release FIFO and the switch block. Each unit takes its messages in order from a
  channel, one rule a message, any interleaving of the units is allowed, and a message that a state
  does not expect is an error. It leaves out cycle timing and the pipeline's bypasses (``queue_pipe``
  has them), directions, lengths and stamps, limit writes, and more than one core reset in a run (a
  second one only reaches states seen after the first). Its output FIFO is cut to three entries, fewer
  than the five handles of the switch block, so that the stop rule is what keeps it from overflowing.
* ``queue_pipe`` runs the enqueue and release pipelines cycle by cycle as the RTL registers them, with
  the flow tables, the free bitmap and candidate, both SRAMs, the six-entry FIFO and only the bypasses
  above. It also checks the arrival stamp that reaches O and that no SRAM address is read and written in
  one cycle. It leaves out directions, pickers and shaping (a grant is any flow with descriptors, whenever
  the FIFO rule allows), lengths and handle bits (tags stand for them), frame ticks, both resets
  (``rel_ready`` low stands for the quarter reset's hold), limit writes (one fixed limit of 3), and the
  encoder's priority order. Throughput is not checked here.

.. list-table:: ``make model`` on the models of commit 50851d9, 4 threads (times depend on the machine's load)
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - ``queue_msg``
     - 2,028,924
     - 208 s
     - no error found
   * - ``queue_pipe``
     - 721,199
     - 175 s
     - no error found

``queue_msg`` found that the head must be read at the grant. If the read takes the head only when it is
served, the grant of a flow's last descriptor can be followed by an enqueue to the now empty flow, which
writes a fresh head before the read, and the read then returns the new descriptor instead of the granted
one. In the pipeline, D reads the head register in the cycle after the grant, and an enqueue that finds
the flow empty writes the head at the end of that cycle at the earliest. The counterexample and seven
other cases are kept as stimulus files in ``tests/cases``. Each expects every handle to be released once
in flow order or reported on ``enq_drop`` exactly three cycles after its transfer.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - What it drives
   * - ``fresh_head_after_last_pick``
     - The counterexample: the last descriptor of a flow is granted, and an enqueue to the flow reaches E1
       while D reads the head.
   * - ``last_released_while_enqueued``
     - The only descriptor of a flow is granted in the cycle in which E1 links it to a new one.
   * - ``head_write_with_fresh_enqueue``
     - Two grants empty a flow, and an enqueue writes a fresh head while L holds the first grant and D
       the second, so L must not write the head.
   * - ``consecutive_picks``
     - One flow granted in three consecutive cycles, each address from DQ1's output.
   * - ``back_to_back_at_limit``
     - Four back-to-back enqueues to a flow with a limit of 3. The fourth is checked in E0 while the
       third is in E1 and must be dropped.
   * - ``fifo_full_ready_low``
     - ``rel_ready`` low while one flow is granted every cycle, then high again.
   * - ``reset_with_drop_in_flight``
     - A core reset while a drop is on its way to the port, then an enqueue offered from the first cycle
       after the reset.
   * - ``stamps_through_links``
     - Three packets of one flow enqueued in different frames and granted two cycles apart, so that each
       stamp after the first comes from a link word.

The testbench replays every file in its run ``test=cases`` through the block's ports, with the reference
model as scoreboard. The ports cannot order a grant directly, so the bench first fills the release FIFO
with six descriptors of another flow. A grant that a file places in cycle g then becomes one pop of
``rel_ready`` in cycle g-1, after which the block can grant only in cycle g. Only outcomes are checked
(order, each handle once, drops three cycles after the transfer), since the cycle of a grant does not
show at the ports.

Shaper
------

Flow buckets
............

Each flow's bucket is updated every core cycle,

   T <- min(T + r - l, B),

where r is ``FLOW_RATE``, B is ``FLOW_BURST`` and l is the length registered in O (0 when the flow has
no debit in that cycle). The length reaches only the integer bits, so the loop is one carry-save row over
them, one prefix adder, and a compare of the integer part of the sum against B, which sets T to exactly B
when the integer part reaches it. A flow is eligible while it is enabled and T >= 0. The eligibility bits
of all flows fan out to the four pickers, and each picker takes the flows of its own direction
(``FLOW_CTRL`` bits 5:4) that hold a descriptor.

The rate is 20 bits in units of 2^-16 byte per core cycle. One unit is 81.92 MHz x 8 / 65,536 =
10 kbit/s, so rates run from 10 kbit/s to 10.49 Gbit/s in 10 kbit/s steps (a 2 Mbit/s flow has rate
200). The burst is 16 bits, up to 65,535 bytes. A length is 14 bits, up to 16,383 bytes.

The sign that P reads in cycle c is the token register itself, which already holds the debits of all
picks up to c-4. The picks of c-3, c-2 and c-1 and the pick of c are not yet debited. So a flow that is
eligible with T = 0 can still be charged four packets, and

   T >= -4 x 16,383 = -65,532 bytes.

The upper end is the burst, 65,535 bytes. The integer part of T therefore needs 17 bits in two's
complement (-65,536 to 65,535), and with the 16 fraction bits of the rate the token register is 33 bits.
The sum before saturation takes 34 bits, since a full bucket plus the largest rate passes 2^32.
In any window of n cycles a flow is debited at most B + n x r + 4 x 16,383 bytes, which test=rates
checks with maximum-length packets. A write to the burst below the current T takes effect at the next
update through the min, and a flow's tokens are kept through any configuration write.

Pickers
.......

Each direction's picker serves its eight classes by deficit weighted round robin and the flows inside a
class by round robin. A flow is ready for the picker of its direction when it is eligible and holds a
descriptor. The picker keeps one current class in a register. In P it offers the first ready flow of that
class above the class's pointer, the last flow granted in the class, or else the lowest-numbered ready
flow of the class. The pointers start at 63, so the first grant of a class goes to its lowest flow.

* A class that has just become current is offered in its first cycle if its deficit plus its quantum
  (``QUANTUM``, 16 bits, reset 1,536 bytes) is above zero, and the quantum is added at the end of that
  cycle. The test is made a cycle ahead, for the class that is about to become current, with the
  quantum that ``QUANTUM`` held then, so a write that lands on the edge where the class becomes current
  counts from the class's next turn. The picker forms this test for all eight classes at once from its
  registers, and the choice of the next class only selects one of the eight results.
* After that the class is offered while its deficit is above zero, and once more in the cycle after the
  last cycle that found it above zero, because that test is registered.
* The picker moves on at the end of a cycle in which the current class has no ready flow, or its deficit
  (with the quantum in its first cycle) is not above zero. It moves to the nearest following class that
  has a ready flow. Classes without one are skipped and get no quantum, and when the current class is the
  only one with a ready flow, it becomes current again and takes another quantum. While no class of the
  direction has a ready flow, the current class stays.
* While the current class has no ready flow, its deficit is set to zero unless it is negative, so an idle
  class keeps no credit, but a debt is kept.
* A released packet is charged to the deficit of its flow's class, in the picker of the direction that it
  was granted for, one cycle after O, whether that class is current or not. The class is the one that
  ``FLOW_CTRL`` holds at the time of the charge.

The charge reaches the deficit five cycles after the grant. So after the last cycle c that found a class
above zero (by at least 1), the class can still be charged for the grants of cycles c-4 to c, and for one
more in c+1, six packets in all. Deficits therefore lie between 1 - 6 x 16,383 = -98,297 and 65,535, and
they are held in 18 bits. A class leaves with a deficit of zero or below, so the quantum is the most it
can bring into a turn. Over a long backlog each class of a direction gets bytes in proportion to its
quantum. A class whose quantum is 0 is not offered again once its deficit is spent.

Port shapers
............

A direction is eligible while its framer credits less its picks in flight are above zero and its
capacity bucket is not negative. ``dir_ok`` gives exactly this test for the values that the credit
counter, the picks in flight and the capacity bucket have in the current cycle. Both outcomes of the
test, with and without a grant of the direction in the cycle before, are registered, and the registered
grant selects one after the edge, so the late grant of stage P ends at a flop of its own. The
release stage grants one of the eligible directions that offer a flow, in round robin from the direction
after the last grant.

Framer credits count packets. The framer returns 0 to 15 credits per clk_quarter cycle on its four bits
of ``cred_count``. The port shaper registers them in a clk_quarter register, which toggles a flag with
every sample, and adds each sample once in clk_core when it sees the flag change. A credit is spent on
the core edge after its descriptor leaves the release port (through the registered ``rel_fire``). A pick
counts as in flight from P until that same edge, so a release moves the credits and the picks in flight
together and leaves their difference alone. ``rel_fire`` is a flop that no reset clears, so every
transfer ends its pick, those on the edge where the quarter domain enters reset and on the edge after
it included; the picks in flight are a core count that only ``core_rst_n`` clears. The counter is signed, 16 bits wide, and saturates at
32,767. It and its flag are core flops that only ``quarter_rst_n`` clears, so a core reset keeps them
and no sample is counted twice. A quarter reset clears the counter while up to six descriptors of that
direction are already picked. Those still leave afterwards, so the counter can fall to -6 before the
framer's first new grants arrive, and the descriptors already picked are charged against the new grants
(rule 5 below).

The capacity bucket limits a direction's packet bytes to what the radio can carry beside its TDM slots.
Every core cycle the port shaper registers the frame credit C = max(0, ``PORT_CAPACITY`` - connected
slots) bytes (one byte per slot per frame). A frame tick sets K <- min(K + C, C), and a descriptor of the
direction in O is debited in the same cycle, so a tick and a debit together give K <- min(K + C, C) - l.
A direction that was idle for a while therefore starts with one frame's credit, never more (rule 4
below). A capacity at or below the connected slots gives C = 0, and the direction stops after at most
four packets. The sign that P sees lags the debit as for the flows, so K lies between -65,532 and 65,535.
It is held in 18 bits, one more than the range needs. A core reset sets K and C to 0.

Control and counters
--------------------

AXI4-Lite runs on clk_half with 16-bit byte addresses and 32-bit data. The AXI unit serves one access at
a time. It takes a write once both its address and its data are offered, so a write offered together with
a read goes first. It answers ``ID`` and ``NUM_FLOWS`` itself, and a write to either returns OKAY and
changes nothing. Crossbar registers and the map are served on the half-domain bus, and core registers
through a one-cycle request into clk_core (``cb_req``), with data that has been stable for two core
cycles. Core registers fan out from clk_core registers to the ``NUM_FLOWS`` flows, so no configuration
path crosses a clock and fans out in the same cycle.

Address bits 1:0 are decoded nowhere. They are passed only to the crossbar, where the byte strobes select
the map lanes. The strobes do not reach the core domain, so a core register write is always a whole-word
write. A crossbar register write takes effect when byte strobe 0 is set, since every writable bit of
those registers lies in byte 0. A read answered with SLVERR returns 0.

Each flow counts released packets (32 bits, wrapping), released bytes (32 bits, wrapping), dropped
enqueues (16 bits, saturating) and its longest sojourn (16 bits, saturating). One update path serves the
release counters of all flows, in two stages. A descriptor in O sets its flow's select flop. In the next
cycle, the add stage, the flow's three release counters are read through that select and added to, and
the result is held in the write stage registers. In the cycle after, the write stage writes it into the
flow's counters through the flow's clock gate. When the add stage meets the flow that the write stage is
writing, it takes the write stage's result instead of the stored counters. A drop sets its flow's drop
select flop in the cycle in which ``enq_drop`` reports it, and in the next cycle one shared saturating
incrementer reads, adds to and writes back that flow's drop counter, so a drop is counted on the edge after
it is reported.

Any write to a counter clears it, whatever the data, by setting the counter's clear flag, which reads as
zero until the next update. A clear in a release's add cycle is applied before the addition, so the
counter holds that one release afterwards, and so does a clear in the O cycle of a release, in the cycle
in which a drop is reported or in the drop's update cycle. A clear in the write cycle sets the flag over the write, since the written value was
taken a cycle before the clear. No event is lost either way.

A core register read takes the registers as they stand in its ``cb_req`` cycle. A release counter whose
flow is in the write stage in that cycle reads as the write stage's result, so a release is visible to
reads one cycle after its descriptor has entered the release FIFO. That is the earliest edge on which the
descriptor can leave the release port, so the counts never lag the port. The counters' words are gathered
in groups of eight into read stage registers at the end of the ``cb_req`` cycle, and ORed into the 32-bit
read data at the end of the next. A flow register is selected in its bucket and a quantum in its picker,
from the counters' decode flops, so the read stage takes one 32-bit word from the buckets and one 16-bit
word from each picker. The AXI unit samples the read data at the end of the second clk_half cycle
after it raised the request, one core cycle after the read data is written, so the read stage costs no
time at the port. A counter
read therefore holds every update written before its ``cb_req`` cycle and none after it, and never mixes
two values.

Arrival stamps count frame ticks, 125 us each, in 23 bits, the spare bits of DQ1's word. The range is
2^23 x 125 us = 1,048.6 s. The sojourn of a released packet is the current tick less its stamp, modulo
2^23. A packet waits behind at most 511 others of its flow, so for a flow served at 64 kbit/s (one
timeslot) or more even 512 maximum-length packets drain in 512 x 16,383 x 8 / 64,000 = 1,048.5 s, just
inside the range. The longest-sojourn counter saturates at 65,535 ticks (8.2 s). A sojourn above 1,048.6
s is reported modulo the range. It needs a flow shaped below 64 kbit/s with long packets, a disabled
flow that holds packets, or a direction without framer credits for that long, and the counter only
reports it.

Rules of the design
-------------------

These five rules settle cases found in the second review of this plan.

1. Every dropped enqueue, at its flow's limit or for a flow at or above ``NUM_FLOWS``, is reported on
   ``enq_drop`` with ``enq_drop_handle`` exactly three cycles after its transfer. The switch block frees
   the buffer from that report, so no handle is lost.
2. A map write accepted while a swap is pending (count done, waiting for the frame wrap) restarts the
   connected-slot count, and the swap waits for the new count. The counts that the port shapers use then
   always describe the page that is live.
3. The shift-mode constraints leave ``scan_en`` free, so that both shift and capture paths are timed on
   scan_clk. scan_clk reaches the divided-clock muxes with the delay that the dividers give the
   functional clocks, so capture paths between domains see the functional skew.
4. The capacity bucket of each direction saturates at one frame's credit, its capacity less its
   connected slots.
5. Framer credit counters are signed. The release output is held (``rel_valid`` low) while the quarter
   domain is in reset, so descriptors picked before the reset leave after it and are charged against the
   new grants.

Known limitations
-----------------

* A quarter reset that asserts while ``frame_toggle`` is 1 gives the core one extra frame tick, since the
  reset returns the toggle to 0 and the core sees that change as a tick. The stamp clock and every
  capacity bucket then count one frame more than the frames that passed.
* A sojourn longer than the stamp's range of 1,048.6 s is reported modulo that range (see Control and
  counters).
* At ``NUM_FLOWS`` = 40 the block stays above the planned 38,000 cells (see Units).

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Runs
   * - clk_core
     - pin
     - 12.207 ns (81.92 MHz)
     - queues, shaper, counters, descriptor SRAMs
   * - clk_half
     - clk_core / 2 on the block
     - 24.414 ns
     - crossbar, map, AXI4-Lite
   * - clk_quarter
     - clk_core / 4 on the block
     - 48.828 ns
     - TDM ports, frame timer, credit registers
   * - scan_clk
     - pin
     - 50 ns
     - every flop in scan, dividers bypassed

Each clock root is a ``sky130_fd_sc_hd__mux2_2`` selected by ``test_mode``: ``u_core_mux`` ahead of
everything, and ``u_half_mux`` and ``u_quarter_mux`` after the divider. The generated clocks are created
on those mux outputs, so only the four clock names above exist in any SDC. The divider is a two-bit
down-counter (3, 2, 1, 0) clocked from the output of ``u_core_mux``, ahead of the core tree. The half clock is bit 0 and the quarter
clock bit 1, so both rise on the core edge that enters state 3, and every divided edge falls on a core
rising edge. The divider flops drive only the two muxes and have no reset, so they run through every
domain reset.

``div_sync`` is taken by an ordinary clk_core register on the main tree. A pulse sampled on core edge n
makes edge n+1 a common rising edge of both divided clocks, and every fourth edge after it. If the
divider is out of that phase, it finishes the current clk_quarter period and then holds both clocks low
until the aligned edge. A resync only stretches, so no divided period is ever shorter than nominal.
The divider waits in state 0 until an aligned edge, and the phase reference is known only after a sync,
so in a four-state simulation the divided clocks stay unknown until the first ``div_sync`` pulse.

There are two timing modes. ``func`` holds ``test_mode`` and ``scan_en`` at 0. ``shift`` holds
``test_mode`` at 1 with scan_clk as the only clock, and leaves ``scan_en`` free (rule 3).

Resets
......

Each domain has its own reset pin. In functional mode both edges of each reset pass a two-flop
synchronizer of its own clock, so a domain enters and leaves reset on its clock edge, two to three of
its periods after the pin moves. A pulse must last at least two periods of its domain's clock. In test
mode the synchronizers are bypassed. A domain in reset takes no transfer at its ports, and what crosses
from it is ignored on the other side.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Reset
     - Minimum pulse
     - Clears
     - Keeps
   * - ``rst_core_n``
     - 24.4 ns
     - Every queue (free bitmap all free), the release pipeline and FIFO, the flow configuration (rate,
       burst, control, quanta, capacities to their reset values), tokens, deficits, capacity buckets,
       all counters and ``DROP_INVALID``, and the stamp clock. ``enq_ready`` and ``rel_valid`` are low,
       and ``enq_ready`` rises on the first edge after the reset ends. Core register accesses return
       SLVERR.
     - The framer credit counters, the map and crossbar state, TDM timing. Descriptors lost in the
       reset spend no credits and are not reported on ``enq_drop``.
   * - ``rst_half_n``
     - 48.8 ns
     - The AXI state (its ready signals are low, and an access under way is abandoned), ``TDM_CTRL``,
       ``XBAR_CTRL``, swap, count and copy state, the sticky status bits, and the connected-slot counts.
       Both map pages are cleared to 0x00FF after the reset ends, and page A is active. Egress sends 0xFF
       until the clear is done, and connected slots send 0xFF until a full ingress frame is in a page.
     - All core-domain state. The port shapers see the counts cleared to zero, which matches egress,
       since no slot is connected while the map is cleared.
   * - ``rst_quarter_n``
     - 97.7 ns
     - The frame timers and TDM port registers (TDM outputs held at zero), and the framer credit counters.
       ``rel_valid`` falls at the first core edge after the reset asserts (a transfer on that edge
       still counts) and stays low, so P stops for lack of credits and the FIFO keeps its descriptors.
       No frame ticks reach the core, so capacity is not credited and the stamp clock stops, except for
       the one extra tick of a reset that asserts with ``frame_toggle`` at 1 (see Known limitations).
     - The queues, flow state and counters, the map, the data pages and the AXI state. After the reset
       T runs from 0 until the reference frame sync aligns it. The first egress frame carries the bytes
       that its page held from before the reset, and later frames carry the frame before as usual.

The framers' credit interface is reset with ``rst_quarter_n`` too, and returns its initial credits after
the reset. A core reset keeps the credits, because the framer keeps its own count across it.

Crossings
.........

No clock is asynchronous in functional mode. Every path between the three clocks is timed at its edge
relation, with the larger of the two setup uncertainties. The reset pins are the only asynchronous
inputs, and the synchronizers take them. A multicycle path would need an enable that proves it, a
written reason and a bench assertion, and none is planned.

.. list-table::
   :header-rows: 1
   :widths: 16 40 16 14

   * - From, to
     - What crosses
     - Setup window
     - Uncertainty
   * - half, core
     - configuration writes and counter read requests (``cb_*``), connected-slot counts
     - 12.207 ns
     - 0.7 ns
   * - core, half
     - read data and error (``cb_rdata``, ``cb_err``), core reset state
     - 12.207 ns
     - 0.7 ns
   * - quarter, core
     - framer credits (registered, with a toggle per quarter cycle), frame tick (``frame_toggle``),
       quarter reset state
     - 12.207 ns
     - 1.4 ns
   * - core, quarter
     - none
     -
     -
   * - quarter, half
     - ingress slot words with their parity, frame timer events, alignment status, quarter reset state
     - 24.414 ns
     - 1.4 ns
   * - half, quarter
     - egress slot words, ``TDM_CTRL`` reference direction
     - 24.414 ns
     - 1.4 ns

The setup window is the shortest time from a launch edge to the next capture edge. Every divided edge
is also a core edge. A core flop can launch one core period before a divided capture edge, and a divided
flop launches one core period before the next core edge, so every crossing with clk_core gets 12.207 ns.
Between clk_half and clk_quarter the shortest window is one half period.

Clock tree
----------

The insertion targets are fixed by the neighbours: 3.5 ns pin to sink on clk_core and 4.0 ns on the
divided clocks, held within 0.2 ns at the slow corner, with 0.6 ns of skew in each domain. The divided
clocks start on the core tree, so their budget is split along the path. The figures below are slow-corner
Liberty delays at light load, and the tree's own delay takes what is left.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Segment (ss, 1.60 V, 100 C)
     - clk_core
     - clk_half, clk_quarter
   * - pin and root mux ``u_core_mux``
     - 0.4 ns
     - 0.4 ns (shared)
   * - divider flop clock to output
     -
     - 0.66 ns
   * - divided-clock mux
     -
     - 0.39 ns
   * - tree to the sinks, with root delay
     - 3.1 ns
     - 2.55 ns
   * - insertion
     - 3.5 ns
     - 4.0 ns
   * - skew in the domain
     - 0.6 ns
     - 0.6 ns

The divider flops are clock-generation flops. They take the clock at the root mux's output, are left
out of the core domain's skew and of the port registers, and take nothing from ``div_sync`` directly.
The ``div_sync`` register sits on the main tree at the core mean, like every other port register. The
core tree gets root delay where its own depth falls more than 0.3 ns short of 3.5 ns, and each divided
tree likewise of 4.0 ns. The last stage balance of the tree takes up the rest.

The flow builds the trees itself rather than with the tool's builder, which balances gated against
ungated branches only coarsely. The three root muxes are upsized. ``u_core_mux`` is placed at the
clk_core pin, and the clock generation beside it: the divider flops, the registers and logic of their
next state and sync, and both divided muxes. So the core mux drives a short net, the dividers see a sharp
edge, and all three trees start at the pin. The divider flops are upsized, since their clock to output
counts in the divided clocks' insertion, and their outputs drive the muxes directly.

Leaf buffers drive at most 16 sinks, with the SRAM clock pins among the flops around them. Every clock
gate is upsized and drives at most 12 of its flops itself, cloned where it has more or where they are
spread. The gate then stands where a free flop's leaf buffer stands, so that gated and free flops pass the
same number of stages, the gate's own delay in place of the leaf's. Above the gates and leaves each tree
is an H-tree. The box of its inputs is halved at the middle of its longer side, and the halves again. In
the regions of one depth the inputs are shared among buffers that each drive at most 0.2 pF, and above
them inverters stand at the centers of the regions of chosen depths, so that the drivers of one depth see
equal wire to the regions below them. Each inverter drives at most 0.3 pF (about 0.4 ns at ss) where a
single split does not already need more wire, an inverter over four or more buffers is split where it
would drive more, and the number of inverter levels is even. The tree takes the depth with the least
delay by a linear estimate from the library. The top stage stands beside the root mux and drives the
wire to the first split, shared among up to four inverters side by side where one would drive more than
0.3 pF.

The tree's own stages leave the sinks spread by up to 0.7 ns, so a last step balances them. Every leaf
buffer and clock gate is measured by the mean arrival of its sinks at ss, and one that lies below the
window of its clock gets a delay cell in front. Delay cells only make sinks later, so each window ends at
the latest arrival that its tree reaches (4.0 ns on clk_core, 4.45 ns on clk_half and 4.05 ns on
clk_quarter) and is no wider than the domain's skew limit. The trees do not meet every figure yet, and
the run records give the measured ones.

At the flops of every crossing, launch and capture must be within 0.7 ns of each other. The targets
already place the divided sinks 0.5 ns after the core sinks, which leaves 0.2 ns, less than the 0.6 ns
of skew allowed in a domain. So the leaves and gates of crossing flops get narrower windows in the same
step: 3.7 to 4.0 ns on clk_core, 3.9 to 4.3 ns on clk_half and 3.8 to 4.05 ns on clk_quarter at ss,
so that every pair is at most 0.6 ns apart. The crossing flops are found with scan_en held low, as in
functional mode, since with it free the shift paths join flops of different domains that no functional
path joins. The SRAMs' clock pins are sinks of these leaves and are balanced with the flops around them.
Our own scripts measure insertion, skew and crossing skew per clock at both corners.

In test mode the divided-clock muxes take scan_clk from the output of ``u_core_mux``, the same point
where the divider flops take the functional clock. Their branch then lacks only the divider flop's clock
to output, so the clock tree stage puts delay cells on it until the divided sinks again arrive 0.5 ns
after the core sinks, and capture paths between domains keep the functional windows (rule 3).

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup uncertainty
     - 0.35 / 0.7 / 1.4 ns (core / half / quarter), 1.0 ns on scan_clk, the larger one between clocks
   * - hold uncertainty
     - 50 ps
   * - derate
     - 5% on cells and nets, 10% on the SRAMs, whose view is typical only
   * - logic behind a descriptor SRAM
     - 6.1 ns half cycle less the SRAM's clock to output, about 5 ns (an estimate on the typical view)
   * - target at placement
     - slow-corner slack within 5% of the period with scan, clock gates, derates and uncertainty in

Port budgets count from the mean clock arrival at the port registers. What the block has left is the
period less the outside delay and the uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Left for the block
   * - TDM and credit inputs, TDM outputs
     - clk_quarter
     - 24 ns
     - 48.828 - 24 - 1.4 = 23.4 ns
   * - descriptor inputs
     - clk_core
     - 4.9 ns
     - 12.207 - 4.9 - 0.35 = 6.96 ns
   * - descriptor outputs
     - clk_core
     - 5.5 ns
     - 12.207 - 5.5 - 0.35 = 6.36 ns
   * - AXI4-Lite
     - clk_half
     - 13 ns
     - 24.414 - 13 - 0.7 = 10.7 ns
   * - ``div_sync``
     - clk_core
     - 6.1 ns
     - 12.207 - 6.1 - 0.35 = 5.76 ns

Every output leaves a flop, and every input reaches its first flop through little logic (``rel_ready``
through the FIFO's pop select), so none of these budgets is tight.

One group of paths inside clk_core has two periods: from the counters' address decode flops to their read
stage registers, through the word selects in the counters, the buckets and the pickers. The read stage loads only on the edge that ends a ``cb_req`` cycle, at least two core
edges after the decode flops last changed (see Control and counters). An assertion in the counters checks
those two edges in every bench run, and the hold check of these paths stays on the launch edge.

Floorplan
---------

Each SRAM is 683.1 x 416.54 um (284,538 um2), so the eight take 2.276 mm2. The cells take about
0.5 mm2 until the first synthesis gives the real figure (38,000 cells at about 13 um2 on average). At
44% starting utilization the core needs

   (2.276 + 0.5) / 0.44 = 6.31 mm2.

With a 10 um margin around the core and a 1.6:1 die, (1.6h - 20)(h - 20) = 6.31 mm2 gives a die of
about 3,203 x 2,002 um. Rounded to whole rows (2.72 um) and sites (0.46 um) the core is 6,920 sites by
728 rows, 3,183.2 x 1,980.16 um, and the die 3,203.2 x 2,000.16 um. Macros and cells then fill 44.0% of
the core.

Signals route on met1 to met4, and met5 carries only power, so no signal crosses an SRAM. Each SRAM has
signal pins on all four sides (port 0 on the south and west, port 1 on the north and east, with two port
1 address bits on the south), so every SRAM keeps a channel of at least 60 um on every side, the core
edge included. A single column of SRAMs would need 4 x 416.54 + 5 x 60 = 1,966 um of the 1,980 um core
height and leave no room for the TDM strip, so we place them in two groups.

* The six crossbar SRAMs form a 3 x 2 array in the north-east, 3 x 683.1 + 4 x 60 = 2,289.3 um wide and
  2 x 416.54 + 3 x 60 = 1,013.1 um tall with its channels, under a 100 um strip for the TDM and credit
  registers and the frame timer.
* The two descriptor SRAMs sit side by side in the south-west, 2 x 683.1 + 3 x 60 = 1,546.2 um by
  416.54 + 2 x 60 = 536.5 um. Their read ports (port 1, on the north side) face the queue manager above
  them.

That leaves 1,980.16 - 100 - 1,013.1 - 536.5 = 330.5 um of height for a band between the two groups,
and 3,183.2 - 2,289.3 = 893.9 um of width west of the array.

.. list-table:: Macro origins in core coordinates (R0, lower-left corner, before snapping to the grid)
   :header-rows: 1

   * - Macro
     - x (um)
     - y (um)
   * - XD0, XD1, XM0 (upper row)
     - 953.9, 1,697.0, 2,440.1
     - 1,403.62
   * - XM1, XM2, XM3 (lower row)
     - 953.9, 1,697.0, 2,440.1
     - 927.08
   * - DQ0, DQ1
     - 60.0, 803.1
     - 60.0

::

   north: tdm_in_*, tdm_out_*, cred_count (96 pins)
   +----------------------------------------------------------------------+
   |  TDM and credit registers, frame timer (100 um strip)                |
   |                   +--------------------------------------------------+
   |  queue manager    |    [XD0]            [XD1]            [XM0]       |
   |  release FIFO     |                                                  |
   |  port registers   |    [XM1]            [XM2]            [XM3]       |
   |                   |    crossbar controller in the channels           |
   |                   +--------------------------------------------------+
   |  band (330 um): buckets, pickers, port shapers                       |
   +-----------------------------+                                        |
   |   [DQ0]          [DQ1]      |   buckets, counters      AXI, clocks   |
   +-----------------------------+----------------------------------------+
   west edge, between the SRAM groups: enq_*, rel_* (95 pins)
   south edge, east of the descriptor SRAMs: s_axi_*, clocks, resets, test (144 pins)

The descriptor pins (95) sit on the west edge between the descriptor SRAMs and the top strip, next to
the queue manager and the release FIFO. The TDM and credit pins (96) spread along the north edge over
their strip. The AXI, clock, reset and test pins (144) sit on the south edge east of the descriptor
SRAMs, about 11 um apart. Every bucket feeds all four pickers, so buckets and pickers form one cluster in
the middle of the band and the south half, with the counters and AXI beside them toward the south pins.
The clock pins sit near the middle of the south edge, where the divider tap is short. The crossbar
controller and its half-domain registers use the channels of the array, and the AXI unit reaches it up
the east side.

Macros sit on the manufacturing grid. Soft keep-outs cover the channel mouths where the placer would
crowd them, and the rows beside every macro keep their taps. The floorplan check script holds the placed
design to these rules (utilization, 60 um channels on all four sides of every macro, pin sides, macro
orientation, routing layers).

Power grid
----------

Sign-off counts every SRAM at 6 mW, so the eight draw 48 mW. We estimate the logic at about 40 mW at the
typical corner. About 4,000 flops are clocked every cycle (tokens, pipeline, free bitmap, pickers), at
roughly 6 uW each with their share of the tree, which is 24 mW. The bucket adders switch every cycle for
about 7 mW, and the rest of the logic and the divided domains add about 10 mW. Configuration and counter
registers sit behind clock gates and add little. The workload run's power replaces this estimate. The
total is about 88 mW, or 49 mA from 1.8 V.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch (one VDD and one VSS strap per pitch)
   * - met1
     - rails along every row
     - 0.48 um
     - 5.44 um
   * - met4
     - vertical straps, stopped at the SRAMs
     - 1.6 um
     - 54.28 um
   * - met5
     - horizontal straps over the whole die, crossing the SRAMs' met4 rings
     - 1.6 um
     - 27.2 um

The grid is fed at the ends of the met5 straps on the east and west die edges, where a chip ring would
join it. The limit is 3% of 1.8 V, 54 mV per rail. The met5 straps carry the current across the die,
so they set the drop. Per rail they form a sheet of 0.0285 x 27.2 / 1.6 = 0.48 ohm per square along x.
With 49 mA spread over the 3,203 x 2,000 um die, J = 7.6 nA/um2, and a sheet fed on both sides drops
at its middle

   J x R x W^2 / 8 = 7.6e-9 x 0.48 x 3,203^2 / 8 = 4.7 mV, or 0.26%.

The SRAMs draw about 1.5 times the average density, and the bucket cluster perhaps three times. Even a
strip at three times the average along the whole die drops 14 mV, 0.8%. The met1 rails between met4
straps (0.125 x 1 / 0.48 = 0.26 ohm per um, 54 um apart) and the met4 straps between met5 straps add
well under 0.1 mV. So the drop stays under a third of the limit, with room for a logic power up to three
times the estimate, and the met4 pitch is set by routing instead. Each 1.6 um strap with its spacing
blocks about 2.4 met4 tracks (0.92 um pitch), so a pair every 27.14 um, the platform's default, would
take 16% of the tracks, and a pair every 54.28 um takes 8%. The current into each met5 strap end is
about 0.3 mA, far below the layer's 16 mA for a 1.6 um strap. The SRAMs' rings take their 3.3 mA through
about 30 VDD crossings each, about 0.1 mA per via4 array.

The SRAMs' supply pins ``vccd1`` and ``vssd1`` join VDD and VSS through their met4 rings.

Scan
----

Every flop is a scan flop. Eight chains, none of which crosses a clock domain, are stitched by location
with lengths balanced inside each domain. Chains 0 to 5 hold clk_core flops, chain 6 clk_half and chain
7 clk_quarter. Clock gates get ``test_mode`` or ``scan_en`` on their test enable. No chain ends on a
synchronizer's first stage. The scan ports stand in the RTL, with ``scan_out`` tied low until the chains
are stitched. A scan shift simulation flushes every chain.
