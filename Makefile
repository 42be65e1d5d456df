SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include flow/handoff.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/dlur.toml
PYTEST ?= python3 -m pytest -q

.PHONY: help ci model-test check-test bench early signoff signoff-run power-sources cases layout-picture

help:
	@echo "make ci          checks run on every landing (bench, flow through placement, equivalence, early sign-off)"
	@echo "make synth       synthesis of dlur"
	@echo "make pnr-place   floorplan, power grid, scan, placement"
	@echo "make signoff     every level to GDS and the whole sign-off run"

# reference model and own checks
model-test:
	$(PYTEST) model tests

cases:
	python3 tests/gen_cases.py

# function: lock, design, bench (and mutants once the bench passes)
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/bench

BENCH_CHECKS ?= lock,design,bench,mutants,coverage

early: $(PNR_BUILD)/detail_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

ci: model-test bench synth pnr-place floorplan-check equiv-placed early

# supply feed points under the bumps, from the final layout's top straps
power-sources: $(PNR_BUILD)/final.def flow/bump_sources.py
	$(PYTHON) flow/bump_sources.py $< signoff/power_sources.toml

# every level to GDS, the hand-off views, the own checks and the whole sign-off run
signoff: pnr-final pnr-report power-sources layout-checks own-checks own-checks-faults handoff
	$(MAKE) signoff-run

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# the README's floorplan picture, from the final layout: macros, cells by unit and the top power straps
layout-picture: $(PNR_BUILD)/final.def flow/floorplan_picture.py
	$(KLAYOUT) -zz -rd def_file=$< -rd out=$(abspath doc/figures/layout.png) -rd platform=$(PLATFORM_DIR) \
		-r flow/floorplan_picture.py > $(PNR_BUILD)/layout_picture.log 2>&1 || { tail -5 $(PNR_BUILD)/layout_picture.log; exit 1; }
	@test -s doc/figures/layout.png
