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

The block is **not signed off**. The RTL, the testbench and the flow through detailed placement are
in; clock tree, routing, GDS and the full sign-off run are not done yet. The table gives each target
against the latest measured figure, with the run that made it.

TARGETS_TABLE

What is open is listed in `signoff/pending` and `tb/pending`, each row with its figure.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`), Verilator, Icarus Verilog, and rumur (Debian
package) for the protocol models.

## Test command

```
signoff run signoff/bwm.toml --only lock,design,bench,mutants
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
