# functional ECO of release 1.3 on the routed database of release 1.2
ECO_BUILD ?= build/eco1
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := eco/rtl.patch $(wildcard eco/test.patch)
ECO_RTL := $(addprefix $(ECO_SOURCE)/,rtl/dlur_pkg.sv $(filter-out rtl/dlur_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
# registers whose changed logic the equivalence check showed to hold a condition that the patterns miss
ECO_PATCH_OPTIONS ?= --exact u_section_parser.full_block u_section_parser.event_truncated

.PHONY: eco-source eco-synth eco-patch

include eco/checks.mk
include eco/layout.mk

# patched copy of the sources, with a design description that points at it
$(ECO_BUILD)/design.json: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv) design.json eco/design_copy.py
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb design.json $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) eco/design_copy.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) --out $@

eco-source: $(ECO_BUILD)/design.json

# synthesis of the patched copy, with the release's choices of operators
RELEASE_CHOICES := build/synth/choices.txt
$(RELEASE_CHOICES): build/synth/dlur.v ;
$(ECO_SYNTH_DIR)/dlur.v: $(RELEASE_CHOICES)

eco-synth: $(ECO_BUILD)/design.json
	@$(MAKE) --no-print-directory synth
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_SOURCES="$(ECO_RTL)" \
		SYNTH_LIKE="-like $(RELEASE_CHOICES)"

# the patch: new logic and moved pins on release 1.2's routed netlist
ECO_PATCH := $(ECO_BUILD)/patch.tcl
$(ECO_PATCH): eco/netlist_patch.py $(SYNTH_DIR)/dlur.v $(ECO_SYNTH_DIR)/dlur.v $(PNR_BUILD)/final.v
	$(PYTHON) eco/netlist_patch.py --old $(SYNTH_DIR)/dlur.v --new $(ECO_SYNTH_DIR)/dlur.v --layout $(PNR_BUILD)/final.v \
		--lef-dir $(PLATFORM_DIR)/lef --lib-dir $(PLATFORM_DIR)/lib/NLDM --ignore-port 'scan_out*' $(ECO_PATCH_OPTIONS) \
		--out $@ --summary $(ECO_BUILD)/patch_summary.txt

# synthesis first, in a make of its own, so that the patch sees the netlist's new date
eco-patch: eco-synth
	@$(MAKE) --no-print-directory $(ECO_PATCH)

# checks of the ECO's layout and netlists, as for release 1.2
ECO_OWN_CHECKS := scan reset-x mux-rtl mux-netlist timer-wrap slvt utilization uplink

.PHONY: eco-checks eco-handoff eco-signoff-run eco-power-b eco-release eco-picture

eco-checks: $(ECO_BUILD)/design.json
	@$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=$(ECO_LAYOUT) CHECK_RTL=$(ECO_SOURCE)/rtl \
		CHECK_BUILD=$(ECO_CHECK_BUILD) OWN_CHECKS="$(ECO_OWN_CHECKS)"
	@$(MAKE) --no-print-directory eco-reset-x-netlist ECO_NETLIST=$(ECO_SYNTH_DIR)/dlur.v \
		ECO_CHECK_BUILD=$(ECO_CHECK_BUILD)/synth
	@$(MAKE) --no-print-directory eco-reset-x-netlist ECO_NETLIST=$(ECO_LAYOUT)/final.v
	@$(MAKE) --no-print-directory eco-reset-x-netlist-fault eco-reset-windows eco-fifo-reset eco-fifo-reset-fault

# hand-off views of release 1.3, from the ECO's database
eco-handoff:
	@$(eco_check_make) handoff HANDOFF_DIR=$(ECO_BUILD)/handoff

eco-signoff-run:
	$(SIGNOFF) run signoff/dlur_eco1.toml $(SIGNOFF_ARGS)

# mode B power of release 1.3, in a run of its own
eco-power-b:
	$(SIGNOFF) run signoff/dlur_eco1_mode_b_power.toml --only power --out build/signoff/eco1_power_mode_b

eco-release:
	$(SIGNOFF) run signoff/dlur_eco1.toml --release --out build/signoff/eco1_release

# README picture of release 1.3, with the patch's cells framed
eco-picture: $(ECO_LAYOUT)/final.png
	cp $< doc/figures/layout_release_1_3.png
