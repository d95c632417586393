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
FLOW_SDC = flow/constraints/doline_jd_func.sdc flow/constraints/doline_jd_shift.sdc flow/constraints/doline_jd_crossings.sdc /opt/signoff/sdc.tcl
FLOW_COMMON = $(FLOW_SETTINGS) flow/macros.mk flow/scripts/libraries.tcl
TIMING_COMMON = $(FLOW_COMMON) flow/scripts/timing_setup.tcl $(FLOW_SDC)

# Kit views for the stream
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
KIT_LYT = $(KIT_KLAYOUT)/sg13g2.lyt
KIT_MAP = $(KIT_KLAYOUT)/sg13g2.map
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
FLOW_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
# The SRAMs' bit-cell kit cells are empty in their GDS, as the kit ships them
SRAM_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
GDS_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

FLOW_ENV = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(CURDIR)/$(FLOW_BUILD) FLOW_SETTINGS=$(CURDIR)/$(FLOW_SETTINGS) \
           SYNTH_NETLIST=$(CURDIR)/$(FLOW_BUILD)/1_synth.v SRAM_NAMES="$(SRAM_NAMES)" FLOW_THREADS=$(FLOW_THREADS)
OPENROAD_RUN = $(FLOW_ENV) openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit
ORFS_RUN = TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           DESIGN_JSON=$(CURDIR)/$(DESIGN_JSON) WORK_HOME=$(CURDIR)/$(SYNTH_HOME) \
           FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS)

.PHONY: synth floorplan scan pdn global-place scan-chains resize detail-place place ci-flow check-floorplan check-constraints test-flow-checks flow-image
.PHONY: cts global-route detail-route eco gds views FORCE

# Stage stamps
# Each stage is judged by the content of its inputs, not by their dates. Its
# stamp lists the sha256 of every input file and of the previous stage's
# stamp, and is rewritten only when that list changes. A stage's database
# depends on its own stamp alone, and on the previous database only for order.
FLOW_STAMPS = $(FLOW_BUILD)/stamps

define content_stamp
$(FLOW_STAMPS)/$(1).sha256: $(if $(2),$(FLOW_STAMPS)/$(2).sha256) FORCE
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(3) $(if $(2),$(FLOW_STAMPS)/$(2).sha256) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

FORCE:

