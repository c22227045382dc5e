Integration notes
=================

``bwm`` is delivered as one flat hard block. It runs from one clock pin, ``clk_core``, and makes its own
clk_half and clk_quarter from it. This page lists the views that chip integration receives, what the chip
must provide, and what it can rely on. The ports and registers themselves are specified in *Interface of
the bandwidth manager*.

The figures on this page come from run r10, ``make signoff`` in a clean checkout of this repository at
84c132e on 8 threads, which is the release run of version 1.0. It builds the frozen outline of 3,381.46 x
2,113.44 um, takes the detours round the SRAMs in the global route and stops the router after iteration 12
(runs: Release run, wider channels after the trees, and repair after routing). The views, the clock
reports, the floorplan and scan check and the scan shift simulation were made by that run from its final
database with the scripts of this repository. Its sign-off command was stopped by the kernel's
out-of-memory killer while other runs shared the machine, and was run again in the same build with the
same command, beside one other run; the sign-off figures below are those of that second pass, which gave
SIGNOFF OPEN. The block is not signed off (see Known limitations). The clock tables under Clocks are the
exception: they come from run r11r, the final database of run r11's route (a clean checkout of fd7f6d6,
whose release stage keeps ``rel_fire`` without reset) without the ECO, measured by the clock report that
takes every register in the fan-in of a crossing's capture registers as a launch register (runs: Picks
in flight across a quarter reset, the clock report's crossing sets, and run r11). r10's database is not
at hand to be measured that way, and its crossing figures, from the start points of each endpoint's
worst path alone, are lower bounds.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the final database of one run, in one
OpenROAD session for each view, with nothing edited by hand. ``bwm.sha256`` lists their checksums. The
times are those of run r10, one session at a time on 8 threads, 517 s in all. In ``make signoff`` the two
SPEF sessions run first, since the clock report reads their files.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - File
     - Content
     - Session
   * - ``bwm.gds``
     - The GDS that sign-off reads for DRC and LVS, copied unchanged from ``6_final.gds`` (for run r10 the
       two files are equal by ``cmp``). It holds the filler cells (``fill_1`` to ``fill_8``) and taps of
       the final database, and no metal density fill, since sign-off does not run the kit's density
       rules. Density fill is left to the chip.
     - copy
   * - ``bwm.lef``
     - Abstract: signal pins on their die edges, obstructions over the whole block on the wells, li1
       and met1 to met4, and ``VDD`` and ``VSS`` as pins made of their met5 straps, with met5 otherwise
       open.
     - 43 s (with both netlists)
   * - ``bwm.v``
     - Netlist without physical-only cells (fill and taps), for simulation and STA. For run r10 it is
       byte for byte (by ``cmp``) the final netlist that sign-off wrote and checked. It is not the flow's
       ``6_final.v``, which keeps the fill and tap instances.
     - as above
   * - ``bwm_lvs.v``
     - Netlist with supply ports and every cell, fill and taps included, for LVS.
     - as above
   * - ``bwm_ss.spef``, ``bwm_ff.spef``
     - Parasitics extracted by OpenROAD with the kit's maximum (ss) and minimum (ff) RC rules and the
       kit's typical via resistance, as sign-off extracts them. For run r10 both equal sign-off's own
       extraction of the same corner except for two header lines (``*DATE`` and ``*DIVIDER``), by
       ``cmp`` and ``diff``.
     - 89 s, 74 s
   * - ``bwm_func_ss.lib``, ``bwm_func_ff.lib``, ``bwm_shift_ss.lib``, ``bwm_shift_ff.lib``
     - Timing model of one mode at one corner, from that corner's SPEF, each in a session of its own.
       The header comment says which figures are estimates and which ports have no arc.
     - 87, 78, 65 and 80 s
   * - ``bwm_func.sdc``, ``bwm_shift.sdc``
     - The constraints of both modes as sign-off reads them.
     - copy
   * - ``bwm_pins.txt``
     - Every pin with its direction, edge, layer and centre, read from the database.
     - with the abstract

``make clock-report`` adds ``build/flow/reports/clocks_ss.rpt`` and ``clocks_ff.rpt``, the clock and
inter-clock report described under Clocks, from the final database and the SPEF of each corner, one
corner a session (in run r11r about a minute and a half each). It fails while any clock figure misses
its target, as it does for run r11r (nine misses at ss, none at ff), and writes both reports
regardless.

Outline, pins and layers
------------------------

