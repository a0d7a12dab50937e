THREADS ?= 4
TOP ?= $(BUILD)/rop_top
TOP_RTL ?= rtl/common/rop_pkg.sv \
  $(filter-out rtl/common/rop_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv))
TOP_SDC ?= constraints/rop_top_flow.sdc
TOP_MACROS = fakeram7_256x34 fakeram_256x64
TOP_COMMON = flow/top/setup.tcl $(OPENROAD_COMMON)

# The slice as a hardened block: its abstract and timing models, written from the slice's final
# layout into the slice's own folder. The top's flow, flat timing and sign-off all read these.
SLICE_VIEWS ?= $(SLICE)/views
SLICE_VIEW_DB ?= $(SLICE)/8_final.odb
SLICE_VIEW_CLOCK ?= propagated
TOP_VIEWS = $(SLICE_VIEWS)/rop_slice.lef $(addprefix $(SLICE_VIEWS)/rop_slice_,SS.lib TT.lib FF.lib)

TOP_ENV = DESIGN=rop_top BUILD_DIR=$(TOP) MACROS="$(TOP_MACROS)" SLICE_VIEWS=$(SLICE_VIEWS) SDC=$(TOP_SDC)

.PHONY: top synth-top floorplan-top pdn-top scan-top place-top ir-floorplan slice-views \
  test-top-checks cts-top groute-top route-top eco-top trim-top touch-top shift-hold-top final-top gds-top

top: gds-top $(TOP)/reports/final.png ir-floorplan
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
scan-top: $(TOP)/4_scan.odb
place-top: $(TOP)/5_place.odb
ir-floorplan: $(TOP)/reports/ir_floorplan.rpt
cts-top: $(TOP)/6_cts.odb
groute-top: $(TOP)/7_groute.odb
route-top: $(TOP)/8_route.odb
eco-top: $(TOP)/9_eco.odb
trim-top: $(TOP)/9_1_trim.odb
touch-top: $(TOP)/9_2_touch.odb
shift-hold-top: $(TOP)/9_3_shift.odb
final-top: $(TOP)/9_final.odb
gds-top: $(TOP)/9_final.gds
slice-views:
	rm -f $(TOP_VIEWS) $(addprefix $(SLICE_VIEWS)/rop_slice_,SS.insertion TT.insertion FF.insertion)
	$(MAKE) --no-print-directory $(TOP_VIEWS)

# SYNTHESIS
$(TOP)/1_synth.key: FORCE
	@mkdir -p $(TOP)/reports
	@$(STAGE_KEY) $@ $(TOP_RTL) $(SLICE_RTL) flow/top/synth.tcl flow/top/clock_mux_map.v \
	  -- "$(TOP_RTL)" "$(SLICE_RTL)" "$(YOSYS_VERSION)"
$(TOP)/1_synth.v: $(TOP)/1_synth.key
	$(call run_stage,1_synth,$(TOP),env BUILD_DIR=$(TOP) TOP_RTL="$(TOP_RTL)" \
	  SLICE_RTL="$(SLICE_RTL)" $(YOSYS) -c flow/top/synth.tcl)
	@cat $(TOP)/reports/synth_cells.txt

# PHYSICAL STAGES
$(TOP)/2_floorplan.key: $(TOP)/1_synth.v $(TOP_VIEWS) FORCE
	@$(STAGE_KEY) $@ $< $(TOP_VIEWS) flow/top/floorplan.tcl $(TOP_COMMON) -- "$(OPENROAD_VERSION)"
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.key
	$(call run_stage,2_floorplan,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/floorplan.tcl)
	@head -2 $(TOP)/reports/floorplan.rpt

$(TOP)/3_pdn.key: $(TOP)/2_floorplan.odb FORCE
	@$(STAGE_KEY) $@ $< flow/top/pdn.tcl $(TOP_COMMON) -- "$(OPENROAD_VERSION)"
$(TOP)/3_pdn.odb: $(TOP)/3_pdn.key
	$(call run_stage,3_pdn,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/pdn.tcl)

$(TOP)/4_scan.key: $(TOP)/3_pdn.odb FORCE
	@$(STAGE_KEY) $@ $< flow/top/scan.tcl $(TOP_COMMON) -- "$(OPENROAD_VERSION)"
$(TOP)/4_scan.odb: $(TOP)/4_scan.key
	$(call run_stage,4_scan,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/scan.tcl)

