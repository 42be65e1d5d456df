PNR_BUILD ?= build/dlur
PNR_NETLIST ?= build/synth/dlur.v
PNR_SDC_DIR ?= constraints
PNR_FLOW_MODE ?= fast_mode_a
PNR_MODES ?= fast_mode_a fast_mode_b fast_scan_shift mode_a mode_b scan_shift
PNR_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3

FLOW_COMMON := flow/libs.tcl flow/settings.tcl
FLOW_SDCS = $(wildcard $(PNR_SDC_DIR)/*.sdc)
pnr_env = PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) STAGE_DIR=$(PNR_BUILD) \
	FLOW_MODE=$(PNR_FLOW_MODE) FLOW_SDC=$(PNR_SDC_DIR)/dlur_$(PNR_FLOW_MODE).sdc NETLIST=$(PNR_NETLIST)

.PHONY: pnr-floorplan pnr-global-place pnr-place pnr-timing pnr-picture floorplan-check spare-reach pnr-check-tools FORCE

pnr-check-tools:
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@test -d "$(PLATFORM_DIR)" || { echo "no platform folder $(PLATFORM_DIR)"; exit 1; }

# A stage runs again only when the content of its inputs changes: the hash file is
# rewritten only then, and the stage's database depends on the hash file alone.
# $(1) stage, $(2) inputs, $(3) database read by the stage
define pnr_stage
$(PNR_BUILD)/$(1).hash: $(2) $(FLOW_COMMON) flow/$(1).tcl FORCE | pnr-check-tools
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE pnr-check-tools,$$^); echo "$(PLATFORM_DIR) $(PNR_FLOW_MODE)"; } \
		| sed 's| .*/| |' | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_BUILD)/$(1).odb: $(PNR_BUILD)/$(1).hash
	@echo "$(1)"
	@rm -f $$@
	@start=$$$$(date +%s); \
	$(pnr_env) STAGE_INPUT=$(3) $(PNR) flow/$(1).tcl > $(PNR_BUILD)/$(1).log 2>&1 </dev/null; \
	if test ! -s $$@ || grep -q '^Error' $(PNR_BUILD)/$(1).log; then \
		rm -f $$@; tail -30 $(PNR_BUILD)/$(1).log; exit 1; \
	fi; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(PNR_BUILD)/stage_times.txt
	@! grep -E 'STA-(0363|0366|0473)|not found' $(PNR_BUILD)/$(1).log | grep -v '^read ' \
		|| { echo "$(1): a constraint matches nothing"; exit 1; }
endef

$(eval $(call pnr_stage,floorplan,$(PNR_NETLIST) flow/floorplan.py flow/settings.py,))
$(eval $(call pnr_stage,pdn,$(PNR_BUILD)/floorplan.odb,$(PNR_BUILD)/floorplan.odb))
$(eval $(call pnr_stage,scan_swap,$(PNR_BUILD)/pdn.odb flow/scan_procs.tcl,$(PNR_BUILD)/pdn.odb))
$(eval $(call pnr_stage,global_place,$(PNR_BUILD)/scan_swap.odb $(FLOW_SDCS),$(PNR_BUILD)/scan_swap.odb))
$(eval $(call pnr_stage,spares,$(PNR_BUILD)/global_place.odb flow/scan_procs.tcl flow/spares.py flow/settings.py,$(PNR_BUILD)/global_place.odb))
$(eval $(call pnr_stage,scan_stitch,$(PNR_BUILD)/spares.odb flow/scan_procs.tcl,$(PNR_BUILD)/spares.odb))
$(eval $(call pnr_stage,detail_place,$(PNR_BUILD)/scan_stitch.odb $(FLOW_SDCS),$(PNR_BUILD)/scan_stitch.odb))

pnr-floorplan: $(PNR_BUILD)/pdn.odb
pnr-global-place: $(PNR_BUILD)/global_place.odb
pnr-place: $(PNR_BUILD)/detail_place.odb

# placed timing at the slow corner, one session a mode
$(PNR_BUILD)/timing_summary.txt: $(PNR_BUILD)/detail_place.odb flow/placed_timing.tcl $(FLOW_SDCS)
	@rm -f $@ $(PNR_BUILD)/timing_*.rpt
	@for mode in $(PNR_MODES); do \
		$(pnr_env) STAGE_INPUT=$< MODE=$$mode MODE_SDC=$(PNR_SDC_DIR)/dlur_$$mode.sdc \
			$(PNR) flow/placed_timing.tcl > $(PNR_BUILD)/timing_$$mode.log 2>&1 </dev/null; \
		test -s $(PNR_BUILD)/timing_$$mode.rpt || { tail -30 $(PNR_BUILD)/timing_$$mode.log; exit 1; }; \
	done
	@cat $@

pnr-timing: $(PNR_BUILD)/timing_summary.txt

$(PNR_BUILD)/placed.png: $(PNR_BUILD)/detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PNR_BUILD)/detail_place.def \
		PICTURE=$(abspath $@) $(OPENROAD) -gui -exit flow/picture.tcl > $(PNR_BUILD)/picture.log 2>&1 </dev/null
	@test -s $@ || { tail -5 $(PNR_BUILD)/picture.log; exit 1; }

