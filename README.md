# bwm: hybrid E1/Ethernet bandwidth manager

`bwm` is the bandwidth manager of a nodal microwave backhaul chip. It switches the E1 timeslots of
three radio directions and a local drop/insert port through a slot crossbar, and queues and shapes
the Ethernet packets that share those radios: 40 flow queues over 512 descriptors, a token bucket per
flow, DWRR over eight classes per direction, and a port shaper per direction paced by the radio
framers' packet credits. It is one flat sky130hd block with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, clocked by clk_core at 81.92 MHz with clk_half and clk_quarter divided on the block, in a
functional and a scan shift mode.

![Routed bwm, run r12g (the route stage with guides round the SRAMs, before its antenna round)](runs/img/34_r12g_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the design
review in `doc/design_review.rst`, the notes for chip integration in `doc/integration.rst`, and the
release note of version 1.0 in `doc/release_1.0.rst`.

## Status

The block is **not signed off**. The latest runs are r12, r12b and r12g (*Cuts over the SRAMs, and
guides round them*). Run r12 is `NUM_CORES=8 make grt` with an empty build folder (the flow of ac6f815;
synthesis 155 and 210 s side by side, placement 215 s, repair 693 s, `grt` 608 s); its global route
equals r11's. Run r12b routes it with ac6f815's route stage (6 threads): 1,810 violations after iteration
12, 1,807 inside five crossbar SRAMs, as in r11. Run r12g routes it with this flow's route stage (8
threads), whose guides take the 60 nets that the global route left more than 10 um inside an SRAM round
the macros: 41 violations after iteration 12, none inside an SRAM's outline beyond XM2's south-east
corner. Its antenna round then ran and its second route did not converge (15,312 violations after iteration 7; stopped in the ninth), so the route
stage now keeps the first route. r12g's first route was taken through `flow/final.tcl` and the GDS in a
scratch build, without the ECO, and signed off in a checkout of 19fcd65 with `signoff run
signoff/bwm.toml -j 5`, beside the kit's deck over the SRAMs:

```
SIGNOFF OPEN bwm (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical;
not applicable: lock, frozen, rebuilt, levels, faults
FAIL  macro-drc on r12g's GDS    (9 markers: m2.2 5, m4.2 2, m1.2 2; no cut marker)
FAIL  macro-drc on r12b's GDS    (911 markers over five crossbar SRAMs, 13 of them via.2 inside XM3)
not run on r12g: clock report, check-floorplan, scan-sim, reset-sim, views (r11r's results stand below)
```

