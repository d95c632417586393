# Doline-JD build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/doline_jd.toml
THREADS ?= 8

.PHONY: help test ci model cases bench core-bench response-bench signoff-ci signoff

help:
	@echo "make test       CI: lock, design, bench, coverage and mutant sign-off checks beside the flow to global placement and its checks"
	@echo "make test-flow-checks  the flow's checks on their broken inputs, outside CI; add GLOBAL_PLACE_TIMING=0 to reuse the CI placement"
	@echo "make test-meter the resource meter on small commands and on a table that it cannot write"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make bench      run every bench run on the RTL with Verilator"
	@echo "make core-bench run the core bench against the model's intermediate results"
	@echo "make response-bench run the response builder's unit bench"
	@echo "make place      synthesis, floorplan, grid, scan and placement"
	@echo "make views      hand-off views of the base revision; make final-views for the final revision"
	@echo "make check-views  the abstract and the timing models against the layout"
	@echo "make pinout-compare  the two revisions' pin order and abstract pins"
	@echo "make signoff    everything to GDS, then the full sign-off and the project's own checks, then the final revision's layout, sign-off and grid comparison, then the view checks"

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
# The meter records each sign-off run's wall time and peak memory.
SIGNOFF_METER = scripts/meter.py --table build/resources.tsv

signoff: gds views
	$(SIGNOFF_METER) --label signoff-full -- $(SIGNOFF) run $(CONFIG) --out build/signoff-full -j $(THREADS)
	$(MAKE) own-checks
	$(MAKE) final-signoff
	$(MAKE) own-grid-compare
	$(MAKE) -k check-views final-check-views pinout-compare
