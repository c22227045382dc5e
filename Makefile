# bwm: synthesis through placement, checks and models

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export NUM_CORES ?= 4
export TMPDIR := /tmp
export BWM_BUILD := $(CURDIR)/build/flow

RESULTS := $(BWM_BUILD)/results
LOGS := $(BWM_BUILD)/logs
OPENROAD := openroad -no_init -exit

# Synthesis in ORFS, which tracks its source files but not its settings, so each run starts clean
ORFS_WORK := $(BWM_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/bwm/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK)

# The SRAM's Liberty, copied at run time without the 0.04 ns slew limit of its address and mask pins
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := $(BWM_BUILD)/lib/$(SRAM)_TT_1p8V_25C.lib

$(SRAM_LIB): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

RTL := $(wildcard rtl/*.v)
COMMON := flow/setup.tcl flow/settings.tcl constraints/bwm_func.sdc $(SRAM_LIB)

.PHONY: synth floorplan pins scan pdn place stitch repair detail
synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_1_floorplan.odb
pins: $(RESULTS)/2_2_pins.odb
scan: $(RESULTS)/2_3_scan.odb
pdn: $(RESULTS)/2_4_pdn.odb
place: $(RESULTS)/3_1_global.odb
stitch: $(RESULTS)/3_2_stitch.odb
repair: $(RESULTS)/3_3_repair.odb
detail: $(RESULTS)/3_4_placed.odb

$(RESULTS)/1_synth.v: $(RTL) flow/config.mk $(SRAM_LIB)
	mkdir -p $(RESULTS) $(LOGS) $(BWM_BUILD)/reports
	$(ORFS) clean_synth
	/usr/bin/time -f "synth: %e s, %M kB" $(ORFS) synth 2>&1 | tee $(LOGS)/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/sky130hd/bwm/base/synth_stat.txt $(BWM_BUILD)/reports/synth_stat.txt

# Each stage reads the database before it and writes its own.
define stage
	mkdir -p $(LOGS) $(BWM_BUILD)/reports
	/usr/bin/time -f "$(1): %e s, %M kB" $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.v flow/floorplan.tcl $(COMMON)
	$(call stage,floorplan)

$(RESULTS)/2_2_pins.odb: $(RESULTS)/2_1_floorplan.odb flow/pins.tcl $(COMMON)
	$(call stage,pins)

$(RESULTS)/2_3_scan.odb: $(RESULTS)/2_2_pins.odb flow/scan.tcl $(COMMON)
	$(call stage,scan)

$(RESULTS)/2_4_pdn.odb: $(RESULTS)/2_3_scan.odb flow/pdn.tcl $(COMMON)
	$(call stage,pdn)

$(RESULTS)/3_1_global.odb: $(RESULTS)/2_4_pdn.odb flow/place.tcl $(COMMON)
	$(call stage,place)

$(RESULTS)/3_2_stitch.odb: $(RESULTS)/3_1_global.odb flow/stitch.tcl $(COMMON)
	$(call stage,stitch)

$(RESULTS)/3_3_repair.odb: $(RESULTS)/3_2_stitch.odb flow/repair.tcl $(COMMON)
	$(call stage,repair)

$(RESULTS)/3_4_placed.odb: $(RESULTS)/3_3_repair.odb flow/detail.tcl $(COMMON)
	$(call stage,detail)

# Floorplan and scan targets on a placed database (PLACED), against the floorplan it started from
PLACED ?= $(RESULTS)/3_4_placed.odb
.PHONY: check-floorplan
check-floorplan: $(PLACED)
	PLACED=$(PLACED) FLOORPLAN=$(RESULTS)/2_1_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a placed design with one SRAM moved into its neighbour's channel.
.PHONY: check-floorplan-fault
check-floorplan-fault: $(PLACED)
	mkdir -p $(BWM_BUILD)/faults
	PLACED=$(PLACED) FAULTY=$(BWM_BUILD)/faults/moved_macro.odb $(OPENROAD) scripts/move_macro.tcl
	if PLACED=$(BWM_BUILD)/faults/moved_macro.odb FLOORPLAN=$(RESULTS)/2_1_floorplan.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_fault.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a moved macro"; exit 1; fi
	grep '^FAIL' $(LOGS)/check_floorplan_fault.log

# Constraints and taps of the placed design, judged by sign-off before routing
.PHONY: early
early: $(PLACED)
	signoff run signoff/bwm.toml --early $(PLACED) -j $(NUM_CORES)

# Murphi models of the queue protocol, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# CI: the README's test command, then the flow through global placement and scan stitching, held to
# the floorplan and scan targets and to the early sign-off of its constraints and taps
CI_PLACED := $(RESULTS)/3_2_stitch.odb
.PHONY: ci ci-bench ci-flow ci-check ci-early
ci: ci-bench ci-flow ci-check ci-early

ci-bench:
	signoff run signoff/bwm.toml --only lock,design,bench,mutants -j $(NUM_CORES)

ci-flow: $(CI_PLACED)

ci-check: ci-flow
	$(MAKE) --no-print-directory check-floorplan PLACED=$(CI_PLACED)

ci-early: ci-flow
	signoff run signoff/bwm.toml --early $(CI_PLACED) -j $(NUM_CORES)

.PHONY: clean
clean:
	rm -rf $(BWM_BUILD)/results $(BWM_BUILD)/logs $(BWM_BUILD)/reports $(ORFS_WORK)