Against r11r (r11's route, the same global route without the new guides): DRC 12 markers against 890,
the router's rule check 12 shorts and 37 markers against 92 and 1,898, LVS 5 shorts and no wire on an
SRAM's inner met1 against 1 short and 3,768 wires; setup -5.848 against -5.842 ns. New in r12g are
hold misses at all three corners from `u_xbar/map_port0_slot[6]` to XM0's `addr0[6]` (-0.232 ns at ss)
and removal misses of 0.05 to 0.07 ns into `u_xbar/xb_rdata[20]`. `record` passed against
`runs/signoff.csv`, which holds run r11r's figures. Each open item is a row of `signoff/pending` with its
figure; the `macro_drc` row stands for the kit's deck over the SRAMs, which sign-off's `drc` reads as
black boxes. Release 1.0 was handed off with listed misses from its release run r10
(`doc/release_1.0.rst`, whose release bars and figures stay r10's).

The main cause of the misses is still the global route's overflow, in the counters' region and across
the crossbar array's middle column. r11's netlist differs from r10's by one flop's reset, and its
placement moved: placed clk_core -1.012 ns (68 endpoints, TNS -32.0 ns; r10 -0.677 ns, 579 endpoints),
11,061 overflowing segments after the trees (r10 7,841), 57 nets across SRAMs before the detours and 54
after (r10 61 and 47), clk_core -4.541 ns on the global route (r10 -4.256 ns). The router left 1,810
violations after iteration 12 (116,093 at iteration 0, 50,318 at 2; r10 106,776, 45,701 and 1,253), 1,807
of them inside five crossbar SRAMs that nets cross; with the route stage's guides round the SRAMs the
same global route leaves 41 (run r12g), while its overflow stays. Without the ECO, setup at ss misses by 5.842 ns
(3,455 endpoints, a bucket's class index through a picker into the queue's `nonempty` flags) and 6,181
pins are over the slew limit. The ECO's slow session has run to its end on r10's route only (run e1: setup
-5.676 -> -3.502 ns, slew pins 6,085 -> 2,908, *Counters' placement density, and the ECO on extracted
parasitics*), and its hold session on r10's route alone (run h1: every hold and removal item passes in
both modes at ss, tt and ff, worst +0.036 ns at ff); neither has run on r11. The attempts on the global
route are listed in the `global_routing` row of `signoff/pending`, each with its record.

The table gives each target against the latest measured figure, with the run that made it; `runs/` has
the records, and `runs/signoff.csv` the recorded sign-off figures (run r11r).

| target (specification) | measured | run, commit |
|---|---|---|
| one enqueue per core cycle | 1,000 per 1,000 cycles | bench test=workload, build/tb/so6 at 9e7c37d |
| one release per core cycle | 1,000 per 1,000 cycles | bench test=workload, build/tb/so6 at 9e7c37d |
| all 2,048 slots switched every frame | 2,048 | bench test=workload, build/tb/so6 at 9e7c37d |
| bench, coverage 90% of lines and branches | 16 of 16 bench items pass (the runs take 50 s in all, test=quarter_credits among them); 99.9% lines, 98.7% branches | CI's test command at f560d30; CI's clean-clone dry run at 54df616 passed |
| mutants 85% of 30, 70% of 20 in control | 96.7% (29 of 30; survivor: a queue head-stamp bit stuck at 0), 100% (20 of 20) | same run, f560d30; sign-off of run r11r |
| about 38,000 cells as placed | 108,886 at synthesis with the word selects and five units mapped for area, 40 flows (**open**); 124,570 placed with the trees on the global route; corrected plan about 112,900 (1,960 a flow, 34,400 independent of the flow count) | run c8, 9be1071; specification, *Corrected cell budget* (syntheses at 32, 40 and 48 flows) |
| clk_core setup at ss within 5% at placement (-0.61 ns) | -1.012 ns (68 endpoints, TNS -32.0 ns, **open**); on the global route -4.541 ns (3,216 endpoints, the counters' drop counters); r10: -0.677 ns and -4.256 ns | run r11 (fd7f6d6, clean checkout); release run r10 |
| clk_half, clk_quarter setup at ss within 5% at placement | +1.495 ns, +18.531 ns | run ctr, 414d6ca |
| outline 1.6:1 at 44% starting utilization | 3,381.46 x 2,113.44 um, 1.6000:1, 44% | run ctr, 414d6ca |
| 60 um channels, pin sides, macro orientation, scan chains | 81 of 81 checks pass on the final database | check-floorplan on run r11r's final database; CI on the stitched placement at 54df616 |
| constraints, exceptions and taps before routing | pass: exceptions 3, constrained 19, sdc 21, placement and taps 2 of 2 (SIGNOFF PARTIAL) | `signoff run --early` in CI's clean clone at abef3a6, on the stitched placement |
| scan shift through every chain | 8 of 8 chains, 13,592 scan flops, SCAN PASS, 278 s | scan-sim on the final netlist of run r11r |
| no control output unknown after each reset (four-state) | RESET PASS on the RTL; on run_m1's synthesized netlist (95a084f) | reset-sim on the RTL of fd7f6d6; reset-sim-netlist |
| insertion 3.5 / 4.0 / 4.0 ns within 0.2 ns | 3.887 / 4.388 / 4.487 ns at ss (all three **open**); e1: 4.004 / 4.744 / 4.014 | clock report on the final database and each corner's view SPEF, run r11r; run e1 (r10's route and the ECO's slow session) |
| skew 0.6 ns in each domain | 1.027 / 1.110 / 1.000 ns at ss (**open**), 0.411 / 0.439 / 0.394 ns at ff | same run, r11r |
| crossing skew 0.7 ns, every launch register in the fan-in of each crossing's capture registers | at ss core to half 0.266, half to core 0.708, half to quarter 0.449, quarter to core 1.564, quarter to half 0.955 ns (three **open**); at ff 0.090 to 0.490 ns | same run, r11r |
| setup and hold in both modes at ss and ff (sign-off) | r12g: func setup -5.848 ns at ss, hold -0.232 / -0.195 / -0.106 ns at ss / tt / ff (`map_port0_slot[6]` to XM0's `addr0[6]`), removal -0.057 / -0.052 / -0.061 ns (`xb_rdata[20]`); shift hold -0.534 / -0.344 / -0.234 ns (**open**); r11r: func: setup -5.842 ns at ss (3,455 of 31,039 endpoints, a bucket's class index through a picker into the queue's `nonempty` flags), hold -0.041 ns at tt and -0.124 ns at ff (`quarter_phase` to the crossbar's `phase_seen`), removal passes; shift: hold -0.526 / -0.345 / -0.241 ns at ss / tt / ff (scan_in[7] and rst_quarter_n into the quarter reset synchronizer) (**open**); with the ECO's slow session on r10's route setup was -3.502 ns (run e1), and its hold session there passed every hold and removal item (run h1) | sign-off of runs r12g and r11r (no ECO); runs e1 and h1 |
| global routing with no overflow on met1 to met4 | 11,061 overflowing segments after 8 extra iterations (**open**); r10 and d8 7,841 | run r11 (fd7f6d6); release run r10 |
| detailed routing, antennas, DRC and LVS clean | router: 41 violations after iteration 12 (24 outside every macro, 17 at XM2's south-east corner); antenna: 2,101 nets; sign-off: routing 12 shorts and 37 rule markers, DRC 12 markers in 3 rules (m1.2 5, m2.2 5, m4.2 2), LVS 5 shorts (**open**); r11r: 1,810 router violations (1,807 inside five crossbar SRAMs), 92 shorts, 890 DRC markers, LVS 1 short and 3,768 wires on the SRAMs' obstructed met1 | run r12g (route stage with guides round the SRAMs, before its antenna round; sign-off without the ECO); sign-off of run r11r |
| the kit's deck over the SRAMs, which sign-off's DRC reads as black boxes | 9 markers (m2.2 5, m4.2 2, m1.2 2) at XM2's south-east corner and beside XM1, no cut marker (**open**); r12b (ac6f815's route stage): 911 markers, 13 of them via.2 inside XM3 | `make macro-drc` on the GDS of runs r12g and r12b |
| static IR drop 3% per rail | 0.47% on VDD, 0.47% on VSS, 157.7 mW (an estimate: the SRAM's power is the specification's figure) | sign-off of run r11r |
| slew, capacitance and clock slew limits | 6,181 pins over the slew limit and 965 over capacitance at ss; clock pins over 150 ps at tt: 2,816 of 13,592 (worst 309.0 ps in the counters) (**open**); e1 (ECO): 2,908 and 258 | sign-off of run r11r; run e1 |

What is open is listed in `signoff/pending`, each row with its figure. Known weaknesses beside it:

- One mutant survives the bench: one stamp bit of one flow's head, which needs 2^17 frame ticks (16 s
  of traffic); no short test reaches it.
- The clock trees are balanced on placement parasitics. They pass every target on run_base's placement
  with thin margins, miss four figures by up to 0.19 ns on run_m1's, and miss seven at ss once routed
  (m1route), where the clock nets on met3 and met4 take detours round the congestion. Delay cells
  cannot make a late leaf earlier, so clk_half leaves of crossing registers stay above their window.
- The counters' storage and multiplexers (40 flows x 96 bits, read both by the update path and by the
  register bus) and the register read's gathering of every core register take 31% of the global
  route's wire (*Global route demand by net class*). The register read now has two core periods from
  the address decode flops (review row C3), but the clears and the release update still miss by up to
  1.002 ns from those flops on run ctr's global route, and the next worst path is a picker's round-robin
  pointer.
