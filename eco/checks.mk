# own checks of release 1.3 on the patched copy
ECO_CHECK_BUILD ?= $(ECO_BUILD)/checks
ECO_NETLIST ?= $(ECO_SYNTH_DIR)/dlur.v
# release 1.2's final netlist, whose flush handshakes stay unknown from all X
ECO_FAULT_NETLIST ?= build/dlur/final.v

.PHONY: eco-reset-x eco-reset-x-netlist eco-reset-x-netlist-fault eco-reset-windows

eco-reset-x: $(ECO_BUILD)/design.json
	@$(CHECK_PYTHON) checks/reset_x.py --rtl $(ECO_SOURCE)/rtl --kit-models $(CHECK_CELL_MODELS) \
		--simulator "$(SIM_CHECK)" --work $(ECO_CHECK_BUILD)/reset_x

# every flop starts unknown, the flush state included
eco_reset_x_netlist = $(CHECK_PYTHON) checks/reset_x.py --netlist $(1) --no-known-start \
	--kit-models $(CHECK_CELL_MODELS) --simulator "$(SIM_CHECK)" --netlist-options="$(SIM_CHECK_NETLIST)" --work $(2)

eco-reset-x-netlist:
	@$(call eco_reset_x_netlist,$(ECO_NETLIST),$(ECO_CHECK_BUILD)/reset_x_netlist)

eco-reset-x-netlist-fault:
	@mkdir -p $(ECO_CHECK_BUILD)/faults
	@if $(call eco_reset_x_netlist,$(ECO_FAULT_NETLIST),$(ECO_CHECK_BUILD)/faults/reset_x_netlist) \
		> $(ECO_CHECK_BUILD)/faults/reset_x_netlist.log 2>&1; then \
		cat $(ECO_CHECK_BUILD)/faults/reset_x_netlist.log; echo "NOT CAUGHT reset_x_netlist on $(ECO_FAULT_NETLIST)"; \
		exit 1; \
	elif grep -E '^(\S+ unknown in |FAIL )' $(ECO_CHECK_BUILD)/faults/reset_x_netlist.log; then \
		echo "caught reset_x_netlist on $(ECO_FAULT_NETLIST)"; \
	else \
		cat $(ECO_CHECK_BUILD)/faults/reset_x_netlist.log; echo "NOT CAUGHT reset_x_netlist: no unknown output reported"; \
		exit 1; \
	fi

# the patched RTL against the windows of the patched testbench
eco-reset-windows: $(ECO_BUILD)/design.json
	@$(CHECK_PYTHON) checks/reset_windows.py --rtl $(ECO_SOURCE)/rtl --design $(ECO_BUILD)/design.json \
		--sweep $(ECO_SOURCE)/tb/reset_sweep.sv --joint --kit-models $(CHECK_CELL_MODELS) --simulator "$(SIM_CHECK)" \
		--work $(ECO_CHECK_BUILD)/reset_windows