The frozen outline is 3,381.46 x 2,113.44 um (1.6:1). Signals use met1 to met4, and met5 carries only the
block's power grid. The abstract obstructs met1 to met4 over the whole block, so no chip wire may cross
it below met5. On met5 the block holds nothing but its supply straps, which the abstract gives as the
``VDD`` and ``VSS`` pins. The rest of met5 is open in the abstract, so that the chip's grid can join the
straps at the die edge. Signal pins sit on met2 (north and south edges) and met3 (west edge), on the
sides that the flow's pin settings (``pin_sides``) give them. The table gives the pins of run r10 from
``bwm_pins.txt``. Positions are the pin centres along their edge, counted from the die's lower left
corner.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 30

   * - Pins
     - Edge
     - Layer
     - Count
     - Position (um)
   * - ``tdm_in_*``, ``tdm_out_*``, ``cred_count``
     - north
     - met2
     - 96
     - x 1,617.59 to 1,704.99
   * - ``enq_*``, ``rel_*``
     - west
     - met3
     - 95
     - y 1,005.38 to 1,133.22
   * - ``s_axi_*`` except the protection inputs
     - south
     - met2
     - 114
     - x 1,627.71 to 1,739.95
   * - ``s_axi_awprot``, ``s_axi_arprot`` (unread)
     - south
     - met2
     - 6
     - x 1,556.87 to 1,561.47
   * - ``clk_core``, ``scan_clk``
     - south
     - met2
     - 2
     - x 1,621.27 and 1,626.79
   * - ``div_sync``, ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``
     - south
     - met2
     - 4
     - x 1,688.43 to 1,737.19
   * - ``test_mode``, ``scan_en``, ``scan_out[7:0]``
     - south
     - met2
     - 10
     - x 1,622.19 to 1,736.27
   * - ``scan_in[7:0]``
     - south
     - met2
     - 8
     - x 1,562.39 to 1,568.83

The abstract carries no antenna figures on its pins, so the chip's antenna check sees no gate area
behind an input of the block.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.8 V. The SRAMs' ``vccd1`` and ``vssd1`` are joined to
VDD and VSS inside the block through their met4 rings. The grid has met1 rails, met4 straps and met5
straps across the whole die. It is fed only at both ends of each met5 strap, on the east and west die
edges, and the chip's ring or straps must join it there. On the frozen outline these are 76 VDD straps
(y 38.08 to 2,078.08 um) and 77 VSS straps (y 24.48 to 2,091.68 um), each 1.6 um wide, with 27.2 um
between the straps of one net and VDD and VSS alternating. Their feed points lie at x 1.00 and
3,380.46 um, 152 for VDD and 154 for VSS, and sign-off takes the same points for static IR drop, with
ideal supplies there. The figures below are read from the power and IR results of run r10's first
sign-off pass, which the second pass repeats (157.13 mW, IR check 2 of 2 passed).

.. list-table::
   :header-rows: 1

   * - Figure, sign-off of run r10
     - Value
   * - Power at tt on the sustained workload
     - 157.1 mW (SRAMs 70.9 mW, including the 6 mW per SRAM that the sign-off configuration sets; the
       3,084 cells that drive clock nets 40.1 mW)
   * - Static IR drop, VDD
     - 0.47% (8.47 mV), limit 3%
   * - Static IR drop, VSS
     - 0.46% (8.28 mV), limit 3%

The chip's drop up to the feed points adds to the block's, and the two levels share the limit.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Clock
     - Source
     - Frequency
     - Insertion target at ss
     - Skew target
   * - clk_core
     - pin ``clk_core``
     - 81.92 MHz (40 x 2.048 MHz, from the E1-locked synthesizer)
     - 3.5 ns
     - 0.6 ns
   * - clk_half
     - clk_core divided by 2 on the block
     - 40.96 MHz
     - 4.0 ns
     - 0.6 ns
   * - clk_quarter
     - clk_core divided by 4 on the block
     - 20.48 MHz
     - 4.0 ns
     - 0.6 ns
   * - scan_clk
     - pin ``scan_clk``
     - 20 MHz, shift only
     -
     -

Insertion is measured from the ``clk_core`` pin to every register and SRAM clock pin of the domain, the
divider flops left out, and its mean must lie within 0.2 ns of the target at ss. Registers that launch
and capture across domains must lie within 0.7 ns of each other. The framers and the switch block
balance their own trees to these targets. The TDM and credit ports are timed against clk_quarter and the
AXI4-Lite port against clk_half, so the framers and the AXI master must run on divided clocks of the
same phase, rising together with the block's. ``clk_core`` and ``scan_clk`` are assumed to be driven by
``sky130_fd_sc_hd__clkbuf_8``.

