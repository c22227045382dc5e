# bwm: synthesis through placement, checks and models

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# One thread count for every stage, in CI and in `make signoff`: a run repeats exactly only at a fixed count.
export NUM_CORES ?= 8
export TMPDIR := /tmp
export BWM_BUILD := $(CURDIR)/build/flow

RESULTS := $(BWM_BUILD)/results
LOGS := $(BWM_BUILD)/logs
OPENROAD := openroad -no_init -exit

# Synthesis in ORFS, which tracks its source files but not its settings, so each run starts clean
ORFS_WORK := $(BWM_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/bwm/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK)

# The SRAM's Liberty, copied at run time with the 0.04 ns slew limit of its address and mask pins, which no
# cell meets, raised to the view's default of 0.5 ns
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := $(BWM_BUILD)/lib/$(SRAM)_TT_1p8V_25C.lib

$(SRAM_LIB): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' $< > $@
	test "$$(grep -c 'max_transition : 0.5 ;' $@)" -eq 3

# The SRAM's LEF, copied at run time with a gate area on every input pin. The kit's LEF has no antenna
# values, so check_antennas would pass a long net into an SRAM pin that breaks the rule in the layout.
SRAM_LEF := $(BWM_BUILD)/lib/$(SRAM).lef

$(SRAM_LEF): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
	mkdir -p $(dir $@)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@
	test "$$(grep -c 'ANTENNAGATEAREA 0.06' $@)" -eq "$$(grep -c 'DIRECTION INPUT' $<)"

