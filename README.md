# bwm: hybrid E1/Ethernet bandwidth manager

`bwm` is the bandwidth manager of a nodal microwave backhaul chip. It switches the E1 timeslots of
three radio directions and a local drop/insert port through a slot crossbar, and queues and shapes
the Ethernet packets that share those radios: 40 flow queues over 512 descriptors, a token bucket per
flow, DWRR over eight classes per direction, and a port shaper per direction paced by the radio
framers' packet credits. It is one flat sky130hd block with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, clocked by clk_core at 81.92 MHz with clk_half and clk_quarter divided on the block, in a
functional and a scan shift mode.

![Routed bwm](runs/img/14_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the design
review in `doc/design_review.rst`, and the notes for chip integration in `doc/integration.rst`.

## Status

The block is **not signed off**. It has been routed to GDS once (run m1route, commit 84a0d47), and
the whole sign-off has run on that GDS in both modes at every corner: SIGNOFF FAIL, with 22 checks
passing and 7 failing (routing, antenna, DRC, LVS, slack, clocks, electrical), each now a row of
`signoff/pending`. RTL, testbench, protocol models, constraints and the flow to GDS are in, and the
RTL is frozen (see below). Global routing overflows by 20,690 track segments, most of them on the
counters' multiplexer nets, so the detailed router leaves 55,614 violations after its three
iterations, the counters' register read misses clk_core by 7.3 ns at ss, and the clock trees,
balanced on placement parasitics, miss their insertion and skew targets at ss once routed. Bench,
coverage, mutants, gate-level simulation, equivalence, crossings, structure, placement, macros,
power grid and static IR drop (0.39% per rail) pass. The table gives each target against the latest
measured figure, with the run that made it; `runs/` has the records (*First routed pass* for
m1route), and `runs/signoff.csv` the sign-off run's figures.

| target (specification) | measured | run, commit |
|---|---|---|
| one enqueue per core cycle | 1,000 per 1,000 cycles | bench test=workload, build/tb/so6 at 9e7c37d |
| one release per core cycle | 1,000 per 1,000 cycles | bench test=workload, build/tb/so6 at 9e7c37d |
| all 2,048 slots switched every frame | 2,048 | bench test=workload, build/tb/so6 at 9e7c37d |
| bench, coverage 90% of lines and branches | 12 of 12 runs pass; 99.9% lines, 98.0% branches | whole sign-off run on m1route, 84a0d47 |
| mutants 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% (20 of 20) | whole sign-off run on m1route, 84a0d47 |
| about 38,000 cells as placed | 111,643 at synthesis, 40 flows (**open**) | runB2, 02a2a30 |
| clk_core setup at ss within 5% at placement (-0.61 ns) | -0.321 ns (37 endpoints, TNS -2.4 ns) | run_m1, ad4502d |
| clk_half, clk_quarter setup at ss within 5% at placement | +1.331 ns, +17.634 ns | run_m1, ad4502d |
| outline 1.6:1 at 44% starting utilization | 3,372.72 x 2,108.00 um, 1.6000:1, 44% | runB2, 02a2a30 |
| 60 um channels, pin sides, macro orientation, scan chains | 81 of 81 checks pass; 50.25% of the core used as routed, filler left out | check-floorplan on m1route's final database (18084f9) |
| constraints, exceptions and taps before routing | pass: lock, exceptions 3, constrained 19, sdc 21, taps on 132,972 cells (SIGNOFF PARTIAL) | `signoff run --early` on runB2's database after the trees and repair |
| scan shift through every chain | 8 of 8 chains, 13,192 scan flops (SCAN PASS), 320 s | make scan-sim on m1route's final database (84a0d47) |
| no control output unknown after each reset (four-state) | RESET PASS on the frozen RTL (84a0d47) and on run_m1's synthesized netlist (95a084f) | make reset-sim, reset-sim-netlist |
| insertion 3.5 / 4.0 / 4.0 ns within 0.2 ns | 3.968 / 4.329 / 4.071 ns at ss (clk_core and clk_half **open**); 3.718 / 4.178 / 3.871 ns with placement parasitics | clock report on m1route's final database and SPEF (84a0d47); m1clk after `cts_trim` (c7ccd1c) |
| skew 0.6 ns in each domain | 0.984 / 1.285 / 0.472 ns at ss (clk_core and clk_half **open**), 0.418 / 0.590 / 0.267 ns at ff | same runs, routed |
| crossing skew 0.7 ns | 0.243 to 1.229 ns at ss (half to quarter, quarter to core and quarter to half **open**), 0.059 to 0.642 ns at ff | same runs, routed |
| setup and hold in both modes at ss and ff (sign-off) | func: setup -7.297 ns at ss (5,056 endpoints, counters' register read), hold -0.121 ns at ff (23 endpoints); shift: hold -0.622 ns at ss (27 endpoints, credit inputs), removal -0.003 ns (**open**) | sign-off run on m1route (84a0d47) |
| global routing with no overflow on met1 to met4 | 20,690 overflowing segments after 8 extra iterations (**open**) | m1route's `grt` (84a0d47) |
| detailed routing, antennas, DRC and LVS clean | router: 55,614 violations after 3 iterations; antenna: 2,454 nets; sign-off: routing 17,107 shorts and 13,228 spacing markers, DRC 18,051 markers in 16 rules, LVS 5,173 shorts and 23,446 wires at the SRAMs' edges (**open**) | m1route (84a0d47) and its sign-off run |
| static IR drop 3% per rail | 0.39% on VDD and on VSS, 161 mW (an estimate: the SRAM's power is the specification's figure) | sign-off run on m1route (84a0d47) |
| slew, capacitance and clock slew limits | 6,154 pins over the slew limit and 832 over capacitance at ss; clock pins over 150 ps at tt: 2,185 (**open**) | sign-off run on m1route (84a0d47) |

What is open is listed in `signoff/pending`, each row with its figure. Known weaknesses beside it:

- One mutant survives the bench: one stamp bit of one flow's head, which needs 2^17 frame ticks (16 s
  of traffic); no short test reaches it.
- The clock trees are balanced on placement parasitics. They pass every target on run_base's placement
  with thin margins, miss four figures by up to 0.19 ns on run_m1's, and miss seven at ss once routed
  (m1route), where the clock nets on met3 and met4 take detours round the congestion. Delay cells
  cannot make a late leaf earlier, so clk_half leaves of crossing registers stay above their window.
- The counters' storage and multiplexers (40 flows x 96 bits, read both by the update path and by the
  register bus) take 21% of the global route's wire inside the unit, for 16% of the cell area. The
  two-stage counters of the frozen RTL left that wire as it was (6.61 m in run ctr), and the register
  read is still the worst path on the global route (-4.371 ns), now through the word select's fanout
  to the five read groups (*Counters in two stages*). The address flops hold still for two core cycles
  before each request, but no two-cycle exception with its assertion has been written.
