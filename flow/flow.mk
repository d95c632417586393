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
ECO_ROUND_INPUTS = flow/scripts/eco_round.tcl flow/scripts/eco_common.tcl flow/scripts/rebuffers.tcl flow/scripts/scan_enable_trunk.tcl flow/scripts/extract.tcl flow/scripts/eco_report.tcl \
                   flow/scripts/stage_report.tcl flow/scripts/clock_network.tcl $(TIMING_COMMON)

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

# Wall time and peak memory of each tool run, labelled by its log
FLOW_METER = $(CURDIR)/scripts/meter.py --table $(CURDIR)/$(FLOW_BUILD)/logs/resources.tsv
OPENROAD_RUN = $(FLOW_ENV) $(FLOW_METER) -- openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit
ORFS_RUN = TMPDIR=/tmp $(FLOW_METER) -- $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           DESIGN_JSON=$(CURDIR)/$(DESIGN_JSON) WORK_HOME=$(CURDIR)/$(SYNTH_HOME) \
           FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS)

.PHONY: synth floorplan scan pdn global-place scan-chains resize detail-place place ci-flow check-floorplan check-constraints test-flow-checks flow-image
.PHONY: cts global-route detail-route eco gds views check-views test-view-checks FORCE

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

# Global placement mode
# The value goes into a file that the stage stamp hashes, because a variable
# alone is not an input that the stamp can see.
GLOBAL_PLACE_TIMING ?= 1
GLOBAL_PLACE_MODE = $(FLOW_STAMPS)/5_1_global_place.mode

$(GLOBAL_PLACE_MODE): FORCE
	@mkdir -p $(FLOW_STAMPS)
	@echo "GLOBAL_PLACE_TIMING=$(GLOBAL_PLACE_TIMING)" > $@

$(FLOW_STAMPS)/5_1_global_place.sha256: $(GLOBAL_PLACE_MODE)

# The final revision enters at the power grid from the base's frozen database,
# and eco/eco.mk gives its first stages when FLOW_ENTRY is frozen.
FLOW_ENTRY ?= netlist
ifeq ($(FLOW_ENTRY),netlist)
$(eval $(call content_stamp,1_synth,,$(RTL_FILES) $(DESIGN_JSON) flow/config.mk flow/macros.mk flow/constraints/doline_jd_func.sdc flow/scripts/cell_count.tcl flow/scripts/synth_memories.tcl))
$(eval $(call content_stamp,2_floorplan,1_synth,flow/scripts/floorplan.tcl flow/scripts/netlist_setup.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,3_scan,2_floorplan,flow/scripts/scan.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,4_pdn,3_scan,flow/scripts/pdn.tcl $(FLOW_COMMON)))
endif
$(eval $(call content_stamp,5_1_global_place,4_pdn,flow/scripts/global_place.tcl flow/scripts/lane_guides.tcl $(GLOBAL_PLACE_MODE) $(TIMING_COMMON)))
$(eval $(call content_stamp,5_2_scan_chains,5_1_global_place,flow/scripts/scan_chains.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,5_3_resize,5_2_scan_chains,flow/scripts/resize.tcl flow/scripts/scan_enable_tree.tcl flow/scripts/rebuffers.tcl $(TIMING_COMMON)))
$(eval $(call content_stamp,5_4_detail_place,5_3_resize,flow/scripts/detail_place.tcl $(TIMING_COMMON)))
$(eval $(call content_stamp,6_cts,5_4_detail_place,flow/scripts/cts.tcl flow/scripts/rebuffers.tcl flow/scripts/scan_enable_trunk.tcl flow/scripts/stage_report.tcl flow/scripts/clock_network.tcl $(TIMING_COMMON)))
$(eval $(call content_stamp,7_1_global_route,6_cts,flow/scripts/global_route.tcl flow/scripts/rebuffers.tcl flow/scripts/scan_enable_trunk.tcl flow/scripts/stage_report.tcl flow/scripts/clock_network.tcl $(TIMING_COMMON)))
$(eval $(call content_stamp,7_2_route,7_1_global_route,flow/scripts/detail_route.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,8_1_eco,7_2_route,$(ECO_ROUND_INPUTS)))
$(eval $(call content_stamp,final,8_1_eco,$(ECO_ROUND_INPUTS)))
$(eval $(call content_stamp,gds,final,$(KIT_LYT) $(KIT_MAP) $(GDS_FILES)))
$(eval $(call content_stamp,views,final,flow/scripts/views.tcl flow/scripts/views_sdc.tcl flow/scripts/pin_order.tcl $(TIMING_COMMON)))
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
	GLOBAL_PLACE_TIMING=$(GLOBAL_PLACE_TIMING) $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/5_1_global_place.log flow/scripts/global_place.tcl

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

