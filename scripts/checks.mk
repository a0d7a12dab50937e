# FLOORPLAN AND SCAN TARGETS

CHECK_BUILD ?= build/checks
ROP_SLICE_FLOORPLAN_ODB ?= build/rop_slice/2_floorplan.odb
ROP_SLICE_ODB ?= build/rop_slice/5_place.odb
ROP_TOP_ODB ?= build/rop_top/5_place.odb
CHECK_LEVELS ?= rop_slice rop_top
CHECK_SCAN ?= 1
MACRO_HALO_UM ?=

.PHONY: check-floorplan sim-reset4 check-selftest

check-floorplan:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	  CHECK_LEVELS="$(CHECK_LEVELS)" CHECK_SCAN="$(CHECK_SCAN)" MACRO_HALO_UM="$(MACRO_HALO_UM)" \
	  ROP_SLICE_FLOORPLAN_ODB="$(ROP_SLICE_FLOORPLAN_ODB)" ROP_SLICE_ODB="$(ROP_SLICE_ODB)" ROP_TOP_ODB="$(ROP_TOP_ODB)" \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(CHECK_BUILD)/floorplan.log 2>&1 || status=$$?; \
	  grep -v -E '^(OpenROAD [0-9]|Features included|This program is licensed|Components of this program|\[INFO ORD-0030\])' \
	    $(CHECK_BUILD)/floorplan.log; \
	  exit $$status

# FOUR-STATE RESET SIMULATION
# RTL goes through read_slang into plain Verilog, because Icarus reads neither concurrent assertions nor
# every construct of the RTL. Hierarchy is kept because Icarus compiles the flattened design about twenty
# times slower. Bit-wise muxes are lowered to gates, since write_verilog leaves them as cells that Icarus
# does not know. A netlist (RESET4_NETLIST, every file of the hierarchy) is simulated as it is.

