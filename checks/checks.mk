CHECK_BUILD ?= build/checks
CHECK_LAYOUT ?= build/dlur
CHECK_NETLIST ?= $(firstword $(wildcard $(CHECK_LAYOUT)/final.v) $(CHECK_LAYOUT)/detail_place.v)
# the chains as stitched again after the tree, once the layout has them
CHECK_CHAINS ?= $(if $(wildcard $(CHECK_LAYOUT)/final.v),$(CHECK_LAYOUT)/scan_chains_tree.txt,$(CHECK_LAYOUT)/scan_chains.txt)
CHECK_FLOORPLAN ?= $(CHECK_LAYOUT)/floorplan.def
CHECK_FLOORPLAN_LOG ?= $(CHECK_LAYOUT)/floorplan.log
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_CELL_MODELS ?= $(CHECK_PLATFORM)/verilog/stdcell
CHECK_LEF_DIR ?= $(CHECK_PLATFORM)/lef
CHECK_PYTHON ?= python3
CHECK_RTL ?= rtl

# frames of the gate-level mux switch run, cut by an early frame pulse after the next frame's first close
MUX_FRAME_CYCLES ?= 36000

# clk_a's period and the shortest clk_core phase allowed at each speed grade
MUX_BASE_GRADE := --period-ns 0.9042 --shortest-phase-ps 452
MUX_FAST_GRADE := --period-ns 0.8138 --shortest-phase-ps 406.9

OWN_CHECKS := scan reset-x reset-x-netlist mux-rtl mux-netlist mux-rtl-fast mux-netlist-fast timer-wrap slvt \
	utilization uplink reset-windows fifo-reset parser-stop

.PHONY: own-checks own-checks-faults $(addprefix own-check-,$(OWN_CHECKS))

# every check runs, and the target fails after the last one if any failed
own-checks:
	@mkdir -p $(CHECK_BUILD)
	@echo "own checks on $(CHECK_NETLIST)"
	@failed=0; \
	for check in $(OWN_CHECKS); do \
		$(CHECK_MAKE) own-check-$$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0

own-check-scan:
	@$(CHECK_PYTHON) checks/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
		--kit-models $(CHECK_CELL_MODELS) --simulator "$(SIM_CHECK)" --netlist-options="$(SIM_CHECK_NETLIST)" \
		--work $(CHECK_BUILD)/scan

own-check-reset-x:
	@$(CHECK_PYTHON) checks/reset_x.py --rtl $(CHECK_RTL) --kit-models $(CHECK_CELL_MODELS) --simulator "$(SIM_CHECK)" \
		--work $(CHECK_BUILD)/reset_x

own-check-reset-x-netlist:
	@$(CHECK_PYTHON) checks/reset_x.py --netlist $(CHECK_NETLIST) --kit-models $(CHECK_CELL_MODELS) \
		--simulator "$(SIM_CHECK)" --netlist-options="$(SIM_CHECK_NETLIST)" --work $(CHECK_BUILD)/reset_x_netlist

mux_rtl = $(CHECK_PYTHON) checks/mux_switch.py --rtl $(CHECK_RTL) --kit-models $(CHECK_CELL_MODELS) \
	--simulator "$(SIM_CHECK)" --frame-cycles $(MUX_FRAME_CYCLES) $(1) --work $(2)
mux_netlist = $(CHECK_PYTHON) checks/mux_switch.py --netlist $(CHECK_NETLIST) --kit-models $(CHECK_CELL_MODELS) \
	--simulator "$(SIM_CHECK)" --netlist-options="$(SIM_CHECK_NETLIST) $(SIM_CHECK_RANDOM_START)" \
	--frame-cycles $(MUX_FRAME_CYCLES) $(1) --work $(2)

own-check-mux-rtl:
	@$(call mux_rtl,$(MUX_BASE_GRADE),$(CHECK_BUILD)/mux_rtl)

own-check-mux-netlist:
	@$(call mux_netlist,$(MUX_BASE_GRADE),$(CHECK_BUILD)/mux_netlist)

own-check-mux-rtl-fast:
	@$(call mux_rtl,$(MUX_FAST_GRADE),$(CHECK_BUILD)/mux_rtl_fast)

