Counter word select at each flow, withdrawn
===========================================

``scripts/net_demand.tcl`` on run d8's global route (the flow of main at acf672d, 7,841 overflowing
segments) puts the counters' register read multiplexer at 17.5% of the nets' demand in the overflowing
gcell edges (update path 23.5%, state and address into both 16.0%), in the two tiles with the most
overflow (x 2520 to 3080 um, y 700 to 1050 um) 22.7 to 29.5%. The read ORed all 96 counter bits of each
flow (packets, bytes, drops, sojourn) over eight flows a group and chose one of the four group words by
the word index, so 96 bits a flow crossed the counters' region to the group registers.

The change
----------

Review row C6 (commit a7c792e) let each flow choose its addressed word from its own counters and clear
flags, AND it with its decode flop and the counter region flop, and OR 32 bits a flow into each group. The
read stage's bits are the same function of the same flops:

- A formal equivalence check of ``bwm_counters`` against 9be1071's (Yosys ``equiv_make``,
  ``equiv_simple -seq 2``, ``equiv_induct -seq 2``, the clock gates as black boxes) proved all 9,787
  compared signals equal, and a copy with the drops and sojourn words swapped failed it on 80.
- The bench passed (16 of 16 items, coverage 99.9% of lines and 98.7% of branches, mutants 29 of 30 with
  the head-stamp survivor and 20 of 20 in control logic; ``signoff run --only
  lock,design,bench,coverage,mutants`` on 3 jobs). Two hand-made faults failed it: the drops and sojourn
  words swapped (11 of 16 items fail, ``DROP_PKTS[0] reads 1, expected 0``), and the counter region left
  out of the flow's select (4 items fail, ``DROP_INVALID[0] reads 1951, expected 6``).

Run g8
------

Run g8 is a7c792e from synthesis on 8 threads (beside d8's detailed route and sign-off). Its placement is
compared with d8's, which differs only in the counters' RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Counters at synthesis (cells, um2)
     - Global placement HPWL, final inflation
     - Counters' nets, half-perimeter at ``3_4_placed``
     - clk_core at ``3_4_placed`` (ns, endpoints)
     - Global route probe of ``3_4_placed``, met1 / met2 / met3 / met4
     - Overflow, wire (m)
   * - d8 (9be1071's counters)
     - 15,656, 240,643
     - 7.88 m, +21.1%
     - 1.66 m
     - -0.677 (579)
     - 428 / 2,232 / 812 / 282
     - 3,754, 13.41
   * - g8 (C6)
     - 17,548, 267,230
     - 10.82 m, +52.8%
     - 3.37 m
     - -1.291 (1,770)
     - 37,386 / 19,971 / 35,956 / 2,878
     - 96,191, 17.52

The run went on through the clock trees and their repair to the ``grt`` stage, whose route overflowed by
116,923 segments (47,968 / 23,287 / 40,700 / 4,968) with 18.59 m of wire, against d8's 7,841 and 14.18 m,
with clk_core at -3.382 ns (2,910 endpoints) on its parasitics.

The new select did not map as written: the area mapping gave 1,892 more cells in the counters (fewer
``a22oi_1`` and ``and3b_1``, more ``nor2_1``, ``a221oi_1``, ``a22o_1`` and buffers), and their nets'
half-perimeter doubled. The placer's own congestion estimate started higher (weighted congestion 1.653
against 1.525 in the first routability round) and its inflation grew the placement area by 52.8%, so the
whole block's wire grew, not the counters' alone. The counters' read structure as synthesized is
therefore not what the demand report's share suggested, and C6 was withdrawn (9fbec3f): the RTL, the
specification's text, the review row and its equivalence check are 9be1071's again.

Why ABC's mapping of the per-flow select came out larger and wider was not traced. A select that keeps
its structure through synthesis would need its own module or a keep attribute, which was not tried.
