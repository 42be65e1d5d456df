ECO_BUILD ?= build/eco
ECO_LAYOUT ?= $(ECO_BUILD)/dlur
ECO_PATCH ?= $(ECO_BUILD)/patch.json
ECO_TIMING_MODES ?= fast_mode_a mode_a

.PHONY: eco-layout

# the patch in spare kinds, from the routed netlist and the resynthesised netlist of the changed RTL
ECO_PATCH_LIBERTY ?= $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/*RVT_TT*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
ECO_PATCH_ARGS ?=
$(ECO_PATCH): $(PNR_BUILD)/final.v $(ECO_BUILD)/synth/dlur.v $(PNR_BUILD)/spare_islands.json \
		flow/eco_patch.py flow/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_patch.py --routed $(PNR_BUILD)/final.v --patched $(ECO_BUILD)/synth/dlur.v \
		--liberty $(ECO_PATCH_LIBERTY) --settings flow/settings.tcl --islands $(PNR_BUILD)/spare_islands.json \
		$(ECO_PATCH_ARGS) --out $@ > $(ECO_BUILD)/patch.log 2>&1 || { cat $(ECO_BUILD)/patch.log; exit 1; }
	@cat $(ECO_BUILD)/patch.log

.PHONY: eco-patch
eco-patch: $(ECO_PATCH)

# the patch on the release's spare cells, metal only
$(ECO_LAYOUT)/final.odb: $(PNR_BUILD)/final.odb $(ECO_PATCH) flow/eco_spares.tcl flow/corner_libs.tcl flow/scan_procs.tcl \
		$(FLOW_COMMON) $(FLOW_SDCS) | pnr-check-tools
	@mkdir -p $(@D)
	@rm -f $@
	@start=$$(date +%s); \
	$(pnr_env) STAGE_DIR=$(@D) STAGE_INPUT=$< ECO_PATCH=$(ECO_PATCH) SPARE_ISLANDS=$(PNR_BUILD)/spare_islands.tcl \
		$(PNR) flow/eco_spares.tcl > $(@D)/eco_spares.log 2>&1 </dev/null; \
	if test ! -s $@ || grep -q '^Error' $(@D)/eco_spares.log; then \
		rm -f $@; tail -30 $(@D)/eco_spares.log; exit 1; \
	fi; \
	echo "eco_spares $$(( $$(date +%s) - start )) s" >> $(@D)/stage_times.txt

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/eco_stage.txt: $(ECO_LAYOUT)/final.odb ;

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/gds_merge.py
	@rm -f $@
	$(KLAYOUT) -zz -rd def_file=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' \
		-r flow/gds_merge.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@test -s $@

# components, pins and die as in the release
$(ECO_LAYOUT)/eco_check.txt: $(PNR_BUILD)/final.def $(ECO_LAYOUT)/final.def flow/eco_check.py
	$(PYTHON) flow/eco_check.py --start $(PNR_BUILD)/final.def --eco $(ECO_LAYOUT)/final.def --out $@ \
		|| { rm -f $@; exit 1; }

# each grade's mode A at SS and FF, release and ECO, one session each
$(ECO_LAYOUT)/eco_timing.txt: $(PNR_BUILD)/final.odb $(ECO_LAYOUT)/final.odb flow/stage_timing.tcl $(ROUTE_COMMON)
	@rm -f $@ $@.new
	@for database in release=$(PNR_BUILD)/final.odb eco=$(ECO_LAYOUT)/final.odb; do \
		stage=$${database%%=*}; \
		for mode in $(ECO_TIMING_MODES); do for corner in $(STAGE_CORNERS); do \
			name=$(ECO_LAYOUT)/timing_$${stage}_$${mode}_$$corner; \
			$(pnr_env) STAGE_INPUT=$${database#*=} STAGE_NAME=$$stage MODE=$$mode CORNER=$$corner PARASITICS=extract \
				MODE_SDC=$(PNR_SDC_DIR)/dlur_$$mode.sdc SUMMARY=$@.new REPORT=$$name.rpt \
				$(PNR) flow/stage_timing.tcl > $$name.log 2>&1 </dev/null || { tail -20 $$name.log; exit 1; }; \
		done; done; \
	done
	@mv $@.new $@

$(ECO_LAYOUT)/eco_report.txt: $(ECO_LAYOUT)/eco_stage.txt $(ECO_LAYOUT)/eco_check.txt $(ECO_LAYOUT)/eco_timing.txt
	@{ cat $(ECO_LAYOUT)/eco_stage.txt; echo; \
		echo "Layout against the release"; sed 's/^/  /' $(ECO_LAYOUT)/eco_check.txt; echo; \
		echo "Worst slack (ps), release and ECO, extracted, one session a mode and corner"; \
		printf '  %-12s %-6s %14s %14s %14s %14s\n' mode corner "setup release" "setup eco" "hold release" "hold eco"; \
		awk '$$1 == "release" { setup[$$2 " " $$3] = $$6; hold[$$2 " " $$3] = $$12; next } \
			{ printf "  %-12s %-6s %14s %14s %14s %14s\n", $$2, $$3, setup[$$2 " " $$3], $$6, hold[$$2 " " $$3], $$12 }' \
			$(ECO_LAYOUT)/eco_timing.txt; } > $@
	@cat $@

eco-layout: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/eco_report.txt
