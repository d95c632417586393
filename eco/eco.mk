# Final revision: soft virtual pilots as a patch on a copy of the RTL

ECO_BUILD ?= build/eco
ECO_BASE_RTL ?= rtl
ECO_THREADS ?= 2
ECO_RTL = $(ECO_BUILD)/rtl
ECO_JSON = $(ECO_BUILD)/design.json
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_FLOW = $(ECO_BUILD)/flow
ECO_NETLIST = $(ECO_SYNTH)/results/ihp-sg13g2/doline_jd/final/1_2_yosys.v
FINAL_CASES = final_full16 final_qpsk4 final_idle_mix final_midamble_edge final_ls_singular

.PHONY: final-rtl final-bench final-core final-cases-check final-synth final-scan final-base-scan final-outline final-patch
.PHONY: final-pdn final-global-place final-place final-cts final-global-route final-detail-route final-eco final-gds final-views
.PHONY: final-check-floorplan final-check-views final-signoff final-signoff-run final-layout final-own-checks final-idle-power
.PHONY: final-check-built-views

# Patched copies of the RTL and the core bench
final-rtl:
	rm -rf $(ECO_RTL) $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)/tb
	cp -r $(ECO_BASE_RTL) $(ECO_RTL)
	cd $(ECO_BUILD) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/soft_pilots.patch
	cp tb/unit/core_tb.sv $(ECO_BUILD)/tb/core_tb.sv
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch $(ECO_BUILD)/tb/core_tb.sv < eco/core_tb.patch
	jq '.files |= map(sub("^rtl/"; "$(ECO_RTL)/")) | .bench.defines = ["JD_FINAL_REVISION"]' design.json > $(ECO_JSON)
	@echo "final-rtl: patched RTL in $(ECO_RTL)"

# Top-level bench runs with JD_FINAL_REVISION on the patched RTL
final-bench: final-rtl
	THREADS=$(ECO_THREADS) eco/final_bench.sh

# Model dumps of the final cases, the cases checked against them, and the core bench
final-cases-check:
	mkdir -p $(ECO_BUILD)/model $(ECO_BUILD)/cases
	cd model && $(PYTHON) make_cases.py $(addprefix --only ,$(FINAL_CASES)) --out ../$(ECO_BUILD)/cases --dump ../$(ECO_BUILD)/model
	for name in $(FINAL_CASES); do diff -r $(ECO_BUILD)/cases/$$name tests/cases/$$name || exit 1; done
	@echo "final-cases-check: tests/cases/final_* match the model"

final-core: final-rtl final-cases-check
	CORE_REVISION=final THREADS=$(ECO_THREADS) scripts/core_bench.sh

# Synthesis of the patched RTL through the project's ORFS settings
# Its wall time and peak memory go to the final layout's table.
ECO_METER = scripts/meter.py --table $(ECO_BUILD)/layout/logs/resources.tsv

final-synth: final-rtl
	TMPDIR=/tmp $(ECO_METER) --label final_clean_synth -- $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(CURDIR)/$(ECO_JSON) \
	  WORK_HOME=$(CURDIR)/$(ECO_SYNTH) FLOW_VARIANT=final NUM_CORES=$(ECO_THREADS) clean_synth
	TMPDIR=/tmp $(ECO_METER) --label final_synth -- $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(CURDIR)/$(ECO_JSON) \
	  WORK_HOME=$(CURDIR)/$(ECO_SYNTH) FLOW_VARIANT=final NUM_CORES=$(ECO_THREADS) $(CURDIR)/$(ECO_NETLIST)
	mkdir -p $(ECO_FLOW)
	cp $(ECO_NETLIST) $(ECO_FLOW)/1_synth.v
	SYNTH_NETLIST=$(CURDIR)/$(ECO_FLOW)/1_synth.v SRAM_NAMES="$(SRAM_NAMES)" sta -threads 1 -no_init -exit flow/scripts/cell_count.tcl \
	  | tee $(ECO_FLOW)/cell_count.txt

# Floorplan and scan stages of the flow on a netlist, for its scan-replaced cell area
ECO_BASE = $(ECO_BUILD)/base