# The final revision enters at the power grid from the base's frozen database,
# and eco/eco.mk gives its first stages when FLOW_ENTRY is frozen.
FLOW_ENTRY ?= netlist
ifeq ($(FLOW_ENTRY),netlist)
$(eval $(call content_stamp,1_synth,,$(RTL_FILES) $(DESIGN_JSON) flow/config.mk flow/macros.mk flow/constraints/doline_jd_func.sdc flow/scripts/cell_count.tcl))
$(eval $(call content_stamp,2_floorplan,1_synth,flow/scripts/floorplan.tcl flow/scripts/netlist_setup.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,3_scan,2_floorplan,flow/scripts/scan.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,4_pdn,3_scan,flow/scripts/pdn.tcl $(FLOW_COMMON)))
endif
$(eval $(call content_stamp,5_1_global_place,4_pdn,flow/scripts/global_place.tcl flow/scripts/lane_guides.tcl $(TIMING_COMMON)))
$(eval $(call content_stamp,5_2_scan_chains,5_1_global_place,flow/scripts/scan_chains.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,5_3_resize,5_2_scan_chains,flow/scripts/resize.tcl flow/scripts/rebuffers.tcl $(TIMING_COMMON)))
$(eval $(call content_stamp,5_4_detail_place,5_3_resize,flow/scripts/detail_place.tcl $(TIMING_COMMON)))
$(eval $(call content_stamp,6_cts,5_4_detail_place,flow/scripts/cts.tcl flow/scripts/rebuffers.tcl flow/scripts/stage_report.tcl $(TIMING_COMMON)))
$(eval $(call content_stamp,7_1_global_route,6_cts,flow/scripts/global_route.tcl flow/scripts/rebuffers.tcl flow/scripts/stage_report.tcl $(TIMING_COMMON)))
$(eval $(call content_stamp,7_2_route,7_1_global_route,flow/scripts/detail_route.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,8_1_eco,7_2_route,flow/scripts/eco.tcl flow/scripts/eco_common.tcl flow/scripts/rebuffers.tcl flow/scripts/extract.tcl flow/scripts/stage_report.tcl $(TIMING_COMMON)))
$(eval $(call content_stamp,8_2_eco_route,8_1_eco,flow/scripts/eco_route.tcl flow/scripts/eco_common.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,8_3_eco_size,8_2_eco_route,flow/scripts/eco_size.tcl flow/scripts/eco_common.tcl flow/scripts/extract.tcl flow/scripts/stage_report.tcl $(TIMING_COMMON)))
$(eval $(call content_stamp,8_4_eco_route,8_3_eco_size,flow/scripts/eco_route.tcl flow/scripts/eco_common.tcl flow/scripts/extract.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,final,8_4_eco_route,flow/scripts/eco_timing.tcl flow/scripts/eco_common.tcl flow/scripts/extract.tcl flow/scripts/final_report.tcl flow/scripts/stage_report.tcl $(TIMING_COMMON)))
$(eval $(call content_stamp,gds,final,$(KIT_LYT) $(KIT_MAP) $(GDS_FILES)))
$(eval $(call content_stamp,views,final,flow/scripts/views.tcl $(TIMING_COMMON)))
$(foreach stage,5_1_global_place 5_4_detail_place,$(eval $(call content_stamp,$(stage)_report,$(stage),flow/scripts/report.tcl $(TIMING_COMMON))))

ifeq ($(FLOW_ENTRY),netlist)

# Synthesis through OpenROAD-flow-scripts
synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/1_synth.sha256
	$(ORFS_RUN) clean_synth
	$(ORFS_RUN) $(CURDIR)/$(SYNTH_NETLIST)
	mkdir -p $(FLOW_BUILD)/logs
	cp $(SYNTH_NETLIST) $@
	$(FLOW_ENV) sta -threads 1 -no_init -exit flow/scripts/cell_count.tcl

# Per-unit table of a synthesis with the hierarchy kept, from the flow's own settings
MODULE_HOME ?= build/synth-hier
MODULE_STAT = $(MODULE_HOME)/reports/ihp-sg13g2/doline_jd/$(FLOW_VARIANT)/synth_stat.txt

.PHONY: module-table

module-table:
	rm -rf $(MODULE_HOME)
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(CURDIR)/$(DESIGN_JSON) \
	  WORK_HOME=$(CURDIR)/$(MODULE_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  $(CURDIR)/$(MODULE_HOME)/results/ihp-sg13g2/doline_jd/$(FLOW_VARIANT)/1_2_yosys.v > $(MODULE_HOME).log 2>&1 || { tail -20 $(MODULE_HOME).log; exit 1; }
	python3 flow/scripts/module_table.py $(MODULE_STAT) > $(MODULE_HOME)/module_table.rst
	cat $(MODULE_HOME)/module_table.rst

# Floorplan, scan flops and power grid
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/2_floorplan.sha256 | $(FLOW_BUILD)/1_synth.v
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/2_floorplan.log flow/scripts/floorplan.tcl

$(FLOW_BUILD)/3_scan.odb: $(FLOW_STAMPS)/3_scan.sha256 | $(FLOW_BUILD)/2_floorplan.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/3_scan.log flow/scripts/scan.tcl

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_STAMPS)/4_pdn.sha256 | $(FLOW_BUILD)/3_scan.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/4_pdn.log flow/scripts/pdn.tcl

endif

floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb

