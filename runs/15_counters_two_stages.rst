Counters in two stages
======================

The sign-off run on m1route (84a0d47, func, ss) put 2,894 of its 5,056 failing setup endpoints in the
counters, and the block's worst path too:

.. code-block:: text

   endpoints   worst (ns)   path                                           (m1route, sign-off, func, ss)
         882       -3.437   flow_counters[N].bytes     release update: gather, add, write-back
         732       -2.156   flow_counters[N].packets   release update
         640       -3.026   flow_counters[N].drops     drop update indexed by the queue's drop_flow
         600       -1.386   flow_counters[N].sojourn   release update
          32       -7.297   cb_rdata                   register read through all 40 flows

Every release update read the flow's three counters through the 40-flow gather, added, and drove the
result to the counters of all 40 flows in the same cycle. The drop update did the same from a binary
flow number straight from the queue. The register read gathered 165 bits of every flow and chose the
word in the cycle of ``cb_req``. On the routed block each of these nets takes detours round the
congestion, so each path lost 2 to 5 ns against placement.

The change
----------

* Release counters: the add stage reads and adds as before, but into write stage registers, and the
  write stage writes them into the flow's counters one cycle later. An add for the flow that the write
  stage holds takes the write stage's result. A clear in the write cycle sets the clear flag over the
  write, and a read of a flow in the write stage returns the write stage's result, so what reads and
  clears see is unchanged.
* Drop counters: a reported drop sets its flow's select flop, and the next cycle reads, adds to and
  writes back the counter through one shared incrementer. A drop is now counted on the edge after
  ``enq_drop`` reports it.
* Register read: eight flows' words are gathered per group into read stage registers at the end of the
  ``cb_req`` cycle and ORed into ``cb_rdata`` a cycle later. The AXI unit samples ``cb_rdata`` one core
  cycle after that, as before.

A first version (3a1df96) gave each flow its own drop incrementer and chose the word per flow before
the gather. It synthesized to 119,653 cells, 30,446 of them in the counters against 21,563, which would
break sign-off's size check (114,000 logic cells at most, 107,263 on m1route). Generic gate counts of
``bwm_counters`` alone (Yosys ``synth``, ``abc -g``): 28,479 at 1ada5cf, 38,732 at 3a1df96, 30,064 at
414d6ca. The frozen RTL (414d6ca) synthesizes to 113,208 cells, 23,355 in the counters.

Review and bench
----------------

The two-stage plan was worked through cycle by cycle against the requirements and the interface
specification (``doc/design_review.rst``, C2). No case showed a fault at the ports. Two texts gave the
wrong counting edge and were corrected. A new bench test, ``test=counter_races`` (run after
``test=axi``, since sign-off allows 12 bench runs), sweeps a counter clear across a burst of 16
releases or drops of one flow, offsets -8 to 24 core cycles, checks 76 reads while one release leaves
every cycle, and drives a drop counter past 65,535.

.. code-block:: text

   counter_races: DROP_PKTS[2] events of the burst counted after a clear at offsets -8 to 24:
     16 16 16 16 16 16 15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0 0 0 0 0 0 0 0 0 0 0 0
   counter_races: REL_PKTS[1] events of the burst counted after a clear at offsets -8 to 24:
     16 16 16 16 16 16 16 16 16 15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0 0 0 0 0 0 0 0 0
   counter_races: DROP_PKTS[2] read 65535 after 65600 drops of one a cycle, 65535 after 100 more,
     and 5 after its clear and 5 more, in 65810 core cycles

Hand-made faults of the new logic, each a one-line change, against the whole bench:

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench
   * - no bypass from the write stage to the add stage
     - fails (7 of 16 items)
   * - a clear in the write cycle loses to the write
     - fails (test=counter_races)
   * - a clear in the add cycle ignored
     - fails (test=counter_races)
   * - a clear in the drop's update cycle ignored
     - fails (test=counter_races)
   * - drop counter without saturation
     - fails (test=counter_races, after the saturation check was added)
   * - one read group lost
     - fails (6 of 16 items)
   * - no read bypass of the write stage
     - **passes**: the read then returns the counter one cycle older, which the interface's bounds
       allow, since the read's snapshot cycle is not visible at the ports