own-check-mux-netlist-fast:
	@$(call mux_netlist,$(MUX_FAST_GRADE),$(CHECK_BUILD)/mux_netlist_fast)

own-check-timer-wrap:
	@$(CHECK_PYTHON) checks/timer_wrap.py --rtl $(CHECK_RTL) --simulator "$(SIM_CHECK)" --work $(CHECK_BUILD)/timer_wrap

own-check-slvt:
	@$(CHECK_PYTHON) checks/targets.py slvt --netlist $(CHECK_NETLIST)

own-check-utilization:
	@$(CHECK_PYTHON) checks/targets.py utilization --floorplan $(CHECK_FLOORPLAN) --lef-dir $(CHECK_LEF_DIR) \
		--log $(CHECK_FLOORPLAN_LOG)

own-check-uplink:
	@$(CHECK_PYTHON) checks/targets.py uplink --netlist $(CHECK_NETLIST)

# flush handshakes of both two-clock FIFOs under overlapping resets
own-check-fifo-reset:
	@$(CHECK_PYTHON) checks/fifo_reset.py --rtl $(CHECK_RTL) --simulator "$(SIM_CHECK)" --work $(CHECK_BUILD)/fifo_reset

# a header decoded under a FIFO stop is not pushed
own-check-parser-stop:
	@$(CHECK_PYTHON) checks/parser_stop.py --rtl $(CHECK_RTL) --simulator "$(SIM_CHECK)" --work $(CHECK_BUILD)/parser_stop

# Each check once more on a copy with one planted fault, which it must reject.
FAULTS := $(CHECK_BUILD)/faults
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
expect_fail = if $(1) > $(FAULTS)/$(2).log 2>&1; then cat $(FAULTS)/$(2).log; echo "NOT CAUGHT $(2)"; exit 1; \
	else grep -E '^(FAIL|chain|\S+ (unknown|reaches)) ' $(FAULTS)/$(2).log; echo "caught $(2)"; fi

fault_scan_cut = $(CHECK_MAKE) own-check-scan CHECK_NETLIST=$(FAULTS)/scan_cut.v CHECK_BUILD=$(FAULTS)/scan_cut
fault_scan_swap = $(CHECK_MAKE) own-check-scan CHECK_NETLIST=$(FAULTS)/scan_swap.v CHECK_BUILD=$(FAULTS)/scan_swap
fault_open_gates = $(CHECK_MAKE) own-check-scan CHECK_NETLIST=$(FAULTS)/open_gates.v CHECK_BUILD=$(FAULTS)/open_gates
fault_reset_x = $(CHECK_PYTHON) checks/reset_x.py --rtl $(FAULTS)/rtl_unreset --kit-models $(CHECK_CELL_MODELS) \
	--simulator "$(SIM_CHECK)" --work $(FAULTS)/reset_x
fault_reset_x_netlist = $(CHECK_MAKE) own-check-reset-x-netlist CHECK_NETLIST=$(FAULTS)/unreset.v \
	CHECK_BUILD=$(FAULTS)/reset_x_netlist
fault_mux = $(CHECK_PYTHON) checks/mux_switch.py --rtl $(FAULTS)/rtl_mux --kit-models $(CHECK_CELL_MODELS) \
	--simulator "$(SIM_CHECK)" --frame-cycles $(MUX_FRAME_CYCLES) --work $(FAULTS)/mux
fault_timer_wrap = $(CHECK_PYTHON) checks/timer_wrap.py --rtl $(FAULTS)/rtl_wrap --simulator "$(SIM_CHECK)" \
	--work $(FAULTS)/timer_wrap
fault_slvt = $(CHECK_MAKE) own-check-slvt CHECK_NETLIST=$(FAULTS)/slvt.v
fault_utilization = $(CHECK_MAKE) own-check-utilization CHECK_FLOORPLAN=$(FAULTS)/floorplan.def
fault_uplink = $(CHECK_MAKE) own-check-uplink CHECK_NETLIST=$(FAULTS)/uplink.v
fault_missing = $(CHECK_MAKE) own-check-slvt CHECK_NETLIST=$(FAULTS)/missing.v