- The clock trees add the largest step of the global route's overflow (8,479 to 19,151 segments on the
  same placement), mostly through 1,622 clock gate clones with their enable nets and 1,262 more clock
  buffers (*Global routing overflow by stage*). A tree with one gate per enable above buffered leaves
  is not built yet.
- A read that meets the counters' write stage returns the write stage's result. Without that bypass a
  read returns the counter one cycle older, which the interface allows, so no bench run can tell the
  two apart, and the fault survives the bench (*Counters in two stages*).
- No timing repair has run after hold repair on any routed run: repair on the global route's parasitics
  does not end its first pass on a route with this overflow, and `grt` leaves it out. No ECO on the
  routed database has been attempted.
- The router stops after three iterations, and its antenna round runs only on a route with at most
  1,000 violations left, so no routed run has antenna diodes. Both limits keep a run on an overflowing
  route within a working session.
- The shift-mode hold stage and the scan port buffers have run only to the global route (run ctr); no
  routed run or sign-off run has them yet.
- Sign-off reads the SRAM view's address and mask pins against the constraints' 1.5 ns, while the flow
  holds them to 0.5 ns in its copy of the view; the view's timing tables end at 0.04 ns either way.
- `make signoff` has run once from a clean checkout, at 1ada5cf, which holds the RTL frozen before the
  counters' change (*Sign-off from a clean checkout*). The frozen RTL (414d6ca) has run to the global
  route only.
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
- The unit tests that the RTL was developed against are not part of the repository; only the
  top-level bench, the reset and scan simulations and the protocol models are.

## RTL freeze

The RTL is frozen at commit 414d6ca. It was first frozen at af230d4, the RTL of every run from runB2
to m1route; the sign-off run on m1route then found the counters' update and register read behind 2,894
of the 5,056 failing setup endpoints and the block's worst path, and the counters were rebuilt in two
stages (*Counters in two stages*). From here an RTL change needs a reason from a report, a review or a
failing test. The outline that the 44% starting utilization gives for this RTL (run ctr, floorplan of
414d6ca's synthesis, 113,208 cells):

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

CI (`.ci/run`) runs it, then the flow through global placement and scan stitching, the floorplan and
scan check on that database, and `signoff run --early` on it.

## Make targets

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis to `build/flow/results/1_synth.v` |
| `make floorplan pins scan pdn place stitch repair detail` | the Tcl stages to detailed placement, each saving its database under `build/flow/results/` |
| `make cts cts_trim cts_repair cts_hold shift_hold grt route final gds` | clock trees, root delay, setup and hold repair, hold repair in shift mode, global and detailed routing, fill, GDS |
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
