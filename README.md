# bwm: hybrid E1/Ethernet bandwidth manager

`bwm` is the bandwidth manager of a nodal microwave backhaul chip. It switches the E1 timeslots of
three radio directions and a local drop/insert port through a slot crossbar, and queues and shapes
the Ethernet packets that share those radios: 40 flow queues over 512 descriptors, a token bucket per
flow, DWRR over eight classes per direction, and a port shaper per direction paced by the radio
framers' packet credits. It is one flat sky130hd block with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, clocked by clk_core at 81.92 MHz with clk_half and clk_quarter divided on the block, in a
functional and a scan shift mode.

![Routed bwm, release run r10](runs/img/31_r10_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the design
review in `doc/design_review.rst`, the notes for chip integration in `doc/integration.rst`, and the
release note of version 1.0 in `doc/release_1.0.rst`.

## Status

The block is **not signed off**. Release 1.0 is handed off with listed misses from its release run, r10:
`make signoff` in a clean checkout of 84c132e on 8 threads, every stage from synthesis (184 minutes on
this machine), with the detours round the SRAMs in the global route and the router stopped after
iteration 12 (*Release run, wider channels after the trees, and repair after routing*). Its sign-off
command was stopped once by the kernel's out-of-memory killer while other runs shared the machine, and
was run again in the same build with the same command; that pass gave SIGNOFF OPEN: 22 checks pass,
`record` among them, and routing, antenna, DRC, LVS, slack, clocks and electrical are open, each a row of
`signoff/pending`. The release bars (`signoff run --release`) and the release note are in
`doc/release_1.0.rst`. Run r10 repeats run rel, which built the same flow in steps, to the figure.
`make signoff`'s own steps:

```
SIGNOFF OPEN bwm (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks,
electrical; not applicable: lock, frozen, rebuilt, levels, faults
FAIL  make --no-print-directory clock-report    (7 misses at ss, 1 at ff)
pass  make --no-print-directory check-floorplan PLACED=.../6_final.odb    (81 passed, 0 failed)
pass  make --no-print-directory scan-sim ODB=.../6_final.odb    (SCAN PASS, 200 s)
pass  make --no-print-directory reset-sim    (RESET PASS)
pass  make --no-print-directory views
```

The detours took the router's violations from run h8's 2,008 to 1,253, sign-off's routing shorts from
125 to 87, the kit's DRC markers from 3,231 to 652 and the wires on the SRAMs' inner met1 from 15,624 to
957. 1,251 of the 1,253 violations still lie inside SRAMs: 47 nets run across them after the detours,
most of them detour pieces that the global route pushes out of the full 60 um channels between the
array's columns, and three nets of clk_core's upper tree, which the detours leave as they are. Channels
of 100 um between the columns halved the nets across SRAMs at the placement probe (run w1: 18 against
d8's 38) but gave no less overflow in all, since the counters' region moves with each placement; the
width is the setting `crossbar_channel`, still 60 um: after the clock trees (run rc) 100 um took the
array's overflow from 4,857 to 1,444 but doubled the counters' region's, 8,612 segments in all against
7,841, with clk_core 1.8 ns worse on the global route.
The global route still overflows by 7,841 segments; its attempts are listed in `signoff/pending`. The
latest, half the placement density over the counters' region (runs p1 and p2), cleared most of that
region's overflow but moved it to the queue round the east descriptor SRAM, with over twice the nets
across SRAMs after the detours, so the placement is unchanged. Setup
at ss misses by 5.676 ns in the counters' release update, which takes the router's detours round the
congestion. Repair on the global route's parasitics (run rb) takes clk_core there from -4.256 to -2.058
ns, with 1,661 more overflow in the congestion report's sum, and is not yet routed. The ECO stage's
trial on r10's route (run re) was stopped in the router's third iteration; run e1 below ran it to its end.

Since the release, the ECO's slow session runs between `route` and `final` (`flow/eco.tcl`; *Counters'
placement density, and the ECO on extracted parasitics*). Run e1 is that session on r10's routed
database, then `final`, the GDS and the whole sign-off command on 8 threads: SIGNOFF OPEN, 21 checks
pass (`record` wrote the run's figures to `runs/signoff.csv` and was not compared), and the same seven
are open. On the extraction of its own wires clk_core went from -5.047 to -3.160 ns; in sign-off, setup
at ss from -5.676 to -3.502 ns (1,804 endpoints, a bucket's direction through a picker into the queue's
`nonempty` flags), func hold at tt from -0.422 to -0.344 ns, slew pins at ss from 6,085 to 2,908 and
capacitance pins from 984 to 258; the router left 1,230 violations against 1,253, and the clock report
misses 7 figures at ss and none at ff. Its extraction after the second route dropped the router's
12,035 patch rectangles before the database was written, which gave 4,737 met3 minimum-area markers in
DRC and 4,738 in the routing check; the stage now writes its database first, and run e2 (e1 in that
order, the same router counts and slack) keeps 11,704 patches and has no min-area marker in the routing
check (its DRC run was stopped unfinished). The ECO's hold session has
run on r10's route alone (run h1, six hold buffers), not yet after the slow session: there every hold and
removal item of sign-off passes in both modes at ss, tt and ff (worst +0.036 ns at ff), and setup stays
at r10's figure (-5.880 ns).

Before r10, the one whole run from a clean checkout was at 1ada5cf (3 h 58 min on 10 threads, 21
checks passed, the same seven open). The RTL was then changed once more and frozen again at 414d6ca (the counters in two stages, see
below), and that RTL has run to the global route only (run ctr). Since then three changes went in, each
with its review row and bench test: an assertion in the counters that makes the register read a
two-cycle path (C3), the class decode moved into the pickers (C4), and the register words selected at
their owners, so that each bucket returns one 32-bit word to the counters' read in place of 69 bits
(C5). The crossbar, TDM, AXI and counters units are now mapped for fewer cells by a second synthesis
(108,886 cells). The main cause of the misses is the global route's overflow: 20,896 track segments at
1ada5cf, 14,371 in run ctr, 19,531 in run r4 (main before C5), 16,249 with C5 (run b8), 9,580 with C5
and the area mapping (run c8) and 7,841 with scan chains stitched in 30 um bands as well (run d8, the
flow of main), against the few hundred that a detailed route can clear (*Register words selected at
their owners, and area mapping by unit*). In these runs the overflow sits in the counters' region, whose
nets make 60% of the demand where it overflows, and across the crossbar array's middle column, and
clk_core misses by 3.6 to 4.3 ns on the global route, worst in the counters' release update. The detailed router left about 56,000 violations
at 1ada5cf, the register read and the counters' updates missed clk_core at ss, and the clock trees,
balanced on placement parasitics, missed their insertion and skew targets at ss once routed. The demand
record (*Global route demand by net class*) put the counters' register read, state and update at 31% of
run ctr's global route wire, and the nets over the SRAMs at 45% of its overflow markers; a crossbar
array on the east side (78,136), detour buffers beside the SRAMs (17,379), a denser placement (35,314),
mapping the packet logic for area, CUGR, routability iterations read from the global router (78,745 at
the placement probe, run f4) and a counter word select at each flow (116,923 after the trees, run g8,
review row C6 withdrawn) were each tried and dropped. The
table gives each target against the latest measured figure, with the run that made it; `runs/` has the
records, and `runs/signoff.csv` the recorded sign-off figures.

| target (specification) | measured | run, commit |
|---|---|---|
| one enqueue per core cycle | 1,000 per 1,000 cycles | bench test=workload, build/tb/so6 at 9e7c37d |
| one release per core cycle | 1,000 per 1,000 cycles | bench test=workload, build/tb/so6 at 9e7c37d |
| all 2,048 slots switched every frame | 2,048 | bench test=workload, build/tb/so6 at 9e7c37d |
| bench, coverage 90% of lines and branches | 16 of 16 bench items pass (runs 45 s in all); 99.9% lines, 98.7% branches | CI's test command in a clean-clone dry run of `.ci/run` at acf672d |
| mutants 85% of 30, 70% of 20 in control | 96.7% (29 of 30; survivor: a queue head-stamp bit stuck at 0), 100% (20 of 20) | same run, acf672d |
| about 38,000 cells as placed | 108,886 at synthesis with the word selects and five units mapped for area, 40 flows (**open**); 124,570 placed with the trees on the global route; corrected plan about 112,900 (1,960 a flow, 34,400 independent of the flow count) | run c8, 9be1071; specification, *Corrected cell budget* (syntheses at 32, 40 and 48 flows) |
| clk_core setup at ss within 5% at placement (-0.61 ns) | -0.677 ns (579 endpoints, TNS -103.0 ns, **open**); on the global route -4.256 ns (2,818 endpoints, the counters' release update); -0.605 ns and -3.600 ns with bands of 100 um | run d8 (flow of main); run c8 (9be1071) |
| clk_half, clk_quarter setup at ss within 5% at placement | +1.495 ns, +18.531 ns | run ctr, 414d6ca |
| outline 1.6:1 at 44% starting utilization | 3,381.46 x 2,113.44 um, 1.6000:1, 44% | run ctr, 414d6ca |
| 60 um channels, pin sides, macro orientation, scan chains | 81 of 81 checks pass on the final database | check-floorplan in `make signoff`'s steps, release run r10 (84c132e); CI on the stitched placement at acf672d |
| constraints, exceptions and taps before routing | pass: exceptions 3, constrained 19, sdc 21, placement and taps 2 of 2 (SIGNOFF PARTIAL) | `signoff run --early` in CI's clean clone at abef3a6, on the stitched placement |
| scan shift through every chain | 8 of 8 chains, 13,592 scan flops (six of 2,170 or 2,171 on clk_core, 407 on clk_half, 163 on clk_quarter), SCAN PASS, 166 s | scan-sim on the final netlist of run e1; release run r10 (200 s) |
| no control output unknown after each reset (four-state) | RESET PASS on the RTL; on run_m1's synthesized netlist (95a084f) | reset-sim in `make signoff`'s steps, run r10; reset-sim-netlist |
| insertion 3.5 / 4.0 / 4.0 ns within 0.2 ns | 4.004 / 4.744 / 4.014 ns at ss (clk_core and clk_half **open**); r10: 4.061 / 4.803 / 4.048 | clock report on the final database and each corner's view SPEF, run e1 (r10's route and the ECO's slow session) |
| skew 0.6 ns in each domain | 1.449 / 1.429 / 0.173 ns at ss, 0.497 / 0.561 / 0.067 ns at ff (clk_core and clk_half **open** at ss) | same run, e1 |
| crossing skew 0.7 ns | 0.162 to 1.625 ns at ss (half to core, half to quarter, quarter to half **open**), 0.095 to 0.641 ns at ff | same run, e1 |
| setup and hold in both modes at ss and ff (sign-off) | func: setup -3.502 ns at ss (1,804 of 31,049 endpoints, a bucket's direction through a picker into the queue's `nonempty` flags), removal -0.132 ns at ss (4), hold -0.256 ns at ff and -0.344 ns at tt (quarter to half, `ingress_parity` to `data_write_enable[0]`); shift: hold -0.286 ns at tt on the same path (**open**); r10: setup -5.676 ns, hold -0.422 ns at tt; the hold session on r10's route passes every hold and removal item (worst +0.036 ns at ff) | sign-off of run e1; run h1 (`--only routing,slack,electrical,clocks,antenna`) |
| global routing with no overflow on met1 to met4 | 7,841 overflowing segments after 8 extra iterations (**open**); 9,580 with scan bands of 100 um; 16,249 with the word selects alone; 19,531 before them | run d8 (flow of main); run c8 (9be1071); run b8 (1c365a4); run r4 (093ad4b) |
| detailed routing, antennas, DRC and LVS clean | router: 1,230 violations after the ECO's second route (r10: 1,253, 1,251 of them inside four crossbar SRAMs); antenna: 2,025 nets; sign-off: routing 85 shorts and 1,308 rule markers, DRC 536 markers in 7 rules, LVS 2 shorts and 1,002 wires on the SRAMs' obstructed met1, besides about 4,740 met3 minimum-area markers from the patches that the ECO's extraction dropped (**open**) | sign-off of run e1; release run r10 |
| static IR drop 3% per rail | 0.47% on VDD, 0.46% on VSS, 157.8 mW (an estimate: the SRAM's power is the specification's figure) | sign-off of run e1 |
| slew, capacitance and clock slew limits | 2,908 pins over the slew limit and 258 over capacitance at ss (r10: 6,085 and 984); clock pins over 150 ps at tt: 2,943 of 13,592 (**open**) | sign-off of run e1 |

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
- No timing repair has run after hold repair on any routed run. Repair on the global route's parasitics
  did not end its first pass with the global route as the resizer's parasitics source; reading that
  estimate from a SPEF file over placement estimates lets it finish (run rb, in a scratch `grt`), but
  `grt` leaves it out until a detailed route has judged it.
- The router stops after iteration 12 (`flow/settings_route.tcl`, from run dr30's counts), and its
  antenna round runs only on a route with at most 1,000 violations left (run r10: 1,253 violations).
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
  -0.049 ns on r10's route (run h1), but has not run after the slow session, and `final` reads the slow
  session's database.
- OpenRCX's extraction rewrites every net's wire and drops the detailed router's patch rectangles (17 of
  17 on ORFS's gcd example). Run e1 wrote its database after that extraction, so its layout lacks the
  12,035 min-area patches of r10's route, and sign-off counts about 4,740 met3 minimum-area markers in
  DRC and in the routing check. `flow/eco.tcl` now writes the database first; run e2 repeats e1 that way
  with 11,704 patches and no min-area marker in the routing check; the kit's DRC has not judged e2.
- Antenna diodes on the routed wires (12,609 for 2,092 nets) doubled the ECO router's violations at its
  first two iterations, so no routed run has diodes yet (run e1: 2,025 nets over the antenna ratio).
- A placement moves far with small changes to its inputs: a soft blockage over the 63 um strip under
  the descriptor pair took the placement probe from 3,300 to 12,818 overflow (runs p2 and p3), so a
  single run of a floorplan setting does not measure that setting alone.
- Sign-off reads the SRAM view's address and mask pins against the constraints' 1.5 ns, while the flow
  holds them to 0.5 ns in its copy of the view; the view's timing tables end at 0.04 ns either way.
- `make signoff` has run twice from a clean checkout: at 1ada5cf, which holds the RTL frozen before the
  counters' change (*Sign-off from a clean checkout*), and at 84c132e (run r10, the release run), whose
  sign-off command had to run a second time in the same build after the kernel stopped it for memory.
  With the ECO's slow session in the chain it has not run from a clean checkout: run e1 took r10's
  routed database, whose inputs equal the present flow's, and ran the later stages and sign-off on it.
- The flow gives the scan enable's own paths two core periods (`flow/setup.tcl`), since sign-off holds
  scan_en low in func mode and times it at scan_clk in shift mode. This exception lives in the flow
  alone, not in the sign-off constraints.
- A quarter reset that asserts while `frame_toggle` is high gives the core one extra frame tick
  (*Known limitations* in the specification).
- The bench's twelve runs take about 40 s in all (sign-off notes when the total passes 40 s), of which
  the run of test=axi and test=counter_races takes 6 to 9 s with its 65,600 drops.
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
niced below it, it passed in 906 s.
Every stage of the flow and `make signoff` run on 8 threads (`NUM_CORES` in the Makefile). Runs b7 and
b8 placed one netlist alike on 7 and 8 threads, but the pinned count keeps every stage comparable;
`runs/signoff.csv` holds run e1's figures, written by its whole sign-off run with `--record` on 8
threads (r10's route, then the ECO's slow session, `final` and the GDS of the Makefile as it stands);
the release run r10's figures are in the release note.

## Make targets

| target | what it does |
|---|---|
| `make synth` | two ORFS syntheses side by side, merged by module into `build/flow/results/1_synth.v` |
| `make floorplan pins scan pdn place stitch repair detail` | the Tcl stages to detailed placement, each saving its database under `build/flow/results/` |
| `make cts cts_trim cts_repair cts_hold shift_hold grt route final gds` | clock trees, root delay, setup and hold repair, hold repair in shift mode, global routing with detours round the SRAMs, detailed routing, fill (after `eco_setup`), GDS |
| `make eco_setup eco_hold` | ECO on the routed database: repair on extracted parasitics, then a whole second detailed route; `final` reads `eco_setup`'s database, and `eco_hold` is not yet part of `make signoff` |
| `make route-violations` | the router's violations by place: inside each SRAM's outline or outside every macro |
| `make views` | hand-off views of the final block in `build/flow/views/`: abstract LEF, a timing model for each corner, netlist, SPEF and the SDC of both modes |
| `make power-sources` | regenerates the grid's feed points for sign-off (`signoff/power_sources.toml`) from the power grid database |
| `make check-floorplan` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `make check-floorplan-fault` | shows that check failing on a moved SRAM |
| `make clock-report` | insertion, skew and crossing skew per clock, and the six inter-clock groups, at ss and ff |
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
| `scripts/` | floorplan and scan check, clock report, functional slack, power feed points, layout pictures, scan and reset simulations |
| `signoff/` | sign-off configuration, the locked limits, the grid's feed points and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review and integration notes |
