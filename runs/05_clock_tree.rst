First clock trees
=================

The clock tree stage (``flow/cts.tcl``, ``flow/cts_trim.tcl``) was first run on runA's placed database
(commit c14848e), and five tree-builder settings were tried on the placed database of the earlier
detailed-placement run (same RTL, build folders ``ctstest`` and ``ctsexp1`` to ``ctsexp4``, three
threads each). Every figure is the mean and the range of the rising clock arrival at the sinks (flop
clock pins and SRAM clock pins), pin to sink, at the slow corner with placement parasitics, midway
between the early and late derated figures (``flow/clock_arrivals.tcl``).

Tool lines
----------

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 305 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 5081 sinks.
   [INFO CTS-0010]  Clock net "u_counters/flow_counters\[9\].release_clk" has 80 sinks.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 2.      (each gated net)
   [INFO CTS-0102]  Path depth 6 - 7                                          (core_clk_regs)
   [INFO CTS-0036]  inserted 53 delay buffers

   insertion: clk_core      12384 sinks, mean 5.110 ns, range 4.443 to 5.454 ns (slow corner, target 3.50 ns)
   insertion: clk_half        431 sinks, mean 5.663 ns, range 5.234 to 6.053 ns (slow corner, target 4.00 ns)
   insertion: clk_quarter     163 sinks, mean 5.000 ns, range 4.854 to 5.237 ns (slow corner, target 4.00 ns)

A core sink's clock path in the stock tree:

.. code-block:: text

   0.353    0.353 ^ clk_core (in)
   0.675    1.028 ^ u_clocks/u_core_mux/X (sky130_fd_sc_hd__mux2_2)
   0.353    1.381 ^ delaybuf_50_clk_core/X (sky130_fd_sc_hd__clkbuf_16)      three balancing buffers
   0.215    2.016 ^ clkbuf_regs_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
   0.402    2.417 ^ clkbuf_0_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)    seven levels of clkbuf_16
   0.392    5.012 ^ clkbuf_leaf_112_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)

Trials
------

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_core mean (ns)
     - clk_core range (ns)
     - Clock buffers
   * - stock settings (ctstest)
     - 4.604
     - 3.891 to 5.319
     - 4,407
   * - clusters of 40 sinks, 250 um, buffers every 600 um (ctsexp1)
     - 4.682
     - 3.830 to 5.199
     - 3,884
   * - clkbuf_16 only, clusters of 30, 200 um, levels balanced (ctsexp2)
     - 4.558
     - 3.891 to 5.319
     - 3,821
   * - clock gates upsized to sdlclkp_4 and left unbuffered below them (ctsexp3)
     - 4.538
     - 3.461 to 5.964
     - 3,171
   * - as ctsexp3, gates cloned to at most 24 sinks each near their sinks (ctsexp4)
     - 4.586
     - 3.905 to 5.133
     - 3,204
   * - stock settings, divider tap, root delay, runA
     - 5.110
     - 4.443 to 5.454
     - -

Diagnosis
---------

The tree misses both targets: the core mean lies 1.1 to 1.6 ns above 3.5 ns, and the range is 1.0 to
1.4 ns against the 0.6 ns of skew allowed. Three causes show in the paths:

- The root alone takes 1.0 ns: the pin's net runs to a root mux placed near the middle of the die
  (0.15 pF), and ``mux2_2`` with a 0.4 ns input slew takes 0.68 ns.
- Seven levels of ``clkbuf_16`` at about 0.4 ns each carry the 5,081 ungated registers, and the builder
  adds three more buffers (0.6 ns) to meet the 301 clock gates' branches, which run through the gate
  and two buffers of their own.
- The spread comes from the gated branches. In the stock tree the 7,297 gated sinks range from 3.89 to
  5.32 ns and the 5,087 ungated ones from 4.43 to 4.93 ns. Cloning and upsizing the gates (ctsexp4)
  narrows the gated sinks to 4.18 to 5.13 ns. The SRAM clock pins then arrive first, at 3.9 ns, on
  the builder's separate macro tree.

No setting of the stock builder reaches the targets, so the tree is to be built by the flow's own
script: root mux placed at the clock pin and upsized, gates cloned to small clusters and driven as
leaves of one register tree so that gated and ungated sinks have the same depth, SRAM clock pins on
that tree, fewer and larger levels, and root delay last to bring each clock to its target. The
divided clocks then take the same structure below their muxes.

The flow's own tree
-------------------

``flow/clock_tree.tcl`` (commit c5d1cc7) builds the tree on runA's placed database: ``u_core_mux``
upsized to ``mux2_8`` and placed at the clk_core pin, a trunk of ``clkbuf_16`` from each root mux to the
middle of its sinks, leaf buffers of at most 24 sinks with the SRAM clock pins among the flops around
them, and every clock gate upsized to ``sdlclkp_4`` and cloned where its flops are spread (103 clones),
at the depth of the buffer above the ungated leaves. Figures after ``cts_trim`` (build folders
``wt-clock/base`` and ``wt-clock/final``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Stock builder, mean and range (ns)
     - Own tree, mean and range (ns)
   * - clk_core
     - 5.110, 4.443 to 5.454
     - 4.414, 3.892 to 4.800
   * - clk_half
     - 5.663, 5.234 to 6.053
     - 4.761, 4.424 to 5.008
   * - clk_quarter
     - 5.000, 4.854 to 5.237
     - 4.286, 3.959 to 4.551
   * - clock buffers
     - 1,978
     - 1,242

Both divided clocks now meet the 0.6 ns skew, and every mean came down by 0.7 to 0.9 ns, but no mean
reaches its target and the core range is 0.91 ns. The worst core path shows why: mux 0.54 ns (the
divider flops hang on its output about 600 um away), trunk 0.58, root 0.91 (0.53 pF), then levels of
0.9 to 1.06, 0.52 to 0.98, 0.5 and 0.4 ns. The range comes from uneven loads at the second and third
levels (0.1 to 0.47 pF), since clusters are capped by count and box size rather than by load, and some
first-level inputs still see 0.60 to 0.65 ns of slew. Grouping by estimated load and resizing the early
leaf drivers from the measured arrivals come next. Crossing skew and the fast corner were not measured
on this tree.

What followed in runA
---------------------

runA went on with the stock tree. With propagated clocks, the flow's timing showed two faults of its
own, both fixed in the flow:

- scan_en, free in the flow, was timed at one core period up to the clock gates' early clock pins
  (clk_core -7.8 ns, every failing path from scan_en). The flow now gives those paths two core periods;
  sign-off holds scan_en low in func mode and times it at scan_clk in shift mode.
- With both corners in one session, hold read -3.12 ns on clk_half (707 endpoints) and -3.16 ns on
  clk_quarter (247). The same database with the fast corner alone reads -0.106 ns (19) and -0.112 ns
  (12): the divided clocks took the slow corner's latency up to the divider at the fast corner too.
  Hold repair now runs in a session with the fast corner alone (``flow/cts_hold.tcl``).

runA then reached global routing (``flow/grt.tcl``), where pin access took about 20 minutes and the
router started its extra iterations against overflow at the placement density of 0.60:

.. code-block:: text

   met1       Horizontal    1418770        726660          48.78%
   met2       Vertical      1271421        783239          38.40%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 20/50

It was stopped after 20 extra iterations in 70 minutes, with no report of the remaining overflow, so
that its cores could route the later RTL; the next placements use a density of 0.50.