RTL := $(wildcard rtl/*.v)
COMMON := flow/setup.tcl flow/settings.tcl constraints/bwm_func.sdc $(SRAM_LIB) $(SRAM_LEF)

.PHONY: synth floorplan pins scan pdn place stitch repair detail cts cts_trim cts_repair cts_hold shift_hold grt route eco_setup eco_hold final gds
synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_1_floorplan.odb
pins: $(RESULTS)/2_2_pins.odb
scan: $(RESULTS)/2_3_scan.odb
pdn: $(RESULTS)/2_4_pdn.odb
place: $(RESULTS)/3_1_global.odb
stitch: $(RESULTS)/3_2_stitch.odb
repair: $(RESULTS)/3_3_repair.odb
detail: $(RESULTS)/3_4_placed.odb
cts: $(RESULTS)/4_0_trees.odb
cts_trim: $(RESULTS)/4_1_cts.odb
cts_repair: $(RESULTS)/4_2_cts_repair.odb
cts_hold: $(RESULTS)/4_3_cts_hold.odb
shift_hold: $(RESULTS)/4_4_shift_hold.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_2_route.odb
eco_setup: $(RESULTS)/5_3_eco_setup.odb
eco_hold: $(RESULTS)/5_4_eco_hold.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# Units whose paths keep slack at placement take the ABC script that maps for fewer cells (ABC_AREA = 0)
# from a second synthesis of the same RTL, run beside the first: the crossbar, TDM and AXI units on
# clk_half and clk_quarter, and the counters, whose register read has two core periods. The rest stay
# mapped for delay.
ORFS_AREA_WORK := $(BWM_BUILD)/orfs_area
ORFS_AREA := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_AREA_WORK) ABC_AREA=0
AREA_UNITS := bwm_xbar,bwm_tdm_rx,bwm_tdm_tx,*bwm_axi*,*bwm_counters*

$(RESULTS)/1_synth.v: $(RTL) flow/config.mk $(SRAM_LIB) scripts/merge_netlists.py
	mkdir -p $(RESULTS) $(LOGS) $(BWM_BUILD)/reports
	$(ORFS) clean_synth
	$(ORFS_AREA) clean_synth
	/usr/bin/time -f "synth_area: %e s, %M kB" $(ORFS_AREA) synth > $(LOGS)/synth_area.log 2>&1 & area=$$!; \
	  /usr/bin/time -f "synth: %e s, %M kB" $(ORFS) synth 2>&1 | tee $(LOGS)/synth.log; \
	  wait $$area || { tail -20 $(LOGS)/synth_area.log; exit 1; }
	tail -1 $(LOGS)/synth_area.log
	$(PYTHON_EXE) scripts/merge_netlists.py $(ORFS_RESULTS)/1_2_yosys.v \
	  $(ORFS_AREA_WORK)/results/sky130hd/bwm/base/1_2_yosys.v '$(AREA_UNITS)' $@
	cp $(ORFS_WORK)/reports/sky130hd/bwm/base/synth_stat.txt $(BWM_BUILD)/reports/synth_stat.txt
	cp $(ORFS_AREA_WORK)/reports/sky130hd/bwm/base/synth_stat.txt $(BWM_BUILD)/reports/synth_stat_area.txt

# Each stage reads the database before it and writes its own.
define stage
	mkdir -p $(LOGS) $(BWM_BUILD)/reports
	/usr/bin/time -f "$(1): %e s, %M kB" $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.v flow/floorplan.tcl $(COMMON)
	$(call stage,floorplan)

$(RESULTS)/2_2_pins.odb: $(RESULTS)/2_1_floorplan.odb flow/pins.tcl flow/pin_constraints.tcl $(COMMON)
	$(call stage,pins)

$(RESULTS)/2_3_scan.odb: $(RESULTS)/2_2_pins.odb flow/scan.tcl $(COMMON)
	$(call stage,scan)

$(RESULTS)/2_4_pdn.odb: $(RESULTS)/2_3_scan.odb flow/pdn.tcl $(COMMON)
	$(call stage,pdn)

$(RESULTS)/3_1_global.odb: $(RESULTS)/2_4_pdn.odb flow/place.tcl flow/pin_constraints.tcl $(COMMON)
	$(call stage,place)

$(RESULTS)/3_2_stitch.odb: $(RESULTS)/3_1_global.odb flow/stitch.tcl $(COMMON)
	$(call stage,stitch)

$(RESULTS)/3_3_repair.odb: $(RESULTS)/3_2_stitch.odb flow/repair.tcl $(COMMON)
	$(call stage,repair)

$(RESULTS)/3_4_placed.odb: $(RESULTS)/3_3_repair.odb flow/detail.tcl $(COMMON)
	$(call stage,detail)

# Stages after placement also read their own settings.
LATE := $(COMMON) flow/settings_clock_route.tcl

$(RESULTS)/4_0_trees.odb: $(RESULTS)/3_4_placed.odb flow/cts.tcl flow/clock_tree.tcl $(LATE)
	$(call stage,cts)

$(RESULTS)/4_1_cts.odb: $(RESULTS)/4_0_trees.odb flow/cts_trim.tcl flow/clock_arrivals.tcl flow/clock_tree.tcl flow/clock_balance.tcl $(LATE)
	$(call stage,cts_trim)

$(RESULTS)/4_2_cts_repair.odb: $(RESULTS)/4_1_cts.odb flow/cts_repair.tcl $(LATE)
	$(call stage,cts_repair)

$(RESULTS)/4_3_cts_hold.odb: $(RESULTS)/4_2_cts_repair.odb flow/cts_hold.tcl $(LATE)
	$(call stage,cts_hold)

$(RESULTS)/4_4_shift_hold.odb: $(RESULTS)/4_3_cts_hold.odb flow/shift_hold.tcl constraints/bwm_shift.sdc $(LATE)
	$(call stage,shift_hold)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_4_shift_hold.odb flow/grt.tcl flow/macro_detour.tcl flow/settings_route.tcl $(LATE)
	$(call stage,grt)

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb flow/route.tcl flow/macro_detour.tcl flow/settings_route.tcl $(LATE)
	$(call stage,route)

# ECO on the routed database, one corner a session: slew, capacitance and setup at the slow corner, then hold
# at the fast one, each on the extracted wires and routed again. final reads the slow session's database;
# the hold session has run only on the route stage's database so far, not after the slow one.
$(RESULTS)/5_3_eco_setup.odb: $(RESULTS)/5_2_route.odb flow/eco.tcl flow/macro_detour.tcl flow/settings_route.tcl $(LATE)
	mkdir -p $(LOGS) $(BWM_BUILD)/reports
	/usr/bin/time -f "eco_setup: %e s, %M kB" env ECO_CORNER=slow $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_setup.log

$(RESULTS)/5_4_eco_hold.odb: $(RESULTS)/5_3_eco_setup.odb flow/eco.tcl flow/macro_detour.tcl flow/settings_route.tcl $(LATE)
	mkdir -p $(LOGS) $(BWM_BUILD)/reports
	/usr/bin/time -f "eco_hold: %e s, %M kB" env ECO_CORNER=fast $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_hold.log

$(RESULTS)/6_final.odb: $(RESULTS)/5_3_eco_setup.odb flow/final.tcl $(LATE)
	$(call stage,final)

# GDS streamed by KLayout from the final DEF, with the cells' and the SRAM's layouts merged in. The
# technology file is written beside the DEF, since its LEF paths count from the DEF's folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KLAYOUT_TECH := $(RESULTS)/klayout.lyt

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $(KLAYOUT_TECH) --reference-dir $(RESULTS) \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
	/usr/bin/time -f "gds: %e s, %M kB" klayout -zz -rd design_name=bwm -rd in_def=$(RESULTS)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log

# Hand-off views of the final database in $(BWM_BUILD)/views, one OpenROAD session for each view: the
# GDS and SDC as sign-off reads them, the abstract LEF with both netlists, SPEF at ss and ff, and a timing
# model for each mode at each corner
VIEWS := $(BWM_BUILD)/views
VIEW_FILES := bwm.gds bwm.lef bwm.v bwm_lvs.v bwm_pins.txt bwm_func.sdc bwm_shift.sdc bwm_ss.spef bwm_ff.spef \
  bwm_func_ss.lib bwm_func_ff.lib bwm_shift_ss.lib bwm_shift_ff.lib
VIEW_SESSION = mkdir -p $(VIEWS) $(LOGS); /usr/bin/time -f "views $(1): %e s, %M kB" env $(2) $(OPENROAD) \
  flow/views.tcl 2>&1 | tee $(LOGS)/views_$(1).log
.PHONY: views
views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	cd $(VIEWS) && sha256sum $(VIEW_FILES) > bwm.sha256

$(VIEWS)/bwm.gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/bwm_%.sdc: constraints/bwm_%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/bwm.lef $(VIEWS)/bwm.v $(VIEWS)/bwm_lvs.v $(VIEWS)/bwm_pins.txt &: $(RESULTS)/6_final.odb flow/views.tcl \
    $(SRAM_LIB)
	$(call VIEW_SESSION,abstract,VIEW=abstract)

$(VIEWS)/bwm_%.spef: $(RESULTS)/6_final.odb flow/views.tcl $(SRAM_LIB)
	$(call VIEW_SESSION,spef_$*,VIEW=spef CORNER=$*)

$(VIEWS)/bwm_func_%.lib: $(VIEWS)/bwm_%.spef flow/views.tcl constraints/bwm_func.sdc
	$(call VIEW_SESSION,func_$*,VIEW=lib MODE=func CORNER=$*)

$(VIEWS)/bwm_shift_%.lib: $(VIEWS)/bwm_%.spef flow/views.tcl constraints/bwm_shift.sdc
	$(call VIEW_SESSION,shift_$*,VIEW=lib MODE=shift CORNER=$*)

# Feed points of the power grid for sign-off, committed: regenerate after a change of the outline or grid
.PHONY: power-sources
power-sources: $(RESULTS)/2_4_pdn.odb
	ODB=$< OUT=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl

# The router's violations by place, inside each SRAM's outline or outside every macro, by type and layer
ROUTE_DRC ?= $(BWM_BUILD)/reports/5_2_route_drc.rpt
.PHONY: route-violations
route-violations: $(RESULTS)/5_2_route.odb
	ODB=$< DRC=$(ROUTE_DRC) $(OPENROAD) -python scripts/route_violations.py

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

# Clock report of a database with built trees at ss and ff, one corner a session, each with the SPEF of
# its corner (CLOCK_SPEF gives one file for both, or "placement" for the placement estimate): insertion,
# skew and crossing skew per clock against the specification's targets, and the six inter-clock groups
CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF_ss := $(if $(CLOCK_SPEF),$(CLOCK_SPEF),$(VIEWS)/bwm_ss.spef)
CLOCK_SPEF_ff := $(if $(CLOCK_SPEF),$(CLOCK_SPEF),$(VIEWS)/bwm_ff.spef)
CLOCK_REPORT = ODB=$(CLOCK_DB) CORNER=$(1) SPEF=$(CLOCK_SPEF_$(1)) REPORT=$(BWM_BUILD)/reports/clocks_$(1).rpt \
  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_$(1).log
.PHONY: clock-report clock-report-fault
clock-report: $(CLOCK_DB) $(SRAM_LIB) $(filter-out placement,$(CLOCK_SPEF_ss) $(CLOCK_SPEF_ff))
	mkdir -p $(LOGS) $(BWM_BUILD)/reports
	status=0; $(call CLOCK_REPORT,ss) || status=1; $(call CLOCK_REPORT,ff) || status=1; exit $$status

# The report must fail on a database without clock trees, on a SPEF that is missing, on one that holds
# only the first 50,000 nets, and on a database in which one launch register of the clk_core to clk_half
# crossing, a counters' read word bit that starts no endpoint's worst path, takes its clock two tree
# levels up (scripts/clock_tap_fault.tcl), with the placement estimate for the moved pin.
CLOCK_FAULT_REGISTER := u_counters/cb_rdata[8]$$_DFF_PN0_
clock-report-fault: $(RESULTS)/3_4_placed.odb $(CLOCK_DB) $(SRAM_LIB) $(CLOCK_SPEF_ss)
	mkdir -p $(LOGS) $(BWM_BUILD)/faults
	if ODB=$(RESULTS)/3_4_placed.odb CORNER=ss SPEF=placement REPORT=$(BWM_BUILD)/faults/clocks_placed.rpt \
	    $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_fault_trees.log 2>&1; then \
	  echo "clock-report-fault: the report passed a database without trees"; exit 1; fi
	grep 'no clock tree' $(LOGS)/clock_report_fault_trees.log
	if ODB=$(CLOCK_DB) CORNER=ss SPEF=$(BWM_BUILD)/faults/missing.spef REPORT=$(BWM_BUILD)/faults/clocks_missing.rpt \
	    $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_fault_spef.log 2>&1; then \
	  echo "clock-report-fault: the report passed a missing SPEF"; exit 1; fi
	grep 'is not a file' $(LOGS)/clock_report_fault_spef.log
	awk '/^\*D_NET/ { nets++ } nets > 50000 { exit } { print }' $(CLOCK_SPEF_ss) > $(BWM_BUILD)/faults/part.spef
	if ODB=$(CLOCK_DB) CORNER=ss SPEF=$(BWM_BUILD)/faults/part.spef REPORT=$(BWM_BUILD)/faults/clocks_part.rpt \
	    $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_fault_part.log 2>&1; then \
	  echo "clock-report-fault: the report passed a SPEF without most nets"; exit 1; fi
	grep 'without parasitics' $(LOGS)/clock_report_fault_part.log
	ODB=$(CLOCK_DB) FAULTY=$(BWM_BUILD)/faults/clock_tap.odb REGISTER='$(CLOCK_FAULT_REGISTER)' LEVELS=2 \
	  $(OPENROAD) scripts/clock_tap_fault.tcl > $(LOGS)/clock_report_fault_tap.log 2>&1
	if ODB=$(BWM_BUILD)/faults/clock_tap.odb CORNER=ss SPEF=placement REPORT=$(BWM_BUILD)/faults/clocks_tap.rpt \
	    $(OPENROAD) scripts/clock_report.tcl >> $(LOGS)/clock_report_fault_tap.log 2>&1; then \
	  echo "clock-report-fault: the report passed an early launch register"; exit 1; fi
	grep '^clk_core to clk_half .* FAIL .*cb_rdata\[8\]' $(BWM_BUILD)/faults/clocks_tap.rpt

# Design rules over the SRAMs, where sign-off's drc reads the kit's macro as a black box and checks the
# block's metal against the macro's but not the block's cuts against the macro's: the kit's KLayout deck
# on a window round each SRAM cut out of the GDS, with pin and fill shapes counted as metal
# (scripts/macro_drc.py). The kit's SRAM alone gives no marker under the same rules.
MACRO_DRC_GDS ?= $(RESULTS)/6_final.gds
MACRO_DRC = $(PYTHON_EXE) scripts/macro_drc.py --macro $(SRAM) --count 8 --threads $(NUM_CORES)
.PHONY: macro-drc macro-drc-fault
macro-drc: $(MACRO_DRC_GDS)
	mkdir -p $(LOGS) $(BWM_BUILD)/reports
	$(MACRO_DRC) --gds $(MACRO_DRC_GDS) --out $(BWM_BUILD)/reports/macro_drc 2>&1 | tee $(LOGS)/macro_drc.log

# The check must fail on a copy of the GDS with two via1 cuts 0.10 um apart and two overlapping via3 cuts
# over each SRAM: every window must gain a via.2 and a via3.1 marker against the same check on the GDS
# itself.
FAULT_GDS := $(BWM_BUILD)/faults/macro_drc.gds
macro-drc-fault: $(MACRO_DRC_GDS)
	mkdir -p $(LOGS) $(BWM_BUILD)/faults
	$(MACRO_DRC) --gds $(MACRO_DRC_GDS) --out $(BWM_BUILD)/faults/macro_drc_base > $(LOGS)/macro_drc_fault.log 2>&1 || true
	$(MACRO_DRC) --gds $(MACRO_DRC_GDS) --out $(BWM_BUILD)/faults/macro_drc --fault $(FAULT_GDS) | tee -a $(LOGS)/macro_drc_fault.log
	if $(MACRO_DRC) --gds $(FAULT_GDS) --out $(BWM_BUILD)/faults/macro_drc >> $(LOGS)/macro_drc_fault.log 2>&1; then \
	  echo "macro-drc-fault: the check passed a GDS with cuts too close over the SRAMs"; exit 1; fi
	for window in 0 1 2 3 4 5 6 7; do for rule in via.2 via3.1; do \
	  base=$$(awk -v r="$$rule" -v w="window$$window" '/^window/ { in_w = ($$1 == w) } in_w && $$1 == r { print $$2 + 0 }' \
	    $(BWM_BUILD)/faults/macro_drc_base/macro_drc.rpt); \
	  fault=$$(awk -v r="$$rule" -v w="window$$window" '/^window/ { in_w = ($$1 == w) } in_w && $$1 == r { print $$2 + 0 }' \
	    $(BWM_BUILD)/faults/macro_drc/macro_drc.rpt); \
	  echo "macro-drc-fault: window$$window $$rule: $${base:-0} markers on the GDS, $${fault:-0} on the faulty copy"; \
	  test "$${fault:-0}" -gt "$${base:-0}" || exit 1; \
	done; done
	echo 'macro-drc-fault: MACRO DRC FAIL with via.2 and via3.1 over every SRAM, as required'

# Whole sign-off from a clean checkout: every stage to GDS, the sign-off command, and our own checks.
# Each step runs even when one before it fails, and the summary lists every result.
SUMMARY := $(BWM_BUILD)/signoff_summary.txt
.PHONY: signoff
signoff: $(RESULTS)/6_final.gds
	rm -f $(SUMMARY)
	for step in "signoff run signoff/bwm.toml -j $(NUM_CORES)" \
	    "$(MAKE) --no-print-directory clock-report" \
	    "$(MAKE) --no-print-directory macro-drc" \
	    "$(MAKE) --no-print-directory check-floorplan PLACED=$(RESULTS)/6_final.odb" \
	    "$(MAKE) --no-print-directory scan-sim ODB=$(RESULTS)/6_final.odb" \
	    "$(MAKE) --no-print-directory reset-sim" \
	    "$(MAKE) --no-print-directory views"; do \
	  if $$step > $(LOGS)/step.log 2>&1; then result=pass; else result=FAIL; fi; \
	  echo "$$result  $$step" >> $(SUMMARY); tail -3 $(LOGS)/step.log >> $(SUMMARY); \
	done
	cat $(SUMMARY)
	! grep -q '^FAIL' $(SUMMARY)

# Murphi models of the queue protocol, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# CI: the README's test command, then the flow through global placement and scan stitching, held to
# the floorplan and scan targets and to the early sign-off of its constraints and taps
CI_PLACED := $(RESULTS)/3_2_stitch.odb
.PHONY: ci ci-bench ci-flow ci-check ci-early
ci: ci-bench ci-flow ci-check ci-early

BENCH_JOBS ?= $(NUM_CORES)
ci-bench:
	signoff run signoff/bwm.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS)

ci-flow: $(CI_PLACED)

ci-check: ci-flow
	$(MAKE) --no-print-directory check-floorplan PLACED=$(CI_PLACED)

ci-early: ci-flow
	signoff run signoff/bwm.toml --early $(CI_PLACED) -j $(NUM_CORES)

.PHONY: clean
clean:
	rm -rf $(BWM_BUILD)/results $(BWM_BUILD)/logs $(BWM_BUILD)/reports $(ORFS_WORK) $(ORFS_AREA_WORK)

# Scan shift and four-state reset simulations
-include scripts/checks.mk