pnr-picture: $(PNR_BUILD)/placed.png

floorplan-check: $(PNR_BUILD)/detail_place.odb
	$(PYTHON) checks/floorplan_check.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
		--floorplan $(PNR_BUILD)/floorplan.def --placed $(PNR_BUILD)/detail_place.def \
		--chains $(PNR_BUILD)/scan_chains.txt

# every standard cell within reach of a spare of each kind
spare_reach = $(PYTHON) checks/spare_reach.py --lef-dir $(PLATFORM_DIR)/lef --settings flow/settings.tcl \
	--islands $(PNR_BUILD)/spare_islands.tcl --def $(1)

spare-reach: $(PNR_BUILD)/detail_place.def
	$(call spare_reach,$<)

# clock tree to final layout
ROUTE_COMMON := flow/corner_libs.tcl flow/read_modes.tcl $(FLOW_SDCS)
$(eval $(call pnr_stage,cts,$(PNR_BUILD)/detail_place.odb $(ROUTE_COMMON) flow/scan_procs.tcl flow/scan_order.tcl,$(PNR_BUILD)/detail_place.odb))
$(eval $(call pnr_stage,global_route,$(PNR_BUILD)/cts.odb $(ROUTE_COMMON),$(PNR_BUILD)/cts.odb))
$(eval $(call pnr_stage,detail_route,$(PNR_BUILD)/global_route.odb $(ROUTE_COMMON),$(PNR_BUILD)/global_route.odb))
$(eval $(call pnr_stage,eco,$(PNR_BUILD)/detail_route.odb $(ROUTE_COMMON),$(PNR_BUILD)/detail_route.odb))
$(eval $(call pnr_stage,fill,$(PNR_BUILD)/eco.odb,$(PNR_BUILD)/eco.odb))
$(eval $(call pnr_stage,final,$(PNR_BUILD)/fill.odb,$(PNR_BUILD)/fill.odb))

$(PNR_BUILD)/final.def $(PNR_BUILD)/final.v: $(PNR_BUILD)/final.odb ;

.PHONY: pnr-cts pnr-route pnr-final pnr-gds pnr-report clock-check clock-check-test layout-checks floorplan-check-final \
	spare-reach-final

pnr-cts: $(PNR_BUILD)/cts.odb
pnr-route: $(PNR_BUILD)/eco.odb
pnr-final: $(PNR_BUILD)/final.gds $(PNR_BUILD)/final.png

# The fakerams and fakeregfiles have no layout in the kit, so they stay empty cells.
GDS_ALLOW_EMPTY ?= fake.*
$(PNR_BUILD)/final.gds: $(PNR_BUILD)/final.def flow/gds_merge.py
	@rm -f $@
	$(KLAYOUT) -zz -rd def_file=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' \
		-r flow/gds_merge.py > $(PNR_BUILD)/gds.log 2>&1 || { tail -20 $(PNR_BUILD)/gds.log; exit 1; }
	@test -s $@

$(PNR_BUILD)/final.png: $(PNR_BUILD)/final.gds flow/gds_picture.py
	$(KLAYOUT) -zz -rd gds=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) -r flow/gds_picture.py \
		> $(PNR_BUILD)/final_picture.log 2>&1 || { tail -20 $(PNR_BUILD)/final_picture.log; exit 1; }

pnr-gds: $(PNR_BUILD)/final.gds

# timing of each stage, one session per mode and corner
ROUTE_STAGES := cts global_route detail_route eco final
STAGE_CORNERS ?= SS FF
parasitics_of = $(if $(filter cts,$(1)),placement,$(if $(filter global_route,$(1)),global_routing,extract))

define stage_timing
$(PNR_BUILD)/$(1)_timing.txt: $(PNR_BUILD)/$(1).odb flow/stage_timing.tcl $(ROUTE_COMMON)
	@rm -f $$@
	@for mode in $(PNR_MODES); do for corner in $(STAGE_CORNERS); do \
		$(pnr_env) STAGE_INPUT=$$< STAGE_NAME=$(1) MODE=$$$$mode CORNER=$$$$corner PARASITICS=$(call parasitics_of,$(1)) \
			MODE_SDC=$(PNR_SDC_DIR)/dlur_$$$$mode.sdc SUMMARY=$$@.new REPORT=$(PNR_BUILD)/$(1)_timing_$$$${mode}_$$$$corner.rpt \
			$(PNR) flow/stage_timing.tcl > $(PNR_BUILD)/$(1)_timing_$$$${mode}_$$$$corner.log 2>&1 </dev/null \
			|| { tail -20 $(PNR_BUILD)/$(1)_timing_$$$${mode}_$$$$corner.log; exit 1; }; \
	done; done
	@mv $$@.new $$@
	@cat $$@