RESET4_BUILD ?= $(CHECK_BUILD)/reset4
RESET4_COMMON := rtl/common/rop_pkg.sv $(filter-out rtl/common/rop_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RESET4_RTL ?= $(RESET4_COMMON) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
RESET4_NETLIST ?=
RESET4_MACROS := $(sort $(wildcard rtl/macros/*.sv))
RESET4_ICG := tb/models/ICGx2_ASAP7_75t_R.sv
RESET4_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET4_BLACKBOXES := $(foreach file,$(RESET4_MACROS) $(RESET4_ICG),--blackboxed-module $(basename $(notdir $(file))))

ifeq ($(strip $(RESET4_NETLIST)),)
sim-reset4:
	@mkdir -p $(RESET4_BUILD)
	yosys -q -l $(RESET4_BUILD)/convert.log -p "read_slang --keep-hierarchy --ignore-assertions $(RESET4_BLACKBOXES) \
	  $(RESET4_RTL) $(RESET4_MACROS) $(RESET4_ICG) --top rop_top; \
	  hierarchy -top rop_top; bwmuxmap; write_verilog -noattr $(RESET4_BUILD)/rop_top_rtl.v" \
	  || { grep -E -B2 -A6 'error|ERROR' $(RESET4_BUILD)/convert.log | head -40; exit 1; }
	iverilog -g2012 -s reset4_tb -o $(RESET4_BUILD)/reset4.vvp scripts/reset4_tb.sv \
	  $(RESET4_BUILD)/rop_top_rtl.v $(RESET4_MACROS) $(RESET4_ICG)
	@status=0; vvp -n $(RESET4_BUILD)/reset4.vvp > $(RESET4_BUILD)/reset4.log 2>&1 || status=$$?; \
	  cat $(RESET4_BUILD)/reset4.log; \
	  test $$status -eq 0 && grep -q '^reset4: PASS' $(RESET4_BUILD)/reset4.log
else
# The kit ships behavioural models of its RVT cells only. LVT and SLVT cells have the same function, so
# their models are made by renaming, leaving out the UDPs that the RVT files already define.
sim-reset4:
	@mkdir -p $(RESET4_BUILD)/cells
	@for file in $(RESET4_CELLS)/asap7sc7p5t_*_RVT_*.v $(RESET4_CELLS)/empty.v; do \
	  for vt in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file \
	      > $(RESET4_BUILD)/cells/$$vt-$$(basename $$file); \
	  done; \
	done
	iverilog -g2012 -s reset4_tb -o $(RESET4_BUILD)/reset4.vvp scripts/reset4_tb.sv $(RESET4_NETLIST) \
	  $(RESET4_MACROS) $(RESET4_CELLS)/asap7sc7p5t_*_RVT_*.v $(RESET4_CELLS)/empty.v $(RESET4_BUILD)/cells/*.v \
	  > $(RESET4_BUILD)/compile.log 2>&1 || { grep -v 'Timing checks are not supported\|sorry: ifnone' $(RESET4_BUILD)/compile.log; exit 1; }
	@status=0; vvp -n $(RESET4_BUILD)/reset4.vvp > $(RESET4_BUILD)/reset4.log 2>&1 || status=$$?; \
	  cat $(RESET4_BUILD)/reset4.log; \
	  test $$status -eq 0 && grep -q '^reset4: PASS' $(RESET4_BUILD)/reset4.log
endif

# SELF-TEST
# Each check runs on its bad input from tests/cases and must fail there, with every item failing.

SELFTEST_BUILD := $(CHECK_BUILD)/selftest
SELFTEST_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

check-selftest:
	@mkdir -p $(SELFTEST_BUILD)
	@for level in slice top; do \
	  BAD_ODB=$(SELFTEST_BUILD)/bad_$$level.odb openroad -exit -no_init -threads 1 \
	    tests/cases/check_floorplan_bad_$$level.tcl > $(SELFTEST_BUILD)/bad_$$level.log 2>&1 \
	    || { echo "selftest: cannot build the bad $$level database"; cat $(SELFTEST_BUILD)/bad_$$level.log; exit 1; }; \
	done
	@echo "selftest: check-floorplan on the bad slice and top"
	@if $(SELFTEST_MAKE) check-floorplan CHECK_BUILD=$(SELFTEST_BUILD) CHECK_SCAN=1 MACRO_HALO_UM= \
	    ROP_SLICE_FLOORPLAN_ODB=$(SELFTEST_BUILD)/bad_slice.odb ROP_SLICE_ODB=$(SELFTEST_BUILD)/bad_slice.odb \
	    ROP_TOP_ODB=$(SELFTEST_BUILD)/bad_top.odb \
	    CHECK_LEVELS="rop_slice rop_top" > $(SELFTEST_BUILD)/floorplan.out 2>&1; then \
	  cat $(SELFTEST_BUILD)/floorplan.out; echo "selftest: FAIL check-floorplan passed a bad database"; exit 1; \
	fi
	@if grep -q '^PASS' $(SELFTEST_BUILD)/floorplan.out || ! grep -q '^0 passed, [1-9][0-9]* failed$$' $(SELFTEST_BUILD)/floorplan.out; then \
	  cat $(SELFTEST_BUILD)/floorplan.out; echo "selftest: FAIL check-floorplan passed an item of a bad database"; exit 1; \
	fi
	@grep -c '^FAIL' $(SELFTEST_BUILD)/floorplan.out | sed 's/^/selftest: check-floorplan failed as expected, items failed: /'
	@echo "selftest: check-floorplan on a missing database"
	@if $(SELFTEST_MAKE) check-floorplan CHECK_BUILD=$(SELFTEST_BUILD) CHECK_LEVELS=rop_slice \
	    ROP_SLICE_ODB=$(SELFTEST_BUILD)/missing.odb > $(SELFTEST_BUILD)/missing.out 2>&1; then \
	  cat $(SELFTEST_BUILD)/missing.out; echo "selftest: FAIL check-floorplan passed without a database"; exit 1; \
	fi
	@echo "selftest: check-floorplan failed as expected: $$(grep '^FAIL' $(SELFTEST_BUILD)/missing.out)"
	@echo "selftest: sim-reset4 on tests/cases/check_reset4_bad_top.sv"
	@if $(SELFTEST_MAKE) sim-reset4 RESET4_BUILD=$(SELFTEST_BUILD)/reset4 RESET4_NETLIST= \
	    RESET4_RTL="$(RESET4_COMMON) tests/cases/check_reset4_bad_top.sv" > $(SELFTEST_BUILD)/reset4.out 2>&1; then \
	  cat $(SELFTEST_BUILD)/reset4.out; echo "selftest: FAIL sim-reset4 passed a bad design"; exit 1; \
	fi
	@for output in frag0_ready l2w_valid l2w_last scan_out; do \
	  grep -q "^reset4: FAIL $$output " $(SELFTEST_BUILD)/reset4.out \
	    || { cat $(SELFTEST_BUILD)/reset4.out; echo "selftest: FAIL sim-reset4 missed $$output"; exit 1; }; \
	done
	@echo "selftest: sim-reset4 failed as expected on frag0_ready, l2w_valid, l2w_last and scan_out"
	@echo "selftest: sim-reset4 on tests/cases/check_reset4_bad_netlist.v"
	@if $(SELFTEST_MAKE) sim-reset4 RESET4_BUILD=$(SELFTEST_BUILD)/reset4_netlist \
	    RESET4_NETLIST=tests/cases/check_reset4_bad_netlist.v > $(SELFTEST_BUILD)/reset4_netlist.out 2>&1; then \
	  cat $(SELFTEST_BUILD)/reset4_netlist.out; echo "selftest: FAIL sim-reset4 passed a bad netlist"; exit 1; \
	fi
	@for output in l2w_valid l2w_last; do \
	  grep -q "^reset4: FAIL $$output " $(SELFTEST_BUILD)/reset4_netlist.out \
	    || { cat $(SELFTEST_BUILD)/reset4_netlist.out; echo "selftest: FAIL sim-reset4 missed $$output"; exit 1; }; \
	done
	@if grep -q "^reset4: FAIL apb_pready " $(SELFTEST_BUILD)/reset4_netlist.out; then \
	  cat $(SELFTEST_BUILD)/reset4_netlist.out; echo "selftest: FAIL sim-reset4 flagged the reset apb_pready"; exit 1; \
	fi
	@echo "selftest: sim-reset4 failed as expected on l2w_valid and l2w_last of the netlist"
	@echo "selftest: PASS"

# CELL MIX
# Hold buffers and SLVT cells at each level, on the level's last database

FINAL_SLICE_ODB ?= $(SLICE)/8_final.odb
FINAL_TOP_ODB ?= $(TOP)/9_final.odb
CELLS_BUILD ?= $(CHECK_BUILD)/cells
CELLS_SLICE_LOGS ?= $(wildcard $(SLICE)/logs/*.log)
CELLS_TOP_LOGS ?= $(wildcard $(TOP)/logs/*.log)
CELLS_LEVELS ?= rop_slice rop_top

.PHONY: check-cells

check-cells:
	@mkdir -p $(CELLS_BUILD)
	@status=0; \
	  for level in $(CELLS_LEVELS); do \
	    case $$level in \
	      rop_slice) odb="$(FINAL_SLICE_ODB)"; logs="$(CELLS_SLICE_LOGS)";; \
	      rop_top) odb="$(FINAL_TOP_ODB)"; logs="$(CELLS_TOP_LOGS)";; \
	      *) echo "FAIL $$level: no such level"; status=1; continue;; \
	    esac; \
	    CELLS_LEVEL=$$level CELLS_ODB="$$odb" CELLS_LOGS="$$logs" \
	      openroad -exit -no_init -no_splash -threads 1 scripts/check_cells.tcl \
	      > $(CELLS_BUILD)/$$level.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|INFO) ' $(CELLS_BUILD)/$$level.log || true; \
	    grep -q -E '^[0-9]+ passed, 0 failed$$' $(CELLS_BUILD)/$$level.log \
	      || { status=1; grep -q -E '^(PASS|FAIL) ' $(CELLS_BUILD)/$$level.log || tail -5 $(CELLS_BUILD)/$$level.log; }; \
	  done; \
	  test $$status -eq 0 && echo "check-cells: PASS" || { echo "check-cells: FAIL"; exit 1; }

# SCAN SIMULATION
# Each level's chains are traced from its netlist by openroad, then shifted in Icarus from an
# unknown start: two random fills through every chain at once, the top with its phase ring
# running, one capture period between two stops of clk, and a known fill that must come out
# after it. Each level leaves <level>_shift.vcd, a window of four shift periods with full chains.
#
# The testbench drives scan_en unknown for SCAN_EN_DELAY ns after each change, while clk is
# stopped, and fails when a group's edge finds it unknown at the flops. The value stands in for
# the worst scan_en delay, which flat-timing holds under SCAN_EN_BUDGET, below it.
#
# With zero-delay flops behind a zero-delay clock tree, whether a flop deeper in the tree takes
# its neighbour's old or new value is left to the order of Icarus's events. The flop and latch
# outputs are given 10 ps here, so every edge samples the old values whatever the tree's depth.
# The gates that only feed the timing checks' conditions are dropped, since Icarus runs no timing
# checks, which about halves the run.

SCAN_BUILD ?= $(CHECK_BUILD)/scan
SCAN_LEVELS ?= rop_slice rop_top
SCAN_SLICE_NETLIST ?= build/rop_slice/8_final.v
SCAN_TOP_NETLIST ?= build/rop_top/9_final.v
SCAN_SEED ?= 1
SCAN_EN_DELAY ?= 2
# Budget of the scan_en tree from the pin to the last SE pin of either level, at SS
SCAN_EN_BUDGET ?= 1.5
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACROS := $(sort $(wildcard rtl/macros/*.sv))
SCAN_NETLISTS_rop_slice = $(SCAN_SLICE_NETLIST)
SCAN_NETLISTS_rop_top = $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
SCAN_DEFINES_rop_top = -DSCAN_TOP

.PHONY: sim-scan sim-scan-selftest

sim-scan: $(addprefix sim-scan-,$(SCAN_LEVELS))

$(SCAN_BUILD)/cells/done: $(wildcard $(SCAN_CELLS)/*.v) scripts/checks.mk
	@mkdir -p $(SCAN_BUILD)/cells
	@for file in $(SCAN_CELLS)/asap7sc7p5t_*_RVT_*.v $(SCAN_CELLS)/empty.v; do \
	  for vt in R L SL; do \
	    sed -e 's/^\(\s*buf\) (\(QN\?, int_fwire_IQN\?\));/\1 #0.01 (\2);/' \
	      -e '/\/\/ Additional timing gates/,/^\s*specify/{/^\s*\(and\|or\|not\) (/d}' \
	      -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      $$( [ $$vt = R ] || echo "-e /^primitive/,/^endprimitive/d" ) $$file \
	      > $(SCAN_BUILD)/cells/$$vt-$$(basename $$file); \
	  done; \
	done
	@touch $@

sim-scan-%: $(SCAN_BUILD)/cells/done
	@echo "sim-scan: $* on $(SCAN_NETLISTS_$*)"
	@SCAN_LEVEL=$* SCAN_NETLISTS="$(SCAN_NETLISTS_$*)" SCAN_CHAINS=$(SCAN_BUILD)/$*_chains.txt \
	  SCAN_PROBES=$(SCAN_BUILD)/$*_probes.svh \
	  openroad -exit -no_init -no_splash -threads 1 scripts/scan_chains.tcl > $(SCAN_BUILD)/$*_chains.log 2>&1 \
	  || { grep -E '^sim-scan|ERROR' $(SCAN_BUILD)/$*_chains.log || tail -20 $(SCAN_BUILD)/$*_chains.log; \
	       echo "sim-scan: FAIL $* chains not traced"; exit 1; }
	@grep '^sim-scan' $(SCAN_BUILD)/$*_chains.log
	@iverilog -g2012 $(SCAN_DEFINES_$*) -DSCAN_PROBES='"$(SCAN_BUILD)/$*_probes.svh"' \
	  -s scan_tb -o $(SCAN_BUILD)/$*.vvp scripts/scan_tb.sv $(SCAN_NETLISTS_$*) \
	  $(SCAN_MACROS) $(foreach vt,R L SL,$(SCAN_BUILD)/cells/$(vt)-*.v) > $(SCAN_BUILD)/$*_compile.log 2>&1 \
	  || { grep -v 'Timing checks are not supported\|sorry: ifnone' $(SCAN_BUILD)/$*_compile.log; \
	       echo "sim-scan: FAIL $* does not compile"; exit 1; }
	@rm -f $(SCAN_BUILD)/$*_shift.vcd
	@status=0; /usr/bin/time -f "sim-scan: $* simulated in %e s, %M kB" -o $(SCAN_BUILD)/$*_sim.time \
	  vvp -n $(SCAN_BUILD)/$*.vvp +chains=$(SCAN_BUILD)/$*_chains.txt +vcd=$(SCAN_BUILD)/$*_shift.vcd \
	  +seed=$(SCAN_SEED) +scan_en_delay=$(SCAN_EN_DELAY) > $(SCAN_BUILD)/$*_sim.log 2>&1 || status=$$?; \
	  grep '^sim-scan' $(SCAN_BUILD)/$*_sim.log || tail -20 $(SCAN_BUILD)/$*_sim.log; \
	  cat $(SCAN_BUILD)/$*_sim.time; \
	  test $$status -eq 0 && grep -q "^sim-scan: PASS $* " $(SCAN_BUILD)/$*_sim.log \
	    && test -s $(SCAN_BUILD)/$*_shift.vcd

# FLAT TIMING
# Both levels' netlists and parasitics in one OpenSTA session for each mode and corner. The
# parasitics are extracted from the routed databases, or estimated from placement with
# FLAT_PARASITICS=estimate, which the output then says. Each shift session also measures the
# worst scan_en delay to the SE pins and holds it under the tree's budget, SCAN_EN_BUDGET.

FLAT_BUILD ?= $(CHECK_BUILD)/flat
FLAT_SLICE_ODB ?= $(FINAL_SLICE_ODB)
FLAT_TOP_ODB ?= $(FINAL_TOP_ODB)
FLAT_PARASITICS ?= extract
FLAT_CLOCKS ?= propagated
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_SDC_func ?= constraints/rop_top_func.sdc
FLAT_SDC_shift ?= constraints/rop_top_shift.sdc
FLAT_SLICES ?= u_slice0 u_slice1 u_slice2 u_slice3
FLAT_THREADS ?= 3
# The number of copies of the phase 0 gate that the top's tree stage made
FLAT_PHASE0_COPIES ?= $(dir $(FLAT_TOP_ODB))reports/phase0_copies.txt
FLAT_SPEF = $(FLAT_BUILD)/parasitics_$(FLAT_PARASITICS)

.PHONY: flat-timing

flat-timing:
	@mkdir -p $(FLAT_SPEF)
	@status=0; \
	  for level in rop_slice rop_top; do \
	    odb=$$([ $$level = rop_slice ] && echo "$(FLAT_SLICE_ODB)" || echo "$(FLAT_TOP_ODB)"); \
	    rm -f $(FLAT_SPEF)/$$level.source; \
	    FLAT_LEVEL=$$level FLAT_ODB="$$odb" FLAT_OUT=$(FLAT_SPEF) FLAT_PARASITICS=$(FLAT_PARASITICS) \
	      FLAT_THREADS=$(FLAT_THREADS) openroad -exit -no_init -no_splash scripts/flat_parasitics.tcl \
	      > $(FLAT_BUILD)/parasitics_$$level.log 2>&1 \
	      && test -s $(FLAT_SPEF)/$$level.source \
	      || { status=1; grep -E '^FAIL ' $(FLAT_BUILD)/parasitics_$$level.log \
	           || { tail -5 $(FLAT_BUILD)/parasitics_$$level.log; echo "FAIL $$level: parasitics: see $(FLAT_BUILD)/parasitics_$$level.log"; }; }; \
	  done; \
	  test $$status -eq 0 || { echo "flat-timing: FAIL"; exit 1; }; \
	  for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	      log=$(FLAT_BUILD)/timing_$${mode}_$$corner.log; \
	      sdc=$$([ $$mode = func ] && echo "$(FLAT_SDC_func)" || echo "$(FLAT_SDC_shift)"); \
	      FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC="$$sdc" FLAT_DIR=$(FLAT_SPEF) FLAT_OUT=$(FLAT_BUILD) \
	        FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SLICES="$(FLAT_SLICES)" FLAT_THREADS=$(FLAT_THREADS) \
	        FLAT_SCAN_EN_LIMIT=$(SCAN_EN_BUDGET) FLAT_PHASE0_COPIES=$(FLAT_PHASE0_COPIES) \
	        sta -no_init -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	      grep -E '^(PASS|FAIL|INFO) ' $$log || true; \
	      grep -q -E '^[0-9]+ passed, 0 failed$$' $$log \
	        || { status=1; grep -q -E '^[0-9]+ passed, [0-9]+ failed$$' $$log || { tail -5 $$log; echo "FAIL $$mode $$corner: see $$log"; }; }; \
	    done; \
	  done; \
	  grep -h -E '^FIGURE ' $(FLAT_BUILD)/timing_*.log > $(FLAT_BUILD)/figures.txt || true; \
	  test $$status -eq 0 && echo "flat-timing: PASS" || { echo "flat-timing: FAIL"; exit 1; }

# Each case edits the slice's netlist and must make sim-scan fail in its own way: a moved SI
# stops the trace, a tied SE fails the shift on exactly one chain, and scan_en behind a flop
# leaves the slice shifting on its capture edge.
SCAN_SELFTEST_BUILD := $(SCAN_BUILD)/selftest

# In CI no routed slice exists, so the self-test takes the placed slice, whose chains are stitched
SCAN_PLACE_NETLIST := $(SCAN_BUILD)/netlists/rop_slice_5_place.v

$(SCAN_PLACE_NETLIST): build/rop_slice/5_place.odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_FILE=$@ openroad -exit -no_init -no_splash -threads 1 scripts/write_netlist.tcl \
	  > $(SCAN_BUILD)/netlists/write_5_place.log 2>&1 || { tail -20 $(SCAN_BUILD)/netlists/write_5_place.log; exit 1; }

SCAN_SELFTEST_CASES := $(addprefix sim-scan-selftest-,si se capture)

.PHONY: $(SCAN_SELFTEST_CASES)

sim-scan-selftest: $(SCAN_SELFTEST_CASES)
	@grep -q '^sim-scan: FAIL rop_slice chain [0-9]*: .* not a scan flop, buffer or inverter$$' $(SCAN_SELFTEST_BUILD)/bad_si.out \
	  || { cat $(SCAN_SELFTEST_BUILD)/bad_si.out; echo "selftest: FAIL sim-scan missed the moved SI"; exit 1; }
	@echo "selftest: sim-scan failed as expected: $$(grep -m1 '^sim-scan: FAIL' $(SCAN_SELFTEST_BUILD)/bad_si.out)"
	@chains=$$(grep -o '^sim-scan: FAIL rop_slice chain [0-9]*' $(SCAN_SELFTEST_BUILD)/bad_se.out | sort -u | wc -l); \
	  grep -q '^sim-scan: FAIL rop_slice 1 of 16 chains wrong' $(SCAN_SELFTEST_BUILD)/bad_se.out && test $$chains -eq 1 \
	  || { cat $(SCAN_SELFTEST_BUILD)/bad_se.out; echo "selftest: FAIL sim-scan did not fail exactly one chain on the tied SE"; exit 1; }
	@echo "selftest: sim-scan failed as expected: $$(grep -m1 '^sim-scan: FAIL rop_slice chain' $(SCAN_SELFTEST_BUILD)/bad_se.out)"
	@grep -q '^sim-scan: FAIL rop_slice slice capture edge [0-9]* at [0-9.]* ns: scan_en at [0-9]* flops [1-9][0-9]* high' \
	  $(SCAN_SELFTEST_BUILD)/bad_capture.out \
	  || { cat $(SCAN_SELFTEST_BUILD)/bad_capture.out; echo "selftest: FAIL sim-scan missed the late scan_en"; exit 1; }
	@echo "selftest: sim-scan failed as expected: $$(grep -m1 '^sim-scan: FAIL rop_slice slice capture edge' $(SCAN_SELFTEST_BUILD)/bad_capture.out)"
	@echo "selftest: sim-scan PASS"

# Each case simulates in a folder of its own, so that make -j runs the cases side by side
$(SCAN_SELFTEST_CASES): sim-scan-selftest-%: $(SCAN_BUILD)/cells/done
	@mkdir -p $(SCAN_SELFTEST_BUILD)/$*/cells
	@cp $(SCAN_BUILD)/cells/*.v $(SCAN_SELFTEST_BUILD)/$*/cells/ && touch $(SCAN_SELFTEST_BUILD)/$*/cells/done
	@GOOD_NETLIST=$(SCAN_SLICE_NETLIST) BAD_NETLIST=$(SCAN_SELFTEST_BUILD)/bad_$*.v \
	  openroad -exit -no_init -no_splash -threads 1 tests/cases/sim_scan_bad_$*.tcl \
	  > $(SCAN_SELFTEST_BUILD)/bad_$*.log 2>&1 \
	  || { tail -20 $(SCAN_SELFTEST_BUILD)/bad_$*.log; echo "selftest: cannot build the bad netlist $*"; exit 1; }
	@grep '^sim_scan_bad' $(SCAN_SELFTEST_BUILD)/bad_$*.log | sed 's/^/selftest: /'
	@if $(SELFTEST_MAKE) sim-scan-rop_slice SCAN_BUILD=$(SCAN_SELFTEST_BUILD)/$* \
	    SCAN_SLICE_NETLIST=$(SCAN_SELFTEST_BUILD)/bad_$*.v > $(SCAN_SELFTEST_BUILD)/bad_$*.out 2>&1; then \
	  cat $(SCAN_SELFTEST_BUILD)/bad_$*.out; echo "selftest: FAIL sim-scan passed the bad netlist $*"; exit 1; \
	fi

# IR DROP IN SHIFT AND FUNC
# Static drop at each level for both workloads, each judged at 1.25 times its own power, and the
# slice's drop added to the top's at the slices' pins. A VCD variable set to 'estimate' takes
# the flow's estimated activity instead, which the output then says.

IR_BUILD ?= $(CHECK_BUILD)/ir
IR_SLICE_ODB ?= $(FINAL_SLICE_ODB)
IR_TOP_ODB ?= $(FINAL_TOP_ODB)
IR_PARASITICS ?= extract
IR_LEVELS ?= rop_slice rop_top
IR_SHIFT_VCD_SLICE ?= $(CHECK_BUILD)/scan/rop_slice_shift.vcd
IR_SHIFT_VCD_TOP ?= $(CHECK_BUILD)/scan/rop_top_shift.vcd
IR_FUNC_VCD_SLICE ?= $(CHECK_BUILD)/workload/rop_top_func.vcd
IR_FUNC_VCD_TOP ?= $(CHECK_BUILD)/workload/rop_top_func.vcd
IR_SCOPE_SLICE ?=
IR_SCOPE_TOP ?=
IR_SLICE_LIB ?= $(SLICE_VIEWS)/rop_slice_TT.lib
IR_THREADS ?= 3

.PHONY: ir-shift

ir-shift:
	@mkdir -p $(IR_BUILD)
	@status=0; \
	  for level in $(IR_LEVELS); do \
	    for workload in shift func; do \
	      case $$level-$$workload in \
	        rop_slice-shift) odb="$(IR_SLICE_ODB)"; vcd="$(IR_SHIFT_VCD_SLICE)"; scope="$(IR_SCOPE_SLICE)";; \
	        rop_slice-func) odb="$(IR_SLICE_ODB)"; vcd="$(IR_FUNC_VCD_SLICE)"; scope="$(IR_SCOPE_SLICE)";; \
	        rop_top-shift) odb="$(IR_TOP_ODB)"; vcd="$(IR_SHIFT_VCD_TOP)"; scope="$(IR_SCOPE_TOP)";; \
	        rop_top-func) odb="$(IR_TOP_ODB)"; vcd="$(IR_FUNC_VCD_TOP)"; scope="$(IR_SCOPE_TOP)";; \
	        *) echo "FAIL $$level: no such level"; status=1; continue;; \
	      esac; \
	      log=$(IR_BUILD)/$${level}_$$workload.log; \
	      if [ -z "$$vcd" ]; then \
	        echo "FAIL $$level $$workload: no VCD of the workload given"; status=1; continue; \
	      fi; \
	      IR_LEVEL=$$level IR_WORKLOAD=$$workload IR_ODB="$$odb" IR_VCD="$$vcd" IR_SCOPE="$$scope" \
	        IR_SDC=constraints/$${level}_$$workload.sdc IR_OUT=$(IR_BUILD) IR_PARASITICS=$(IR_PARASITICS) \
	        IR_SLICE_RESULT=$(IR_BUILD)/rop_slice_$$workload.ir IR_SLICE_LIB=$(IR_SLICE_LIB) IR_THREADS=$(IR_THREADS) \
	        openroad -exit -no_init -no_splash scripts/ir_shift.tcl > $$log 2>&1 || status=1; \
	      grep -E '^(FAIL|INFO) ' $$log || { tail -5 $$log; echo "FAIL $$level $$workload: see $$log"; status=1; }; \
	    done; \
	  done; \
	  tclsh scripts/ir_shift_judge.tcl $(IR_BUILD) "$(IR_LEVELS)" > $(IR_BUILD)/judge.txt 2>&1 || status=1; \
	  cat $(IR_BUILD)/judge.txt; \
	  test $$status -eq 0 && echo "ir-shift: PASS" || { echo "ir-shift: FAIL"; exit 1; }