own-checks-faults:
	@mkdir -p $(FAULTS)
	@$(CHECK_PYTHON) tests/plant_fault.py scan --kind cut --chains $(CHECK_CHAINS) $(CHECK_NETLIST) $(FAULTS)/scan_cut.v
	@$(call expect_fail,$(fault_scan_cut),scan_cut)
	@$(CHECK_PYTHON) tests/plant_fault.py scan --kind swap --chains $(CHECK_CHAINS) $(CHECK_NETLIST) $(FAULTS)/scan_swap.v
	@$(call expect_fail,$(fault_scan_swap),scan_swap)
	@$(CHECK_PYTHON) tests/plant_fault.py open_gates $(CHECK_NETLIST) $(FAULTS)/open_gates.v
	@$(call expect_fail,$(fault_open_gates),open_gates)
	@$(CHECK_PYTHON) tests/plant_fault.py unreset rtl $(FAULTS)/rtl_unreset
	@$(call expect_fail,$(fault_reset_x),reset_x)
	@$(CHECK_PYTHON) tests/plant_fault.py unreset $(CHECK_NETLIST) $(FAULTS)/unreset.v
	@$(call expect_fail,$(fault_reset_x_netlist),reset_x_netlist)
	@$(CHECK_PYTHON) tests/plant_fault.py mux rtl $(FAULTS)/rtl_mux
	@$(call expect_fail,$(fault_mux),mux)
	@$(CHECK_PYTHON) tests/plant_fault.py wrap rtl $(FAULTS)/rtl_wrap
	@$(call expect_fail,$(fault_timer_wrap),timer_wrap)
	@$(CHECK_PYTHON) tests/plant_fault.py slvt $(CHECK_NETLIST) $(FAULTS)/slvt.v
	@$(call expect_fail,$(fault_slvt),slvt)
	@$(CHECK_PYTHON) tests/plant_fault.py utilization $(CHECK_FLOORPLAN) $(FAULTS)/floorplan.def
	@$(call expect_fail,$(fault_utilization),utilization)
	@$(CHECK_PYTHON) tests/plant_fault.py uplink $(CHECK_NETLIST) $(FAULTS)/uplink.v
	@$(call expect_fail,$(fault_uplink),uplink)
	@$(call expect_fail,$(fault_missing),missing_netlist)
	@$(CHECK_MAKE) reset-windows-fault
	@$(CHECK_MAKE) reset-request-fault
	@$(CHECK_MAKE) fifo-reset-fault
	@$(CHECK_MAKE) parser-stop-fault
	@$(CHECK_MAKE) spare-reach-test
	@echo "own checks: every planted fault caught"

# Reset sweep windows derived again from the RTL's handshakes and pointers and compared with the testbench's, and
# each configuration episode's symbol request held to the window of its close-to-request path, at both speed grades.
RESET_WINDOWS_RTL ?= rtl
RESET_WINDOWS_BUILD ?= $(CHECK_BUILD)/reset_windows
RESET_WINDOWS_GRADES ?= --design design.json --design design_fast.json

.PHONY: reset-windows reset-windows-fault reset-request-fault own-check-reset-windows

own-check-reset-windows: reset-windows

reset-windows:
	@$(CHECK_PYTHON) checks/reset_windows.py --rtl $(RESET_WINDOWS_RTL) $(RESET_WINDOWS_GRADES) --joint \
		--kit-models $(CHECK_CELL_MODELS) --simulator "$(SIM_CHECK)" --work $(RESET_WINDOWS_BUILD)

# the configuration acknowledge synchroniser one stage deeper must move the configuration window at the base grade
reset-windows-fault:
	@mkdir -p $(FAULTS)
	@$(CHECK_PYTHON) tests/plant_fault.py sync_depth $(RESET_WINDOWS_RTL) $(FAULTS)/rtl_sync_depth
	@if $(CHECK_MAKE) reset-windows RESET_WINDOWS_RTL=$(FAULTS)/rtl_sync_depth \
		RESET_WINDOWS_GRADES="--design design.json" RESET_WINDOWS_BUILD=$(FAULTS)/reset_windows \
		> $(FAULTS)/reset_windows.log 2>&1; then \
		cat $(FAULTS)/reset_windows.log; echo "NOT CAUGHT reset_windows"; exit 1; \
	elif grep -E '^MISMATCH window [0-9]+ \(configuration\):' $(FAULTS)/reset_windows.log; then \
		echo "caught reset_windows"; \
	else \
		cat $(FAULTS)/reset_windows.log; echo "NOT CAUGHT reset_windows: no mismatch of the configuration window"; \
		exit 1; \
	fi

