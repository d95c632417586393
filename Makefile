# Doline-JD build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/doline_jd.toml
THREADS ?= 8

.PHONY: help test ci model cases bench core-bench periphery-bench response-bench signoff-ci signoff

help:
	@echo "make test       CI: lock, design, bench, coverage and mutant sign-off checks beside the flow to global placement and its checks"
	@echo "make test-flow-checks  the flow's checks on their broken inputs, outside CI; add GLOBAL_PLACE_TIMING=0 to reuse the CI placement"
	@echo "make test-meter the resource meter on small commands and on a table that it cannot write"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make bench      run every bench run on the RTL with Verilator"
	@echo "make core-bench run the core bench against the model's intermediate results"
	@echo "make periphery-bench run the periphery unit benches: crossings, registers, slot control and the top level with a core model"
	@echo "make response-bench run the response builder's unit bench"
	@echo "make place      synthesis, floorplan, grid, scan and placement"
	@echo "make views      hand-off views of the base revision; make final-views for the final revision"
	@echo "make check-views  the abstract and the timing models against the layout"
	@echo "make pinout-compare  the two revisions' pin order and abstract pins"
	@echo "make signoff    both revisions to GDS side by side, then both sign-off runs, the own checks, the idle power and the view checks, side by side where memory allows"
	@echo "make release    after make signoff: each revision's sign-off run under the release bars (--release), one after the other; it fails while rows stand in signoff/pending"
	@echo "make signoff-plan  the figures that make signoff schedules from, and its expected timeline"
	@echo "make resource-table  wall time and peak memory of the latest runs as runs/resources.rst"
	@echo "make test-schedule  the scheduler on small steps, and the steps of make signoff read with make -n"

# reference model and test cases
model:
	$(PYTHON) model/report.py --out build/model

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# bench on the RTL
bench:
	scripts/run_bench.sh

# core bench against the model's intermediate results
core-bench: model-dump
	scripts/core_bench.sh

# periphery unit benches: crossings, registers, slot control, top level with a core model
PERIPHERY_BENCHES = periphery_sync_tb periphery_sram_tb periphery_regs_tb periphery_slot_control_tb periphery_top_tb

periphery-bench:
	status=0; for bench in $(PERIPHERY_BENCHES); do tb/unit/periphery_run.sh $$bench || { echo "periphery-bench: $$bench FAIL"; status=1; }; done; exit $$status

# response builder unit bench
response-bench:
	cd model && $(PYTHON) response_vectors.py --check
	tb/unit/response_run.sh

include model/Makefile.inc
include scripts/own/own.mk

# continuous integration
# The sign-off subset and the flow need nothing from each other, so they run
# side by side and share THREADS. The sign-off subset gets two thirds, because
# its mutant runs are the longest step once the flow places without timing.
CI_LOGS ?= build/ci
CI_SIGNOFF_THREADS ?= $(shell expr $(THREADS) \* 2 / 3 \| 1)
CI_FLOW_THREADS ?= $(shell expr $(THREADS) - $(CI_SIGNOFF_THREADS) \| 1)

test: ci

ci:
	MAKE="$(MAKE)" scripts/ci_parts.sh $(CI_LOGS) "signoff-ci THREADS=$(CI_SIGNOFF_THREADS)" \
	  "ci-flow FLOW_THREADS=$(CI_FLOW_THREADS) GLOBAL_PLACE_TIMING=0"

signoff-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(THREADS)

include flow/flow.mk
include eco/eco.mk

# Resource meter on its cases
.PHONY: test-meter

test-meter:
	tests/cases/meter/meter_cases.sh build/meter_cases

test-flow-checks: test-meter

# One outline and one pinout for both revisions
BASE_VIEWS ?= build/flow/views
FINAL_VIEWS ?= build/eco/layout/views

.PHONY: pinout-compare

pinout-compare:
	$(PYTHON) scripts/handoff/pinout_compare.py --base $(BASE_VIEWS) --final $(FINAL_VIEWS)

# Full sign-off from a clean checkout
# scripts/schedule/signoff_steps.toml gives the steps, their thread counts and
# the memory figures that decide which steps run side by side.
SCHEDULE = scripts/schedule/signoff_steps.toml
SIGNOFF_THREADS ?= 7
SIGNOFF_RECORD ?= --record
SIGNOFF_METER = scripts/meter.py --table build/resources.tsv

.PHONY: release signoff-plan signoff-base-run check-built-views test-schedule resource-table

signoff:
	$(PYTHON) scripts/schedule/run_steps.py $(SCHEDULE)

# Release runs on what make signoff built
# signoff takes no --record with --release (a release compares its figures
# with the record, which a run of its own writes), so these follow the record
# runs. They run one after the other, since two sign-off runs do not fit in
# memory side by side, and the target fails if either verdict is not a pass.
release:
	status=0; \
	$(SIGNOFF_METER) --label release-base -- $(SIGNOFF) run $(CONFIG) --release --out build/signoff-release-base -j $(SIGNOFF_THREADS) || status=1; \
	$(SIGNOFF_METER) --label release-final -- $(SIGNOFF) run $(FINAL_CONFIG) --release --out build/signoff-release-final -j $(SIGNOFF_THREADS) || status=1; \
	exit $$status

signoff-plan:
	$(PYTHON) scripts/schedule/run_steps.py --dry-run $(SCHEDULE)

# Sign-off run of the base on what is built
signoff-base-run:
	$(SIGNOFF_METER) --label signoff-full -- $(SIGNOFF) run $(CONFIG) $(SIGNOFF_RECORD) --out build/signoff-full -j $(SIGNOFF_THREADS)

# View checks on the written views
# The abstract is taken as built, so that no stage of the flow starts here
# beside another make that walks the same stamps.
check-built-views:
	$(MAKE) --no-print-directory -o $(BASE_VIEWS)/doline_jd.lef check-views

# Scheduler on small steps, and the steps of make signoff read without running
test-schedule:
	tests/cases/schedule/schedule_cases.sh build/schedule_test

# Wall time and peak memory of the latest runs, for runs/
RESOURCE_TABLES = steps=build/steps.tsv signoff=build/resources.tsv base=build/flow/logs/resources.tsv \
                  final=build/eco/layout/logs/resources.tsv
RESOURCE_RST ?= runs/resources.rst

resource-table:
	$(PYTHON) scripts/schedule/resource_table.py --skip-missing $(RESOURCE_TABLES) > $(RESOURCE_RST).new
	mv $(RESOURCE_RST).new $(RESOURCE_RST)
	@echo "resource-table: $(RESOURCE_RST) written"
