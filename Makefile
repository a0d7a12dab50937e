SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
export THREADS FLOW_HOME

.PHONY: FORCE

# TOOLS
# Yosys's ABC hangs with a long temporary path.
YOSYS = TMPDIR=/tmp yosys
OPENROAD = openroad -no_init -no_splash -exit
STAGE_KEY = flow/common/stage_key.sh
YOSYS_VERSION = $(shell yosys -V)
OPENROAD_VERSION = $(shell openroad -version)

# Runs a stage with its log, run time and peak memory under logs/.
# $(1): stage, $(2): build folder, $(3): command
define run_stage
	@mkdir -p $(2)/logs
	@echo "$(1) in $(2)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(2)/logs/$(1).time $(3) > $(2)/logs/$(1).log 2>&1 \
	  || { tail -40 $(2)/logs/$(1).log; echo "$(1) failed, see $(2)/logs/$(1).log"; exit 1; }
	@cat $(2)/logs/$(1).time
endef

# SLICE
SLICE ?= $(BUILD)/rop_slice
SLICE_RTL ?= rtl/common/rop_pkg.sv \
  $(filter-out rtl/common/rop_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC = constraints/rop_slice_flow.sdc
SLICE_ENV = DESIGN=rop_slice BUILD_DIR=$(SLICE) MACROS=fakeram7_128x64
SLICE_PERIOD = 1000
OPENROAD_COMMON = flow/common/openroad.tcl flow/common/platform.tcl

.PHONY: slice synth-slice eco-slice hold-slice floorplan-slice pdn-slice scan-slice gpl-slice chains-slice place-slice \
  cts-slice grt-slice route-slice final-slice gds-slice sdc-slice ir-slice test-flow-checks

slice: final-slice
synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
pdn-slice: $(SLICE)/3_pdn.odb
scan-slice: $(SLICE)/4_scan.odb
gpl-slice: $(SLICE)/5_1_global_place.odb sdc-slice
chains-slice: $(SLICE)/5_2_scan_chains.odb
place-slice: $(SLICE)/5_place.odb $(SLICE)/reports/place.png
cts-slice: $(SLICE)/6_cts.odb
grt-slice: $(SLICE)/7_1_global_route.odb
route-slice: $(SLICE)/7_route.odb
final-slice: $(SLICE)/8_final.gds $(SLICE)/reports/final.txt $(SLICE)/reports/route.png
gds-slice: $(SLICE)/8_final.gds

# Each stage has a key of its inputs' content, the previous stage's netlist or
# database among them, and reruns only when that changed. A change that leaves
# a stage's output as it was stops there.
$(SLICE)/1_synth.key: FORCE
	@$(STAGE_KEY) $@ $(SLICE_RTL) flow/common/synth.tcl flow/common/platform.tcl \
	  -- "$(SLICE_RTL)" "$(SLICE_ENV) $(SLICE_PERIOD)" "$(YOSYS_VERSION)"
$(SLICE)/1_synth.v: $(SLICE)/1_synth.key
	$(call run_stage,1_synth,$(SLICE),env $(SLICE_ENV) CLOCK_PERIOD=$(SLICE_PERIOD) \
	  RTL_FILES="$(SLICE_RTL)" $(YOSYS) -c flow/common/synth.tcl)

$(SLICE)/2_floorplan.key: $(SLICE)/1_synth.v FORCE
	@$(STAGE_KEY) $@ $< flow/slice/floorplan.tcl $(OPENROAD_COMMON) $(SLICE_SDC) \
	  -- "$(SLICE_ENV)" "$(OPENROAD_VERSION)"
$(SLICE)/2_floorplan.odb: $(SLICE)/2_floorplan.key
	$(call run_stage,2_floorplan,$(SLICE),env $(SLICE_ENV) SDC=$(SLICE_SDC) \
	  $(OPENROAD) flow/slice/floorplan.tcl)

$(SLICE)/3_pdn.key: $(SLICE)/2_floorplan.odb FORCE
	@$(STAGE_KEY) $@ $< flow/slice/pdn.tcl $(OPENROAD_COMMON) -- "$(SLICE_ENV)" "$(OPENROAD_VERSION)"
$(SLICE)/3_pdn.odb: $(SLICE)/3_pdn.key
	$(call run_stage,3_pdn,$(SLICE),env $(SLICE_ENV) $(OPENROAD) flow/slice/pdn.tcl)

$(SLICE)/4_scan.key: $(SLICE)/3_pdn.odb FORCE
	@$(STAGE_KEY) $@ $< flow/slice/scan.tcl $(OPENROAD_COMMON) -- "$(SLICE_ENV)" "$(OPENROAD_VERSION)"
$(SLICE)/4_scan.odb: $(SLICE)/4_scan.key
	$(call run_stage,4_scan,$(SLICE),env $(SLICE_ENV) $(OPENROAD) flow/slice/scan.tcl)

$(SLICE)/5_1_global_place.key: $(SLICE)/4_scan.odb FORCE
	@$(STAGE_KEY) $@ $< flow/slice/global_place.tcl $(OPENROAD_COMMON) $(SLICE_SDC) \
	  -- "$(SLICE_ENV)" "$(OPENROAD_VERSION)"
$(SLICE)/5_1_global_place.odb: $(SLICE)/5_1_global_place.key
	$(call run_stage,5_1_global_place,$(SLICE),env $(SLICE_ENV) SDC=$(SLICE_SDC) \
	  $(OPENROAD) flow/slice/global_place.tcl)

# Chains are stitched in placement order once the flops have their global
# placement, ahead of legalization and repair.
$(SLICE)/5_2_scan_chains.key: $(SLICE)/5_1_global_place.odb FORCE
	@$(STAGE_KEY) $@ $< flow/slice/scan_chains.tcl $(OPENROAD_COMMON) $(SLICE_SDC) \
	  -- "$(SLICE_ENV)" "$(OPENROAD_VERSION)"
$(SLICE)/5_2_scan_chains.odb: $(SLICE)/5_2_scan_chains.key
	$(call run_stage,5_2_scan_chains,$(SLICE),env $(SLICE_ENV) SDC=$(SLICE_SDC) \
	  $(OPENROAD) flow/slice/scan_chains.tcl)

$(SLICE)/5_place.key: $(SLICE)/5_2_scan_chains.odb FORCE
	@$(STAGE_KEY) $@ $< flow/slice/place.tcl flow/common/fanout_tree.tcl $(OPENROAD_COMMON) $(SLICE_SDC) \
	  -- "$(SLICE_ENV)" "$(OPENROAD_VERSION)"
$(SLICE)/5_place.odb: $(SLICE)/5_place.key
	$(call run_stage,5_place,$(SLICE),env $(SLICE_ENV) SDC=$(SLICE_SDC) \
	  $(OPENROAD) flow/slice/place.tcl)

KIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef)