- The descriptor SRAMs take their write data on the south edge, one channel from the die edge, while
  the queue that drives it sits above them, so about 30 nets a macro still pass an SRAM in the global
  route (710 markers over DQ1 in run r3). Wider channels beside the pair have not been tried.
- The clock trees add the largest step of the global route's overflow (8,479 to 19,151 segments on the
  same placement). Scratch trees with half the gate clones (18,221) or one gate per enable above leaf
  buffers (18,399) took off 4 to 5%, so the clones are not the cause; the trees' sink connections in
  the densest regions are the likely one, not yet confirmed (*Global routing overflow by stage*).
- A read that meets the counters' write stage returns the write stage's result. Without that bypass a
  read returns the counter one cycle older, which the interface allows, so no bench run can tell the
  two apart, and the fault survives the bench (*Counters in two stages*).
- The flow repairs timing on routed parasitics only in the ECO's slow session, after the detailed route
  (run e1 on r10's route). Repair on the global route's parasitics did not end its first pass with the global route as the resizer's parasitics source; reading that
  estimate from a SPEF file over placement estimates lets it finish (run rb, in a scratch `grt`), but
  `grt` leaves it out until a detailed route has judged it.
- The router stops after iteration 12 (`flow/settings_route.tcl`, from run dr30's counts), and its
  antenna round runs only on a route with at most 1,000 violations left, and stands only if its second
  route leaves no more violations than the first. In run r12g (41 violations) the round's diodes took the
  second route to 218,738 violations at iteration 0 and 15,312 after iteration 7, where it was stopped, so no routed run has diodes yet.
- The guides round the SRAMs have a finished run in the route stage only (run r12g). The ECO's slow
  session lays the same guides before its detailed route; on r12g's route its incremental global route
  left no net inside an SRAM, and its detailed route was stopped after iteration 1 (63,787 violations)
  at the end of the session, so the ECO path has no GDS yet. The via3.1 marker inside XD1 in the GDS of
  ac6f815's whole flow came with the ECO's route, and r12b, without it, does not show that marker.
- `make macro-drc` counts markers within 8 um of each SRAM's outline; the outer 2 um of each 10 um
  window, where the cut makes shapes that the deck flags, lie where sign-off's DRC reads the layout.
- The shift-mode hold stage, the scan port buffers, the class decode, the pin stretches, the word selects
  and the area mapping first ran to the global route only (runs ctr, r3, b8 and c8); runs rel and r10
  route and sign off the flow with all of them.
- Mapping the counters for area moved the worst global-route path into their release update (-3.600 ns
  in run c8 against -2.971 ns in a bucket without it), although no counters endpoint failed at
  placement.
- In RTL simulation the divided clocks rise a delta cycle after clk_core, so half-domain flops take a
  core value from the same edge, and a core-to-half path one cycle short passes the bench. The assertion
  of review row C3 catches that for the register read; other crossings rely on the timing constraints.
- The outline is held at the die frozen with the RTL at 414d6ca. A netlist that derives a larger die at
  44% starts above 44% in it (44.16% for the 115,736 cells of run b8).
- The same RTL synthesized in two folders gave 113,208 and 113,238 cells (the second with the
  assertion, which synthesis removes; the queue and the TDM receiver differed too). The cause was not
  traced; a rebuild at another path may differ by some tens of cells.
- The ECO's slow session (`flow/eco.tcl`, `make eco_setup`) runs in `make signoff` between `route` and
  `final`, and adds a second full detailed route (70 minutes on 8 threads here): the detailed router
  lays every net with guides again in any session and drops the wires of a net whose guides are taken
  away (`scripts/drt_rerun_probe.tcl`), so no call of it routes only the changed nets. It repairs before
  that route, so nets that the new route lays longer keep slew and setup misses (run e1: 2,908 slew pins
  at ss). Its fast session (`make eco_hold`) took hold at ff on the flow's extraction from -0.427 to
  -0.049 ns on r10's route (run h1, at 639114f), but has not run after the slow session, and `final` reads the slow
  session's database. Neither session has run on r11's route.
- OpenRCX's extraction rewrites every net's wire and drops the detailed router's patch rectangles (17 of
  17 on ORFS's gcd example), so `flow/eco.tcl` writes its database before its last extraction. Run e2
  (r10's route) keeps 11,704 patches that way and has no min-area marker in the routing check; the kit's
  DRC has not judged an ECO database written in this order.
- Antenna diodes on the routed wires (12,609 for 2,092 nets) doubled the ECO router's violations at its
  first two iterations, so no routed run has diodes yet (run e1: 2,025 nets over the antenna ratio).
- A placement moves far with small changes to its inputs: a soft blockage over the 63 um strip under
  the descriptor pair took the placement probe from 3,300 to 12,818 overflow (runs p2 and p3), so a
  single run of a floorplan setting does not measure that setting alone.
- Sign-off reads the SRAM view's address and mask pins against the constraints' 1.5 ns, while the flow
  holds them to 0.5 ns in its copy of the view; the view's timing tables end at 0.04 ns either way.
- `make signoff` has run to its end from a clean checkout twice, at 1ada5cf and at 84c132e (run r10,
  the release run), both before the ECO's slow session joined the chain. Run r11 ran the chain of
  fd7f6d6 from a clean checkout to the detailed route only; its sign-off (run r11r) judges that route
  without the ECO. Run r12 ran the chain of ac6f815 with an empty build folder to the global route, and
  the sign-off of run r12g judges this flow's first detailed route on it without the ECO.
- The flow gives the scan enable's own paths two core periods (`flow/setup.tcl`), since sign-off holds
  scan_en low in func mode and times it at scan_clk in shift mode. This exception lives in the flow
  alone, not in the sign-off constraints.
- A quarter reset that asserts while `frame_toggle` is high gives the core one extra frame tick
  (*Known limitations* in the specification).
- The bench's twelve runs take about 50 s in all (sign-off notes when the total passes 40 s; 50 s in
  CI's test command at f560d30), of which the run of test=axi and test=counter_races takes 6 to 9 s with
  its 65,600 drops.
- The four-state reset simulation of the synthesized netlist holds the two divider flops, which have no
  reset, at 0 until the first aligned edge, since gate models do not resolve the unknown state as the
  RTL's default branch does.
- Sign-off's static IR run counts each SRAM at its own Liberty power plus the 6 mW that the configuration
  sets for the master (DQ0 at 10.58 mW in run r10), where the specification counts 6 mW an SRAM; the IR
  drop (0.47%) is the higher estimate. Not examined further.
- The functional timing model's longest clk_core tree arc at ss (4.816 ns, run r10) is shorter than the
  latest sink in the clock report (4.860 ns); the cause is not traced.
- The unit tests that the RTL was developed against are not part of the repository; only the
  top-level bench, the reset and scan simulations and the protocol models are.

## RTL freeze

The RTL is frozen at commit 414d6ca. It was first frozen at af230d4, the RTL of every run from runB2
to m1route; the sign-off run on m1route then found the counters' update and register read behind 2,894
of the 5,056 failing setup endpoints and the block's worst path, and the counters were rebuilt in two
stages (*Counters in two stages*). From here an RTL change needs a reason from a report, a review or a
failing test. Three changes have come since, each with its report: the assertion `address_held` in the
counters (ab71232, review row C3, removed by synthesis), which makes the register read a two-cycle path,
the class decode in the pickers (079206c, review row C4), and the word selects at the register owners
(1c365a4, review row C5), both from the global route's demand record. The outline is the one that 44%
gave at 414d6ca, and the floorplan holds it when a netlist derives a larger one; the locked limits hold
the die to at most 7,150,000 um2 (run ctr, floorplan of 414d6ca's synthesis, 113,208 cells):

| figure | value |
|---|---|
| die | 3,381.46 x 2,113.44 um, 7,146,513 um2 |
| core | 3,361.22 x 2,091.68 um (margins 10.12 and 10.88 um), 7,030,597 um2 |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout with its Python module
(`$PYTHON_EXE`), the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`), Verilator,
Icarus Verilog, and rumur (Debian package) for the protocol models.

## Test command

```
signoff run signoff/bwm.toml --only lock,design,bench,coverage,mutants
```

CI (`.ci/run`) runs it beside the flow through global placement and scan stitching (6 and 8 threads),
then the floorplan and scan check on that database and `signoff run --early` on it. A clean-clone dry run
with an empty HOME at acf672d passed in 1,212 s alone on the machine: the bench side and
the flow to the stitched placement both ended at 948 s (the two syntheses 267 and 404 s side by side,
placement 409 s), the early sign-off took 256 s. At 9be1071, beside three flow runs, it took 1,777 s, and at 24d8644, beside a detailed route and a
sign-off session, 1,279 s (bench 16 of 16, mutants and coverage passing, floorplan and early sign-off). At
2025587, beside a global route and a sign-off's own checks, it passed in 1,223 s (bench 16 of 16,
coverage and mutants passing, floorplan and scan check 81 of 81, early sign-off), and at d52f361, beside
a sign-off session, in 1,329 s. At 6c91c21 (the release note's commit), alone on this session's faster
machine, it passed in 597 s (bench side and flow to the stitched placement both ended at 468 s; floorplan
and scan check 81 of 81; early sign-off 4 checks passed). At 21f4683, beside the ECO's detailed route of run e2 and
niced below it, it passed in 906 s, and at 54df616, beside run r11's clock tree repair and niced below
it, in 1,143 s.
Every stage of the flow and `make signoff` run on 8 threads (`NUM_CORES` in the Makefile). Runs b7 and
b8 placed one netlist alike on 7 and 8 threads, but the pinned count keeps every stage comparable;
`runs/signoff.csv` holds run r11r's figures, written by that `--record` run on r11r's final database; the release run r10's figures are in the release note.

## Make targets

| target | what it does |
|---|---|
| `make synth` | two ORFS syntheses side by side, merged by module into `build/flow/results/1_synth.v` |
| `make floorplan pins scan pdn place stitch repair detail` | the Tcl stages to detailed placement, each saving its database under `build/flow/results/` |
| `make cts cts_trim cts_repair cts_hold shift_hold grt route final gds` | clock trees, root delay, setup and hold repair, hold repair in shift mode, global routing with detours round the SRAMs, detailed routing with new guides round the SRAMs for the nets that the global route takes across one, fill (after `eco_setup`), GDS |
| `make eco_setup eco_hold` | ECO on the routed database: repair on extracted parasitics, then a whole second detailed route; `final` reads `eco_setup`'s database, and `eco_hold` is not yet part of `make signoff` |
| `make route-violations` | the router's violations by place: inside each SRAM's outline or outside every macro |
| `make views` | hand-off views of the final block in `build/flow/views/`: abstract LEF, a timing model for each corner, netlist, SPEF and the SDC of both modes |
| `make power-sources` | regenerates the grid's feed points for sign-off (`signoff/power_sources.toml`) from the power grid database |
| `make check-floorplan` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `make check-floorplan-fault` | shows that check failing on a moved SRAM |
| `make clock-report` | insertion, skew and crossing skew per clock, and the six inter-clock groups, at ss and ff |
| `make clock-report-fault` | shows the clock report failing on a database without trees, on a missing or partial SPEF, and on an early launch register that starts no worst path |
| `make macro-drc` | the kit's `sky130A_mr.drc` (front end, back end, grid) on a window round each SRAM cut out of the GDS, with pin and fill shapes counted as metal: the block's cuts and metal against the SRAM's own layout, which sign-off's `drc` reads as a black box |
| `make macro-drc-fault` | shows that check failing with via.2 and via3.1 in every window on a copy of the GDS with two via1 cuts 0.10 um apart and two overlapping via3 cuts over each SRAM |
| `make scan-sim`, `make scan-sim-fault` | shift through all eight chains, and the same failing on a broken chain |
| `make reset-sim`, `make reset-sim-fault`, `make reset-sim-netlist` | four-state reset simulation, its failing case, and the netlist run |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | every stage to GDS, the whole sign-off run and our own checks, with a summary in `build/flow/signoff_summary.txt` |
| `make model` | the Murphi models of the queue protocol (outside CI, about 7 minutes) |
| `make ci` | what CI runs after the test command |

`build/` holds every result and is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/` | the top-level testbench, the reference model and the Murphi models |
| `tests/cases/` | stimulus written for the queue's hazards and model counterexamples |
| `tests/scan/`, `tests/reset/` | benches of the scan shift and four-state reset simulations |
| `constraints/` | one SDC per mode (`bwm_func.sdc`, `bwm_shift.sdc`) |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/` | floorplan and scan check, clock report, design rules over the SRAMs, functional slack, power feed points, layout pictures, scan and reset simulations |
| `signoff/` | sign-off configuration, the locked limits, the grid's feed points and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review and integration notes |