``signoff run --only lock,design,bench`` passes on 414d6ca with the new test (16 of 16 items).
Coverage and mutants of sign-off ran in CI only; the whole sign-off has not run on this RTL.

Run ctr: the frozen RTL to global routing
-----------------------------------------

Run ctr took 414d6ca (with the flow of 64266ac: scan port buffers and the shift-mode hold stage, see
below) from synthesis through ``grt`` on 4 threads, in a build folder of its own, beside the run from a
clean checkout at 1ada5cf (*Sign-off from a clean checkout*), which has the same flow without those two
changes and the RTL before this one.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1ada5cf (clean checkout)
     - ctr (414d6ca)
   * - cells at synthesis (counters)
     - 111,643 (21,563)
     - 113,208 (23,355)
   * - die
     - 3,372.72 x 2,108.00 um
     - 3,381.46 x 2,113.44 um
   * - clk_core setup after placement (placement parasitics)
     - -0.321 ns, 37 endpoints, TNS -2.4 ns
     - -0.202 ns, 12 endpoints, TNS -0.6 ns
   * - clk_core setup after the trees and their repair
     - -0.307 ns, 20 endpoints
     - -0.451 ns, 466 endpoints
   * - global route overflow, met1 / met2 / met3 / met4
     - 5,211 / 6,681 / 6,414 / 2,590
     - 3,030 / 5,294 / 4,326 / 1,721
   * - total overflow, wire
     - 20,896, 15.19 m
     - 14,371, 15.39 m
   * - clk_core setup on the global route
     - -2.583 ns, 3,930 endpoints, TNS -3,367 ns
     - -4.371 ns, 2,483 endpoints, TNS -2,637 ns

The counters' own wire did not shrink: their guides are 6.61 m (21.1% of 31.3 m) in ctr against 6.53 m
(21.0%) on m1route, since the change moves registers, not multiplexer inputs. The lower overflow comes
with a different netlist and so a different placement, and this run alone does not separate the two.
Fewer endpoints fail on the global route, but the worst path is still the register read: the word
select (``address_word``, which synthesis merges with ``address_index[1:0]``) fans out to the word
multiplexers of all five groups through 10 ns of buffers and detours into ``read_groups``. The address
flops hold still for the two core cycles before ``cb_req``, which would justify a two-cycle path from
them with an assertion; that exception is not written yet. With it added in a scratch timing session on
ctr's global route (``set_multicycle_path 2 -setup -from`` the address flops' clock pins), clk_core
reads -2.721 ns (2,283 failing endpoints, TNS -2,378 ns) against -4.371 ns (2,483), the counters' own
failing endpoints fall from 226 to 26, and the pickers' round-robin pointer becomes the worst path.

Shift-mode hold and scan port buffers
-------------------------------------

Two flow changes came from the same sign-off run, and ctr is their first run:

* ``stitch`` puts a ``buf_4`` behind each ``scan_in`` and in front of each ``scan_out`` port, since the
  placement stage buffers the ports before the chains exist (sign-off had found four scan ports meeting
  logic directly).
* ``shift_hold``, a stage after ``cts_hold``, repairs hold in shift mode at the slow and fast corners
  together (shift mode has no divided clock). The shift constraints give each input 0 ns of hold from
  the mean scan_clk arrival, and sign-off had failed shift hold by 0.622 ns on 27 input endpoints. In
  ctr the stage found 40 endpoints (worst -0.310 ns, placement parasitics) and inserted 43 hold buffers,
  leaving +0.050 ns, in 156 s. On m1route's database it inserted 86 buffers for 82 endpoints.