$(SLICE)/reports/place.png: $(SLICE)/5_place.odb flow/common/picture.py
	$(call run_stage,picture,$(SLICE),klayout -zz -r flow/common/picture.py \
	  -rd def_file=$(SLICE)/5_place.def -rd png=$@ -rd lefs="$(KIT_LEFS)")

# CLOCK TREE, ROUTING AND OUTPUTS
$(SLICE)/6_1_cts.key: $(SLICE)/5_place.odb FORCE
	@$(STAGE_KEY) $@ $< flow/slice/cts.tcl $(OPENROAD_COMMON) $(SLICE_SDC) \
	  -- "$(SLICE_ENV)" "$(OPENROAD_VERSION)"
$(SLICE)/6_1_cts.odb: $(SLICE)/6_1_cts.key
	$(call run_stage,6_1_cts,$(SLICE),env $(SLICE_ENV) SDC=$(SLICE_SDC) \
	  $(OPENROAD) flow/slice/cts.tcl)
	@cat $(SLICE)/reports/cts_summary.txt

# Timing repair at SS and FF, with the SDC read again once the tree is built
$(SLICE)/6_cts.key: $(SLICE)/6_1_cts.odb FORCE
	@$(STAGE_KEY) $@ $< flow/slice/cts_repair.tcl $(OPENROAD_COMMON) $(SLICE_SDC) \
	  -- "$(SLICE_ENV)" "$(OPENROAD_VERSION)"
$(SLICE)/6_cts.odb: $(SLICE)/6_cts.key
	$(call run_stage,6_cts,$(SLICE),env $(SLICE_ENV) SDC=$(SLICE_SDC) \
	  $(OPENROAD) flow/slice/cts_repair.tcl)
	@head -20 $(SLICE)/reports/cts_repair_summary.txt; cat $(SLICE)/reports/cts_repair_cells.txt