$(TOP)/5_1_global_place.key: $(TOP)/4_scan.odb FORCE
	@$(STAGE_KEY) $@ $< flow/top/global_place.tcl $(TOP_COMMON) $(TOP_SDC) constraints/rop_top_func.sdc \
	  -- "$(OPENROAD_VERSION)"
$(TOP)/5_1_global_place.odb: $(TOP)/5_1_global_place.key
	$(call run_stage,5_1_global_place,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/global_place.tcl)

# Scan chains stitched by placement, then repair and legalization
$(TOP)/5_place.key: $(TOP)/5_1_global_place.odb FORCE
	@$(STAGE_KEY) $@ $< flow/top/place.tcl flow/top/stitch.tcl flow/common/fanout_tree.tcl $(TOP_COMMON) $(TOP_SDC) constraints/rop_top_func.sdc \
	  -- "$(OPENROAD_VERSION)"
$(TOP)/5_place.odb: $(TOP)/5_place.key
	$(call run_stage,5_place,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/place.tcl)
	@head -2 $(TOP)/reports/place_timing.rpt

# The tree, with the SRAMs on the register tree, the APB clock mux tapped for shift and the
# slices' clock pins balanced against their insertion delay
TOP_INSERTION = $(addprefix $(SLICE_VIEWS)/rop_slice_,SS.insertion FF.insertion)
$(TOP)/6_1_cts.key: $(TOP)/5_place.odb $(TOP_VIEWS) $(TOP_INSERTION) FORCE
	@$(STAGE_KEY) $@ $< $(TOP_VIEWS) $(TOP_INSERTION) flow/top/cts.tcl flow/top/cts_balance.tcl $(TOP_COMMON) $(TOP_SDC) \
	  constraints/rop_top_func.sdc -- "$(OPENROAD_VERSION)"
$(TOP)/6_1_cts.odb: $(TOP)/6_1_cts.key
	$(call run_stage,6_1_cts,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/cts.tcl)
	@grep "FLW-047" $(TOP)/logs/6_1_cts.log

# Repair at SS and FF with the flow's constraints, then hold repair with the shift mode's
$(TOP)/6_2_cts.key: $(TOP)/6_1_cts.odb FORCE
	@$(STAGE_KEY) $@ $< flow/top/cts_repair.tcl $(TOP_COMMON) $(TOP_SDC) constraints/rop_top_func.sdc \
	  -- "$(OPENROAD_VERSION)"
$(TOP)/6_2_cts.odb: $(TOP)/6_2_cts.key
	$(call run_stage,6_2_cts,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/cts_repair.tcl)
	@head -9 $(TOP)/reports/cts_flow.rpt

$(TOP)/6_cts.key: $(TOP)/6_2_cts.odb FORCE
	@$(STAGE_KEY) $@ $< flow/top/cts_shift.tcl $(TOP_COMMON) constraints/rop_top_shift.sdc \
	  -- "$(OPENROAD_VERSION)"
$(TOP)/6_cts.odb: $(TOP)/6_cts.key
	$(call run_stage,6_cts,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/cts_shift.tcl)
	@head -9 $(TOP)/reports/cts_shift.rpt

$(TOP)/7_groute.key: $(TOP)/6_cts.odb FORCE
	@$(STAGE_KEY) $@ $< flow/top/groute.tcl flow/common/clock_routes.tcl $(TOP_COMMON) $(TOP_SDC) constraints/rop_top_func.sdc \
	  -- "$(OPENROAD_VERSION)"
$(TOP)/7_groute.odb: $(TOP)/7_groute.key
	$(call run_stage,7_groute,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/groute.tcl)
	@head -12 $(TOP)/reports/groute_flow.rpt

$(TOP)/8_route.key: $(TOP)/7_groute.odb FORCE
	@$(STAGE_KEY) $@ $< flow/top/route.tcl $(TOP_COMMON) -- "$(OPENROAD_VERSION)"
$(TOP)/8_route.odb: $(TOP)/8_route.key
	$(call run_stage,8_route,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/route.tcl)
	@echo "route DRC: $$(grep -c 'violation type' $(TOP)/reports/route_drc.rpt || true) markers"

# ECO on the routed top: parasitics extracted in a session of their own, then one round of slew,
# setup and hold repair with only the touched nets routed again. The final stage swaps cells on
# failing setup paths to SLVT of the same outline on the ECO's extracted parasitics, with no wire
# or place changed.
$(TOP)/8_route.spef: $(TOP)/8_route.key $(TOP)/8_route.odb flow/top/extract.tcl
	$(call run_stage,8_extract,$(TOP),env $(TOP_ENV) EXTRACT_STAGE=8_route $(OPENROAD) flow/top/extract.tcl)
