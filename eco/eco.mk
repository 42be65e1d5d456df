ECO_BUILD ?= build/eco
ECO_CHANGE ?= eco/rehearsal
ECO_SYNTH_DIR ?= $(ECO_BUILD)/synth
ECO_RTL := $(addprefix $(ECO_BUILD)/,$(RTL_SOURCES))
ECO_CASES := $(ECO_BUILD)/tests/cases
ECO_DESIGNS := $(ECO_BUILD)/design.json $(ECO_BUILD)/design_fast.json

# The patched copy's operators are built as the release's were, so that equivalence can pair its netlist with
# the routed one (SYNTH_LIKE_RELEASE in tools/tools.mk).
ECO_SYNTH_LIKE ?= $(SYNTH_LIKE_RELEASE)

.PHONY: eco-copy eco-synth

# The change applies to a copy of the sources, the bench and the case generator, so rtl/, tb/ and tests/ stay as
# released and make still rebuilds the release database.
$(ECO_BUILD)/design.json: $(ECO_CHANGE)/rtl.patch $(ECO_CHANGE)/tb.patch $(wildcard rtl/*.sv tb/*.sv) \
		tests/gen_cases.py model/dlur_model.py design.json design_fast.json
	@rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_BUILD)/tests
	@mkdir -p $(ECO_BUILD)
	@cp -r rtl tb tests $(ECO_BUILD)/
	@for change in $(ECO_CHANGE)/rtl.patch $(ECO_CHANGE)/tb.patch; do \
		patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_BUILD) < $$change || { echo "$$change does not apply"; exit 1; }; \
	done
	$(PYTHON) $(ECO_BUILD)/tests/gen_cases.py --model model/dlur_model.py --out $(ECO_CASES) --run late_status
	@for grade in design design_fast; do \
		$(PYTHON) -c "$$ECO_DESIGN_COPY" $$grade.json $(ECO_BUILD) $(ECO_CASES) $(ECO_BUILD)/$$grade.json || exit 1; \
	done

# each grade's description, pointed at the copy
define ECO_DESIGN_COPY
import json, sys
design = json.load(open(sys.argv[1]))
design["files"] = [sys.argv[2] + "/" + path for path in design["files"]]
design["bench"]["files"] = [sys.argv[2] + "/" + path for path in design["bench"]["files"]]
design["bench"]["data"].append(sys.argv[3])
json.dump(design, open(sys.argv[4], "w"), indent=1)
endef
export ECO_DESIGN_COPY

$(ECO_BUILD)/design_fast.json: $(ECO_BUILD)/design.json ;

eco-copy: $(ECO_DESIGNS)

# synthesis of the patched copy, by the release's script and constraints
eco-synth: eco-copy $(SYNTH_DIR)/dlur.v
	@$(MAKE) --no-print-directory $(ECO_SYNTH_DIR)/dlur.v SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_SOURCES="$(ECO_RTL)" \
		SYNTH_LIKE="$(ECO_SYNTH_LIKE)"