# One more clk_core cycle on the close-to-request path, a third cycle of closed age before the merge starts,
# must take requests out of their window at both grades.
REQUEST_FAULT := $(FAULTS)/reset_request

reset-request-fault:
	@rm -rf $(REQUEST_FAULT)
	@mkdir -p $(REQUEST_FAULT)
	@cp -r $(RESET_WINDOWS_RTL) $(REQUEST_FAULT)/rtl
	@sed -i 's/closed_age\[head_slot\] >= 2'"'"'d2/closed_age[head_slot] >= 2'"'"'d3/' \
		$(REQUEST_FAULT)/rtl/symbol_scheduler.sv
	@if cmp -s $(RESET_WINDOWS_RTL)/symbol_scheduler.sv $(REQUEST_FAULT)/rtl/symbol_scheduler.sv; then \
		echo "NOT CAUGHT reset_request: the fault could not be made in $(REQUEST_FAULT)/rtl/symbol_scheduler.sv"; \
		exit 1; \
	fi
	@if $(CHECK_MAKE) reset-windows RESET_WINDOWS_RTL=$(REQUEST_FAULT)/rtl RESET_WINDOWS_BUILD=$(REQUEST_FAULT)/work \
		> $(REQUEST_FAULT)/reset_windows.log 2>&1; then \
		cat $(REQUEST_FAULT)/reset_windows.log; echo "NOT CAUGHT reset_request"; exit 1; \
	elif grep -q '^MISMATCH request of .* at clk_a 0.9042 ns' $(REQUEST_FAULT)/reset_windows.log \
		&& grep -q '^MISMATCH request of .* at clk_a 0.8138 ns' $(REQUEST_FAULT)/reset_windows.log; then \
		grep -E '^requests in mode' $(REQUEST_FAULT)/reset_windows.log; echo "caught reset_request"; \
	else \
		cat $(REQUEST_FAULT)/reset_windows.log; \
		echo "NOT CAUGHT reset_request: no request outside its window at one of the grades"; exit 1; \
	fi

# The handshake without the remote reset in clear and stopped must fail both ways: pushes taken while the core is
# in reset, and stale entries read after a joint reset decided too late.
FIFO_FAULT := $(FAULTS)/fifo_reset

.PHONY: fifo-reset-fault

fifo-reset-fault:
	@rm -rf $(FIFO_FAULT)
	@mkdir -p $(FIFO_FAULT)
	@cp -r $(CHECK_RTL) $(FIFO_FAULT)/rtl
	@sed -i -e '/a remote reset closes the port/,/stale joint reset clears/d' \
		-e '/^  assign \(clear\|stopped\) = /s/ || remote_reset_synced//' $(FIFO_FAULT)/rtl/flush_handshake.sv
	@if grep -q '^  assign \(clear\|stopped\) = .*remote_reset_synced' $(FIFO_FAULT)/rtl/flush_handshake.sv \
		|| cmp -s $(CHECK_RTL)/flush_handshake.sv $(FIFO_FAULT)/rtl/flush_handshake.sv; then \
		echo "NOT CAUGHT fifo_reset: the fault could not be made in $(FIFO_FAULT)/rtl/flush_handshake.sv"; exit 1; \
	fi
	@if $(CHECK_PYTHON) checks/fifo_reset.py --rtl $(FIFO_FAULT)/rtl --simulator "$(SIM_CHECK)" \
		--work $(FIFO_FAULT)/work > $(FIFO_FAULT)/fifo_reset.log 2>&1; then \
		cat $(FIFO_FAULT)/fifo_reset.log; echo "NOT CAUGHT fifo_reset"; exit 1; \
	elif grep -q '^ERROR WINDOW .*push accepted .* after the read domain' $(FIFO_FAULT)/fifo_reset.log \
		&& grep -q '^ERROR SCOREBOARD ' $(FIFO_FAULT)/fifo_reset.log; then \
		grep -E '^FAIL ' $(FIFO_FAULT)/fifo_reset.log; echo "caught fifo_reset"; \
	else \
		cat $(FIFO_FAULT)/fifo_reset.log; \
		echo "NOT CAUGHT fifo_reset: no push in a read reset or no stale entry reported"; exit 1; \
	fi