$(TOP)/9_eco.key: $(TOP)/8_route.odb $(TOP)/8_route.spef FORCE
	@$(STAGE_KEY) $@ $< $(TOP)/8_route.key flow/top/eco.tcl $(TOP_COMMON) $(TOP_SDC) \
	  constraints/rop_top_func.sdc -- "$(OPENROAD_VERSION)"
$(TOP)/9_eco.odb: $(TOP)/9_eco.key
	$(call run_stage,9_eco,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/eco.tcl)
	@head -9 $(TOP)/reports/eco_before.rpt
$(TOP)/9_eco.spef: $(TOP)/9_eco.odb flow/top/extract.tcl
	$(call run_stage,9_extract,$(TOP),env $(TOP_ENV) EXTRACT_STAGE=9_eco $(OPENROAD) flow/top/extract.tcl)

# Trim ECO on the first ECO's database: the shift hold misses listed in a session of their own at
# SS with the shift constraints, then one round of port-register clock taps, clock slew, delay
# cells for the listed shift misses and the last hold, slew and setup repair, with only the
# touched nets routed again
$(TOP)/9_1_shift.key: $(TOP)/9_eco.odb $(TOP)/9_eco.spef FORCE
	@$(STAGE_KEY) $@ $(TOP)/9_eco.key flow/top/trim_shift.tcl $(TOP_COMMON) constraints/rop_top_shift.sdc \
	  -- "$(OPENROAD_VERSION)"
$(TOP)/reports/trim_shift_hold.txt: $(TOP)/9_1_shift.key
	$(call run_stage,9_1_shift,$(TOP),env $(TOP_ENV) TRIM_FROM=9_eco $(OPENROAD) flow/top/trim_shift.tcl)
$(TOP)/9_1_trim.key: $(TOP)/reports/trim_shift_hold.txt FORCE
	@$(STAGE_KEY) $@ $(TOP)/9_1_shift.key flow/top/trim.tcl flow/common/eco_route.tcl $(TOP_COMMON) $(TOP_SDC) \
	  constraints/rop_top_func.sdc -- "$(OPENROAD_VERSION)"
$(TOP)/9_1_trim.odb: $(TOP)/9_1_trim.key
	$(call run_stage,9_1_trim,$(TOP),env $(TOP_ENV) TRIM_FROM=9_eco $(OPENROAD) flow/top/trim.tcl)
	@grep -h "port registers after the repair" $(TOP)/logs/9_1_trim.log
$(TOP)/9_1_trim.spef: $(TOP)/9_1_trim.odb flow/top/extract.tcl
	$(call run_stage,9_1_extract,$(TOP),env $(TOP_ENV) EXTRACT_STAGE=9_1_trim $(OPENROAD) flow/top/extract.tcl)

# Touch-up ECO on the trim's extracted parasitics: hold, setup by sizing, hold again, with no
# clock edit and only the touched nets routed again
$(TOP)/9_2_touch.key: $(TOP)/9_1_trim.odb $(TOP)/9_1_trim.spef FORCE
	@$(STAGE_KEY) $@ $(TOP)/9_1_trim.key flow/top/touch.tcl flow/common/eco_route.tcl $(TOP_COMMON) $(TOP_SDC) \
	  constraints/rop_top_func.sdc -- "$(OPENROAD_VERSION)"
$(TOP)/9_2_touch.odb: $(TOP)/9_2_touch.key
	$(call run_stage,9_2_touch,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/touch.tcl)
	@head -2 $(TOP)/reports/touch_repaired.rpt
$(TOP)/9_2_touch.spef: $(TOP)/9_2_touch.odb flow/top/extract.tcl
	$(call run_stage,9_2_extract,$(TOP),env $(TOP_ENV) EXTRACT_STAGE=9_2_touch $(OPENROAD) flow/top/extract.tcl)

# Shift hold ECO on the touched-up top: the layout at FF alone with the shift constraints, hold
# repaired with delay cells and only the touched nets routed again
$(TOP)/9_3_shift.key: $(TOP)/9_2_touch.odb $(TOP)/9_2_touch.spef FORCE
	@$(STAGE_KEY) $@ $(TOP)/9_2_touch.key flow/top/shift_hold.tcl flow/common/eco_route.tcl $(TOP_COMMON) \
	  constraints/rop_top_shift.sdc -- "$(OPENROAD_VERSION)"