# Placement
global-place: $(FLOW_BUILD)/5_1_global_place.odb
scan-chains: $(FLOW_BUILD)/5_2_scan_chains.odb
resize: $(FLOW_BUILD)/5_3_resize.odb
detail-place: $(FLOW_BUILD)/5_4_detail_place.odb
place: $(FLOW_BUILD)/5_4_detail_place.odb $(FLOW_BUILD)/reports/5_1_global_place.rpt $(FLOW_BUILD)/reports/5_4_detail_place.rpt

$(FLOW_BUILD)/5_1_global_place.odb: $(FLOW_STAMPS)/5_1_global_place.sha256 | $(FLOW_BUILD)/4_pdn.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/5_1_global_place.log flow/scripts/global_place.tcl

$(FLOW_BUILD)/5_2_scan_chains.odb: $(FLOW_STAMPS)/5_2_scan_chains.sha256 | $(FLOW_BUILD)/5_1_global_place.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/5_2_scan_chains.log flow/scripts/scan_chains.tcl

$(FLOW_BUILD)/5_3_resize.odb: $(FLOW_STAMPS)/5_3_resize.sha256 | $(FLOW_BUILD)/5_2_scan_chains.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/5_3_resize.log flow/scripts/resize.tcl

$(FLOW_BUILD)/5_4_detail_place.odb: $(FLOW_STAMPS)/5_4_detail_place.sha256 | $(FLOW_BUILD)/5_3_resize.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/5_4_detail_place.log flow/scripts/detail_place.tcl

$(FLOW_BUILD)/reports/%.rpt: $(FLOW_STAMPS)/%_report.sha256 | $(FLOW_BUILD)/%.odb
	mkdir -p $(FLOW_BUILD)/reports
	REPORT_STAGE=$* $(OPENROAD_RUN) -log $@ flow/scripts/report.tcl > /dev/null
	@grep "^report:" $@

# Clock trees
cts: $(FLOW_BUILD)/6_cts.odb

$(FLOW_BUILD)/6_cts.odb: $(FLOW_STAMPS)/6_cts.sha256 | $(FLOW_BUILD)/5_4_detail_place.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/6_cts.log flow/scripts/cts.tcl

# Global route with antenna repair
global-route: $(FLOW_BUILD)/7_1_global_route.odb

$(FLOW_BUILD)/7_1_global_route.odb: $(FLOW_STAMPS)/7_1_global_route.sha256 | $(FLOW_BUILD)/6_cts.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/7_1_global_route.log flow/scripts/global_route.tcl

# Fill and detailed route
detail-route: $(FLOW_BUILD)/7_2_route.odb

$(FLOW_BUILD)/7_2_route.odb: $(FLOW_STAMPS)/7_2_route.sha256 | $(FLOW_BUILD)/7_1_global_route.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/7_2_route.log flow/scripts/detail_route.tcl

# Repair on extracted parasitics and incremental route
define extract
EXTRACT_CORNER=$(2) EXTRACT_DB=$(FLOW_BUILD)/$(1).odb EXTRACT_SPEF=$(FLOW_BUILD)/$(1)_$(2).spef \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/extract_$(1)_$(2).log flow/scripts/extract.tcl
endef

eco: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/8_1_eco.odb: $(FLOW_STAMPS)/8_1_eco.sha256 | $(FLOW_BUILD)/7_2_route.odb
	$(call extract,7_2_route,slow)
	$(call extract,7_2_route,fast)
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/8_1_eco.log flow/scripts/eco.tcl

# Route again, with antenna repair on the routed nets
$(FLOW_BUILD)/8_2_eco_route.odb: $(FLOW_STAMPS)/8_2_eco_route.sha256 | $(FLOW_BUILD)/8_1_eco.odb
	ECO_ROUTE_FROM=8_1_eco ECO_ROUTE_TO=8_2_eco_route $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/8_2_eco_route.log flow/scripts/eco_route.tcl

