# Project's own sign-off checks

FLOW_VARIANT ?= base
OWN_BUILD ?= build/own
OWN_THREADS ?= 4
OWN_DB ?= build/flow/final.odb
OWN_UTIL_DB ?= build/flow/3_scan.odb
OWN_GDS ?= build/flow/final.gds
OWN_DESIGN_JSON ?= design.json
OWN_SPEF_DIR ?=
OWN_SCAN_NETLIST ?=

# Utilization targets by revision
# The outline is sized on the final netlist at 54%, so the final revision must
# land within a point of it, and the base, with 8% less logic, near 50%.
ifeq ($(FLOW_VARIANT),final)
OWN_UTIL_TARGET ?= 54
OWN_UTIL_TOLERANCE ?= 1
OWN_BENCH_DEFINES ?= -DJD_FINAL_REVISION
else
OWN_UTIL_TARGET ?= 50
OWN_UTIL_TOLERANCE ?= 2
OWN_BENCH_DEFINES ?=
endif

OWN_ENV = OWN_BUILD=$(OWN_BUILD) OWN_THREADS=$(OWN_THREADS) OWN_DB=$(OWN_DB) OWN_UTIL_DB=$(OWN_UTIL_DB) \
          OWN_GDS=$(OWN_GDS) OWN_DESIGN_JSON=$(OWN_DESIGN_JSON) OWN_SPEF_DIR=$(OWN_SPEF_DIR) \
          OWN_SCAN_NETLIST=$(OWN_SCAN_NETLIST) OWN_UTIL_TARGET=$(OWN_UTIL_TARGET) \
          OWN_UTIL_TOLERANCE=$(OWN_UTIL_TOLERANCE) OWN_BENCH_DEFINES="$(OWN_BENCH_DEFINES)"
OWN_CASES = $(OWN_BUILD)/cases
OWN_RUN = openroad -threads $(OWN_THREADS) -no_init -no_splash -exit

.PHONY: own-checks own-layout-checks own-scan own-four-state own-utilization own-clock-slew own-topmetal2 own-idle-power clock-report
.PHONY: own-cases own-cases-layout own-case-idle-power own-grid-compare own-case-grid

# Every check, with a summary
own-checks:
	$(OWN_ENV) scripts/own/own_checks.sh

# Every check but the idle power
# The idle power's netlist model needs about 6 GB to compile, so make signoff
# schedules it on its own.
OWN_LAYOUT_CHECKS = scan four_state utilization clock_slew topmetal2

own-layout-checks:
	$(OWN_ENV) scripts/own/own_checks.sh $(OWN_LAYOUT_CHECKS)

# One check each
own-scan:
	$(OWN_ENV) scripts/own/own_checks.sh scan

own-four-state:
	$(OWN_ENV) scripts/own/own_checks.sh four_state

own-utilization:
	$(OWN_ENV) scripts/own/own_checks.sh utilization

own-clock-slew:
	$(OWN_ENV) scripts/own/own_checks.sh clock_slew

own-topmetal2:
	$(OWN_ENV) scripts/own/own_checks.sh topmetal2

own-idle-power:
	$(OWN_ENV) scripts/own/own_checks.sh idle_power

# Final revision's power grid against the base's
OWN_GRID_START ?= build/flow/4_pdn.odb
OWN_GRID_LAYOUT ?= build/eco/layout/final.odb
OWN_GRID_LAYERS ?= Metal5 TopMetal1

own-grid-compare:
	@for path in $(OWN_GRID_START) $(OWN_GRID_LAYOUT); do test -f $$path || { echo "grid_compare: database missing: $$path"; echo "grid_compare: FAIL"; exit 1; }; done
	OWN_GRID_START=$(OWN_GRID_START) OWN_GRID_LAYOUT=$(OWN_GRID_LAYOUT) OWN_GRID_LAYERS="$(OWN_GRID_LAYERS)" \
	  openroad -threads 1 -no_init -no_splash -exit scripts/own/grid_compare.tcl | grep "^grid_compare:"; test $${PIPESTATUS[0]} -eq 0
