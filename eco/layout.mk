# layout of the functional ECO on the release's routed database
ECO_PATCH ?= $(ECO_BUILD)/patch.tcl
ECO_PREFIX ?= eco1_
ECO_LAYOUT := $(ECO_BUILD)/layout
# what the layout checks read from the release's own folder
ECO_RELEASE_FILES ?= floorplan.def floorplan.log scan_chains.txt scan_chains_tree.txt scan_excluded.txt cts.odb

.PHONY: eco-layout eco-layout-checks eco-layout-timing

# The checks run on the ECO's folder as if it were a flow folder. Its databases come from this stage and
# the release, never from the flow's own stage rules, so those are neither defined here nor remade there.
ifneq ($(abspath $(PNR_BUILD)),$(abspath $(ECO_LAYOUT)))

$(ECO_LAYOUT)/layout.hash: $(PNR_BUILD)/final.odb $(ECO_PATCH) eco/layout.tcl flow/scan_procs.tcl $(FLOW_COMMON) \
		$(ROUTE_COMMON) FORCE | pnr-check-tools
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE pnr-check-tools,$^); echo "$(PLATFORM_DIR) $(PNR_FLOW_MODE) $(ECO_PREFIX)"; } \
		| sed 's| .*/| |' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/layout.hash
	@echo "eco layout"
	@rm -f $@
	@for file in $(ECO_RELEASE_FILES); do cp $(PNR_BUILD)/$$file $(@D)/ || exit 1; done
	@start=$$(date +%s); \
	$(pnr_env) STAGE_DIR=$(@D) STAGE_INPUT=$(PNR_BUILD)/final.odb ECO_PATCH=$(ECO_PATCH) ECO_PREFIX=$(ECO_PREFIX) \
		$(PNR) eco/layout.tcl > $(@D)/layout.log 2>&1 </dev/null; \
	if test ! -s $@ || grep -q '^Error' $(@D)/layout.log; then \
		rm -f $@; tail -30 $(@D)/layout.log; exit 1; \
	fi; \
	echo "eco_layout $$(( $$(date +%s) - start )) s" >> $(@D)/stage_times.txt
	@! grep -E 'STA-(0363|0366|0473)|not found' $(@D)/layout.log | grep -v '^read ' \
		|| { echo "eco layout: a constraint matches nothing"; exit 1; }
	@cat $(@D)/eco_timing.txt $(@D)/eco_step_times.txt

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.odb ;

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/gds_merge.py
	@rm -f $@
	$(KLAYOUT) -zz -rd def_file=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' \
		-r flow/gds_merge.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@test -s $@

# the cells that the change added, framed on the layout
$(ECO_LAYOUT)/final.png: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/eco_cells_added.txt eco/layout_picture.py
	$(KLAYOUT) -zz -rd gds=$< -rd cells=$(ECO_LAYOUT)/eco_cells_added.txt -rd out=$@ -rd platform=$(PLATFORM_DIR) \
		-r eco/layout_picture.py > $(@D)/final_picture.log 2>&1 || { tail -20 $(@D)/final_picture.log; exit 1; }
	@test -s $@

$(ECO_LAYOUT)/eco_cells_added.txt: $(ECO_LAYOUT)/final.odb ;

eco-layout: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.png

# The flow's stage rules would make the folder's databases anew, so make is told to take them as they are.
eco_check_make = $(MAKE) --no-print-directory PNR_BUILD=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/final.odb -o $(ECO_LAYOUT)/cts.odb

eco-layout-checks: $(ECO_LAYOUT)/final.odb
	$(eco_check_make) clock-check layout-checks CLOCK_CHECK_STAGES=final

# timing of each mode at SS and FF, one session each, against the release's
eco-layout-timing: $(ECO_LAYOUT)/final.odb $(PNR_BUILD)/final_timing.txt
	@rm -f $(ECO_LAYOUT)/final_timing.txt
	$(eco_check_make) $(ECO_LAYOUT)/final_timing.txt
	@{ echo "worst slack (ps) of the release and of the ECO"; \
		printf '%-12s %-6s %14s %14s %14s %14s\n' mode corner "setup release" "setup eco" "hold release" "hold eco"; \
		awk 'NR == FNR { setup[$$2 " " $$3] = $$6; hold[$$2 " " $$3] = $$12; next } \
			{ printf "%-12s %-6s %14s %14s %14s %14s\n", $$2, $$3, setup[$$2 " " $$3], $$6, hold[$$2 " " $$3], $$12 }' \
			$(PNR_BUILD)/final_timing.txt $(ECO_LAYOUT)/final_timing.txt; } > $(ECO_LAYOUT)/timing_compare.txt
	@cat $(ECO_LAYOUT)/timing_compare.txt

endif
