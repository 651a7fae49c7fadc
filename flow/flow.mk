# Layout stages, from the synthesized netlist to the routed design
# PNR, PNR_FLAGS and OPENROAD come from the tool include.

LAYOUT_NETLIST ?= build/synth/tsn_bridge.synth.v
LAYOUT_SDC ?= constraints/tsn_bridge.func.sdc
LAYOUT_SETTINGS := flow/settings.tcl
LAYOUT_ENV = BUILD_DIR=$(abspath build) NETLIST=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC))

FLOORPLAN_DB := build/floorplan/tsn_bridge.floorplan.odb
SCAN_DB := build/floorplan/tsn_bridge.scan.odb
PDN_DB := build/floorplan/tsn_bridge.pdn.odb
GLOBAL_DB := build/place/tsn_bridge.global.odb
STITCHED_DB := build/place/tsn_bridge.stitched.odb
PLACED_DB := build/place/tsn_bridge.placed.odb
PLACED_DEF := build/place/tsn_bridge.placed.def
PLACED_PNG := build/place/tsn_bridge.placed.png
CLOCKED_DB := build/cts/tsn_bridge.clocked.odb
CTS_DB := build/cts/tsn_bridge.cts.odb
GROUTED_DB := build/route/tsn_bridge.grouted.odb
ROUTED_DB := build/route/tsn_bridge.routed.odb
FINAL_DEF := build/route/tsn_bridge.final.def
FINAL_GDS := build/route/tsn_bridge.gds
ROUTED_PNG := build/route/tsn_bridge.routed.png
KLAYOUT_TECH := build/route/tsn_bridge.lyt
SRAM_KIT_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach macro,$(shell jq -r '.macros[]' design.json),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

.PHONY: floorplan pdn global_place place cts global_route route gds check-floorplan-negative clock-report clock-report-negative

floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
global_place: $(GLOBAL_DB)
place: $(PLACED_DB) $(PLACED_PNG)
cts: $(CTS_DB)
global_route: $(GROUTED_DB)
route: $(FINAL_DEF) $(FINAL_GDS) $(ROUTED_PNG)
gds: $(FINAL_GDS)

$(FLOORPLAN_DB): $(call stamp,floorplan,flow/floorplan.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC)) $(LAYOUT_NETLIST)
	@test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(PNR) $(PNR_FLAGS) -exit -log $(@D)/floorplan.log flow/floorplan.tcl

# Flops become scan flops before the grid is built, since the swap fails after it
$(SCAN_DB): $(call stamp,scan,flow/scan.tcl $(LAYOUT_SETTINGS)) $(FLOORPLAN_DB)
	$(LAYOUT_ENV) SCAN_STEP=replace $(PNR) $(PNR_FLAGS) -exit -log $(@D)/scan.log flow/scan.tcl

$(PDN_DB): $(call stamp,pdn,flow/pdn.tcl $(LAYOUT_SETTINGS)) $(SCAN_DB)
	$(LAYOUT_ENV) $(PNR) $(PNR_FLAGS) -exit -log $(@D)/pdn.log flow/pdn.tcl

$(GLOBAL_DB): $(call stamp,place,flow/place.tcl $(LAYOUT_SETTINGS)) $(PDN_DB)
	mkdir -p $(@D)
	$(LAYOUT_ENV) PLACE_STEP=global $(PNR) $(PNR_FLAGS) -exit -log $(@D)/global.log flow/place.tcl

$(STITCHED_DB): $(call stamp,scan,flow/scan.tcl $(LAYOUT_SETTINGS)) $(GLOBAL_DB)
	$(LAYOUT_ENV) SCAN_STEP=stitch $(PNR) $(PNR_FLAGS) -exit -log $(@D)/stitch.log flow/scan.tcl

$(PLACED_DB): $(call stamp,place,flow/place.tcl $(LAYOUT_SETTINGS)) $(STITCHED_DB)
	$(LAYOUT_ENV) PLACE_STEP=detail $(PNR) $(PNR_FLAGS) -exit -log $(@D)/detail.log flow/place.tcl

$(PLACED_DEF): $(PLACED_DB)

$(PLACED_PNG): $(call stamp,place,flow/place.tcl $(LAYOUT_SETTINGS)) $(PLACED_DEF)
	$(LAYOUT_ENV) PLACE_STEP=picture QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -log $(@D)/picture.log flow/place.tcl

# The check must fail on a placed design with one pin on the wrong edge
check-floorplan-negative: $(PLACED_DEF)
	sed -f tests/cases/pin_on_wrong_side.sed $(PLACED_DEF) > build/place/pin_on_wrong_side.def
	python3 scripts/check_floorplan.py --def build/place/pin_on_wrong_side.def --settings $(LAYOUT_SETTINGS) \
	  > build/place/pin_on_wrong_side.log 2>&1; test $$? -eq 1 && grep "FAIL pin sides" build/place/pin_on_wrong_side.log

# Clock trees, then timing repair against them
$(CLOCKED_DB): $(call stamp,cts,flow/cts.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC)) $(PLACED_DB)
	mkdir -p $(@D)
	$(LAYOUT_ENV) CTS_STEP=tree $(PNR) $(PNR_FLAGS) -exit -log $(@D)/tree.log flow/cts.tcl

$(CTS_DB): $(call stamp,cts,flow/cts.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC)) $(CLOCKED_DB)
	$(LAYOUT_ENV) CTS_STEP=repair $(PNR) $(PNR_FLAGS) -exit -log $(@D)/repair.log flow/cts.tcl

