HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= mode_a mode_b scan_shift fast_mode_a fast_mode_b fast_scan_shift

# the views take fewer threads than the flow
handoff_env = $(pnr_env) PNR_THREADS=$(HANDOFF_THREADS)
handoff_first_mode = $(firstword $(HANDOFF_MODES))
handoff_pairs = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(mode)_$(corner)))

handoff_libs = $(foreach pair,$(handoff_pairs),$(HANDOFF_DIR)/dlur_$(pair).lib)
handoff_sdcs = $(foreach pair,$(handoff_pairs),$(HANDOFF_DIR)/sdc/dlur_$(pair).sdc)
handoff_readbacks = $(foreach pair,$(handoff_pairs),$(HANDOFF_DIR)/readback/dlur_$(pair).txt)
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dlur_$(corner).spef)
handoff_views = $(HANDOFF_DIR)/dlur.gds $(HANDOFF_DIR)/dlur.lef $(HANDOFF_DIR)/dlur.v $(handoff_libs) $(handoff_spefs) \
	$(handoff_sdcs) $(HANDOFF_DIR)/pin_order_south.csv $(HANDOFF_DIR)/pin_order_north.csv $(HANDOFF_DIR)/scan_chains.txt

.PHONY: handoff handoff-check handoff-faults handoff-outline handoff-outline-fault

# layout and netlist
$(HANDOFF_DIR)/dlur.gds: $(PNR_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dlur.v: $(PNR_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

# scan chains in shift order, as stitched
$(HANDOFF_DIR)/scan_chains.txt: $(PNR_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(PNR_BUILD)/scan_chains_tree.txt $@

$(HANDOFF_DIR)/dlur.lef: $(PNR_BUILD)/final.odb flow/handoff_abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF_DIR)/log
	@rm -f $@
	@$(handoff_env) STAGE_INPUT=$< ABSTRACT_LEF=$@ $(PNR) -exit flow/handoff_abstract.tcl \
		> $(HANDOFF_DIR)/log/abstract.log 2>&1 </dev/null; \
	if test $$? -ne 0 || test ! -s $@ || grep -q '^Error' $(HANDOFF_DIR)/log/abstract.log; then \
		rm -f $@; tail -20 $(HANDOFF_DIR)/log/abstract.log; exit 1; \
	fi

# $(1) log name, $(2) script, $(3) variables, $(4) outputs that must not be empty
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/log $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/view_sdc $(HANDOFF_DIR)/slack $(HANDOFF_DIR)/readback
	@rm -f $(4)
	@$(handoff_env) STAGE_INPUT=$(PNR_BUILD)/final.odb $(3) $(PNR) -exit $(2) \
		> $(HANDOFF_DIR)/log/$(1).log 2>&1 </dev/null; \
	status=$$$$?; for out in $(4); do test -s $$$$out || status=1; done; \
	if test $$$$status -ne 0 || grep -q '^Error' $(HANDOFF_DIR)/log/$(1).log; then \
		rm -f $(4); tail -20 $(HANDOFF_DIR)/log/$(1).log; exit 1; \
	fi
endef

handoff_inputs = $(PNR_BUILD)/final.odb flow/corner_libs.tcl flow/settings.tcl

# constraints per mode and corner, from the flow's SDC on the final layout
# The first mode of a corner also extracts the corner's SPEF.
# $(1) mode, $(2) corner
define handoff_constraints
$(HANDOFF_DIR)/sdc/dlur_$(1)_$(2).sdc $(HANDOFF_DIR)/slack/dlur_$(1)_$(2).txt \
$(if $(filter $(1),$(handoff_first_mode)),$(HANDOFF_DIR)/dlur_$(2).spef) &: \
		$(handoff_inputs) flow/handoff_sdc.tcl $(FLOW_SDCS) \
		$(if $(filter-out $(1),$(handoff_first_mode)),$(HANDOFF_DIR)/dlur_$(2).spef)
	@echo "constraints $(1) $(2)"
	$(call handoff_session,sdc_$(1)_$(2),flow/handoff_sdc.tcl,MODE=$(1) CORNER=$(2) \
		PARASITICS=$(if $(filter $(1),$(handoff_first_mode)),extract,read) SPEF=$(HANDOFF_DIR)/dlur_$(2).spef \
		FLOW_SDC=$(PNR_SDC_DIR)/dlur_$(1).sdc HANDOFF_SDC=$(HANDOFF_DIR)/sdc/dlur_$(1)_$(2).sdc \
		SLACK=$(HANDOFF_DIR)/slack/dlur_$(1)_$(2).txt,\
		$(HANDOFF_DIR)/sdc/dlur_$(1)_$(2).sdc $(HANDOFF_DIR)/slack/dlur_$(1)_$(2).txt)

# The timing views are written from copies without set_driving_cell, because the model would otherwise
# count the driving cell into every arc of its port and hide that much hold at the chip level.
$(HANDOFF_DIR)/view_sdc/dlur_$(1)_$(2).sdc: $(HANDOFF_DIR)/sdc/dlur_$(1)_$(2).sdc
	@mkdir -p $$(@D)
	@grep -v '^set_driving_cell' $$< > $$@
	@! grep -n 'set_driving_cell' $$@ || { rm -f $$@; echo "$$@ still sets a driving cell"; exit 1; }

$(HANDOFF_DIR)/dlur_$(1)_$(2).lib: $(HANDOFF_DIR)/view_sdc/dlur_$(1)_$(2).sdc $(HANDOFF_DIR)/dlur_$(2).spef \
		$(handoff_inputs) flow/handoff_timing.tcl
	@echo "timing view $(1) $(2)"
	$(call handoff_session,timing_$(1)_$(2),flow/handoff_timing.tcl,MODE=$(1) CORNER=$(2) \
		SPEF=$(HANDOFF_DIR)/dlur_$(2).spef MODE_SDC=$$< LIBERTY=$$@,$$@)

# read back alone in a fresh session, where the worst setup and hold slack must equal the flow's within 1 ps
$(HANDOFF_DIR)/readback/dlur_$(1)_$(2).txt: $(HANDOFF_DIR)/sdc/dlur_$(1)_$(2).sdc \
		$(HANDOFF_DIR)/slack/dlur_$(1)_$(2).txt $(HANDOFF_DIR)/dlur_$(2).spef $(handoff_inputs) flow/handoff_readback.tcl
	$(call handoff_session,readback_$(1)_$(2),flow/handoff_readback.tcl,CORNER=$(2) \
		SPEF=$(HANDOFF_DIR)/dlur_$(2).spef HANDOFF_SDC=$$< SLACK=$(HANDOFF_DIR)/slack/dlur_$(1)_$(2).txt,)
	@grep -E '^(note|PASS|FAIL) handoff' $(HANDOFF_DIR)/log/readback_$(1)_$(2).log | tee $$@.new
	@grep -q '^PASS handoff' $$@.new && mv $$@.new $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(mode),$(corner)))))