Measured on run r11r's final database (run r11's route of fd7f6d6, without the ECO) by the clock
report of ``make clock-report``, with each corner's SPEF:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion at ss, mean (range), ns
     - Skew at ss, ns
     - Insertion at ff, mean (range), ns
     - Skew at ff, ns
   * - clk_core
     - 13,028
     - 3.887 (3.454 to 4.481), **missed**
     - 1.027, **missed**
     - 1.481 (1.327 to 1.738)
     - 0.411
   * - clk_half
     - 431
     - 4.388 (4.027 to 5.137), **missed**
     - 1.110, **missed**
     - 1.638 (1.452 to 1.891)
     - 0.439
   * - clk_quarter
     - 163
     - 4.487 (4.276 to 5.276), **missed**
     - 1.000, **missed**
     - 1.613 (1.528 to 1.922)
     - 0.394

The crossing skew is the largest difference between the clock arrival of any capture register of a
crossing and that of any launch register, where the launch registers are every register start point in
the fan-in of the capture registers. At ss, with the largest difference within a pair joined by a path
in brackets: clk_core to clk_half 0.266 ns (0.265), clk_half to clk_core 0.708 ns (0.644), **missed**, clk_half to clk_quarter 0.449 ns (0.315), clk_quarter to clk_core 1.564 ns (1.463), **missed**, clk_quarter to clk_half 0.955 ns (0.863), **missed**. At ff every crossing is within 0.7 ns (clk_core to clk_half 0.090, clk_half to clk_core 0.241, clk_half to clk_quarter 0.319, clk_quarter to clk_core 0.490, clk_quarter to clk_half 0.350 ns).

The six inter-clock groups of run r11r, with the SPEF of each corner and the functional constraints as
sign-off reads them. A group counts one path per endpoint, and the worst path of each group is named in
the report (``build/flow/reports/clocks_ss.rpt`` and ``clocks_ff.rpt``) and in the second table.

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Endpoints
     - Setup, ss (ns)
     - Hold, ss (ns)
     - Setup, ff (ns)
     - Hold, ff (ns)
   * - clk_core to clk_half
     - 34
     - 1.868
     - 1.105
     - 8.720
     - 0.375
   * - clk_half to clk_core
     - 3,189
     - 0.604
     - 0.956
     - 8.153
     - 0.162
   * - clk_core to clk_quarter
     - none
     - no paths
     - no paths
     - no paths
     - no paths
   * - clk_quarter to clk_core
     - 222
     - 0.733
     - 1.861
     - 7.752
     - 0.509
   * - clk_half to clk_quarter
     - 81
     - 17.268
     - 0.945
     - 21.205
     - 0.409
   * - clk_quarter to clk_half
     - 266
     - 10.594
     - 0.280
     - 19.048
     - -0.124, **missed**

The worst path of each group, as the reports of run r11r name its start and end registers (without
the synthesis suffix and pin), at ss and, where it differs, at ff.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Launch to capture
     - Check
     - Worst path
   * - clk_core to clk_half
     - setup
     - ``u_counters/cb_err`` to ``u_axi/rdata[17]``
   * - clk_core to clk_half
     - hold
     - ``u_clocks/u_core_rst_sync/second_stage`` to ``u_axi/core_in_reset``
   * - clk_half to clk_core
     - setup
     - ss: ``u_axi/access_addr[6]`` to the gate pin of ``g_bucket[21].u_bucket/u_control_gate/u_cell``;
       ff: ``u_axi/access_addr[5]`` to the gate pin of ``g_bucket[21].u_bucket/u_control_gate/u_cell``
   * - clk_half to clk_core
     - hold
     - ``u_axi/cb_start`` to ``u_axi/start_seen``
   * - clk_quarter to clk_core
     - setup
     - ss: ``u_tdm_rx/frame_toggle`` to ``g_direction[0].u_port_shaper/ok_without_grant``;
       ff: ``u_tdm_rx/frame_toggle`` to ``g_direction[3].u_port_shaper/ok_with_grant``
   * - clk_quarter to clk_core
     - hold
     - ``g_direction[2].u_port_shaper/credit_toggle`` to ``g_direction[2].u_port_shaper/credit_seen``
   * - clk_half to clk_quarter
     - setup
     - ss: ``u_xbar/reference_direction[0]`` to ``u_tdm_rx/ingress_word[0]``;
       ff: ``u_xbar/reference_direction[0]`` to ``u_tdm_rx/ingress_word[28]``
   * - clk_half to clk_quarter
     - hold
     - ``u_xbar/egress_word[1]`` to ``u_tdm_tx/tdm_out_data[1]``
   * - clk_quarter to clk_half
     - setup
     - ``u_tdm_rx/ingress_slot[3]`` to ``u_xbar/map_read_slot[14]``
   * - clk_quarter to clk_half
     - hold
     - ``u_tdm_rx/quarter_phase`` to ``u_xbar/phase_seen``


