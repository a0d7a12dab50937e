# FUNCTIONAL WORKLOAD ON THE FINAL NETLISTS
# The bench's workload run with the final top netlist and its four slices in place of the RTL.
# Verilator builds it with cell models written by Yosys from the kit's typical Liberty, the bench
# holds scan_mode and scan_en at 0, and the trace holds only the run's measurement window. The
# top's IR check takes its activity from rop_tb/dut, the slice's from rop_tb/dut/u_slice0 of the
# same trace. WORKLOAD_CYCLES cuts the window to that many cycles from its start, 0 keeps it whole.
#
# Filler and tap cells are dropped from the netlists, since they have no function and make up
# most of their instances. Verilator leaves out names that begin with an underscore unless told,
# and most of a netlist's nets and cells have such names. C++ optimization is kept low, because
# compiling takes far longer than the run.

WORKLOAD_BUILD ?= $(CHECK_BUILD)/workload
WORKLOAD_SLICE_NETLIST ?= $(SLICE)/8_final.v
WORKLOAD_TOP_NETLIST ?= $(TOP)/9_final.v
WORKLOAD_SEED ?= 1
WORKLOAD_CYCLES ?= 0
WORKLOAD_THREADS ?= 3
WORKLOAD_VCD = $(WORKLOAD_BUILD)/rop_top_func.vcd
WORKLOAD_SCOPE_TOP = rop_tb/dut
WORKLOAD_SCOPE_SLICE = rop_tb/dut/u_slice0
WORKLOAD_BENCH := tb/rop_ref_pkg.sv tb/rop_stimulus_pkg.sv tb/rop_tb.sv scripts/workload_window.sv
WORKLOAD_MODELS := tb/models/ICGx2_ASAP7_75t_R.sv $(sort $(wildcard rtl/macros/*.sv))
WORKLOAD_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
WORKLOAD_LIBS := $(foreach vt,RVT LVT SLVT,$(WORKLOAD_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(WORKLOAD_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(addprefix $(WORKLOAD_LIB_DIR)/asap7sc7p5t_,$(addsuffix _$(vt)_TT_nldm_211120.lib.gz,SIMPLE AO OA)))
WORKLOAD_VERILATOR_VERSION = $(shell verilator --version)

.PHONY: sim-workload sim-workload-selftest

$(WORKLOAD_BUILD)/workload.key: FORCE
	@$(STAGE_KEY) $@ $(WORKLOAD_TOP_NETLIST) $(WORKLOAD_SLICE_NETLIST) $(WORKLOAD_BENCH) $(WORKLOAD_MODELS) \
	  $(WORKLOAD_LIBS) scripts/workload_main.cpp -- "$(WORKLOAD_VERILATOR_VERSION)" "$(WORKLOAD_THREADS)" \
	  || { echo "sim-workload: FAIL netlist or source missing"; exit 1; }

$(WORKLOAD_BUILD)/obj/workload: $(WORKLOAD_BUILD)/workload.key
	@mkdir -p $(WORKLOAD_BUILD)/netlists
	awk '!(/^ (FILLER|TAPCELL)/ && / \(\);$$/)' $(WORKLOAD_TOP_NETLIST) > $(WORKLOAD_BUILD)/netlists/rop_top.v
	awk '!(/^ (FILLER|TAPCELL)/ && / \(\);$$/)' $(WORKLOAD_SLICE_NETLIST) > $(WORKLOAD_BUILD)/netlists/rop_slice.v
	$(YOSYS) -q -l $(WORKLOAD_BUILD)/cells.log -p "read_liberty -ignore_miss_func -ignore_miss_dir $(WORKLOAD_LIBS); \
	  write_verilog -noattr $(WORKLOAD_BUILD)/netlists/cells.v"
	@echo "sim-workload: building, about half an hour"
	@/usr/bin/time -f "sim-workload: built in %e s, %M kB" -o $(WORKLOAD_BUILD)/build.time \
	  verilator --cc --exe --build --timing --trace --trace-underscore -j $(WORKLOAD_THREADS) \
	  --build-jobs $(WORKLOAD_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  --top-module rop_tb --Mdir $(WORKLOAD_BUILD)/obj -o workload $(WORKLOAD_BENCH) \
	  $(addprefix $(WORKLOAD_BUILD)/netlists/,rop_top.v rop_slice.v cells.v) $(WORKLOAD_MODELS) \
	  scripts/workload_main.cpp > $(WORKLOAD_BUILD)/build.log 2>&1 \
	  || { grep -E -A4 '%Error|error:' $(WORKLOAD_BUILD)/build.log | head -40; echo "sim-workload: FAIL build"; exit 1; }
	@cat $(WORKLOAD_BUILD)/build.time

sim-workload: $(WORKLOAD_BUILD)/obj/workload
	@rm -f $(WORKLOAD_VCD)
	@status=0; /usr/bin/time -f "sim-workload: simulated in %e s, %M kB" -o $(WORKLOAD_BUILD)/sim.time \
	  $(WORKLOAD_BUILD)/obj/workload +test=workload +seed=$(WORKLOAD_SEED) +vcd=$(WORKLOAD_VCD) \
	  +vcd_cycles=$(WORKLOAD_CYCLES) > $(WORKLOAD_BUILD)/sim.log 2>&1 || status=$$?; \
	  grep -E '^(workload|FIGURE|BENCH)' $(WORKLOAD_BUILD)/sim.log || tail -20 $(WORKLOAD_BUILD)/sim.log; \
	  cat $(WORKLOAD_BUILD)/sim.time; \
	  test $$status -eq 0 && grep -q '^BENCH PASS$$' $(WORKLOAD_BUILD)/sim.log && ! grep -q '^BENCH FAIL' $(WORKLOAD_BUILD)/sim.log \
	    || { echo "sim-workload: FAIL the workload run on the netlists"; exit 1; }
	@tclsh scripts/workload_vcd.tcl $(WORKLOAD_VCD) $(WORKLOAD_SCOPE_TOP) $(WORKLOAD_SCOPE_SLICE)
	@echo "sim-workload: PASS, for ir-shift: IR_FUNC_VCD_TOP=$(WORKLOAD_VCD) IR_SCOPE_TOP=$(WORKLOAD_SCOPE_TOP)" \
	  "IR_FUNC_VCD_SLICE=$(WORKLOAD_VCD) IR_SCOPE_SLICE=$(WORKLOAD_SCOPE_SLICE)"

# Each case must fail: a trace whose window holds no time, and a missing netlist
sim-workload-selftest:
	@mkdir -p $(WORKLOAD_BUILD)/selftest
	@echo "selftest: the trace check on tests/cases/workload_empty.vcd"
	@if tclsh scripts/workload_vcd.tcl tests/cases/workload_empty.vcd $(WORKLOAD_SCOPE_TOP) $(WORKLOAD_SCOPE_SLICE) \
	    > $(WORKLOAD_BUILD)/selftest/empty.out 2>&1; then \
	  cat $(WORKLOAD_BUILD)/selftest/empty.out; echo "selftest: FAIL an empty window passed"; exit 1; \
	fi
	@grep -q '^sim-workload: FAIL .* spans no time' $(WORKLOAD_BUILD)/selftest/empty.out \
	  || { cat $(WORKLOAD_BUILD)/selftest/empty.out; echo "selftest: FAIL the empty window was not named"; exit 1; }
	@echo "selftest: failed as expected: $$(cat $(WORKLOAD_BUILD)/selftest/empty.out)"
	@echo "selftest: sim-workload without its top netlist"
	@if $(SELFTEST_MAKE) sim-workload WORKLOAD_BUILD=$(WORKLOAD_BUILD)/selftest/missing \
	    WORKLOAD_TOP_NETLIST=$(WORKLOAD_BUILD)/selftest/missing.v > $(WORKLOAD_BUILD)/selftest/missing.out 2>&1; then \
	  cat $(WORKLOAD_BUILD)/selftest/missing.out; echo "selftest: FAIL sim-workload ran without a netlist"; exit 1; \
	fi
	@grep -q 'missing.v is missing' $(WORKLOAD_BUILD)/selftest/missing.out \
	  && grep -q '^sim-workload: FAIL netlist or source missing' $(WORKLOAD_BUILD)/selftest/missing.out \
	  || { cat $(WORKLOAD_BUILD)/selftest/missing.out; echo "selftest: FAIL the missing netlist was not named"; exit 1; }
	@echo "selftest: failed as expected: $$(grep -h 'is missing' $(WORKLOAD_BUILD)/selftest/missing.out)"
	@echo "selftest: sim-workload PASS"