define scan_stages
	test -f $(1) || { echo "scan stages: no netlist $(1)"; exit 1; }
	mkdir -p $(2)/logs
	FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(CURDIR)/$(2) FLOW_SETTINGS=$(CURDIR)/flow/settings.tcl SYNTH_NETLIST=$(CURDIR)/$(1) \
	  SRAM_NAMES="$(SRAM_NAMES)" FLOW_THREADS=$(ECO_THREADS) \
	  openroad -threads $(ECO_THREADS) -no_init -no_splash -exit -log $(2)/logs/2_floorplan.log flow/scripts/floorplan.tcl > /dev/null
	FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(CURDIR)/$(2) FLOW_SETTINGS=$(CURDIR)/flow/settings.tcl SYNTH_NETLIST=$(CURDIR)/$(1) \
	  SRAM_NAMES="$(SRAM_NAMES)" FLOW_THREADS=$(ECO_THREADS) \
	  openroad -threads $(ECO_THREADS) -no_init -no_splash -exit -log $(2)/logs/3_scan.log flow/scripts/scan.tcl > /dev/null
	grep "^scan:" $(2)/logs/3_scan.log
endef

final-scan:
	$(call scan_stages,$(ECO_FLOW)/1_synth.v,$(ECO_FLOW))

# The base netlist of the flow, through the same stages in a folder of its own
final-base-scan:
	test -f build/flow/1_synth.v || { echo "final-base-scan: no base netlist, run make synth"; exit 1; }
	mkdir -p $(ECO_BASE)
	cp build/flow/1_synth.v $(ECO_BASE)/1_synth.v
	SYNTH_NETLIST=$(CURDIR)/$(ECO_BASE)/1_synth.v SRAM_NAMES="$(SRAM_NAMES)" sta -threads 1 -no_init -exit flow/scripts/cell_count.tcl \
	  | tee $(ECO_BASE)/cell_count.txt
	$(call scan_stages,$(ECO_BASE)/1_synth.v,$(ECO_BASE))

# Outline for the target utilization on the scan-replaced final netlist, and the base in it
final-outline:
	test -f $(ECO_FLOW)/logs/3_scan.log || { echo "final-outline: no final scan stage, run make final-scan"; exit 1; }
	test -f $(ECO_BASE)/logs/3_scan.log || { echo "final-outline: no base scan stage, run make final-base-scan"; exit 1; }
	NETLIST=$(CURDIR)/$(ECO_FLOW)/1_synth.v FLOW_DIR=$(CURDIR)/flow SRAM_NAMES="$(SRAM_NAMES)" \
	  openroad -threads 1 -no_init -no_splash -exit eco/netlist_area.tcl > $(ECO_FLOW)/final_area.txt
	grep -h "^netlist_area:" $(ECO_FLOW)/final_area.txt
	FINAL_AREA=$(ECO_FLOW)/final_area.txt FINAL_SCAN=$(ECO_FLOW)/logs/3_scan.log BASE_SCAN=$(ECO_BASE)/logs/3_scan.log \
	  FLOW_SETTINGS=flow/settings.tcl tclsh eco/outline.tcl | tee $(ECO_FLOW)/outline.txt

# Final revision's layout in the base's frozen floorplan
# It starts from the base's power-grid database, keeps its outline, rows,
# pins, macros and grid, and runs the base's own stages from global placement
# on in a build folder of its own.
ECO_START ?= $(FLOW_BUILD)/4_pdn.odb
ECO_LAYOUT = $(ECO_BUILD)/layout
FINAL_NETLIST ?= $(ECO_FLOW)/1_synth.v
FINAL_CONFIG = signoff/doline_jd_final.toml
FINAL_ARGS = --no-print-directory FLOW_ENTRY=frozen FLOW_BUILD=$(ECO_LAYOUT) FLOW_VARIANT=final \
             ECO_START=$(ECO_START) FINAL_NETLIST=$(FINAL_NETLIST) SIGNOFF_CONFIG=$(FINAL_CONFIG)

ifeq ($(FLOW_ENTRY),frozen)
$(eval $(call content_stamp,2_floorplan,,$(ECO_START) $(FINAL_NETLIST) flow/scripts/frozen_floorplan.tcl flow/scripts/netlist_setup.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,3_scan,2_floorplan,flow/scripts/scan.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,4_pdn,3_scan,$(ECO_START) flow/scripts/frozen_grid.tcl $(FLOW_COMMON)))

