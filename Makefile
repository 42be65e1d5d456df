SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include flow/handoff.mk
include flow/eco.mk
include eco/eco.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/dlur.toml
SIGNOFF_FAST_CONFIG ?= signoff/dlur_fast.toml
PYTEST ?= python3 -m pytest -q

.PHONY: help ci model-test check-test bench early signoff signoff-run signoff-run-fast power-mode-b release run-excerpts power-sources cases layout-picture \
	eco-rehearsal

help:
	@echo "make ci          checks run on every landing (bench, flow through placement, equivalence, early sign-off)"
	@echo "make synth       synthesis of dlur"
	@echo "make pnr-place   floorplan, power grid, scan, placement"
	@echo "make signoff     every level to GDS, the hand-off views, the own checks and the whole sign-off run"
	@echo "make release     the release bars of both speed grades on the layout of make signoff"
	@echo "make eco-rehearsal  the ECO in eco/rehearsal on the layout of make signoff, and its sign-off at both grades"

# model and check tests
model-test:
	$(PYTEST) model tests

cases:
	python3 tests/gen_cases.py

# function checks
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/bench

BENCH_CHECKS ?= lock,design,bench,mutants,coverage

early: $(PNR_BUILD)/detail_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early
	$(SIGNOFF) run $(SIGNOFF_FAST_CONFIG) --early $< --out build/signoff/early_fast

ci: model-test bench synth pnr-place floorplan-check spare-reach equiv-placed early

# supply feed points under the bumps
power-sources: $(PNR_BUILD)/final.def flow/bump_sources.py
	$(PYTHON) flow/bump_sources.py $< signoff/power_sources.toml

# whole rebuild and sign-off, timed by step
# The sign-off run rewrites runs/signoff.csv.
SIGNOFF_STEPS ?= synth pnr-final pnr-report power-sources layout-checks own-checks own-checks-faults handoff \
	layout-picture signoff-run signoff-run-fast power-mode-b
SIGNOFF_ARGS ?= --record
STEP_TIMES ?= build/step_times.txt
signoff:
	@mkdir -p $(dir $(STEP_TIMES))
	@echo "steps of make signoff, wall seconds" > $(STEP_TIMES)
	@for step in $(SIGNOFF_STEPS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step || { echo "$$step failed" >> $(STEP_TIMES); exit 1; }; \
		echo "$$step $$(( $$(date +%s) - start ))" >> $(STEP_TIMES); \
	done
	@cat $(STEP_TIMES)

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

signoff-run-fast:
	$(SIGNOFF) run $(SIGNOFF_FAST_CONFIG) $(SIGNOFF_ARGS)

# mode B's power at each grade, reported beside mode A's target
power-mode-b:
	$(SIGNOFF) run signoff/dlur_mode_b_power.toml --only power --out build/signoff/power_mode_b
	$(SIGNOFF) run signoff/dlur_fast_mode_b_power.toml --only power --out build/signoff/power_fast_mode_b

# run record excerpts
RUN_EXCERPTS ?= build/run_excerpts.txt
run-excerpts:
	$(PYTHON) flow/run_excerpts.py --signoff build/signoff/dlur --clock-check $(CLOCK_CHECK_DIR) \
		--account $(PNR_BUILD)/cell_account.txt --stage-times $(PNR_BUILD)/stage_times.txt --step-times $(STEP_TIMES) \
		--out $(RUN_EXCERPTS)

# release runs of both grades on the layout of make signoff
release: $(filter-out signoff-run signoff-run-fast power-mode-b,$(SIGNOFF_STEPS))
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release --out build/signoff/release
	$(SIGNOFF) run $(SIGNOFF_FAST_CONFIG) --release --out build/signoff/release_fast

# README floorplan picture
layout-picture: $(PNR_BUILD)/final.def flow/floorplan_picture.py
	$(KLAYOUT) -zz -rd def_file=$< -rd out=$(abspath doc/figures/layout.png) -rd platform=$(PLATFORM_DIR) \
		-r flow/floorplan_picture.py > $(PNR_BUILD)/layout_picture.log 2>&1 || { tail -5 $(PNR_BUILD)/layout_picture.log; exit 1; }
	@test -s doc/figures/layout.png

# The rehearsal ECO, outside make signoff: the patched copy, its synthesis, the patch in spare cells, the
# metal-only layout on the released database, and both grades' sign-off of it, which records its figures in
# runs/signoff.csv like the release's runs.
eco-rehearsal: eco-synth
	$(MAKE) --no-print-directory eco-layout
	$(SIGNOFF) run signoff/dlur_eco.toml $(SIGNOFF_ARGS)
	$(SIGNOFF) run signoff/dlur_fast_eco.toml $(SIGNOFF_ARGS)