# ECO rounds on extracted parasitics
# Each round edits the routed design in place and routes only the nets that it
# touched, then its database is extracted at both corners and reported. The
# rounds are fixed in number; a round stops the chain early, passing its input
# on, when the round before it gained nothing or found nothing to change.
# Two rounds: on the routed design of run r20 the first took setup from -0.991
# to -0.325 ns and the second to -0.266 ns with hold met (run r30), each 45 to
# 70 minutes at four threads; later rounds were not measured.
define extract
EXTRACT_CORNER=$(2) EXTRACT_DB=$(FLOW_BUILD)/$(1).odb EXTRACT_SPEF=$(FLOW_BUILD)/$(1)_$(2).spef \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/extract_$(1)_$(2).log flow/scripts/extract.tcl
endef

# A failed step removes the round's database given as the second argument,
# because the stamp alone would otherwise let it stand without parasitics.
define extract_report
$(call extract,$(1),slow) || { rm -f $(2); exit 1; }
	$(call extract,$(1),fast) || { rm -f $(2); exit 1; }
	mkdir -p $(FLOW_BUILD)/reports
	ECO_REPORT_STAGE=$(1) $(OPENROAD_RUN) -log $(FLOW_BUILD)/reports/$(1).rpt flow/scripts/eco_report.tcl > /dev/null \
	  || { rm -f $(2); exit 1; }
	@grep "^report: $(1) .*WNS" $(FLOW_BUILD)/reports/$(1).rpt || { rm -f $(2); exit 1; }
endef

# A try that stops on a pin without an access point names that pin's net and
# exits with 3, and the next try tears that net too. Four tries at most. The
# round's nets file and mark are removed first, so that nothing from an
# earlier build of the round reaches its first try.
define eco_round
rm -f $(FLOW_BUILD)/$(2)_nets.txt $(FLOW_BUILD)/$(2).round
	for try in 1 2 3 4; do \
	  ECO_INPUT=$(1) ECO_ROUND=$(2) $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/$(2)_try$$try.log flow/scripts/eco_round.tcl; rc=$$?; \
	  [ $$rc -eq 3 ] || break; \
	done; [ $$rc -eq 0 ] || { rm -f $(FLOW_BUILD)/$(2).odb; exit 1; }
	@grep -h "^eco_round:" $(FLOW_BUILD)/logs/$(2)_try*.log | grep -v " buffered at \| repeated at " || true
	$(call extract_report,$(2),$(FLOW_BUILD)/$(2).odb)
endef

eco: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/8_1_eco.odb: $(FLOW_STAMPS)/8_1_eco.sha256 | $(FLOW_BUILD)/7_2_route.odb
	$(call extract_report,7_2_route)
	$(call eco_round,7_2_route,8_1_eco)

$(FLOW_BUILD)/final.odb: $(FLOW_STAMPS)/final.sha256 | $(FLOW_BUILD)/8_1_eco.odb
	$(call eco_round,8_1_eco,final)