# Skew and insertion delay of every clock, a session for each mode and corner
OWN_CLOCK_CORNERS ?= slow fast
OWN_CLOCK_MODES ?= func:flow/constraints/doline_jd_func.sdc shift:flow/constraints/doline_jd_shift.sdc
OWN_CLOCK_NAMES ?= core_clk fe_clk bus_clk
OWN_CLOCK_OUT ?= $(OWN_BUILD)/clock_tree

clock-report:
	@mkdir -p $(OWN_CLOCK_OUT)
	@failed=0; \
	for entry in $(OWN_CLOCK_MODES); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  for corner in $(OWN_CLOCK_CORNERS); do \
	    echo "clock_tree: $$mode $$corner session"; \
	    log=$(OWN_CLOCK_OUT)/$${mode}_$$corner.log; \
	    OWN_MODE=$$mode OWN_SDC=$$sdc OWN_CORNER=$$corner OWN_DB=$(OWN_DB) OWN_SPEF_DIR=$(OWN_SPEF_DIR) \
	      OWN_CLOCK_NAMES="$(OWN_CLOCK_NAMES)" OWN_SRAM_NAMES="$(SRAM_NAMES)" \
	      $(OWN_RUN) scripts/own/clock_tree.tcl > $$log 2>&1; status=$$?; \
	    grep "^clock_tree:" $$log | tail -n +2; \
	    if [ $$status -ne 0 ] || ! grep -q "^clock_tree: $$mode $$corner PASS" $$log; then \
	      echo "clock_tree: $$mode $$corner failed, see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "clock_tree: FAIL"; exit 1; fi; \
	echo "clock_tree: PASS"

# Show each check failing on its bad input
own-cases: own-cases-layout own-case-idle-power
	@echo "own-cases: every check fails on its bad input"