# SELF-TEST OF THE CELL, FLAT TIMING AND IR CHECKS
# Each runs on its bad inputs from tests/cases and must fail there with the listed messages.

CLOSING_SELFTEST := $(CHECK_BUILD)/selftest_closing

.PHONY: test-closing-checks

# $(1): label, $(2): log, $(3): make arguments, $(4): lines that must appear
define expect_failure
	@echo "selftest: $(1)"
	@if $(SELFTEST_MAKE) $(3) > $(2) 2>&1; then \
	  cat $(2); echo "selftest: FAIL $(1) passed"; exit 1; \
	fi
	@for line in $(4); do \
	  grep -q -F -- "$$line" $(2) || { cat $(2); echo "selftest: FAIL $(1) missed '$$line'"; exit 1; }; \
	done
	@echo "selftest: $(1) failed as expected: $$(grep -c '^FAIL' $(2)) items"
endef

test-closing-checks:
	@mkdir -p $(CLOSING_SELFTEST)
	@BAD_ODB=$(CLOSING_SELFTEST)/cells.odb openroad -exit -no_init -no_splash -threads 1 \
	  tests/cases/check_cells_bad.tcl > $(CLOSING_SELFTEST)/cells_build.log 2>&1 \
	  || { tail -20 $(CLOSING_SELFTEST)/cells_build.log; echo "selftest: cannot build the bad cell database"; exit 1; }
	$(call expect_failure,check-cells on tests/cases/check_cells_bad.tcl,$(CLOSING_SELFTEST)/cells.out,\
	  check-cells CELLS_BUILD=$(CLOSING_SELFTEST)/cells CELLS_LEVELS=rop_slice \
	  FINAL_SLICE_ODB=$(CLOSING_SELFTEST)/cells.odb CELLS_SLICE_LOGS=tests/cases/check_cells_bad_flow.txt,\
	  "FAIL rop_slice: cell classes" "FAIL rop_slice: hold buffers: 34 cells" "FAIL rop_slice: hold names" \
	  "FAIL rop_slice: hold log" "FAIL rop_slice: SLVT")
	$(call expect_failure,check-cells without a database,$(CLOSING_SELFTEST)/cells_missing.out,\
	  check-cells CELLS_BUILD=$(CLOSING_SELFTEST)/cells CELLS_LEVELS=rop_top \
	  FINAL_TOP_ODB=$(CLOSING_SELFTEST)/missing.odb,"FAIL rop_top: database: missing")
	@for level in rop_slice rop_top; do \
	  LEVEL=$$level BAD_ODB=$(CLOSING_SELFTEST)/flat_$$level.odb openroad -exit -no_init -no_splash -threads 1 \
	    tests/cases/flat_timing_bad/build.tcl > $(CLOSING_SELFTEST)/flat_build_$$level.log 2>&1 \
	    || { tail -20 $(CLOSING_SELFTEST)/flat_build_$$level.log; echo "selftest: cannot build the bad $$level"; exit 1; }; \
	done
	$(call expect_failure,flat-timing on tests/cases/flat_timing_bad,$(CLOSING_SELFTEST)/flat.out,\
	  flat-timing FLAT_BUILD=$(CLOSING_SELFTEST)/flat FLAT_SLICE_ODB=$(CLOSING_SELFTEST)/flat_rop_slice.odb \
	  FLAT_TOP_ODB=$(CLOSING_SELFTEST)/flat_rop_top.odb FLAT_PARASITICS=estimate FLAT_CLOCKS=ideal \
	  FLAT_MODES=func FLAT_CORNERS=FF FLAT_SDC_func=tests/cases/flat_timing_bad/constraints.sdc,\
	  "FAIL func FF: clocked registers" "FAIL func FF: setup: WNS" "FAIL func FF: hold: WNS" \
	  "FAIL func FF: setup top to slice" "FAIL func FF: hold slice to top")
	$(call expect_failure,flat-timing shift on tests/cases/flat_timing_bad,$(CLOSING_SELFTEST)/flat_shift.out,\
	  flat-timing FLAT_BUILD=$(CLOSING_SELFTEST)/flat_shift FLAT_SLICE_ODB=$(CLOSING_SELFTEST)/flat_rop_slice.odb \
	  FLAT_TOP_ODB=$(CLOSING_SELFTEST)/flat_rop_top.odb FLAT_PARASITICS=estimate FLAT_CLOCKS=ideal \
	  FLAT_MODES=shift FLAT_CORNERS=FF FLAT_SDC_shift=tests/cases/flat_timing_bad/shift.sdc \
	  FLAT_PHASE0_COPIES=tests/cases/flat_timing_bad/phase0_copies.txt,\
	  "FAIL shift FF: scan_en delay: worst" "FAIL shift FF: phase 0 copies: 0 found by the constraints" \
	  "PASS shift FF: setup: WNS" "PASS shift FF: hold: WNS")
	$(call expect_failure,flat-timing on unrouted databases,$(CLOSING_SELFTEST)/flat_unrouted.out,\
	  flat-timing FLAT_BUILD=$(CLOSING_SELFTEST)/flat FLAT_SLICE_ODB=$(CLOSING_SELFTEST)/flat_rop_slice.odb \
	  FLAT_TOP_ODB=$(CLOSING_SELFTEST)/missing.odb FLAT_PARASITICS=extract,\
	  "extraction needs a routed database" "FAIL rop_top: parasitics: missing")
	@BAD_ODB=$(CLOSING_SELFTEST)/ir_rop_slice.odb BAD_VCD=$(CLOSING_SELFTEST)/ir_rop_slice_shift.vcd \
	  openroad -exit -no_init -no_splash -threads 1 tests/cases/ir_shift_bad/build.tcl \
	  > $(CLOSING_SELFTEST)/ir_build.log 2>&1 \
	  || { tail -20 $(CLOSING_SELFTEST)/ir_build.log; echo "selftest: cannot build the bad IR case"; exit 1; }
	$(call expect_failure,ir-shift on tests/cases/ir_shift_bad,$(CLOSING_SELFTEST)/ir.out,\
	  ir-shift IR_BUILD=$(CLOSING_SELFTEST)/ir IR_LEVELS=rop_slice IR_SLICE_ODB=$(CLOSING_SELFTEST)/ir_rop_slice.odb \
	  IR_PARASITICS=estimate IR_SHIFT_VCD_SLICE=$(CLOSING_SELFTEST)/ir_rop_slice_shift.vcd IR_FUNC_VCD_SLICE=estimate,\
	  "FAIL rop_slice VDD share" "FAIL rop_slice VSS share" "FAIL total")
	$(call expect_failure,ir-shift without its VCDs,$(CLOSING_SELFTEST)/ir_missing.out,\
	  ir-shift IR_BUILD=$(CLOSING_SELFTEST)/ir_missing IR_LEVELS=rop_slice \
	  IR_SLICE_ODB=$(CLOSING_SELFTEST)/ir_rop_slice.odb IR_PARASITICS=estimate \
	  IR_SHIFT_VCD_SLICE=$(CLOSING_SELFTEST)/missing.vcd IR_FUNC_VCD_SLICE=,\
	  "FAIL rop_slice shift: missing" "FAIL rop_slice func: no VCD")
	@echo "selftest: PASS"