# GDS from the final DEF
# KLayout finds the LEFs named in the layer technology relative to the DEF, so
# the technology copy is written beside the DEF and the stream runs there.
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.gds: $(FLOW_STAMPS)/gds.sha256 | $(FLOW_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_LYT) --output $(FLOW_BUILD)/final.lyt \
	  --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD) --map-files $(KIT_MAP)
	cd $(FLOW_BUILD) && GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(FLOW_METER) --label 9_gds -- klayout -zz -rd design_name=doline_jd -rd in_def=final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=final.partial.gds \
	  -rd tech_file=final.lyt -rd layer_map=$(KIT_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/9_gds.log 2>&1 || { tail -20 logs/9_gds.log; exit 1; }
	@! grep -iE "error|unknown|not found|warning.*(via|lef)" $(FLOW_BUILD)/logs/9_gds.log | grep -v "Matches GDS_ALLOW_EMPTY" || { echo "gds: the stream lost vias or cells"; exit 1; }
	mv $(FLOW_BUILD)/final.partial.gds $@
	@echo "gds: $@ written"

# Hand-off views
# The model, netlist, abstract and pin order come from one session a corner,
# the resolved constraints from one session a mode and corner.
VIEW_CORNERS = slow fast
VIEW_MODES = func shift

views: $(FLOW_BUILD)/views/doline_jd.lef $(FLOW_BUILD)/views/doline_jd.gds

$(FLOW_BUILD)/views/doline_jd.gds: $(FLOW_BUILD)/final.gds
	mkdir -p $(FLOW_BUILD)/views
	cp $< $@

$(FLOW_BUILD)/views/doline_jd.lef: $(FLOW_STAMPS)/views.sha256 | $(FLOW_BUILD)/final.odb
	mkdir -p $(FLOW_BUILD)/views
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/10_views_$$corner.log flow/scripts/views.tcl > /dev/null \
	    || { rm -f $@; exit 1; }; \
	  grep -E "^(views|pin_order):" $(FLOW_BUILD)/logs/10_views_$$corner.log; \
	  for mode in $(VIEW_MODES); do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/10_views_$${mode}_$$corner.log \
	      flow/scripts/views_sdc.tcl > /dev/null || { rm -f $@; exit 1; }; \
	    grep "^views:" $(FLOW_BUILD)/logs/10_views_$${mode}_$$corner.log; \
	  done; \
	done

# Views against the layout
# The abstract's pins and obstructions against the database, and the model's
# port timing against the flat layout with its parasitics at each corner.
VIEW_CHECKS = $(FLOW_BUILD)/view_checks
CHECK_LIBERTY = CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_OUT=$(VIEW_CHECKS) $(OPENROAD_RUN)

check-views: | $(FLOW_BUILD)/views/doline_jd.lef
	mkdir -p $(VIEW_CHECKS)
	set -o pipefail; openroad -python -no_init -no_splash scripts/handoff/check_lef.py $(FLOW_BUILD)/final.odb \
	  $(FLOW_BUILD)/views/doline_jd.lef | tee $(VIEW_CHECKS)/lef.log
	failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  CHECK_VIEW=layout CHECK_CORNER=$$corner CHECK_SPEF=$(FLOW_BUILD)/final_$$corner.spef \
	    $(CHECK_LIBERTY) -log $(VIEW_CHECKS)/liberty_layout_$$corner.log scripts/handoff/check_liberty.tcl > /dev/null \
	    || { tail -5 $(VIEW_CHECKS)/liberty_layout_$$corner.log; exit 1; }; \
	  CHECK_VIEW=model CHECK_CORNER=$$corner CHECK_LIB=$(FLOW_BUILD)/views/doline_jd_$$corner.lib CHECK_OUT=$(VIEW_CHECKS) \
	    sta -threads $(FLOW_THREADS) -no_init -exit scripts/handoff/check_liberty.tcl > $(VIEW_CHECKS)/liberty_model_$$corner.log 2>&1 \
	    || failed=1; \
	  grep -E "^check_liberty: (MISMATCH|FAIL|PASS|.* corner,)" $(VIEW_CHECKS)/liberty_model_$$corner.log \
	    || { tail -5 $(VIEW_CHECKS)/liberty_model_$$corner.log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

# Show the view checks and the pinout comparison failing on broken views
VIEW_CASES = $(FLOW_BUILD)/view_cases

test-view-checks: | $(FLOW_BUILD)/views/doline_jd.lef
	test -f $(VIEW_CHECKS)/ports_layout_slow.txt || { echo "test-view-checks: run make check-views first"; exit 1; }
	mkdir -p $(VIEW_CASES)
	$(PYTHON) tests/cases/handoff/broken_views.py $(FLOW_BUILD)/views $(VIEW_CASES)
	! $(PYTHON) scripts/handoff/pinout_compare.py --base $(FLOW_BUILD)/views --final $(VIEW_CASES) > $(VIEW_CASES)/pinout_compare.log
	grep "pin order bus_req: base north .* final north" $(VIEW_CASES)/pinout_compare.log
	grep "pin order scan_out\[7\]: only in the base revision" $(VIEW_CASES)/pinout_compare.log
	grep "LEF pin sym_ready: base INPUT .* final OUTPUT" $(VIEW_CASES)/pinout_compare.log
	! openroad -python -no_init -no_splash scripts/handoff/check_lef.py $(FLOW_BUILD)/final.odb $(VIEW_CASES)/doline_jd.lef \
	  > $(VIEW_CASES)/check_lef.log
	grep "MISMATCH pin bus_req: abstract" $(VIEW_CASES)/check_lef.log
	grep "MISMATCH pin sym_ready is OUTPUT in the abstract" $(VIEW_CASES)/check_lef.log
	grep "MISMATCH Metal3 is used but only 0.0% of its extent is obstructed" $(VIEW_CASES)/check_lef.log
	cp $(VIEW_CHECKS)/ports_layout_slow.txt $(VIEW_CHECKS)/doline_jd_wrapper.v $(VIEW_CASES)/
	! CHECK_VIEW=model CHECK_CORNER=slow CHECK_LIB=$(VIEW_CASES)/doline_jd_slow.lib CHECK_OUT=$(VIEW_CASES) \
	  sta -threads $(FLOW_THREADS) -no_init -exit scripts/handoff/check_liberty.tcl > $(VIEW_CASES)/check_liberty.log 2>&1
	grep "MISMATCH tap_re\[0\] setup: model" $(VIEW_CASES)/check_liberty.log
	@echo "test-view-checks: the pinout comparison and both view checks fail on their broken views"

# Checks on the placed design
# CHECK_STAGE=4_pdn checks the floorplan before placement, where the chains,
# placement and keep-out items of the cells must fail.
CHECK_STAGE ?= 5_4_detail_place
CHECK_DB = $(FLOW_BUILD)/$(CHECK_STAGE).odb

check-constraints: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_MODE=func CHECK_SDC=flow/constraints/doline_jd_func.sdc \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/check_constraints_func.log flow/scripts/check_constraints.tcl
	CHECK_DB=$(CHECK_DB) CHECK_MODE=shift CHECK_SDC=flow/constraints/doline_jd_shift.sdc \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/check_constraints_shift.log flow/scripts/check_constraints.tcl

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=$(FLOW_SETTINGS) \
	  openroad -threads 1 -no_init -no_splash -exit -log $(FLOW_BUILD)/logs/check_floorplan_$(CHECK_STAGE).log scripts/check_floorplan.tcl

# Continuous integration through global placement and the scan chains
# Resize and detailed placement change nothing that the checks read, so CI
# stops once the chains are stitched and judges the globally placed design.
CI_DB = $(FLOW_BUILD)/5_2_scan_chains.odb
CI_CHECK_ENV = CHECK_DB=$(CI_DB) CHECK_PLACEMENT=global

.PHONY: ci-checks ci-shift ci-early

ci-flow: $(CI_DB)
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-checks ci-shift ci-early

# Floorplan, scan and functional constraints in one session on one read of the database
ci-checks: $(CI_DB)
	$(CI_CHECK_ENV) CHECK_SETTINGS=$(FLOW_SETTINGS) CHECK_MODE=func CHECK_SDC=flow/constraints/doline_jd_func.sdc \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/ci_checks.log flow/scripts/check_placed.tcl > /dev/null \
	  || { tail -40 $(FLOW_BUILD)/logs/ci_checks.log; exit 1; }
	@grep -E "^check_floorplan: [0-9]+ passed|^constraints: |^check_placed: (FAIL|floorplan)" $(FLOW_BUILD)/logs/ci_checks.log

# Shift constraints in a session of their own, because read_sdc adds to the constraints already read
ci-shift: $(CI_DB)
	$(CI_CHECK_ENV) CHECK_MODE=shift CHECK_SDC=flow/constraints/doline_jd_shift.sdc \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/ci_shift.log flow/scripts/check_constraints.tcl > /dev/null \
	  || { tail -40 $(FLOW_BUILD)/logs/ci_shift.log; exit 1; }
	@grep "^constraints: " $(FLOW_BUILD)/logs/ci_shift.log

ci-early: $(CI_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(CI_DB) --out build/signoff-early -j $(FLOW_THREADS)

# Show the checks failing on broken inputs
# Each case runs on the CI database in one thread and must fail with the lines grepped for.
CASE_LOGS = $(FLOW_BUILD)/logs/cases
CASE_RUN = $(FLOW_ENV) openroad -threads 1 -no_init -no_splash -exit

test-flow-checks: $(CI_DB)
	mkdir -p $(CASE_LOGS)
	@echo "test-flow-checks: floorplan check with wrong targets"
	! $(CI_CHECK_ENV) CHECK_SETTINGS=tests/cases/flow/wrong_targets.tcl \
	  $(CASE_RUN) -log $(CASE_LOGS)/wrong_targets.log scripts/check_floorplan.tcl > /dev/null
	grep "FAIL maximum routing layer TopMetal1" $(CASE_LOGS)/wrong_targets.log
	grep "FAIL core_clk has 5 chains" $(CASE_LOGS)/wrong_targets.log
	grep "FAIL final revision at" $(CASE_LOGS)/wrong_targets.log
	grep "FAIL this netlist at" $(CASE_LOGS)/wrong_targets.log
	@echo "test-flow-checks: floorplan check on an illegal macro, an open supply and a broken chain"
	! $(CI_CHECK_ENV) CHECK_SETTINGS=$(FLOW_SETTINGS) $(CASE_RUN) -log $(CASE_LOGS)/broken_layout.log tests/cases/flow/broken_layout.tcl > /dev/null
	grep "FAIL u_burst1.u_macro is inside the core, on the grid and fixed" $(CASE_LOGS)/broken_layout.log
	grep "FAIL every supply pin is on a supply net (9 unconnected)" $(CASE_LOGS)/broken_layout.log
	grep "FAIL every chain runs from scan_in to scan_out" $(CASE_LOGS)/broken_layout.log
	grep "FAIL every scan flop is on a chain" $(CASE_LOGS)/broken_layout.log
	@echo "test-flow-checks: constraint check on a port that the design does not have"
	! $(CI_CHECK_ENV) CHECK_MODE=func CHECK_SDC="flow/constraints/doline_jd_func.sdc tests/cases/flow/unmatched_port.sdc" \
	  $(CASE_RUN) -log $(CASE_LOGS)/unmatched_port.log flow/scripts/check_constraints.tcl > /dev/null
	grep "matches nothing" $(CASE_LOGS)/unmatched_port.log
	@echo "test-flow-checks: constraint check with the bus clock left undefined"
	! $(CI_CHECK_ENV) CHECK_MODE=func CHECK_SDC="flow/constraints/doline_jd_func.sdc tests/cases/flow/missing_clock.sdc" \
	  $(CASE_RUN) -log $(CASE_LOGS)/missing_clock.log flow/scripts/check_constraints.tcl > /dev/null
	grep "unconstrained endpoints" $(CASE_LOGS)/missing_clock.log
	grep "unclocked register" $(CASE_LOGS)/missing_clock.log
	grep "FAIL check_setup found problems in func mode" $(CASE_LOGS)/missing_clock.log
	@echo "test-flow-checks: shift constraint check with scan_en left without input delays"
	! $(CI_CHECK_ENV) CHECK_MODE=shift CHECK_SDC="flow/constraints/doline_jd_shift.sdc tests/cases/flow/untimed_scan_en.sdc" \
	  $(CASE_RUN) -log $(CASE_LOGS)/untimed_scan_en.log flow/scripts/check_constraints.tcl > /dev/null
	grep -A1 "input port missing set_input_delay" $(CASE_LOGS)/untimed_scan_en.log | grep "scan_en"
	grep "unconstrained endpoints" $(CASE_LOGS)/untimed_scan_en.log
	grep "FAIL check_setup found problems in shift mode" $(CASE_LOGS)/untimed_scan_en.log
	@echo "test-flow-checks: every check fails on its broken cases"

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