# Global route stops on overflow; the detailed route starts only from a clean one.
$(GROUTED_DB): $(call stamp,route,flow/route.tcl $(LAYOUT_SETTINGS)) $(CTS_DB)
	mkdir -p $(@D)
	$(LAYOUT_ENV) ROUTE_STEP=global $(PNR) $(PNR_FLAGS) -exit -log $(@D)/global_route.log flow/route.tcl

$(ROUTED_DB): $(call stamp,route,flow/route.tcl $(LAYOUT_SETTINGS)) $(GROUTED_DB)
	$(LAYOUT_ENV) ROUTE_STEP=detail $(PNR) $(PNR_FLAGS) -exit -log $(@D)/detail_route.log flow/route.tcl

$(FINAL_DEF): $(call stamp,route,flow/route.tcl $(LAYOUT_SETTINGS)) $(ROUTED_DB)
	$(LAYOUT_ENV) ROUTE_STEP=finish $(PNR) $(PNR_FLAGS) -exit -log $(@D)/finish.log flow/route.tcl

$(ROUTED_PNG): $(call stamp,route,flow/route.tcl $(LAYOUT_SETTINGS)) $(FINAL_DEF)
	$(LAYOUT_ENV) ROUTE_STEP=picture QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -log $(@D)/picture.log flow/route.tcl

# The layer file finds its LEFs from the DEF's folder, so it is made there. The SRAMs'
# LEFs name bit-cell kit cells that have no layout of their own, and the merge may leave
# exactly those empty.
$(KLAYOUT_TECH): $(FINAL_DEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --output $@ \
	  --lef-files $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(shell jq -r '.macros[]' design.json),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	  --reference-dir $(abspath $(@D))

$(FINAL_GDS): $(FINAL_DEF) $(KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='$(SRAM_KIT_CELLS)' klayout -zz -rd design_name=tsn_bridge -rd in_def=$(abspath $(FINAL_DEF)) \
	  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file="" \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(KLAYOUT_TECH)) \
	  -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# Clock limits on the routed design with the hand-off parasitics of each corner,
# and once with a limit no tree can meet
CORNER_SPEFS := build/handoff/tsn_bridge.slow.spef build/handoff/tsn_bridge.fast.spef

clock-report: $(FINAL_DEF) $(CORNER_SPEFS)
	python3 scripts/clock_report.py --def $(FINAL_DEF) --spef-dir build/handoff

clock-report-negative: $(FINAL_DEF) $(CORNER_SPEFS)
	python3 scripts/clock_report.py --def $(FINAL_DEF) --spef-dir build/handoff --corners slow --core-skew 0.01 \
	  > build/route/clock_report_negative.log 2>&1; test $$? -eq 1 && grep -i "skew" build/route/clock_report_negative.log

# Hand-off views of the routed block. Each corner's timing model and PHY view is
# written in a session of its own, since a session with several corners loaded
# gives the fast view the slow corner's clock-to-output.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_STAMP := $(call stamp,handoff,flow/handoff.tcl $(LAYOUT_SETTINGS))
HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))
MODEL_SDC := $(HANDOFF_WORK)/tsn_bridge.func.model.sdc
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/tsn_bridge.,gds lef v pg.v func.sdc shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(corner).lib $(corner).spef) phy_timing.slow.rpt phy_timing.fast.rpt)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/tsn_bridge.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tsn_bridge.%.sdc: constraints/tsn_bridge.%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tsn_bridge.lef: $(HANDOFF_STAMP) $(FINAL_DEF)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_STEP=abstract $(PNR) $(PNR_FLAGS) -exit -log $(HANDOFF_WORK)/abstract.log flow/handoff.tcl

$(HANDOFF_DIR)/tsn_bridge.v $(HANDOFF_DIR)/tsn_bridge.pg.v: $(HANDOFF_DIR)/tsn_bridge.lef

$(HANDOFF_DIR)/tsn_bridge.typ.spef: $(HANDOFF_STAMP) $(FINAL_DEF)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_STEP=extract $(PNR) $(PNR_FLAGS) -exit -log $(HANDOFF_WORK)/extract.log flow/handoff.tcl

$(HANDOFF_DIR)/tsn_bridge.slow.spef $(HANDOFF_DIR)/tsn_bridge.fast.spef: $(HANDOFF_DIR)/tsn_bridge.typ.spef

# The models leave out the inputs' driving cell, which would count into every
# arc, the clock port's too, and reach the chip on top of its own drivers.
$(MODEL_SDC): $(LAYOUT_SDC)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -n "set_driving_cell" $@

$(HANDOFF_DIR)/tsn_bridge.%.lib: $(HANDOFF_DIR)/tsn_bridge.%.spef $(MODEL_SDC) $(HANDOFF_STAMP)
	$(HANDOFF_ENV) HANDOFF_STEP=model CORNER=$* MODEL_SDC=$(abspath $(MODEL_SDC)) \
	  $(PNR) $(PNR_FLAGS) -exit -log $(HANDOFF_WORK)/model.$*.log flow/handoff.tcl

$(HANDOFF_DIR)/tsn_bridge.phy_timing.%.rpt: $(HANDOFF_DIR)/tsn_bridge.%.spef $(LAYOUT_SDC) $(HANDOFF_STAMP)
	$(HANDOFF_ENV) HANDOFF_STEP=phy CORNER=$* $(PNR) $(PNR_FLAGS) -exit -log $(HANDOFF_WORK)/phy_timing.$*.log flow/handoff.tcl
	sed -n '1,/^Path reports/p' $@
