HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_LIB_MODES ?= mode_a mode_b
HANDOFF_SDC_NAMES = $(notdir $(FLOW_SDCS))

# the views take fewer threads than the flow
handoff_env = $(pnr_env) PNR_THREADS=$(HANDOFF_THREADS)
handoff_first_mode = $(firstword $(HANDOFF_LIB_MODES))
handoff_view_sdcs = $(addprefix $(HANDOFF_DIR)/view_sdc/,$(HANDOFF_SDC_NAMES))

handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_LIB_MODES),$(HANDOFF_DIR)/dlur_$(mode)_$(corner).lib))
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dlur_$(corner).spef)
handoff_views = $(HANDOFF_DIR)/dlur.gds $(HANDOFF_DIR)/dlur.lef $(HANDOFF_DIR)/dlur.v $(handoff_libs) $(handoff_spefs) \
	$(addprefix $(HANDOFF_DIR)/sdc/,$(HANDOFF_SDC_NAMES)) $(HANDOFF_DIR)/pin_order_south.csv $(HANDOFF_DIR)/pin_order_north.csv

.PHONY: handoff handoff-check

# layout and netlist
$(HANDOFF_DIR)/dlur.gds: $(PNR_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dlur.v: $(PNR_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dlur.lef: $(PNR_BUILD)/final.odb flow/handoff_abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF_DIR)/log
	@rm -f $@
	@$(handoff_env) STAGE_INPUT=$< ABSTRACT_LEF=$@ $(PNR) -exit flow/handoff_abstract.tcl \
		> $(HANDOFF_DIR)/log/abstract.log 2>&1 </dev/null; \
	if test $$? -ne 0 || test ! -s $@ || grep -q '^Error' $(HANDOFF_DIR)/log/abstract.log; then \
		rm -f $@; tail -20 $(HANDOFF_DIR)/log/abstract.log; exit 1; \
	fi

# constraints of every mode as the flow reads them
$(HANDOFF_DIR)/sdc/%.sdc: $(PNR_SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The timing views are written from copies without set_driving_cell, because the model would otherwise
# count the driving cell into every arc of its port and hide that much hold at the chip level.
$(HANDOFF_DIR)/view_sdc/%.sdc: $(PNR_SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	@awk '/^[ \t]*set_driving_cell/ { skip = 1 } !skip { print } { if (skip && $$0 !~ /\\$$/) skip = 0 }' $< > $@
	@! grep -n 'set_driving_cell' $@ || { rm -f $@; echo "$@ still sets a driving cell"; exit 1; }

# timing views and parasitics, one session a corner and mode, so that no view mixes corners
# $(1) mode, $(2) corner, $(3) extract or read
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/log
	@rm -f $(HANDOFF_DIR)/dlur_$(1)_$(2).lib $(if $(filter extract,$(3)),$(HANDOFF_DIR)/dlur_$(2).spef)
	@echo "timing view $(1) $(2)"
	@$(handoff_env) STAGE_INPUT=$(PNR_BUILD)/final.odb MODE=$(1) CORNER=$(2) PARASITICS=$(3) \
		MODE_SDC=$(HANDOFF_DIR)/view_sdc/dlur_$(1).sdc SPEF=$(HANDOFF_DIR)/dlur_$(2).spef \
		LIBERTY=$(HANDOFF_DIR)/dlur_$(1)_$(2).lib $(PNR) -exit flow/handoff_timing.tcl \
		> $(HANDOFF_DIR)/log/timing_$(1)_$(2).log 2>&1 </dev/null; \
	if test $$$$? -ne 0 || test ! -s $(HANDOFF_DIR)/dlur_$(1)_$(2).lib || test ! -s $(HANDOFF_DIR)/dlur_$(2).spef \
		|| grep -q '^Error' $(HANDOFF_DIR)/log/timing_$(1)_$(2).log; then \
		rm -f $(HANDOFF_DIR)/dlur_$(1)_$(2).lib $(if $(filter extract,$(3)),$(HANDOFF_DIR)/dlur_$(2).spef); \
		tail -20 $(HANDOFF_DIR)/log/timing_$(1)_$(2).log; exit 1; \
	fi
endef

handoff_timing_inputs = $(PNR_BUILD)/final.odb flow/handoff_timing.tcl flow/corner_libs.tcl flow/settings.tcl $(handoff_view_sdcs)

# $(1) corner
define handoff_corner
$(HANDOFF_DIR)/dlur_$(handoff_first_mode)_$(1).lib $(HANDOFF_DIR)/dlur_$(1).spef &: $(handoff_timing_inputs)
$(call handoff_session,$(handoff_first_mode),$(1),extract)

$(foreach mode,$(filter-out $(handoff_first_mode),$(HANDOFF_LIB_MODES)),
$(HANDOFF_DIR)/dlur_$(mode)_$(1).lib: $(HANDOFF_DIR)/dlur_$(1).spef $(handoff_timing_inputs)
$(call handoff_session,$(mode),$(1),read)
)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# pin order for the north and south neighbours
$(HANDOFF_DIR)/pin_order_south.csv $(HANDOFF_DIR)/pin_order_north.csv &: $(PNR_BUILD)/final.def flow/pin_order.py
	@rm -f $(HANDOFF_DIR)/pin_order_south.csv $(HANDOFF_DIR)/pin_order_north.csv
	$(PYTHON) flow/pin_order.py $< $(HANDOFF_DIR)

handoff: handoff-check

# Every view is read back in fresh sessions: the netlist with each SPEF, the abstract and each timing view
# by the router, and the GDS by KLayout against the abstract's size.
handoff-check: $(handoff_views) flow/handoff_check.tcl
	@mkdir -p $(HANDOFF_DIR)/log
	@for view in $(handoff_views); do test -s $$view || { echo "FAIL handoff: $$view is empty"; exit 1; }; done
	@$(handoff_env) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(PNR_BUILD)/final.def \
		HANDOFF_LIBS="$(handoff_libs)" HANDOFF_SPEFS="$(handoff_spefs)" \
		$(PNR) -exit flow/handoff_check.tcl > $(HANDOFF_DIR)/log/check.log 2>&1 </dev/null; \
	status=$$?; grep -E '^(FAIL|PASS|note) handoff' $(HANDOFF_DIR)/log/check.log; \
	if test $$status -ne 0 || ! grep -q '^PASS handoff' $(HANDOFF_DIR)/log/check.log; then \
		tail -5 $(HANDOFF_DIR)/log/check.log; exit 1; \
	fi
	@$(PYTHON) -c 'import re, sys, klayout.db as db; \
		size = [float(value) for value in re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", open(sys.argv[2]).read()).groups()]; \
		layout = db.Layout(); layout.read(sys.argv[1]); tops = [cell.name for cell in layout.top_cells()]; \
		box = layout.top_cell().dbbox(); print("note handoff: GDS top cells", tops, "box", box); \
		sys.exit(0 if tops == ["dlur"] and abs(box.width() - size[0]) < 0.001 and abs(box.height() - size[1]) < 0.001 else 1)' \
		$(HANDOFF_DIR)/dlur.gds $(HANDOFF_DIR)/dlur.lef || { echo "FAIL handoff: the GDS top cell is not dlur at the abstract's size"; exit 1; }
	@cmp -s $(HANDOFF_DIR)/dlur.gds $(PNR_BUILD)/final.gds || { echo "FAIL handoff: dlur.gds differs from the final GDS"; exit 1; }
	@echo "handoff views: PASS"