endef
$(foreach stage,$(ROUTE_STAGES),$(eval $(call stage_timing,$(stage))))

# flow summary
$(PNR_BUILD)/pnr_report.txt: $(foreach stage,$(ROUTE_STAGES),$(PNR_BUILD)/$(stage)_timing.txt)
	@{ echo "stage times, last run of each"; tac $(PNR_BUILD)/stage_times.txt | awk '!seen[$$1]++' | tac; \
		echo; echo "timing"; cat $^; echo; \
		echo "global route"; grep -h -E 'GRT-90(10|38)|GRT-0096' -A12 $(PNR_BUILD)/global_route.log | grep -E 'GRT-9010|^Total|overflow' | tail -3; \
		echo; echo "router markers"; grep -h -E 'router markers|violations' $(PNR_BUILD)/detail_route.log $(PNR_BUILD)/eco.log $(PNR_BUILD)/fill.log | tail -6; } > $@
	@cat $@

# cell account by stage
ACCOUNT_STAGES ?= scan_stitch detail_place cts global_route eco final
$(foreach stage,$(filter-out final,$(ACCOUNT_STAGES)),$(eval $(PNR_BUILD)/$(stage).def: $(PNR_BUILD)/$(stage).odb ;))
$(PNR_BUILD)/cell_account.txt: $(PNR_BUILD)/final.odb $(foreach stage,$(ACCOUNT_STAGES),$(PNR_BUILD)/$(stage).def) \
		$(PNR_NETLIST) flow/cell_account.tcl flow/cell_account.py flow/read_modes.tcl $(FLOW_SDCS)
	@rm -f $@ $(PNR_BUILD)/cell_account_layout.txt
	@$(pnr_env) PNR_THREADS=4 STAGE_INPUT=$< ACCOUNT=$(PNR_BUILD)/cell_account_layout.txt ACCOUNT_SDC_DIR=$(PNR_SDC_DIR) \
		$(PNR) -exit flow/cell_account.tcl > $(PNR_BUILD)/cell_account.log 2>&1 </dev/null \
		|| { tail -20 $(PNR_BUILD)/cell_account.log; exit 1; }
	$(PYTHON) flow/cell_account.py --netlist $(PNR_NETLIST) --layout-report $(PNR_BUILD)/cell_account_layout.txt \
		--stages $(foreach stage,$(ACCOUNT_STAGES),$(stage)=$(PNR_BUILD)/$(stage).def) --out $@

# worst setup endpoints of the final layout by path class, at SS in each grade's mode A
PATH_CLASS_MODES ?= fast_mode_a mode_a
PATH_CLASS_COUNT ?= 1000
$(PNR_BUILD)/path_classes.txt: $(PNR_BUILD)/final.odb flow/path_classes.tcl flow/path_classes.py $(ROUTE_COMMON)
	@rm -f $@ $@.new
	@for mode in $(PATH_CLASS_MODES); do \
		$(pnr_env) STAGE_INPUT=$< CORNER=SS MODE_SDC=$(PNR_SDC_DIR)/dlur_$$mode.sdc PATH_COUNT=$(PATH_CLASS_COUNT) \
			PATH_CLASSES=$(PNR_BUILD)/path_classes_$$mode.tsv $(PNR) -exit flow/path_classes.tcl \
			> $(PNR_BUILD)/path_classes_$$mode.log 2>&1 </dev/null || { tail -20 $(PNR_BUILD)/path_classes_$$mode.log; exit 1; }; \
		$(PYTHON) flow/path_classes.py $(PNR_BUILD)/path_classes_$$mode.tsv >> $@.new || exit 1; \
	done
	@mv $@.new $@

.PHONY: path-classes
path-classes: $(PNR_BUILD)/path_classes.txt

pnr-report: $(PNR_BUILD)/pnr_report.txt $(PNR_BUILD)/cell_account.txt $(PNR_BUILD)/path_classes.txt

# clock tree checks, every mode and corner
CLOCK_CHECK_DIR ?= $(PNR_BUILD)/clock_check
CLOCK_CHECK_STAGES ?= cts final
CLOCK_CHECK_MODES ?= $(PNR_MODES)
CLOCK_CHECK_CORNERS ?= SS TT FF
CLOCK_SKEW_LIMIT ?= 80
CLOCK_INSERTION_LIMIT ?= 350
CLOCK_MUX_INSERTION_LIMIT ?= 420
# The kit's slew limit at clock pins is held at every pin of the clock network, at every corner and mode,
# where the constraints set none.
CLOCK_SLEW_LIMIT ?= 60
clock_check_env = PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) CLOCK_CHECK_SDC_DIR=$(PNR_SDC_DIR) \
	CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	CLOCK_MUX_INSERTION_LIMIT=$(CLOCK_MUX_INSERTION_LIMIT) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT)