$(TOP)/9_3_shift.odb: $(TOP)/9_3_shift.key
	$(call run_stage,9_3_shift,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/shift_hold.tcl)
	@grep -h "worst slack" $(TOP)/reports/shift_hold_repaired.rpt
$(TOP)/9_3_shift.spef: $(TOP)/9_3_shift.odb flow/top/extract.tcl
	$(call run_stage,9_3_extract,$(TOP),env $(TOP_ENV) EXTRACT_STAGE=9_3_shift $(OPENROAD) flow/top/extract.tcl)
$(TOP)/9_final.key: $(TOP)/9_3_shift.odb $(TOP)/9_3_shift.spef FORCE
	@$(STAGE_KEY) $@ $(TOP)/9_3_shift.key flow/top/final.tcl $(TOP_COMMON) $(TOP_SDC) \
	  -- "$(OPENROAD_VERSION)"
$(TOP)/9_final.odb: $(TOP)/9_final.key
	$(call run_stage,9_final,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/final.tcl)
	@grep -h "FLW-054[0-3]" $(TOP)/logs/9_final.log

# GDS
# The slices' layout comes from the slice's own flow. No fakeram has a layout in the kit, the
# slices' banks included, so those stay empty cells.
SLICE_GDS ?= $(SLICE)/8_final.gds
TOP_LEFS = $(filter-out %/fakeram7_128x64.lef,$(KIT_LEFS)) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(TOP_MACROS))) \
  $(SLICE_VIEWS)/rop_slice.lef
TOP_GDS_FILES = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds) \
  $(SLICE_GDS)
$(TOP)/9_final.gds: $(TOP)/9_final.odb flow/common/stream.py $(SLICE_GDS)
	$(call run_stage,gds,$(TOP),klayout -zz -r flow/common/stream.py \
	  -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd def_file=$(TOP)/9_final.def \
	  -rd lefs="$(TOP_LEFS)" -rd gds_files="$(TOP_GDS_FILES)" -rd empty_allowed="$(TOP_MACROS) fakeram7_128x64" \
	  -rd design=rop_top -rd gds_file=$@)

$(TOP)/reports/final.png: $(TOP)/9_final.odb flow/common/picture.py
	$(call run_stage,final_picture,$(TOP),klayout -zz -r flow/common/picture.py \
	  -rd def_file=$(TOP)/9_final.def -rd png=$@ -rd lefs="$(TOP_LEFS)")

# The drop is estimated on the grid at floorplan, with the cells spread by a rough placement
$(TOP)/ir_floorplan.key: $(TOP)/3_pdn.odb FORCE
	@$(STAGE_KEY) $@ $< flow/top/ir_power.tcl flow/top/ir.tcl $(TOP_COMMON) $(TOP_SDC) \
	  constraints/rop_top_func.sdc -- "$(OPENROAD_VERSION)"
$(TOP)/reports/ir_floorplan.rpt: $(TOP)/ir_floorplan.key
	$(call run_stage,ir_power,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/ir_power.tcl)
	$(call run_stage,ir_floorplan,$(TOP),env $(TOP_ENV) $(OPENROAD) flow/top/ir.tcl)
	@cat $@

# SLICE VIEWS
# One session a corner, since with several loaded every view gets the slow clock-to-output.
# The slice's database is taken as it stands, never made from here, so the top's targets
# never run the slice's flow; 'make slice-views' writes the views again.
$(SLICE_VIEWS)/rop_slice.lef: $(SLICE_VIEWS)/rop_slice_SS.lib
$(SLICE_VIEWS)/rop_slice_%.insertion: $(SLICE_VIEWS)/rop_slice_%.lib

$(SLICE_VIEWS)/rop_slice_%.lib: $(SLICE_VIEW_DB) flow/top/slice_views.tcl flow/top/slice_views.sdc
	$(call run_stage,views_$*,$(SLICE_VIEWS),env SLICE_DB=$(SLICE_VIEW_DB) SLICE_VIEWS=$(SLICE_VIEWS) \
	  SLICE_CLOCK=$(SLICE_VIEW_CLOCK) CORNER=$* $(OPENROAD) flow/top/slice_views.tcl)

# CHECKS
# Each case must stop its stage with its own message
test-top-checks: $(TOP)/4_scan.odb
	@flow/top/run_cases.sh $(TOP) tests/cases/top_flow/cases.txt $(SLICE_VIEWS)
