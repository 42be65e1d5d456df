PNR_BUILD ?= build/dlur
PNR_NETLIST ?= build/synth/dlur.v
PNR_SDC_DIR ?= constraints
PNR_FLOW_MODE ?= mode_a
PNR_MODES ?= mode_a mode_b scan_shift
PNR_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

FLOW_COMMON := flow/libs.tcl flow/settings.tcl
FLOW_SDCS = $(wildcard $(PNR_SDC_DIR)/*.sdc)
pnr_env = PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) STAGE_DIR=$(PNR_BUILD) \
	FLOW_SDC=$(PNR_SDC_DIR)/dlur_$(PNR_FLOW_MODE).sdc NETLIST=$(PNR_NETLIST)

.PHONY: pnr-floorplan pnr-global-place pnr-place pnr-timing pnr-picture floorplan-check pnr-check-tools FORCE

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
$(eval $(call pnr_stage,scan_stitch,$(PNR_BUILD)/global_place.odb flow/scan_procs.tcl,$(PNR_BUILD)/global_place.odb))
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
