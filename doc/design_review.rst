Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases
through it step by step and recomputing its budgets. Only faults that a case could show were kept.
R1 to R13 come from the first review, and S1 to S5 from a second review of the corrected plan. Each
fix is now part of the specification. The last column names the bench run (``+test=NAME``) or the flow
run that checks the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 43 8 26 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Release FIFO of four entries that picked while its free entries merely equalled the picks in
       flight. At full rate, with 1 entry used, 3 in flight and 3 free, ``rel_ready`` fell and a fifth
       descriptor arrived for four entries, so a handle was lost.
     - high
     - Pick only while free entries exceed picks in flight. Six entries, from the pick-to-free loop.
     - test=fifo_stall, test=workload (``rel_per_kcycle`` 1,000)
   * - R2
     - scan_clk was muxed in only after the dividers, so in shift mode every clk_core flop, most of the
       block, had no clock.
     - high
     - A ``test_mode`` mux at the clk_core root, ahead of the divider tap, counted in both insertion
       budgets.
     - scan shift simulation, sign-off timing in shift mode
   * - R3
     - Direction 1 with 8 credits out, 3 held and 4 in picks in flight. A core reset emptied the
       pipeline and cleared the counter, the framer never returned those credits, and the direction ran
       on 1 of 8. A quarter reset also dropped the credits returned during it.
     - high
     - A credit is spent when its descriptor leaves the port, and P picks on credits less picks in
       flight. Only ``rst_quarter_n`` clears the counters, and it also resets the framers' credit
       interface.
     - test=credits, test=resets
   * - R4
     - Flow 7 shaped to 2 Mbit/s and offered 100 Mbit/s of 1,500-byte packets held all 512 descriptors
       after about 63 ms. Every other flow's enqueue then waited for its releases, about 167 a second.
     - high
     - A descriptor limit per flow. An enqueue over it is accepted, dropped and counted, and
       ``enq_ready`` is low only in reset or with no descriptor free.
     - test=limits
   * - R5
     - A ``div_sync`` seen in divider state 2 loaded phase 0, giving the sequence 2, 0, 1, 2. clk_quarter
       rose again after 36.6 ns instead of 48.8 ns, and TDM inputs had 11.2 ns instead of 23.4 ns.
     - medium
     - A resync that only stretches. The divider finishes the current quarter period and holds both
       clocks low until the aligned edge.
     - test=sync_phase
   * - R6
     - Asynchronous reset assertion. ``rst_half_n`` falling 0.2 ns before the core edge that takes a
       configuration write cleared one data bit but not the request, and the core loaded a wrong rate.
       ``rst_core_n`` falling just before an edge let the switch see ``enq_ready`` high while the input
       register was cleared, and a packet was lost.
     - medium
     - In functional mode both edges of each reset pass a two-flop synchronizer of its own clock. The
       pulse lasts at least two periods. Test mode bypasses the synchronizers.
     - test=resets
   * - R7
     - A 2 Mbit/s flow with 64 packets of 1,500 bytes queued. The last waited 384 ms, exactly 12 x
       65,536 ticks of 2.048 MHz, so a 16-bit stamp recorded a sojourn of 0.
     - medium
     - A 23-bit stamp in 125 us frame ticks (1,048.6 s of range) in DQ1's spare bits, and a saturating
       longest-sojourn counter.
     - test=stamp
   * - R8
     - Slot 511's byte, strobed in the last quarter cycle of frame k, was written after the timer had
       wrapped, into frame k+1's page. Egress frame k+1 then read frame k-1's byte at address 511.
     - medium
     - Each slot word carries the parity of the frame in which its window lay.
     - test=tdm_edges
   * - R9
     - For an overdraw bound of three packets, DQ0's length had to reach every bucket and be subtracted
       in the half cycle after the falling edge. That is about 4.5 ns at ss for 0.7 mm of wire, a 14-bit
       fan-out, a 17-bit subtract and a select.
     - medium
     - The length is registered in L and debited in O. The bound becomes four packets, and the token
       count holds four maximum-length packets below zero.
     - test=rates
   * - R10
     - A 200-cell ripple bucket has 17 to 27 full adders of carry at about 1.0 ns each and cannot close a
       12.2 ns loop at ss. A loop that closes costs about 330 cells and a flow about 550, so 64 flows
       come to about 47,000 cells.
     - medium
     - The cell budget is re-derived, and ``NUM_FLOWS`` starts at 48 and is set from the first
       synthesis.
     - first synthesis, cells counted by unit (75,032 cells at 48 flows, run record *First synthesis
       and the flow count*), which set ``NUM_FLOWS`` to 40
   * - R11
     - Every SRAM has pins on all four sides and needs 60 um channels on each. The drawn column of four
       SRAMs needed 4 x 416.54 + 5 x 60 = 1,966 um of a core about 1,980 um tall, leaving no north strip.
     - medium
     - The crossbar SRAMs form a 3 x 2 array in the north-east and the descriptor SRAMs a pair in the
       south-west.
     - floorplan check script
   * - R12
     - The divider tap sits near 1.1 ns against a core mean of 3.5 ns. With ``div_sync`` loading the
       divider flops directly, its port register sat 2.4 ns from the mean where sign-off allows 0.5 ns,
       and paths from those flops needed 2.4 ns of hold delay.
     - medium
     - ``div_sync`` is taken by an ordinary core register on the main tree. The divider flops drive only
       the clock muxes and are named as clock-generation flops outside the domain's skew.
     - sign-off timing (clock check on port registers), clock insertion and skew script
   * - R13
     - A swap added 512 connected slots to direction 1 at egress slot 0 of frame j, but the counts
       changed only at the end of the copy, 12.5 us later. Frame j's capacity was credited 512 bytes
       beyond the radio payload.
     - low
     - The shadow page is counted before the swap, and the counts switch with the map, before the frame
       tick of the frame that uses it.
     - test=swap
   * - S1
     - Dropped-packet handle leak. An enqueue over its flow's limit, or to a flow at or above
       ``NUM_FLOWS``, was accepted and dropped, but nothing told the switch block. Its buffer stayed
       allocated, and every drop lost one buffer for good.
     - high
     - Every drop is reported on ``enq_drop`` with its handle exactly three cycles after the transfer.
     - test=limits, test=workload
   * - S2
     - Map write between count and swap. The count was done (100 connected slots on direction 2) and
       the swap waited for the frame wrap. AXI connected 20 more slots in the shadow page, the page went
       live with 120, and capacity was credited as for 100, 20 bytes a frame too many until the next
       swap.
     - medium
     - A map write accepted while a swap is pending restarts the count, and the swap waits for the new
       count.
     - test=swap
   * - S3
     - Scan capture timing between domains. The shift constraints fixed ``scan_en`` at 1, so capture
       cycles went untimed. scan_clk also reached the divided-clock muxes about 1.4 ns sooner than the
       divider output does, so in capture the divided flops were clocked about 1 ns before the core
       flops, and short paths from the divided domains into the core missed hold.
     - medium
     - ``scan_en`` stays free in the shift-mode constraints. In test mode the divided muxes take
       scan_clk from the core mux's output, and the clock tree stage puts delay cells on that branch
       until the divided sinks again arrive 0.5 ns after the core sinks, as in functional mode.
     - sign-off timing in shift mode on the routed block. In the release run r10 it misses hold by
       0.237, 0.363 and 0.277 ns at ss, tt and ff (8, 30 and 36 endpoints, ``ingress_parity`` to
       ``data_write_enable[0]``, clk_quarter to clk_half, the same path that misses in functional
       mode). After the ECO's slow session (run e1) it misses by 0.156, 0.286 and 0.219 ns. The ECO's
       hold session on r10's route (run h1) passes every shift-mode hold item, worst +0.036 ns at ff,
       but does not yet run in the flow after the slow session, so the case stays open (run records
       *Release run, wider channels after the trees, and repair after routing*; *Counters' placement
       density, and the ECO on extracted parasitics*)
   * - S4
     - Capacity bucket without an upper limit. An idle direction at 1,500 bytes a frame collected
       12 MB of credit in one second, more than the bucket can hold, and could then release far beyond
       its radio payload.
     - medium
     - The capacity bucket saturates at one frame's credit, the capacity less the connected slots.
     - test=rates
   * - S5
     - Quarter reset with releases in flight. The reset cleared direction 0's credits while six
       descriptors were already picked for it. They left after the reset, and an unsigned counter
       wrapped to its maximum, giving the direction unlimited credits. A counter stopped at 0 instead
       never charged them, and the framer overflowed by six packets.
     - high
     - Signed credit counters, and ``rel_valid`` held low while the quarter domain is in reset, so the
       descriptors already picked are charged against the new grants.
     - test=credits, test=resets