own-cases-layout:
	mkdir -p $(OWN_CASES)
	OWN_DB=$(OWN_DB) OWN_NETLIST=$(OWN_CASES)/scan_mixed_clock.v $(OWN_RUN) tests/cases/own/scan_mixed_clock.tcl > $(OWN_CASES)/scan_mixed_clock_make.log
	! python3 scripts/own/scan_shift.py --netlist $(OWN_CASES)/scan_mixed_clock.v --out $(OWN_CASES)/scan_mixed_clock \
	  --threads $(OWN_THREADS) > $(OWN_CASES)/scan_mixed_clock.log 2>&1
	grep "chain 6: mixes clocks" $(OWN_CASES)/scan_mixed_clock.log
	grep "chain 7: broken after 0 flops" $(OWN_CASES)/scan_mixed_clock.log
	OWN_DB=$(OWN_DB) OWN_NETLIST=$(OWN_CASES)/scan_stuck_enable.v $(OWN_RUN) tests/cases/own/scan_stuck_enable.tcl > $(OWN_CASES)/scan_stuck_enable_make.log
	! python3 scripts/own/scan_shift.py --netlist $(OWN_CASES)/scan_stuck_enable.v --out $(OWN_CASES)/scan_stuck_enable \
	  --threads $(OWN_THREADS) > $(OWN_CASES)/scan_stuck_enable.log 2>&1
	grep "chain 2: .* FAILED" $(OWN_CASES)/scan_stuck_enable.log
	! OWN_BUILD=$(OWN_CASES) OWN_DESIGN_JSON=$(OWN_DESIGN_JSON) scripts/own/four_state.sh tests/cases/own/four_state_tap_reset_open.ys \
	  > $(OWN_CASES)/four_state_tap_reset_open.log 2>&1
	grep "control outputs unknown after reset" $(OWN_CASES)/four_state_tap_reset_open.log
	OWN_DB=$(OWN_UTIL_DB) OWN_CASE_DB=$(OWN_CASES)/utilization_wide_core.odb $(OWN_RUN) tests/cases/own/utilization_wide_core.tcl \
	  > $(OWN_CASES)/utilization_wide_core_make.log
	! OWN_DB=$(OWN_CASES)/utilization_wide_core.odb OWN_UTIL_TARGET=$(OWN_UTIL_TARGET) OWN_UTIL_TOLERANCE=$(OWN_UTIL_TOLERANCE) \
	  $(OWN_RUN) scripts/own/utilization.tcl > $(OWN_CASES)/utilization_wide_core.log 2>&1
	grep "is outside" $(OWN_CASES)/utilization_wide_core.log
	! OWN_BUILD=$(OWN_CASES) OWN_DB=$(OWN_DB) OWN_SPEF_DIR=$(OWN_SPEF_DIR) OWN_CORNERS=typ \
	  OWN_MODES="func:tests/cases/own/clock_slew_tight.sdc" scripts/own/clock_slew.sh > $(OWN_CASES)/clock_slew_tight.log 2>&1
	grep "the SDC limit binds on [1-9]" $(OWN_CASES)/clock_slew_tight.log
	grep "limit 0.05 ns" $(OWN_CASES)/clock_slew_tight.log
	$(PYTHON_EXE) tests/cases/own/topmetal2_layout.py $(OWN_CASES)/topmetal2_lines.gds $(OWN_CASES)/topmetal1_only.gds
	! $(PYTHON_EXE) scripts/own/topmetal2.py --gds $(OWN_CASES)/topmetal2_lines.gds > $(OWN_CASES)/topmetal2_lines.log 2>&1
	grep "1 TM2.bR violations" $(OWN_CASES)/topmetal2_lines.log
	$(PYTHON_EXE) scripts/own/topmetal2.py --gds $(OWN_CASES)/topmetal1_only.gds > $(OWN_CASES)/topmetal1_only.log 2>&1
	! $(MAKE) --no-print-directory clock-report OWN_DB=$(OWN_DB) OWN_SPEF_DIR=$(OWN_CASES)/no_parasitics \
	  OWN_CLOCK_OUT=$(OWN_CASES)/clock_tree > $(OWN_CASES)/clock_tree_no_parasitics.log 2>&1
	grep "parasitics missing: $(OWN_CASES)/no_parasitics/slow.spef" $(OWN_CASES)/clock_tree_no_parasitics.log
	grep "^clock_tree: FAIL" $(OWN_CASES)/clock_tree_no_parasitics.log
	@echo "own-cases-layout: six checks fail on their bad inputs"

# A copy of the layout's grid with one strap moved
own-case-grid:
	mkdir -p $(OWN_CASES)
	OWN_DB=$(OWN_GRID_LAYOUT) OWN_CASE_DB=$(OWN_CASES)/grid_moved_strap.odb $(OWN_RUN) tests/cases/own/grid_moved_strap.tcl \
	  > $(OWN_CASES)/grid_moved_strap_make.log
	! $(MAKE) --no-print-directory own-grid-compare OWN_GRID_LAYOUT=$(OWN_CASES)/grid_moved_strap.odb > $(OWN_CASES)/grid_moved_strap.log 2>&1
	grep "1 only in start, 1 only in layout" $(OWN_CASES)/grid_moved_strap.log

# The power case needs a netlist on which the bench runs
own-case-idle-power:
	mkdir -p $(OWN_CASES)
	! OWN_BUILD=$(OWN_CASES)/idle_power_over OWN_THREADS=$(OWN_THREADS) OWN_DB=$(OWN_DB) OWN_SPEF_DIR=$(OWN_SPEF_DIR) OWN_DESIGN_JSON=$(OWN_DESIGN_JSON) \
	  OWN_BENCH_DEFINES="$(OWN_BENCH_DEFINES)" OWN_POWER_CASE=tests/cases/own/idle_power_scan_en.svh scripts/own/idle_power.sh > $(OWN_CASES)/idle_power_over.log 2>&1
	grep "idle-to-full ratio over the limit" $(OWN_CASES)/idle_power_over.log