The hold miss at ff ends at ``u_xbar/phase_seen`` from ``u_tdm_rx/quarter_phase``; sign-off counts it at tt
and ff in func mode (-0.041 and -0.124 ns).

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
from the mean clock arrival at the block's registers of that clock. Minimum delays are 0 ns, inputs are
assumed to be driven by ``sky130_fd_sc_hd__buf_4``, and outputs see 20 fF.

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

The timing model has an arc for every port that these budgets constrain. Only the unread
``s_axi_awprot`` and ``s_axi_arprot``, the constant ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, and
the pins that a mode does not use (``test_mode``, ``scan_en`` and ``scan_clk`` in functional mode,
``test_mode`` and ``clk_core`` in shift) have none. Every arc counts from a rising edge at the
``clk_core`` pin in functional mode and at the ``scan_clk`` pin in shift. The tables give the worst arc
of each group in the functional models of run r10. A setup or hold arc is the larger of its rise and
fall figures, a latest clock-to-output the larger of them and a smallest one the smaller.
Clock-to-output is taken at the 20 fF load, interpolated in the model's table. The margin is what the
arc leaves against the budget, counted like the budget from the mean arrival at the registers in run
r10's clock report, with the setup uncertainty of the specification at ss and the 50 ps hold
uncertainty at ff.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup arc, ss (ns)
     - Setup margin (ns)
     - Hold arc, ff (ns)
     - Hold margin (ns)
   * - ``tdm_in_*``, ``cred_count``
     - -0.969
     - 20.35
     - 0.940
     - 0.457
   * - ``enq_valid``, ``enq_data``, ``rel_ready``
     - 1.761
     - 1.14
     - 1.287
     - 0.211
   * - ``s_axi_*`` inputs
     - 0.835
     - 5.08
     - 1.123
     - 0.581
   * - ``div_sync``
     - -2.351
     - 4.05
     - 1.169
     - 0.329

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock-to-output, ss, latest (ns)
     - Setup margin (ns)
     - Clock-to-output, ff, smallest (ns)
     - Hold margin (ns)
   * - ``tdm_out_*``
     - 5.907
     - 21.57
     - 1.791
     - 0.294
   * - ``enq_ready``, ``enq_drop``, ``enq_drop_handle``, ``rel_valid``, ``rel_data``
     - 6.756
     - 3.66
     - 1.664
     - 0.066
   * - ``s_axi_*`` outputs
     - 6.845
     - 8.67
     - 1.841
     - 0.037

For example, a credit input launched by the framer on a clk_quarter edge may reach the pin up to
48.828 + 0.969 - 1.4 = 48.40 ns after that edge reaches the block's ``clk_core`` pin. That is 44.35 ns
after the mean clk_quarter arrival of 4.048 ns, against the budget's 24 ns, a margin of 20.35 ns.

The model cannot say that a port of a divided clock uses only every second or fourth clk_core edge, so
the chip must say it. The framers' clock is the chip's own clk_quarter and the AXI master's its clk_half,
both in phase with the block's once ``div_sync`` has aligned them. The chip's SDC then needs, with
``u_bwm`` the block's instance:

.. code-block:: tcl

   # bwm's TDM and credit ports capture and launch on every fourth clk_core edge, its AXI ports on every
   # second, in phase with the chip's divided clocks after div_sync
   set bwm_quarter_inputs [get_pins {u_bwm/tdm_in_* u_bwm/cred_count* u_bwm/rst_quarter_n}]
   set bwm_half_inputs [get_pins {u_bwm/s_axi_* u_bwm/rst_half_n} -filter "direction == input"]
   set_multicycle_path 4 -setup -end -to $bwm_quarter_inputs
   set_multicycle_path 3 -hold -end -to $bwm_quarter_inputs
   set_multicycle_path 2 -setup -end -to $bwm_half_inputs
   set_multicycle_path 1 -hold -end -to $bwm_half_inputs
   set_multicycle_path 4 -setup -start -through [get_pins u_bwm/tdm_out_*]
   set_multicycle_path 3 -hold -start -through [get_pins u_bwm/tdm_out_*]
   set_multicycle_path 2 -setup -start -through [get_pins u_bwm/s_axi_* -filter "direction == output"]
   set_multicycle_path 1 -hold -start -through [get_pins u_bwm/s_axi_* -filter "direction == output"]