Later changes
-------------

Two changes to the architecture and one timing exception came up in design work after the reviews. They
are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 43 8 26 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Arrival stamp after the SRAM read. Each flow kept its tail's stamp in flops, and an enqueue wrote it
       into the old tail's link word, so a released descriptor's stamp came out of DQ1 with its own read.
       Selecting it and subtracting it from the current tick fell in the half cycle after the falling edge,
       and synthesis of ``bwm_queue`` alone missed setup on that path by 3.6 ns at ss.
     - high
     - A link word holds the stamp of the descriptor that it points to, and each flow keeps its head's
       stamp in flops. D takes the stamp with the address and registers it, and L computes the sojourn
       from that register.
     - test=stamp, the stamp check of the ``queue_pipe`` model (``make model``)
   * - C2
     - Counters in two stages. The routed block missed setup on the release counters' add and
       write-back (bytes by 3.4 ns at ss) and on the register read (7.3 ns), so the add stage now feeds
       write stage registers, with a bypass for the same flow, and the read gathers eight flows a cycle
       into a read stage. Worked cases: three releases of one flow in consecutive cycles, a clear in the
       O, add and write cycles and after, alternating flows with a clear of one, reads around a release,
       drops at saturation with a clear, and the AXI unit's sampling. The outcomes hold. Two texts were
       off: the O stage still said the counters are written in the next cycle, and the interface said a
       release is counted when it enters the release FIFO, one edge earlier than the counters (and the
       one-stage design before them) count it. No case showed a difference at the ports.
     - low
     - Both texts now give the edge on which a release is counted, one edge after it enters the FIFO,
       the earliest on which it can leave the port. A reset during the add or write stage, the timing of
       the new paths and the non-flow registers through the read stage were not worked through.
     - test=counter_races (a clear swept across bursts of releases and drops of one flow, reads while
       one release leaves every cycle), test=axi, test=workload
   * - C3
     - Register read on the global route. Run ctr missed clk_core setup by 4.371 ns at ss from the
       counters' address decode flops through the word select into the read stage. The decode flops load
       ``cb_addr`` on every core edge. Counting core edges from the clk_half edge on which ``cb_addr``
       changes (edge 0), the decode flops take it on edge 1, ``cb_start`` rises on edge 2, ``cb_req`` is
       high from edge 3 to edge 4, the read stage loads on edge 4 through its clock gate, ``cb_rdata`` on
       edge 5, and the AXI unit samples it on edge 6. A write follows the same edges, and its response
       takes ``cb_err`` from the read stage. If the core domain leaves reset on edge 2, the decode flops
       first load on edge 2 and ``cb_req`` still rises on edge 3, so two periods hold and three do not. A
       half reset on edge 2 clears ``cb_start`` together with the address, one on edge 4 comes after the
       capture, and a resync only lengthens the half period. The clears and the release update read the
       decode flops too, and their registers load on every edge, edge 2 included, where only ``cb_req``
       inside their logic keeps the new address out.
     - medium
     - Two core periods for setup from the 55 decode flops to the 211 data pins of the read stage (2,148
       paths), and none for the clears and the release update. Hold stays on the launch edge with a hold
       multiplier of 1, since a setup multiplier alone moves the hold check a period later, where it would
       ask for more than a period of delay. The assertion ``address_held`` in ``bwm_counters`` checks at
       every read stage capture that the decode flops loaded the same value on the edge before. Read on
       run ctr's global route, clk_core goes from -4.371 ns (2,483 failing endpoints, 226 in the
       counters) to -2.721 ns (2,307 and 50). The clears and the release update still miss by up to
       1.002 ns on 30 endpoints from the decode flops. Shift mode keeps one period, since the read
       stage's clock gate is open there and the read stage loads on every scan_clk edge.
     - ``address_held`` in every bench run (5,730 checks in the twelve runs), and test=resets, which
       sweeps the end of a core reset across a register read and so reaches the two-period case. A copy
       whose decode flops take the address two edges late fails on the assertion in 11 of 12 runs and
       passes every run without it, and one whose decode flops leave reset an edge late fails on it in
       test=resets alone.
   * - C4
     - Class decode in the pickers. Each bucket sent its class both as three bits and decoded into eight,
       and every picker took both for all 40 flows. On run ctr's global route the decoded classes made
       4,617 of the 7,127 overflowing gcell edges of the flow state into the pickers (run record *Global
       route demand by net class*). The pickers now decode the three class bits themselves. Worked cases:
       the decode is combinational from the same class register in the same cycle, so every class mask,
       the current class's waiting flows and the active classes are the same in every cycle, and a
       ``FLOW_CTRL`` write reaches the pickers on the same edge as before. The decode adds one gate level
       to the class terms, which enter ahead of the eligibility bits, and 771 cells at synthesis (113,979).
     - low
     - The bench's outcomes are unchanged. Run r3 (with the pins kept off the stretches beside the
       descriptor SRAMs) overflows by 12,044 on the global route against run ctr's 14,371; the two changes
       were measured together.
     - test=classes (class shares and turn order over all eight classes, run with test=fifo_stall). Hand-made
       faults of the decode: two class bits swapped and a shift by one fail the bench; the top class bit
       dropped passed the bench until test=classes, and fails it since.
   * - C5
     - Word select at the register owners. The counters took all 69 register bits of each of the 40
       buckets and the 512 quantum bits of the pickers into their read multiplexer, which with its
       inputs made 19.9% of run ctr's global route guides (run record *Global route demand by net class*).
       Each bucket now returns a 32-bit word that is zero unless its select bit is set, and each picker
       the quantum of the addressed class. Worked cases: the select bit is the bucket's decode flop ANDed
       with the flow region flop and the word index is the word flop, so the bucket's word is the same
       function of the same flops and registers in the ``cb_req`` cycle as the group word was. At most
       one decode flop is set, so the OR of the 40 words is that flow's word. The flow region excludes the
       other regions, so the flow word takes the first place in the non-counter words with no change of
       outcome. A quantum address's bits 6:5 pick the direction and 4:2 the class, as the 512-bit index
       did. Writes, ``cb_err`` and the counters' own words are unchanged.
     - low
     - The new paths from the decode flops run through the buckets and pickers to the same read stage
       pins, so the two-period exception of C3 covers them and ``address_held`` checks them. Figures of
       the global route are in the run record *Register words selected at their owners*.
     - test=axi,counter_races (every flow's four registers and every quantum), test=resets (FLOW_CTRL
       after a half reset). Hand-made faults fail the bench: the direction bits swapped in the bucket's
       control word, the picker's class bit 0 dropped, and the counters' direction select taken from the
       class bits.

Some limits stand after the fixes, and the specification states them.

* A sojourn longer than the stamp's range of 1,048.6 s is reported modulo that range. It takes a flow
  served below 64 kbit/s with long packets, a disabled flow that holds packets, or a direction without
  framer credits for that long. The longest-sojourn counter saturates at 8.2 s anyway.
* Map writes that keep arriving while a swap is pending keep restarting the count, so a swap can wait as
  long as software keeps writing. The count takes 12.5 us, and the swap commits at the first frame wrap
  after a count that no write has followed.
* At ``NUM_FLOWS`` = 40 the block stays above the planned 38,000 cells, because a flow costs about 1,375
  cells at synthesis instead of the 550 planned (R10).