# $(1) stage, $(2) mode, $(3) corner
define clock_check
$(CLOCK_CHECK_DIR)/$(1)_$(2)_$(3).txt: $(PNR_BUILD)/$(1).odb checks/clock_tree.tcl $(ROUTE_COMMON) FORCE
	@mkdir -p $$(@D)
	@$(clock_check_env) CLOCK_CHECK_DB=$$< CLOCK_CHECK_MODE=$(2) CLOCK_CHECK_CORNER=$(3) \
		CLOCK_CHECK_PARASITICS=$(if $(filter cts,$(1)),estimate,extract) \
		$(PNR) checks/clock_tree.tcl > $$@.log 2>&1 </dev/null; \
		grep -E '^(FAIL|clock check|[a-z_]+ +(fast_)?(mode|scan))' $$@.log > $$@ || true
endef
$(foreach stage,$(CLOCK_CHECK_STAGES),$(foreach mode,$(CLOCK_CHECK_MODES),$(foreach corner,$(CLOCK_CHECK_CORNERS), \
	$(eval $(call clock_check,$(stage),$(mode),$(corner))))))
clock_check_reports = $(foreach stage,$(CLOCK_CHECK_STAGES),$(foreach mode,$(CLOCK_CHECK_MODES), \
	$(foreach corner,$(CLOCK_CHECK_CORNERS),$(CLOCK_CHECK_DIR)/$(stage)_$(mode)_$(corner).txt)))

# A session that ended without its verdict line counts as a failure.
clock-check: $(clock_check_reports)
	@cat $^
	@failed=0; for report in $^; do \
		grep -q ': PASS$$' $$report || { echo "FAIL clock check: $$report has no pass"; failed=1; }; \
	done; \
	if test $$failed = 0; then echo "clock check: PASS"; else echo "clock check: FAIL"; exit 1; fi

# The check must fail on a skew limit that no tree meets and on a slew limit that no pin of the final layout
# meets, and say so in a skew line and in slew lines for a clock pin and an inner pin.
CLOCK_CHECK_TEST = $(PNR_BUILD)/clock_check_test.log
clock-check-test: $(PNR_BUILD)/cts.odb $(PNR_BUILD)/final.odb checks/clock_tree.tcl
	@if $(clock_check_env) CLOCK_SKEW_LIMIT=1 CLOCK_CHECK_DB=$< CLOCK_CHECK_MODE=mode_a CLOCK_CHECK_CORNER=SS \
		CLOCK_CHECK_PARASITICS=estimate $(PNR) checks/clock_tree.tcl > $(CLOCK_CHECK_TEST) 2>&1 </dev/null; then \
		echo "clock check test: FAIL (a 1 ps skew limit passed)"; exit 1; \
	fi
	@grep '^FAIL clock check .* skew .* over 1 ps' $(CLOCK_CHECK_TEST) \
		|| { echo "clock check test: FAIL (no skew line behind the failure)"; exit 1; }
	@if $(clock_check_env) CLOCK_SLEW_LIMIT=1 CLOCK_CHECK_DB=$(PNR_BUILD)/final.odb CLOCK_CHECK_MODE=mode_a CLOCK_CHECK_CORNER=SS \
		CLOCK_CHECK_PARASITICS=extract $(PNR) checks/clock_tree.tcl > $(CLOCK_CHECK_TEST).slew 2>&1 </dev/null; then \
		echo "clock check test: FAIL (a 1 ps slew limit passed)"; exit 1; \
	fi
	@grep -m1 '^FAIL clock check .* slew .* over 1 ps at clock pin' $(CLOCK_CHECK_TEST).slew \
		&& grep -m1 '^FAIL clock check .* slew .* over 1 ps at network pin' $(CLOCK_CHECK_TEST).slew \
		|| { echo "clock check test: FAIL (no clock pin and network pin slew lines behind the failure)"; exit 1; }
	@echo "clock check test: PASS (a 1 ps skew limit and a 1 ps slew limit failed)"

# the chains as stitched again after the tree, traced through the final layout
floorplan-check-final: $(PNR_BUILD)/final.def
	$(PYTHON) checks/floorplan_check.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
		--floorplan $(PNR_BUILD)/floorplan.def --placed $(PNR_BUILD)/final.def \
		--chains $(PNR_BUILD)/scan_chains_tree.txt

spare-reach-final: $(PNR_BUILD)/final.def
	$(call spare_reach,$<)

layout-checks: clock-check clock-check-test floorplan-check-final spare-reach-final