$(SLICE)/7_1_global_route.key: $(SLICE)/6_cts.odb FORCE
	@$(STAGE_KEY) $@ $< flow/slice/global_route.tcl flow/slice/clock_split.tcl $(OPENROAD_COMMON) $(SLICE_SDC) \
	  -- "$(SLICE_ENV)" "$(OPENROAD_VERSION)"
$(SLICE)/7_1_global_route.odb: $(SLICE)/7_1_global_route.key
	$(call run_stage,7_1_global_route,$(SLICE),env $(SLICE_ENV) SDC=$(SLICE_SDC) \
	  $(OPENROAD) flow/slice/global_route.tcl)
	@head -20 $(SLICE)/reports/global_route_summary.txt; cat $(SLICE)/reports/global_route_cells.txt

$(SLICE)/7_route.key: $(SLICE)/7_1_global_route.odb FORCE
	@$(STAGE_KEY) $@ $< flow/slice/route.tcl $(OPENROAD_COMMON) -- "$(SLICE_ENV)" "$(OPENROAD_VERSION)"
$(SLICE)/7_route.odb: $(SLICE)/7_route.key
	$(call run_stage,7_route,$(SLICE),env $(SLICE_ENV) $(OPENROAD) flow/slice/route.tcl)

# ECO on the routed slice: parasitics extracted in a session of their own, then one round of
# register clock leaf splits, slew, setup and hold repair with only the touched nets routed
# again. The final stage fills the ECO's database.
eco-slice: $(SLICE)/7_2_eco.odb
$(SLICE)/7_route.spef: $(SLICE)/7_route.key $(SLICE)/7_route.odb flow/slice/extract.tcl
	$(call run_stage,7_extract,$(SLICE),env $(SLICE_ENV) $(OPENROAD) flow/slice/extract.tcl)
$(SLICE)/7_2_eco.key: $(SLICE)/7_route.odb $(SLICE)/7_route.spef FORCE
	@$(STAGE_KEY) $@ $< $(SLICE)/7_route.key flow/slice/eco.tcl flow/slice/clock_split.tcl $(SLICE_SDC) $(OPENROAD_COMMON) \
	  -- "$(SLICE_ENV)" "$(OPENROAD_VERSION)"
$(SLICE)/7_2_eco.odb: $(SLICE)/7_2_eco.key
	$(call run_stage,7_2_eco,$(SLICE),env $(SLICE_ENV) SDC=$(SLICE_SDC) $(OPENROAD) flow/slice/eco.tcl)
	@cat $(SLICE)/reports/eco_before.txt $(SLICE)/reports/eco_cells.txt

# Hold on the ECO's own routed wires, extracted in a session of their own: delay cells at the
# endpoints under the margin, and only the touched nets routed again
hold-slice: $(SLICE)/7_3_hold.odb
$(SLICE)/7_2_eco.spef: $(SLICE)/7_2_eco.key $(SLICE)/7_2_eco.odb flow/slice/extract.tcl
	$(call run_stage,7_2_extract,$(SLICE),env $(SLICE_ENV) EXTRACT_STAGE=7_2_eco $(OPENROAD) flow/slice/extract.tcl)
$(SLICE)/7_3_hold.key: $(SLICE)/7_2_eco.odb $(SLICE)/7_2_eco.spef FORCE
	@$(STAGE_KEY) $@ $< $(SLICE)/7_2_eco.key flow/slice/hold.tcl flow/common/eco_route.tcl $(SLICE_SDC) \
	  $(OPENROAD_COMMON) -- "$(SLICE_ENV)" "$(OPENROAD_VERSION)"
$(SLICE)/7_3_hold.odb: $(SLICE)/7_3_hold.key
	$(call run_stage,7_3_hold,$(SLICE),env $(SLICE_ENV) SDC=$(SLICE_SDC) $(OPENROAD) flow/slice/hold.tcl)
	@cat $(SLICE)/reports/hold_before.txt $(SLICE)/reports/hold_cells.txt

# Setup by threshold swap on the hold stage's extracted wires, fill, then the database, DEF,
# netlist and parasitics
$(SLICE)/7_3_hold.spef: $(SLICE)/7_3_hold.key $(SLICE)/7_3_hold.odb flow/slice/extract.tcl
	$(call run_stage,7_3_extract,$(SLICE),env $(SLICE_ENV) EXTRACT_STAGE=7_3_hold $(OPENROAD) flow/slice/extract.tcl)
