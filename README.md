# bwm: hybrid E1/Ethernet bandwidth manager

`bwm` is the bandwidth manager of a nodal microwave backhaul chip. It switches the E1 timeslots of
three radio directions and a local drop/insert port through a slot crossbar, and queues and shapes
the Ethernet packets that share those radios: 40 flow queues over 512 descriptors, a token bucket per
flow, DWRR over eight classes per direction, and a port shaper per direction paced by the radio
framers' packet credits. It is one flat sky130hd block with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, clocked by clk_core at 81.92 MHz with clk_half and clk_quarter divided on the block, in a
functional and a scan shift mode.

![Placed bwm](runs/img/placed.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the design
review in `doc/design_review.rst`, and the notes for chip integration in `doc/integration.rst`.

## Status

The block is **not signed off**. The RTL, the testbench, the protocol models and the flow through
global placement and scan stitching are in. Repair after placement is too slow on this netlist to have
given a placed slack yet, and clock tree, routing, GDS and the whole sign-off run are not done. The
block is about 2.8 times the planned cell count (*Synthesis mapping for delay* in `runs/`). The table gives each target
against the latest measured figure, with the run that made it.

| target (specification) | measured | run, commit |
|---|---|---|
| one enqueue per core cycle | 1,000 per 1,000 cycles | bench test=workload, b7ed145 |
| one release per core cycle | 1,000 per 1,000 cycles | bench test=workload, b7ed145 |
| all 2,048 slots switched every frame | 2,048 | bench test=workload, b7ed145 |
| bench, coverage 90% of lines and branches | 11 of 11 runs pass; 98.9% lines, 96.2% branches | signoff `--only coverage`, b7ed145 |
| mutants 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 100% | CI script from a clean clone, c7025a3 |
| about 38,000 cells as placed | 106,636 at synthesis, 40 flows (**open**) | flow B synthesis, 0cd7eb0 settings |
| clk_core setup at ss within 5% at placement (-0.61 ns) | not measured after repair (**open**); -0.189 ns wire-load estimate | variant_real_B, 0cd7eb0 |
| clk_half, clk_quarter setup at ss within 5% at placement | not measured (**open**) | |
| hold at ff | not measured (**open**) | |
| outline 1.6:1 at 44% starting utilization | 3,359.84 x 2,099.84 um, 1.6000:1, 44.02% | check-floorplan on 3_2_stitch, ed6cf07 |
| 60 um channels, pin sides, macro orientation, scan chains | 81 of 81 checks pass | check-floorplan on 3_2_stitch, ed6cf07 |
| constraints, exceptions, taps before routing | pass (SIGNOFF PARTIAL) | `signoff run --early` on 3_2_stitch, ed6cf07 |
| insertion 3.5 / 4.0 ns, skew 0.6 ns, crossing skew 0.7 ns | not measured: no clock tree yet | |
| static IR drop 3% per rail | not measured: not routed yet | |
| both modes pass sign-off at both corners | not run | |

What is open is listed in `signoff/pending`, each row with its figure. Known weaknesses beside it:

- Two mutants survive the bench: `ingress_cycle` of `bwm_tdm_rx` without its reset, which shows only
  before the ingress fsync realigns the frame timer after a quarter reset, and one stamp bit of one
  flow's head, which needs 2^17 frame ticks (16 s). Each wants a sharper test.
- The stimulus files in `tests/cases/` (the queue model's counterexample and seven hazard cases) were
  replayed by the queue's unit bench, which is not in the repository; the top-level bench does not
  read them yet.
- A quarter reset that asserts while `frame_toggle` is high gives the core one extra frame tick
  (*Known limitations* in the specification).
- The unit tests that the RTL was developed against are not part of the repository; only the
  top-level bench and the protocol models are.
- Scan shift simulation through the chains and the four-state reset simulation are not written yet.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`), Verilator, Icarus Verilog, and rumur (Debian
package) for the protocol models.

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
| `make floorplan pins scan pdn place stitch repair detail` | the project's Tcl stages, each saving its database under `build/flow/results/` |
| `make check-floorplan` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `make check-floorplan-fault` | shows that check failing on a moved SRAM |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models of the queue protocol (outside CI, about 7 minutes) |
| `make ci` | what CI runs after the test command |

`build/` holds every result and is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/` | the top-level testbench, the reference model and the Murphi models |
| `tests/cases/` | stimulus written for the queue's hazards and model counterexamples |
| `constraints/` | one SDC per mode (`bwm_func.sdc`, `bwm_shift.sdc`) |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to detailed placement |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review and integration notes |
