RTL changes for the placed timing
=================================

Run ``runB``: ``make detail`` from synthesis at commit 04e7d4a (eight threads), with the RTL changes
that *Placed timing of the full block* planned, and the flow of b22dad9, which gives the scan enable's
own paths two core periods. Functional slack from ``scripts/func_slack.tcl`` on the placed database, at
the slow corner with ideal clocks, as in runA.

.. image:: img/06_placed.png
   :width: 100%

The changes
-----------

- ``bwm_queue``: the enqueue flow is decoded into 40 flops at the input register and the granted flow
  at the P-to-D edge, so count, limit, tail, head and stamp are AND-OR selects instead of 40-way muxes.
  The first-free search finds the lowest free bit of every group of 8 and the lowest free group of every
  block of 64 at once. Free count and ``enq_ready`` are computed ahead from registers, so the late drop
  and transfer only choose. The flow count takes a grant off at the end of D from the one-hot register,
  so the late grant no longer reaches the 40 counts (the specification says how the limit check and the
  empty flag count a grant in D).
- ``bwm_picker``: the quantum-or-deficit test of the class that becomes current is made a cycle ahead,
  the current class is also held one-hot, and one search tree finds the first candidate above the
  pointer and the first overall.
- ``bwm_release``: each direction wins when it requests and no direction ahead of it in round-robin
  order does, with no rotation or adder on the grant.
- ``bwm_counters``: the core register bus address is decoded into core-domain flops every cycle, so the
  read mux and the counter clears start from core flops instead of the clk_half address register.

The bench passed after each change, and with all of them: 12 runs, mutants 29 of 30 and 20 of 20 in
control, coverage 99.4% of lines and 97.5% of branches (``build/tb/mut4``, ``build/tb/cov4``). The probe
of the synthesized netlist (fanout buffering, wire-load timing) went from -0.189 ns to +0.992 ns.
Synthesis gave 107,720 cells, 0.791 mm2 (106,636 and 0.779 mm2 before).

Figures
-------

.. code-block:: text

   check  clock            worst       total  failing
   setup  clk_core        -1.477       -24.9       60
   setup  clk_half         3.464         0.0        0
   setup  clk_quarter     18.100         0.0        0
   hold   clk_core         0.047         0.0        0

.. list-table::
   :header-rows: 1

   * - Figure
     - runA (RTL before)
     - runB (RTL after)
   * - clk_core setup WNS / TNS (ns)
     - -2.889 / -965.9
     - -1.477 / -24.9
   * - failing clk_core endpoints
     - 690
     - 60
   * - clk_half, clk_quarter setup WNS (ns)
     - +3.326, +17.673
     - +3.464, +18.100
   * - hold WNS, fast corner (ns)
     - +0.048
     - +0.047
   * - repair time (s)
     - 1,683
     - 1,379
   * - standard-cell area after repair (mm2)
     - 1.261
     - 1.260

What still fails
----------------

Nine endpoints lie beyond the -0.61 ns bound. All start at a bucket's sign bit (``tokens[32]``), whose
eligibility takes 2.7 ns of wire to reach the pickers, or at the stage-O flow register:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack (ns)
     - Count
     - Cause
     - RTL change
   * - pickers ``positive``
     - -1.477
     - 4
     - eligibility, per-class activity and the next-class choice settle at about 8.3 ns, and the deficit
       and quantum test of that class follows them
     - the test of all eight classes in parallel from registers, the next class only selecting one flag
   * - ``u_counters/bytes_base``
     - -0.951
     - 1
     - the stage-O flow register selects the flow's byte counter
     - shorter select in the counters' update stage
   * - port shapers ``dir_ok``
     - -0.840
     - 3
     - eligibility through the picker's offer and the release grant
     - shorter offer in the picker
   * - ``u_queue/g_flow[*].nonempty``
     - -0.692
     - 1
     - the same grant path into the queue's empty flags
     - as above

The other 51 failing endpoints (39 more empty flags, one port shaper, free count, a bucket, the head
address, the counters' sojourn) lie between -0.61 and -0.006 ns, inside the bound.