# Size on extracted parasitics, then route once more
$(FLOW_BUILD)/8_3_eco_size.odb: $(FLOW_STAMPS)/8_3_eco_size.sha256 | $(FLOW_BUILD)/8_2_eco_route.odb
	$(call extract,8_2_eco_route,slow) & slow=$$!; $(call extract,8_2_eco_route,fast) && wait $$slow
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/8_3_eco_size.log flow/scripts/eco_size.tcl

$(FLOW_BUILD)/8_4_eco_route.odb: $(FLOW_STAMPS)/8_4_eco_route.sha256 | $(FLOW_BUILD)/8_3_eco_size.odb
	ECO_ROUTE_FROM=8_3_eco_size ECO_ROUTE_TO=8_4_eco_route $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/8_4_eco_route.log flow/scripts/eco_route.tcl
	$(call extract,8_4_eco_route,slow) & slow=$$!; $(call extract,8_4_eco_route,fast) && wait $$slow

# Timing ECO in place on the routed design, routing only what it touched
# A try that stops on a pin without an access point names that pin's net and
# exits with 3; the next try tears that net too. Four tries at most.
$(FLOW_BUILD)/final.odb: $(FLOW_STAMPS)/final.sha256 | $(FLOW_BUILD)/8_4_eco_route.odb
	rm -f $(FLOW_BUILD)/final_eco_nets.txt
	for try in 1 2 3 4; do \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/9_eco_timing_$$try.log flow/scripts/eco_timing.tcl; rc=$$?; \
	  [ $$rc -eq 3 ] || break; \
	done; [ $$rc -eq 0 ]
	$(call extract,final,slow) & slow=$$!; $(call extract,final,fast) && wait $$slow
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/reports/final.rpt flow/scripts/final_report.tcl > /dev/null
	@grep "^report: final .*WNS" $(FLOW_BUILD)/reports/final.rpt