FROZEN_RUN = FROZEN_START=$(CURDIR)/$(ECO_START) $(OPENROAD_RUN)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/2_floorplan.sha256
	mkdir -p $(FLOW_BUILD)/logs
	cp $(FINAL_NETLIST) $(FLOW_BUILD)/1_synth.v
	$(FROZEN_RUN) -log $(FLOW_BUILD)/logs/2_floorplan.log flow/scripts/frozen_floorplan.tcl

$(FLOW_BUILD)/3_scan.odb: $(FLOW_STAMPS)/3_scan.sha256 | $(FLOW_BUILD)/2_floorplan.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/3_scan.log flow/scripts/scan.tcl

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_STAMPS)/4_pdn.sha256 | $(FLOW_BUILD)/3_scan.odb
	$(FROZEN_RUN) -log $(FLOW_BUILD)/logs/4_pdn.log flow/scripts/frozen_grid.tcl
endif

final-pdn: $(ECO_START)
	$(MAKE) $(FINAL_ARGS) pdn

# Global placement with its report and the worst slack into the new flops
final-global-place: $(ECO_START)
	$(MAKE) $(FINAL_ARGS) global-place $(ECO_LAYOUT)/reports/5_1_global_place.rpt
	FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(CURDIR)/$(ECO_LAYOUT) FLOW_SETTINGS=$(CURDIR)/$(FLOW_SETTINGS) SRAM_NAMES="$(SRAM_NAMES)" \
	  openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit eco/soft_paths.tcl | grep "^soft_paths:"

# Later stages of the base flow on the final revision
final-place final-cts final-global-route final-detail-route final-eco final-gds final-views final-check-views final-check-floorplan: $(ECO_START)
	$(MAKE) $(FINAL_ARGS) $(patsubst final-%,%,$@)

# GDS, views and the whole sign-off of the final revision
final-signoff: $(ECO_START)
	$(MAKE) $(FINAL_ARGS) gds views
	$(MAKE) --no-print-directory final-signoff-run

final-signoff-run:
	$(SIGNOFF_METER) --label signoff-final -- $(SIGNOFF) run $(FINAL_CONFIG) $(SIGNOFF_RECORD) --out build/signoff-final -j $(SIGNOFF_THREADS)

# Final revision's layout from the base's power-grid database alone
# The base's stages are not made here, so this can run beside the base's flow.
final-layout:
	test -f $(ECO_START) || { echo "final-layout: no base power-grid database $(ECO_START)"; exit 1; }
	test -f $(FINAL_NETLIST) || { echo "final-layout: no final netlist $(FINAL_NETLIST), run make final-synth"; exit 1; }
	$(MAKE) $(FINAL_ARGS) gds views

# Own checks and view checks on the final layout as built
FINAL_OWN_ARGS = FLOW_VARIANT=final OWN_BUILD=build/own-final OWN_DB=$(ECO_LAYOUT)/final.odb OWN_UTIL_DB=$(ECO_LAYOUT)/3_scan.odb \
                 OWN_GDS=$(ECO_LAYOUT)/final.gds OWN_DESIGN_JSON=$(ECO_JSON)

final-own-checks:
	$(MAKE) --no-print-directory own-layout-checks $(FINAL_OWN_ARGS)

final-idle-power:
	$(MAKE) --no-print-directory own-idle-power $(FINAL_OWN_ARGS)

final-check-built-views:
	$(MAKE) $(FINAL_ARGS) -o $(ECO_LAYOUT)/views/doline_jd.lef check-views

# Write the patches from the base copies in build/eco/a and the edited copies in build/eco/b
final-patch:
	{ echo "Generated by make final-patch: diff -ruN a/rtl b/rtl in $(ECO_BUILD)"; cd $(ECO_BUILD) && diff -ruN a/rtl b/rtl; test $$? -eq 1; } > eco/soft_pilots.patch
	{ echo "Generated by make final-patch: diff -u of tb/unit/core_tb.sv in $(ECO_BUILD)/work-tb"; cd $(ECO_BUILD)/work-tb && diff -u a/tb/unit/core_tb.sv b/tb/unit/core_tb.sv; test $$? -eq 1; } > eco/core_tb.patch
