# the four tools
SYNTH = gatesyn
EQUIV = eqcheck
PNR = laypnr
SIM = poppy sim
SIM_VERILATE = poppy verilate

SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/dlur_mode_a.sdc
# -like FILE: an earlier run's choices of operators, for a netlist that is proved against that run's layout
SYNTH_LIKE ?=
# the release run's choices, for a changed copy of the RTL that an ECO maps onto the released layout
SYNTH_LIKE_RELEASE = -like $(SYNTH_DIR)/choices.txt
RTL_SOURCES ?= rtl/dlur_pkg.sv $(filter-out rtl/dlur_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLACED_NETLIST ?= build/dlur/detail_place.v
EQUIV_THREADS ?= 4

# slow corner libraries, as the synthesis script reads them
equiv_libs = $(foreach vt,RVT LVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120, \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
	$(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

.PHONY: synth equiv-synth equiv-placed

# synthesis
$(SYNTH_DIR)/dlur.v: tools/synth.tcl $(RTL_SOURCES) $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_LIKE) $(RTL_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/dlur.v

# equivalence references, with and without scan_out
$(SYNTH_DIR)/ref/dlur_ref.v: $(RTL_SOURCES)
	@mkdir -p $(@D)
	$(SYNTH) ref --top dlur $(addprefix --lib ,$(equiv_libs)) --findings $(@D)/findings.txt -o $@ $(RTL_SOURCES)

$(SYNTH_DIR)/ref/dlur_ref_noscan.v: $(RTL_SOURCES)
	@mkdir -p $(@D)
	$(SYNTH) ref --top dlur $(addprefix --lib ,$(equiv_libs)) --remove-port scan_out -o $@ $(RTL_SOURCES)

# The checker refuses inputs behind a link or in its own folder, so each job runs in the real build folder
# with its inputs copied one level below.
equiv-synth: $(SYNTH_DIR)/dlur.v $(SYNTH_DIR)/ref/dlur_ref.v tools/eqcheck_job.py
	python3 tools/eqcheck_job.py --folder $(realpath $(SYNTH_DIR))/equiv_synth --reference $(SYNTH_DIR)/ref/dlur_ref.v \
		--netlist $(SYNTH_DIR)/dlur.v --stages $(SYNTH_DIR)/stages --threads $(EQUIV_THREADS) $(equiv_libs)
	cd $(realpath $(SYNTH_DIR))/equiv_synth && $(EQUIV) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -1 run.log; exit $$status

# the flow writes the placed netlist beside its database
$(PLACED_NETLIST): $(PLACED_NETLIST:.v=.odb) ;

equiv-placed: $(PLACED_NETLIST) $(SYNTH_DIR)/ref/dlur_ref_noscan.v tools/eqcheck_job.py
	python3 tools/eqcheck_job.py --folder $(realpath $(SYNTH_DIR))/equiv_placed --reference $(SYNTH_DIR)/ref/dlur_ref_noscan.v \
		--netlist $(PLACED_NETLIST) --stages $(SYNTH_DIR)/stages --scan --threads $(EQUIV_THREADS) $(equiv_libs)
	cd $(realpath $(SYNTH_DIR))/equiv_placed && $(EQUIV) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -1 run.log; exit $$status

# single-unit mutants: redundant survivors must prove equal to the unit as written, and mutants that the bench
# catches must not
MUTANT_EQUIV_DIR ?= build/mutant_equiv
MUTANT_EQUIV_WALL ?= 300

.PHONY: mutant-equiv

mutant-equiv: tools/mutant_equiv.py
	@mkdir -p $(MUTANT_EQUIV_DIR)
	python3 tools/mutant_equiv.py --folder $(abspath $(MUTANT_EQUIV_DIR)) --expect equivalent --threads $(EQUIV_THREADS) \
		--wall $(MUTANT_EQUIV_WALL) $(addprefix --lib ,$(equiv_libs)) merger_idle_tag2
	python3 tools/mutant_equiv.py --folder $(abspath $(MUTANT_EQUIV_DIR)) --expect different --threads $(EQUIV_THREADS) \
		--wall $(MUTANT_EQUIV_WALL) $(addprefix --lib ,$(equiv_libs)) merger_phase_end prefetch_push_ready \
		counters_snapshot_acknowledge bank_pin_slot parser_header_stop prefetch_write_flush_reset

# four-state simulation for the checks
SIM_CHECK = $(SIM) --timescale 1ns/1ps --threads 4 --build-threads 4 --cache {work}/cache -f {files} --top {top}
SIM_CHECK_NETLIST = -nospecify

# The netlist's mux switch run starts from random register contents, as the sign-off's netlist runs do,
# because from all X the cell models leave the output stream unknown after the chip reset.
SIM_CHECK_RANDOM_START = -initreg random:1