# pin order for the north and south neighbours
$(HANDOFF_DIR)/pin_order_south.csv $(HANDOFF_DIR)/pin_order_north.csv &: $(PNR_BUILD)/final.def flow/pin_order.py
	@rm -f $(HANDOFF_DIR)/pin_order_south.csv $(HANDOFF_DIR)/pin_order_north.csv
	$(PYTHON) flow/pin_order.py $< $(HANDOFF_DIR)

handoff: handoff-check handoff-outline handoff-faults handoff-outline-fault

# read-back of every view in fresh sessions
handoff-check: $(handoff_views) $(handoff_readbacks) flow/handoff_check.tcl flow/handoff_gds.py
	@mkdir -p $(HANDOFF_DIR)/log
	@for view in $(handoff_views); do test -s $$view || { echo "FAIL handoff: $$view is empty"; exit 1; }; done
	@$(handoff_env) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(PNR_BUILD)/final.def \
		HANDOFF_LIBS="$(handoff_libs)" HANDOFF_SPEFS="$(handoff_spefs)" \
		$(PNR) -exit flow/handoff_check.tcl > $(HANDOFF_DIR)/log/check.log 2>&1 </dev/null; \
	status=$$?; grep -E '^(FAIL|PASS|note) handoff' $(HANDOFF_DIR)/log/check.log; \
	if test $$status -ne 0 || ! grep -q '^PASS handoff' $(HANDOFF_DIR)/log/check.log; then \
		tail -5 $(HANDOFF_DIR)/log/check.log; exit 1; \
	fi
	@$(PYTHON) flow/handoff_gds.py $(HANDOFF_DIR)/dlur.gds $(HANDOFF_DIR)/dlur.lef $(PLATFORM_DIR)/KLayout/asap7.lyt
	@cmp -s $(HANDOFF_DIR)/dlur.gds $(PNR_BUILD)/final.gds || { echo "FAIL handoff: dlur.gds differs from the final GDS"; exit 1; }
	@echo "handoff views: PASS"

# outline, pins and supply straps as release 1.1, for which the chip floorplan places its eight instances
OUTLINE_REFERENCE ?= flow/abstract_release_1_1.txt
handoff-outline: $(HANDOFF_DIR)/dlur.lef $(OUTLINE_REFERENCE) flow/abstract_compare.py
	$(PYTHON) flow/abstract_compare.py compare $(HANDOFF_DIR)/dlur.lef $(OUTLINE_REFERENCE)