# the parser's header push without its stop term
PARSER_FAULT := $(FAULTS)/parser_stop

.PHONY: parser-stop-fault

parser-stop-fault:
	@rm -rf $(PARSER_FAULT)
	@mkdir -p $(PARSER_FAULT)
	@cp -r $(CHECK_RTL) $(PARSER_FAULT)/rtl
	@sed -i 's/(good_header \&\& !fifo_stopped)/(good_header \&\& 1'"'"'b1)/' $(PARSER_FAULT)/rtl/section_parser.sv
	@if cmp -s $(CHECK_RTL)/section_parser.sv $(PARSER_FAULT)/rtl/section_parser.sv; then \
		echo "NOT CAUGHT parser_stop: the fault could not be made in $(PARSER_FAULT)/rtl/section_parser.sv"; exit 1; \
	fi
	@if $(CHECK_PYTHON) checks/parser_stop.py --rtl $(PARSER_FAULT)/rtl --simulator "$(SIM_CHECK)" \
		--work $(PARSER_FAULT)/work > $(PARSER_FAULT)/parser_stop.log 2>&1; then \
		cat $(PARSER_FAULT)/parser_stop.log; echo "NOT CAUGHT parser_stop"; exit 1; \
	elif grep -q '^ERROR .*push_valid 1, expected 0' $(PARSER_FAULT)/parser_stop.log; then \
		grep -E '^FAIL ' $(PARSER_FAULT)/parser_stop.log; echo "caught parser_stop"; \
	else \
		cat $(PARSER_FAULT)/parser_stop.log; echo "NOT CAUGHT parser_stop: no header pushed under a stop"; exit 1; \
	fi

# The placed design without the spare island nearest the die centre must leave more cells of some kind out of
# reach than the design as placed. The copy differs in that island alone, and the design as placed may fail
# the reach already.
SPARE_FAULT := $(FAULTS)/spare_reach
spare_reach_check = $(CHECK_PYTHON) checks/spare_reach.py --lef-dir $(CHECK_LEF_DIR) --settings flow/settings.tcl

.PHONY: spare-reach-test

spare-reach-test:
	@rm -rf $(SPARE_FAULT)
	@mkdir -p $(SPARE_FAULT)
	@$(spare_reach_check) --def $(CHECK_LAYOUT)/detail_place.def --drop-central-island $(SPARE_FAULT)/placed.def
	@$(spare_reach_check) --def $(CHECK_LAYOUT)/detail_place.def > $(SPARE_FAULT)/placed.log 2>&1; \
		grep -q '^spare reach: ' $(SPARE_FAULT)/placed.log \
		|| { cat $(SPARE_FAULT)/placed.log; echo "NOT CAUGHT spare_reach: no verdict on the design as placed"; exit 1; }
	@if $(spare_reach_check) --def $(SPARE_FAULT)/placed.def > $(SPARE_FAULT)/spare_reach.log 2>&1; then \
		cat $(SPARE_FAULT)/spare_reach.log; echo "NOT CAUGHT spare_reach"; exit 1; \
	elif awk '/^FAIL [a-z0-9_]+: [0-9]+ cells over / { \
			if (FILENAME == ARGV[1]) before[$$2] = $$3; else if ($$3 > before[$$2] + 0) { print; caught = 1 } } \
		END { exit !caught }' $(SPARE_FAULT)/placed.log $(SPARE_FAULT)/spare_reach.log; then \
		echo "caught spare_reach"; \
	else \
		cat $(SPARE_FAULT)/spare_reach.log; echo "NOT CAUGHT spare_reach: no kind has more cells out of reach"; exit 1; \
	fi
