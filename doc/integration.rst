Integration notes
=================

``bwm`` is delivered as one flat hard block with GDS, LEF, a Liberty timing model, the netlist, SPEF and
constraints for its two modes, ``func`` and ``shift``. It runs from one clock pin, ``clk_core``, and makes
its own clk_half and clk_quarter from it. This page lists what the chip must provide and what it can rely
on. The ports and registers themselves are specified in *Interface of the bandwidth manager*.

Outline, pins and layers
------------------------

The planned die is 3,203.2 x 2,000.16 um (1.6:1), and the first layout fixes it. The TDM and credit
ports are on the north edge, the descriptor ports on the west edge, and the AXI4-Lite, clock, reset and
test pins on the south edge. Signals use met1 to met4 and met5 carries the block's power grid over the
whole die, so no chip wire may cross the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Insertion, pin to sink (ss)
     - Skew in domain
   * - clk_core
     - ``clk_core``
     - 81.92 MHz (40 x 2.048 MHz, from the E1-locked synthesizer)
     - 3.5 ns
     - 0.6 ns
   * - clk_half
     - made from clk_core on the block
     - 40.96 MHz
     - 4.0 ns
     - 0.6 ns
   * - clk_quarter
     - made from clk_core on the block
     - 20.48 MHz
     - 4.0 ns
     - 0.6 ns
   * - scan_clk
     - ``scan_clk``
     - 20 MHz, shift only
     - as the functional clocks
     -

The insertion figures are measured from the ``clk_core`` pin and held within 0.2 ns at the slow corner.
The framers and the switch block balance their own trees to them. The TDM and credit ports are timed
against clk_quarter and the AXI4-Lite port against clk_half, so the framers and the AXI master must run
on divided clocks of the same phase, rising together with the block's. ``clk_core`` and ``scan_clk`` are
assumed to be driven by ``sky130_fd_sc_hd__clkbuf_8``.

Divider sync
------------

``div_sync`` sets the phase of the block's divided clocks. It is an ordinary clk_core input with a
6.1 ns input delay budget. A pulse sampled high on core edge n makes edge n+1 a common rising edge of
clk_half and clk_quarter, and every fourth core edge after it. A pulse that finds the divider already
in that phase changes nothing. Otherwise the block finishes its current clk_quarter period and holds
both divided clocks low until the aligned edge, so no divided period is ever shortened. The dividers have
no reset and keep running through every domain reset, and ``div_sync`` is obeyed in every reset state.
Until the first pulse the divided clocks run at an arbitrary phase, so the chip must pulse ``div_sync``
after power-up, before it releases any reset, and again whenever it re-phases its framers. The divider
flops have no reset, so a four-state simulation of the chip shows clk_half and clk_quarter unknown until
that first pulse.

Resets
------

Each clock domain has its own active-low reset pin, and each may be used alone. In functional mode both
edges of a reset pass a two-flop synchronizer of its own clock, so the domain enters and leaves reset two
to three of its clock periods after the pin moves. In test mode the pins act on the flops directly.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum pulse
     - Reset with it
   * - ``rst_core_n``
     - clk_core
     - 24.4 ns (two periods)
     - the switch block's record of handles given to the block
   * - ``rst_half_n``
     - clk_half
     - 48.8 ns (two periods)
     - the AXI master
   * - ``rst_quarter_n``
     - clk_quarter
     - 97.7 ns (two periods)
     - the framers' credit interface

A core reset empties every queue without reporting the lost handles, so the switch block must free every
buffer that it has enqueued and not yet seen released or dropped. A half reset abandons an AXI access
under way with no response, so the AXI master must be reset with it or drop that access. A quarter reset
clears the block's framer credits, so the framers must restart their credit count and return their
initial credits after it. A core reset keeps the credits, and the framers must then keep theirs. A quarter
reset that asserts in every other frame (while the block's internal frame toggle is 1) gives the block
one extra frame tick, so the sojourn stamps and the radio capacity of every direction count one frame
more than passed. This is a known limitation.

Port timing
-----------

Every output leaves a flop and every input is captured in a flop of its port's clock. The budgets count
from the mean clock arrival at the block's port registers, which is the insertion target of that clock.
Minimum delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``tdm_in_*``, ``cred_count``, ``tdm_out_*``
     - clk_quarter
     - 24 ns
     - 24 ns
   * - ``enq_*``, ``rel_*``
     - clk_core
     - 4.9 ns
     - 5.5 ns
   * - ``s_axi_*``
     - clk_half
     - 13 ns
     - 13 ns
   * - ``div_sync``
     - clk_core
     - 6.1 ns
     -
   * - ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``
     - own domain
     - half the domain's period
     -
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` in shift
     - scan_clk
     - 25 ns
     - 25 ns

Inputs are assumed to be driven by ``sky130_fd_sc_hd__buf_4``, and outputs see 20 fF.

Descriptor ports
----------------

Every handle that the block accepts on the enqueue port comes back exactly once, either on the release
port or on ``enq_drop``. A dropped enqueue (its flow at its descriptor limit, or a flow at or above
``NUM_FLOWS``) shows on ``enq_drop`` with ``enq_drop_handle`` exactly three core cycles after its
transfer, for one cycle, and the switch block frees that buffer. The only exception is a core reset,
as above. ``enq_ready`` is low only while the core domain is in reset, in the first cycle after a core
reset, or while no descriptor is free. ``rel_valid`` is low while the core or the quarter domain is in
reset, and once high it holds with ``rel_data`` until the transfer. The one exception is a quarter reset,
which takes ``rel_valid`` low on the first core edge after it asserts, a transfer on that edge still
counting. The descriptor is then offered again after the reset.

Framer credits
--------------

Each framer grants packet credits to its direction on its four bits of ``cred_count`` (direction d on
bits 4d+3:4d), 0 to 15 per clk_quarter cycle. The block spends one credit for every descriptor of that
direction that leaves the release port, and releases to a direction only while its credits exceed the
descriptors already picked for it. A framer therefore grants one credit per packet buffer at start, and
one more for each packet that it has sent on. The block's count of each direction is a signed 16-bit
number, readable in ``CREDITS``, so a framer may hold at most 32,767 credits outstanding, and the count
stops at that value. After a quarter
reset the count may dip to -6 while descriptors picked before the reset leave, and the framer's first
grants cover them.

Power
-----

The block has one supply, VDD and VSS at 1.8 V. The SRAMs' ``vccd1`` and ``vssd1`` are joined to VDD
and VSS inside the block through their met4 rings. The grid is fed at the ends of its met5 straps on the
east and west die edges, VDD and VSS in alternation at a 27.2 um pitch, and the chip's ring or straps
join it there.

The planned power at the typical corner is about 88 mW (49 mA), of which 48 mW are the SRAMs at 6 mW
each and about 40 mW an estimate for the logic. The sustained workload run gives the figure that
replaces this estimate. The block's limit is 3% of static drop per rail from those feed points, and
the plan puts it under 1%. The chip's drop up to the feed points adds to it and is the chip's share.

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, chains 0 to 5 through clk_core flops, 6
through clk_half and 7 through clk_quarter flops. In test mode (``test_mode`` high) scan_clk drives every
flop through the clock muxes, the dividers are bypassed, and the reset pins act directly. Shift runs at
up to 20 MHz with ``scan_en`` high.