# planted faults that the constraint read-back must reject
HANDOFF_FAULTS = $(HANDOFF_DIR)/faults
handoff_fault_base = $(HANDOFF_DIR)/sdc/dlur_$(handoff_first_mode)_SS.sdc
# $(1) fault name, $(2) text that the rejection must contain
define handoff_expect_fail
	@$(handoff_env) STAGE_INPUT=$(PNR_BUILD)/final.odb CORNER=SS SPEF=$(HANDOFF_DIR)/dlur_SS.spef \
		HANDOFF_SDC=$(HANDOFF_FAULTS)/$(1).sdc SLACK=$(HANDOFF_DIR)/slack/dlur_$(handoff_first_mode)_SS.txt \
		$(PNR) -exit flow/handoff_readback.tcl > $(HANDOFF_FAULTS)/$(1).log 2>&1 </dev/null; \
	if grep -q '^PASS handoff' $(HANDOFF_FAULTS)/$(1).log || ! grep -q '^FAIL handoff:.*$(2)' $(HANDOFF_FAULTS)/$(1).log; then \
		tail -5 $(HANDOFF_FAULTS)/$(1).log; echo "NOT CAUGHT handoff fault $(1)"; exit 1; \
	fi; grep '^FAIL handoff' $(HANDOFF_FAULTS)/$(1).log; echo "caught handoff fault $(1)"
endef

handoff-faults: $(handoff_readbacks) $(HANDOFF_DIR)/dlur.lef $(HANDOFF_DIR)/dlur.gds flow/handoff_gds.py
	@mkdir -p $(HANDOFF_FAULTS)
	@{ cat $(handoff_fault_base); echo "source constraints/dlur_common.sdc"; } > $(HANDOFF_FAULTS)/sourcing.sdc
	$(call handoff_expect_fail,sourcing,runs source)
	@sed 's/^set_timing_derate -late 1.0500$$/set_timing_derate -late 1.0700/' $(handoff_fault_base) \
		> $(HANDOFF_FAULTS)/derate.sdc
	@! cmp -s $(handoff_fault_base) $(HANDOFF_FAULTS)/derate.sdc || { echo "the derate fault was not planted"; exit 1; }
	$(call handoff_expect_fail,derate,worst setup slack)
	@awk '!done && /^ *RECT / { $$3 += 0.1; $$5 += 0.1; done = 1 } { print }' $(HANDOFF_DIR)/dlur.lef \
		> $(HANDOFF_FAULTS)/moved_pin.lef
	@if $(PYTHON) flow/handoff_gds.py $(HANDOFF_DIR)/dlur.gds $(HANDOFF_FAULTS)/moved_pin.lef \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(HANDOFF_FAULTS)/moved_pin.log 2>&1 \
		|| ! grep -q 'not drawn as a pin' $(HANDOFF_FAULTS)/moved_pin.log; then \
		tail -3 $(HANDOFF_FAULTS)/moved_pin.log; echo "NOT CAUGHT handoff fault moved_pin"; exit 1; \
	fi; grep -m1 '^FAIL handoff' $(HANDOFF_FAULTS)/moved_pin.log; echo "caught handoff fault moved_pin"

# one uplink pin moved by the kit's manufacturing grid, which the outline comparison must reject
OUTLINE_FAULT_STEP ?= 0.001
handoff-outline-fault: handoff-outline
	@mkdir -p $(HANDOFF_FAULTS)
	@awk -v step=$(OUTLINE_FAULT_STEP) '/^ *PIN ul_out_data\[0\]$$/ { inside = 1 } \
		inside && !done && /^ *RECT / { $$2 += step; $$4 += step; done = 1 } { print }' $(HANDOFF_DIR)/dlur.lef \
		> $(HANDOFF_FAULTS)/outline_pin.lef
	@! cmp -s $(HANDOFF_DIR)/dlur.lef $(HANDOFF_FAULTS)/outline_pin.lef || { echo "the outline fault was not planted"; exit 1; }
	@if $(PYTHON) flow/abstract_compare.py compare $(HANDOFF_FAULTS)/outline_pin.lef $(OUTLINE_REFERENCE) \
		> $(HANDOFF_FAULTS)/outline_pin.log 2>&1 \
		|| ! grep -q '^FAIL abstract: pin ul_out_data\[0\] moved' $(HANDOFF_FAULTS)/outline_pin.log; then \
		tail -3 $(HANDOFF_FAULTS)/outline_pin.log; echo "NOT CAUGHT handoff fault outline_pin"; exit 1; \
	fi; grep '^FAIL abstract' $(HANDOFF_FAULTS)/outline_pin.log; echo "caught handoff fault outline_pin"
