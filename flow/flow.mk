# Doline-JD physical flow

FLOW_VARIANT ?= base
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/doline_jd.toml
SYNTH_HOME ?= build/synth
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_SETTINGS ?= flow/settings.tcl

include flow/macros.mk

SYNTH_NETLIST = $(SYNTH_HOME)/results/ihp-sg13g2/doline_jd/$(FLOW_VARIANT)/1_2_yosys.v
RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
FLOW_SDC = flow/constraints/doline_jd_func.sdc flow/constraints/doline_jd_shift.sdc flow/constraints/doline_jd_crossings.sdc
FLOW_COMMON = $(FLOW_SETTINGS) flow/macros.mk flow/scripts/libraries.tcl
TIMING_COMMON = $(FLOW_COMMON) flow/scripts/timing_setup.tcl $(FLOW_SDC)

FLOW_ENV = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(CURDIR)/$(FLOW_BUILD) FLOW_SETTINGS=$(CURDIR)/$(FLOW_SETTINGS) \
           SYNTH_NETLIST=$(CURDIR)/$(FLOW_BUILD)/1_synth.v SRAM_NAMES="$(SRAM_NAMES)"
OPENROAD_RUN = $(FLOW_ENV) openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit
ORFS_RUN = TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           DESIGN_JSON=$(CURDIR)/$(DESIGN_JSON) WORK_HOME=$(CURDIR)/$(SYNTH_HOME) \
           FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS)

.PHONY: synth floorplan scan pdn global-place scan-chains resize detail-place place ci-flow check-floorplan check-constraints test-flow-checks flow-image

# Synthesis through OpenROAD-flow-scripts
synth: $(FLOW_BUILD)/1_synth.v

$(SYNTH_NETLIST): $(RTL_FILES) $(DESIGN_JSON) flow/config.mk flow/macros.mk
	$(ORFS_RUN) clean_synth
	$(ORFS_RUN) $(CURDIR)/$(SYNTH_NETLIST)

$(FLOW_BUILD)/1_synth.v: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_BUILD)/logs
	cp $< $@
	$(FLOW_ENV) sta -threads 1 -no_init -exit flow/scripts/cell_count.tcl

# Floorplan, scan flops and power grid
floorplan: $(FLOW_BUILD)/2_floorplan.odb

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/scripts/floorplan.tcl $(FLOW_COMMON)
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/2_floorplan.log flow/scripts/floorplan.tcl

scan: $(FLOW_BUILD)/3_scan.odb

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_floorplan.odb flow/scripts/scan.tcl $(FLOW_COMMON)
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/3_scan.log flow/scripts/scan.tcl

pdn: $(FLOW_BUILD)/4_pdn.odb

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/3_scan.odb flow/scripts/pdn.tcl $(FLOW_COMMON)
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/4_pdn.log flow/scripts/pdn.tcl

# Placement
global-place: $(FLOW_BUILD)/5_1_global_place.odb
scan-chains: $(FLOW_BUILD)/5_2_scan_chains.odb
resize: $(FLOW_BUILD)/5_3_resize.odb
detail-place: $(FLOW_BUILD)/5_4_detail_place.odb
place: $(FLOW_BUILD)/5_4_detail_place.odb $(FLOW_BUILD)/reports/5_1_global_place.rpt $(FLOW_BUILD)/reports/5_4_detail_place.rpt

$(FLOW_BUILD)/5_1_global_place.odb: $(FLOW_BUILD)/4_pdn.odb flow/scripts/global_place.tcl $(TIMING_COMMON)
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/5_1_global_place.log flow/scripts/global_place.tcl

$(FLOW_BUILD)/5_2_scan_chains.odb: $(FLOW_BUILD)/5_1_global_place.odb flow/scripts/scan_chains.tcl $(FLOW_COMMON)
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/5_2_scan_chains.log flow/scripts/scan_chains.tcl

$(FLOW_BUILD)/5_3_resize.odb: $(FLOW_BUILD)/5_2_scan_chains.odb flow/scripts/resize.tcl $(TIMING_COMMON)
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/5_3_resize.log flow/scripts/resize.tcl

$(FLOW_BUILD)/5_4_detail_place.odb: $(FLOW_BUILD)/5_3_resize.odb flow/scripts/detail_place.tcl $(TIMING_COMMON)
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/5_4_detail_place.log flow/scripts/detail_place.tcl

$(FLOW_BUILD)/reports/%.rpt: $(FLOW_BUILD)/%.odb flow/scripts/report.tcl $(TIMING_COMMON)
	mkdir -p $(FLOW_BUILD)/reports
	REPORT_STAGE=$* $(OPENROAD_RUN) -log $@ flow/scripts/report.tcl > /dev/null
	@grep "^report:" $@

# Checks on the placed design
check-constraints: $(FLOW_BUILD)/5_4_detail_place.odb
	CHECK_MODE=func CHECK_SDC=flow/constraints/doline_jd_func.sdc $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/check_constraints_func.log flow/scripts/check_constraints.tcl
	CHECK_MODE=shift CHECK_SDC=flow/constraints/doline_jd_shift.sdc $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/check_constraints_shift.log flow/scripts/check_constraints.tcl

check-floorplan: $(FLOW_BUILD)/5_4_detail_place.odb
	CHECK_DB=$(FLOW_BUILD)/5_4_detail_place.odb CHECK_SETTINGS=$(FLOW_SETTINGS) \
	  openroad -threads 1 -no_init -no_splash -exit -log $(FLOW_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Show both checks failing on broken inputs
test-flow-checks: $(FLOW_BUILD)/5_4_detail_place.odb
	! CHECK_DB=$(FLOW_BUILD)/5_4_detail_place.odb CHECK_SETTINGS=tests/cases/flow/wrong_targets.tcl \
	  openroad -threads 1 -no_init -no_splash -exit -log $(FLOW_BUILD)/logs/case_wrong_targets.log scripts/check_floorplan.tcl > /dev/null
	grep "FAIL maximum routing layer TopMetal1" $(FLOW_BUILD)/logs/case_wrong_targets.log
	grep "FAIL core_clk has 5 chains" $(FLOW_BUILD)/logs/case_wrong_targets.log
	! CHECK_MODE=func CHECK_SDC="flow/constraints/doline_jd_func.sdc tests/cases/flow/unmatched_port.sdc" \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/case_unmatched_port.log flow/scripts/check_constraints.tcl > /dev/null
	grep "matches nothing" $(FLOW_BUILD)/logs/case_unmatched_port.log
	@echo "test-flow-checks: both checks fail on their broken cases"

# Layout picture
flow-image: $(FLOW_BUILD)/layout.png

$(FLOW_BUILD)/layout.png: $(FLOW_BUILD)/5_4_detail_place.odb flow/scripts/layout_image.py flow/scripts/write_def.tcl
	IMAGE_DB=$(FLOW_BUILD)/5_4_detail_place.odb IMAGE_DEF=$(FLOW_BUILD)/5_4_detail_place.def \
	  openroad -threads 1 -no_init -no_splash -exit flow/scripts/write_def.tcl
	SRAM_NAMES="$(SRAM_NAMES)" klayout -zz -r flow/scripts/layout_image.py \
	  -rd def_file=$(FLOW_BUILD)/5_4_detail_place.def -rd image_file=$@

# Continuous integration through placement
ci-flow: place check-constraints check-floorplan test-flow-checks
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/5_4_detail_place.odb --out build/signoff-early -j $(FLOW_THREADS)