# GDS from the final DEF
# KLayout finds the LEFs named in the layer technology relative to the DEF, so
# the technology copy is written beside the DEF and the stream runs there.
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.gds: $(FLOW_STAMPS)/gds.sha256 | $(FLOW_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_LYT) --output $(FLOW_BUILD)/final.lyt \
	  --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD) --map-files $(KIT_MAP)
	cd $(FLOW_BUILD) && GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=doline_jd -rd in_def=final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=final.partial.gds \
	  -rd tech_file=final.lyt -rd layer_map=$(KIT_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/9_gds.log 2>&1 || { tail -20 logs/9_gds.log; exit 1; }
	@! grep -iE "error|unknown|not found|warning.*(via|lef)" $(FLOW_BUILD)/logs/9_gds.log | grep -v "Matches GDS_ALLOW_EMPTY" || { echo "gds: the stream lost vias or cells"; exit 1; }
	mv $(FLOW_BUILD)/final.partial.gds $@
	@echo "gds: $@ written"

# Hand-off views
views: $(FLOW_BUILD)/views/doline_jd.lef

$(FLOW_BUILD)/views/doline_jd.lef: $(FLOW_STAMPS)/views.sha256 | $(FLOW_BUILD)/final.odb
	mkdir -p $(FLOW_BUILD)/views
	cp flow/constraints/doline_jd_func.sdc flow/constraints/doline_jd_shift.sdc flow/constraints/doline_jd_crossings.sdc $(FLOW_BUILD)/views/
	VIEW_CORNER=slow $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/10_views_slow.log flow/scripts/views.tcl
	VIEW_CORNER=fast $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/10_views_fast.log flow/scripts/views.tcl

# Checks on the placed design
check-constraints: $(FLOW_BUILD)/5_4_detail_place.odb
	CHECK_MODE=func CHECK_SDC=flow/constraints/doline_jd_func.sdc $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/check_constraints_func.log flow/scripts/check_constraints.tcl
	CHECK_MODE=shift CHECK_SDC=flow/constraints/doline_jd_shift.sdc $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/check_constraints_shift.log flow/scripts/check_constraints.tcl

# CHECK_STAGE=4_pdn checks the floorplan before placement, where the chains,
# placement and keep-out items of the cells must fail.
CHECK_STAGE ?= 5_4_detail_place

check-floorplan: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	CHECK_DB=$(FLOW_BUILD)/$(CHECK_STAGE).odb CHECK_SETTINGS=$(FLOW_SETTINGS) \
	  openroad -threads 1 -no_init -no_splash -exit -log $(FLOW_BUILD)/logs/check_floorplan_$(CHECK_STAGE).log scripts/check_floorplan.tcl

# Show both checks failing on broken inputs
test-flow-checks: $(FLOW_BUILD)/5_4_detail_place.odb
	! CHECK_DB=$(FLOW_BUILD)/5_4_detail_place.odb CHECK_SETTINGS=tests/cases/flow/wrong_targets.tcl \
	  openroad -threads 1 -no_init -no_splash -exit -log $(FLOW_BUILD)/logs/case_wrong_targets.log scripts/check_floorplan.tcl > /dev/null
	grep "FAIL maximum routing layer TopMetal1" $(FLOW_BUILD)/logs/case_wrong_targets.log
	grep "FAIL core_clk has 5 chains" $(FLOW_BUILD)/logs/case_wrong_targets.log
	grep "FAIL final revision at" $(FLOW_BUILD)/logs/case_wrong_targets.log
	grep "FAIL this netlist at" $(FLOW_BUILD)/logs/case_wrong_targets.log
	! CHECK_MODE=func CHECK_SDC="flow/constraints/doline_jd_func.sdc tests/cases/flow/unmatched_port.sdc" \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/case_unmatched_port.log flow/scripts/check_constraints.tcl > /dev/null
	grep "matches nothing" $(FLOW_BUILD)/logs/case_unmatched_port.log
	@echo "test-flow-checks: both checks fail on their broken cases"

# Worst setup paths by unit and the lanes' clusters
# A routed stage is timed on a fresh global route with the stage's layers.
PATHS_STAGE ?= 5_1_global_place
PATHS_FILE = $(FLOW_BUILD)/reports/$(PATHS_STAGE)_paths.txt

.PHONY: lane-paths

lane-paths: $(FLOW_BUILD)/$(PATHS_STAGE).odb
	mkdir -p $(FLOW_BUILD)/reports
	PATHS_DB=$(FLOW_BUILD)/$(PATHS_STAGE).odb PATHS_DUMP=$(PATHS_FILE) $(if $(filter 6_% 7_% 8_% final,$(PATHS_STAGE)),PATHS_ROUTE=1) \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/lane_paths_$(PATHS_STAGE).log flow/scripts/lane_paths.tcl
	$(PYTHON) flow/scripts/lane_clusters.py $(PATHS_FILE) 400 > $(FLOW_BUILD)/reports/$(PATHS_STAGE)_lanes.txt
	cat $(FLOW_BUILD)/reports/$(PATHS_STAGE)_lanes.txt

# Layout picture by unit
IMAGE_DB ?= $(FLOW_BUILD)/final.odb
IMAGE_FILE ?= $(FLOW_BUILD)/layout_routed.png

flow-image: $(IMAGE_FILE)

$(IMAGE_FILE): $(IMAGE_DB) flow/scripts/layout_units.py flow/scripts/layout_image.py
	openroad -python -no_init -no_splash flow/scripts/layout_units.py $(IMAGE_DB) $(basename $@).shapes
	klayout -zz -r flow/scripts/layout_image.py -rd shapes_file=$(basename $@).shapes -rd image_file=$@

# Continuous integration through placement
ci-flow: place check-constraints check-floorplan test-flow-checks
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/5_4_detail_place.odb --out build/signoff-early -j $(FLOW_THREADS)