The model leaves out the 5% and 10% derates of the block's own constraints, so the chip's derates apply
to its arcs. Clock-to-output arcs carry the latest figure of each pin at their corner, so the chip's hold
check on a block output is slightly optimistic. The fast model has its own clock-to-output, since each
model is written with its corner alone.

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
stops at that value. After a quarter reset the count may dip to -6 while descriptors picked before the
reset leave, and the framer's first grants cover them.

Scan
----

Every flop is a scan flop on one of eight chains, which run r10 stitched as follows. Its floorplan and
scan check on the final database passed all 81 items, with all 13,592 scan flops on a chain and every
scan enable from ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input, output
     - Clock in functional mode
     - Flops
   * - 0 and 1
     - ``scan_in[0..1]``, ``scan_out[0..1]``
     - clk_core
     - 2,171 each
   * - 2 to 5
     - ``scan_in[2..5]``, ``scan_out[2..5]``
     - clk_core
     - 2,170 each
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - clk_half
     - 407
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - clk_quarter
     - 163

In test mode (``test_mode`` high) scan_clk drives every flop through the clock muxes, the dividers are
bypassed, and the reset pins act directly. Shift runs at up to 20 MHz with ``scan_en`` high, so the
longest chain needs 2,171 shift cycles, 108.55 us. Run r10's scan shift simulation of the final netlist
passed on every chain (2,235 shift cycles of scan_clk at 50 ns). The shift models (``bwm_shift_*.lib``)
give the scan ports' arcs against ``scan_clk``, whose tree spans 0.626 to 5.827 ns at ss (rising, run
r10's shift model, an estimate since the tree's arcs reach the SRAMs' clock pins).

Known limitations
-----------------

* Run r10 is not signed off: its sign-off gives SIGNOFF OPEN, with 22 checks passed and routing,
  antenna, DRC, LVS, slack, clocks and electrical open. The routing check finds 87 shorts and 1,314 rule
  markers, the kit's DRC deck 652 markers in 8 rules (m2.2 401, m1.2 188, m3.2 31, m4.2 24, m1.7 4, m1.1
  2, m2.7 1, m4.7 1), LVS 957 wires that touch the SRAMs' inner met1 and 1 short, all at the SRAMs that
  the routes cross; 6,085 pins miss the slew limit and 984 the capacitance limit at ss.
* Sign-off's DRC reads the kit's SRAMs as black boxes, so it does not hold the block's cuts against the
  macros' own. The kit's deck on windows round the SRAMs (``make macro-drc``) was not run on r10. On run
  r12b, a route of the same flow at ac6f815 without the ECO, it finds 911 markers there, among them 13
  via.2 (via1 spacing) markers inside XM3, and a GDS of ac6f815's whole flow broke via.2 inside XM3 and
  via3.1 inside XD1. Run r12g, the route stage with guides round the SRAMs, leaves 9 metal spacing markers
  there and no cut marker (runs: *Cuts over the SRAMs, and guides round them*).
* Run r10's sign-off leaves setup in functional mode at ss open by
  5.676 ns (2,777 of 31,049 endpoints, ``u_counters/update_select[33]`` to
  ``u_counters/bytes_write[30]``), removal by 0.220 ns at ss (2 endpoints, the half reset synchronizer
  to ``u_xbar/xb_rdata[4]``, also open at tt and ff), and hold by 0.369, 0.422 and 0.313 ns at ss, tt
  and ff in functional mode (14, 32 and 36 endpoints) and by 0.237, 0.363 and 0.277 ns in shift mode
  (8, 30 and 36 endpoints). In both modes the worst hold path runs from ``u_tdm_rx/ingress_parity`` to
  ``u_xbar/data_write_enable[0]``. Its antenna check found 2,092 nets over the ratio. The router left
  1,253 violations after iteration 12, and the global route still takes 47 nets across SRAMs after the
  detours. The pending list of the sign-off configuration gives every open item with its figure.
* Run r11r's clock trees miss the insertion targets of all three clocks at ss (3.887, 4.388 and 4.487 ns
  mean), the 0.6 ns skew of each domain at ss, and the 0.7 ns crossing skew from clk_half to clk_core,
  clk_quarter to clk_core and clk_quarter to clk_half at ss; at ff every clock figure passes. Run r10's
  trees missed the insertion of clk_core and clk_half and their skew at ss, and clk_half's skew at ff.
* The SRAMs have a typical view only, which stands in at both corners. Every figure through an SRAM pin
  is an estimate. In the models this concerns only the clock tree arcs, since no data port reaches an
  SRAM pin before a flop.
* The constraints source ``/opt/signoff/sdc.tcl`` for the port budgets' reference registers, so they
  read only where that file is installed.
* The abstract has no antenna figures, and the GDS has no metal density fill.
