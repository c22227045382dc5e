# Scan shift and four-state reset simulations, each with the fault that it must catch

DFT_BUILD := $(CURDIR)/build/dft
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_SOURCES := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
IVERILOG := iverilog -g2012 -DFUNCTIONAL

# Scan shift simulation
# The netlist and the chain map come from one database. Flops get a 1 ns clock-to-output delay
# (UNIT_DELAY), so a flop on a gated clock never sees its neighbour's new value in the same edge.
ODB ?= $(CURDIR)/build/flow/results/3_2_stitch.odb
SCAN_SOURCES := tests/scan/scan_tb.v tests/scan/sram_stub.v

# scan_simulate: folder, then FAULT_CHAIN=n or nothing. The database is read as it stands, never rebuilt.
define scan_simulate
	test -f $(ODB) || { echo "scan-sim: no database $(ODB)"; exit 1; }
	mkdir -p $(1)
	ODB=$(ODB) NETLIST=$(1)/netlist.v CHAINS=$(1)/chains.txt $(2) \
	  openroad -no_init -exit scripts/scan_sim_netlist.tcl 2>&1 | tee $(1)/netlist.log
	$(IVERILOG) '-DUNIT_DELAY=#1' -s scan_tb -o $(1)/scan_sim.vvp \
	  $(SCAN_SOURCES) $(1)/netlist.v $(CELL_SOURCES) 2>&1 | tee $(1)/compile.log
	/usr/bin/time -f "scan-sim: %e s, %M kB" vvp -n $(1)/scan_sim.vvp +chains=$(1)/chains.txt > $(1)/scan_sim.log 2>&1 || true
	cat $(1)/scan_sim.log
endef

.PHONY: scan-sim scan-sim-fault
scan-sim:
	$(call scan_simulate,$(DFT_BUILD)/scan,)
	if grep -qx 'SCAN PASS' $(DFT_BUILD)/scan/scan_sim.log; then echo 'SCAN PASS'; else echo 'SCAN FAIL'; exit 1; fi

# Chain 3 with its middle flop fed from two places up the chain must fail: one flop short.
scan-sim-fault:
	$(call scan_simulate,$(DFT_BUILD)/scan_fault,FAULT_CHAIN=3)
	grep -q '^scan_sim: fault in chain 3' $(DFT_BUILD)/scan_fault/netlist.log
	if grep -qx 'SCAN PASS' $(DFT_BUILD)/scan_fault/scan_sim.log || ! grep -qx 'SCAN FAIL' $(DFT_BUILD)/scan_fault/scan_sim.log; then \
	  echo 'scan-sim-fault: the simulation did not fail on a broken chain'; exit 1; fi
	grep '^chain 3: .*fail' $(DFT_BUILD)/scan_fault/scan_sim.log
	echo 'scan-sim-fault: SCAN FAIL on the broken chain, as required'

# Four-state reset simulation of the RTL
# The SRAM is the kit's model, copied with its read messages off and its memory declared ahead of use,
# which Icarus needs. Its words are X until written.
RTL ?= $(wildcard rtl/*.v)
RESET_SOURCES := tests/reset/reset_tb.v $(DFT_BUILD)/reset_sram.v $(CELL_SOURCES)

$(DFT_BUILD)/reset_sram.v: $(SRAM_MODEL)
	mkdir -p $(dir $@)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
	  -e '/^reg \[DATA_WIDTH-1:0\] *mem/d' \
	  -e '/^  reg  csb0_reg;/i\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' $< > $@
	grep -q 'reg \[DATA_WIDTH-1:0\] mem \[0:RAM_DEPTH-1\];' $@

# reset_simulate: folder, then the design's Verilog
define reset_simulate
	mkdir -p $(1)
	$(IVERILOG) -DUNIT_DELAY= -s reset_tb -o $(1)/reset_sim.vvp $(RESET_SOURCES) $(2) 2>&1 | tee $(1)/compile.log
	/usr/bin/time -f "reset-sim: %e s, %M kB" vvp -n $(1)/reset_sim.vvp > $(1)/reset_sim.log 2>&1 || true
	cat $(1)/reset_sim.log
endef

.PHONY: reset-sim reset-sim-fault reset-sim-netlist
reset-sim: $(DFT_BUILD)/reset_sram.v
	$(call reset_simulate,$(DFT_BUILD)/reset,$(RTL))
	if grep -qx 'RESET PASS' $(DFT_BUILD)/reset/reset_sim.log; then echo 'RESET PASS'; else echo 'RESET FAIL'; exit 1; fi

# The same bench on a copy of the RTL whose AXI write response has lost its reset must fail.
RESET_FAULT := $(DFT_BUILD)/reset_fault
reset-sim-fault: $(DFT_BUILD)/reset_sram.v
	rm -rf $(RESET_FAULT)
	mkdir -p $(RESET_FAULT)
	cp -r rtl $(RESET_FAULT)/rtl
	sed -i '/if (!half_rst_n) begin/,/end else begin/{/^ *bvalid <= 1.b0;$$/d}' $(RESET_FAULT)/rtl/bwm_axi.v
	test "$$(diff rtl/bwm_axi.v $(RESET_FAULT)/rtl/bwm_axi.v | grep -c '^<')" -eq 1
	$(call reset_simulate,$(RESET_FAULT),$(addprefix $(RESET_FAULT)/,$(RTL)))
	if grep -qx 'RESET PASS' $(RESET_FAULT)/reset_sim.log || ! grep -qx 'RESET FAIL' $(RESET_FAULT)/reset_sim.log; then \
	  echo 'reset-sim-fault: the simulation did not fail without the bvalid reset'; exit 1; fi
	grep -m 1 's_axi_bvalid' $(RESET_FAULT)/reset_sim.log
	echo 'reset-sim-fault: RESET FAIL without the bvalid reset, as required'

# The same bench on the synthesized netlist, read as it stands
SYNTH_NETLIST ?= $(CURDIR)/build/flow/results/1_synth.v
reset-sim-netlist: $(DFT_BUILD)/reset_sram.v
	test -f $(SYNTH_NETLIST) || { echo "reset-sim-netlist: no netlist $(SYNTH_NETLIST)"; exit 1; }
	$(call reset_simulate,$(DFT_BUILD)/reset_netlist,-DGATE_LEVEL $(SYNTH_NETLIST))
	if grep -qx 'RESET PASS' $(DFT_BUILD)/reset_netlist/reset_sim.log; then echo 'RESET PASS'; else echo 'RESET FAIL'; exit 1; fi