$(SLICE)/8_final.key: $(SLICE)/7_3_hold.odb $(SLICE)/7_3_hold.spef FORCE
	@$(STAGE_KEY) $@ $< $(SLICE)/7_3_hold.key flow/slice/final.tcl $(SLICE_SDC) $(OPENROAD_COMMON) \
	  -- "$(SLICE_ENV)" "$(OPENROAD_VERSION)"
$(SLICE)/8_final.odb: $(SLICE)/8_final.key
	$(call run_stage,8_final,$(SLICE),env $(SLICE_ENV) SDC=$(SLICE_SDC) $(OPENROAD) flow/slice/final.tcl)
	@head -3 $(SLICE)/reports/vt_after.txt

# The banks have no layout in the kit and stay empty cells.
KIT_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)
$(SLICE)/8_final.gds: $(SLICE)/8_final.odb flow/common/stream.py
	$(call run_stage,8_gds,$(SLICE),klayout -zz -r flow/common/stream.py \
	  -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd def_file=$(SLICE)/8_final.def \
	  -rd lefs="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" -rd empty_allowed=fakeram7_128x64 \
	  -rd design=rop_slice -rd gds_file=$@)

# Timing from the extracted parasitics, one corner a session
$(SLICE)/reports/final_%.txt: $(SLICE)/8_final.odb flow/slice/final_report.tcl
	$(call run_stage,final_$*,$(SLICE),env $(SLICE_ENV) SDC=$(SLICE_SDC) CORNER=$* \
	  $(OPENROAD) flow/slice/final_report.tcl)

$(SLICE)/reports/final.txt: $(addprefix $(SLICE)/reports/final_,SS.txt TT.txt FF.txt)
	@grep -h -A1 "^worst slack\|^tns" $(SLICE)/reports/final_SS.txt $(SLICE)/reports/final_FF.txt \
	  | tee $@
	@cat $(SLICE)/reports/final_*_clock_slew.txt $(SLICE)/reports/final_cells.txt | tee -a $@

$(SLICE)/reports/route.png: $(SLICE)/8_final.odb flow/common/picture.py
	$(call run_stage,route_picture,$(SLICE),klayout -zz -r flow/common/picture.py \
	  -rd def_file=$(SLICE)/8_final.def -rd png=$@ -rd lefs="$(KIT_LEFS)")

# Static drop from the slice's M6 pins, an estimate until the workload's
# activity is read
ir-slice: $(SLICE)/5_place.odb
	$(call run_stage,ir,$(SLICE),env $(SLICE_ENV) SDC=$(SLICE_SDC) $(OPENROAD) flow/slice/ir.tcl)
	@grep -h "Net  \|Worstcase IR drop\|Percentage" $(SLICE)/reports/ir_drop.txt

# The sign-off modes' constraints must read cleanly on the scan netlist, and
# func must leave nothing unconstrained. Shift holds scan_en high, which blinds
# OpenSTA at the clock gates, so there only the reading is checked.
sdc-slice: $(SLICE)/4_scan.odb
	$(call run_stage,sdc_func,$(SLICE),env $(SLICE_ENV) SDC=constraints/rop_slice_func.sdc \
	  DB=$< CHECKS="sdc constrained" $(OPENROAD) flow/slice/check.tcl)
	$(call run_stage,sdc_shift,$(SLICE),env $(SLICE_ENV) SDC=constraints/rop_slice_shift.sdc \
	  DB=$< CHECKS="sdc" $(OPENROAD) flow/slice/check.tcl)

# Each case must make the flow's checks fail with its own message.
test-flow-checks: $(SLICE)/5_1_global_place.odb
	@flow/common/run_cases.sh $(SLICE)

# TOP
include flow/top/top.mk
-include model/model.mk
include scripts/checks.mk
include flow/common/handoff.mk
include scripts/workload.mk
-include tb/bench.mk

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	@THREADS=$(THREADS) scripts/ci.sh

# SIGN-OFF
# Both levels from their sources in dependency order, sign-off at each, and the project's checks
.PHONY: signoff
signoff:
	@THREADS=$(THREADS) BUILD=$(BUILD) scripts/signoff_all.sh
