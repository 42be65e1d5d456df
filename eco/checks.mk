# own checks of release 1.3 on the patched copy
ECO_CHECK_BUILD ?= $(ECO_BUILD)/checks
ECO_NETLIST ?= $(ECO_SYNTH_DIR)/dlur.v
# release 1.2's final netlist, whose flush handshakes stay unknown from all X
ECO_FAULT_NETLIST ?= build/dlur/final.v

.PHONY: eco-reset-x eco-reset-x-netlist eco-reset-x-netlist-fault eco-reset-windows eco-fifo-reset eco-fifo-reset-fault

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

# flush handshakes of both two-clock FIFOs under overlapping resets
eco-fifo-reset: $(ECO_BUILD)/design.json
	@$(CHECK_PYTHON) checks/fifo_reset.py --rtl $(ECO_SOURCE)/rtl --simulator "$(SIM_CHECK)" \
		--work $(ECO_CHECK_BUILD)/fifo_reset

# The first form of the change, without the remote reset in clear and stopped, must fail both ways: pushes taken
# while the core is in reset, and stale entries read after a joint reset decided too late.
ECO_FIFO_FAULT := $(ECO_CHECK_BUILD)/faults/fifo_reset

eco-fifo-reset-fault: $(ECO_BUILD)/design.json
	@rm -rf $(ECO_FIFO_FAULT)
	@mkdir -p $(ECO_FIFO_FAULT)
	@cp -r $(ECO_SOURCE)/rtl $(ECO_FIFO_FAULT)/rtl
	@sed -i -e '/a remote reset closes the port/,/stale joint reset clears/d' \
		-e '/^  assign \(clear\|stopped\) = /s/ || remote_reset_synced//' $(ECO_FIFO_FAULT)/rtl/flush_handshake.sv
	@if grep -q '^  assign \(clear\|stopped\) = .*remote_reset_synced' $(ECO_FIFO_FAULT)/rtl/flush_handshake.sv \
		|| cmp -s $(ECO_SOURCE)/rtl/flush_handshake.sv $(ECO_FIFO_FAULT)/rtl/flush_handshake.sv; then \
		echo "NOT CAUGHT fifo_reset: the fault could not be made in $(ECO_FIFO_FAULT)/rtl/flush_handshake.sv"; exit 1; \
	fi
	@if $(CHECK_PYTHON) checks/fifo_reset.py --rtl $(ECO_FIFO_FAULT)/rtl --simulator "$(SIM_CHECK)" \
		--work $(ECO_FIFO_FAULT)/work > $(ECO_FIFO_FAULT)/fifo_reset.log 2>&1; then \
		cat $(ECO_FIFO_FAULT)/fifo_reset.log; echo "NOT CAUGHT fifo_reset"; exit 1; \
	elif grep -q '^ERROR WINDOW .*push accepted .* after the read domain' $(ECO_FIFO_FAULT)/fifo_reset.log \
		&& grep -q '^ERROR SCOREBOARD ' $(ECO_FIFO_FAULT)/fifo_reset.log; then \
		grep -E '^FAIL ' $(ECO_FIFO_FAULT)/fifo_reset.log; echo "caught fifo_reset"; \
	else \
		cat $(ECO_FIFO_FAULT)/fifo_reset.log; \
		echo "NOT CAUGHT fifo_reset: no push in a read reset or no stale entry reported"; exit 1; \
	fi
