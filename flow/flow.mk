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

.PHONY: floorplan pdn global_place place cts global_route route gds check-floorplan-negative clock-report clock-report-negative \
        enable-paths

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

# Worst setup paths into the clock gates' enables at the slow corner, without OCV
ENABLE_REPORT := build/route/tsn_bridge.enable_paths.rpt

enable-paths: $(ENABLE_REPORT)

$(ENABLE_REPORT): $(FINAL_DEF) build/handoff/tsn_bridge.slow.spef scripts/enable_paths.tcl
	DB=$(abspath build/route/tsn_bridge.final.odb) SPEF=$(abspath build/handoff/tsn_bridge.slow.spef) \
	  SDC=$(abspath $(LAYOUT_SDC)) $(PNR) $(PNR_FLAGS) -exit scripts/enable_paths.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep -v '^\[' $@.log > $@
	sed -n '/^Clock gates/,/^Startpoint/p' $@

# Hand-off views of the routed block. Each corner's timing model and PHY view is
# written in a session of its own, since a session with several corners loaded
# gives the fast view the slow corner's clock-to-output.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
CHECK_CORNERS := slow fast
HANDOFF_STAMP := $(call stamp,handoff,flow/handoff.tcl $(LAYOUT_SETTINGS))
HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))
HANDOFF_OPENROAD = $(OPENROAD) -no_init -threads 4 -exit
STA ?= sta
MODEL_SDC := $(HANDOFF_WORK)/tsn_bridge.func.model.sdc
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/tsn_bridge.$(mode).sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/tsn_bridge.,gds lef v pg.v func.sdc shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(corner).lib $(corner).spef) phy_timing.slow.rpt phy_timing.fast.rpt)
READBACKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CHECK_CORNERS),$(HANDOFF_WORK)/tsn_bridge.readback.$(mode).$(corner)))
MODEL_REPORT := $(HANDOFF_DIR)/tsn_bridge.model_check.rpt
UNLOADED_CHECK := $(HANDOFF_WORK)/tsn_bridge.unloaded

.PHONY: handoff check-lef handoff-negative
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CHECK_CORNERS),$(HANDOFF_WORK)/tsn_bridge.$(mode).$(corner).references))

handoff: $(HANDOFF_VIEWS) $(READBACKS) $(MODEL_REPORT) $(UNLOADED_CHECK) check-lef
	ls -l $(HANDOFF_VIEWS) $(MODEL_REPORT)
	cat $(READBACKS) $(UNLOADED_CHECK)

$(HANDOFF_DIR)/tsn_bridge.gds: $(FINAL_GDS)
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

# Reference pins of the port budgets, found on the routed block one corner a
# session. The fast corner also places the slow corner's pins.
$(HANDOFF_WORK)/tsn_bridge.%.slow.references: constraints/tsn_bridge.%.sdc $(HANDOFF_DIR)/tsn_bridge.slow.spef $(HANDOFF_STAMP)
	$(HANDOFF_ENV) HANDOFF_STEP=reference MODE=$* CORNER=slow $(HANDOFF_OPENROAD) flow/handoff.tcl \
	  > $(HANDOFF_WORK)/reference.$*.slow.log 2>&1 || { tail -20 $(HANDOFF_WORK)/reference.$*.slow.log; exit 1; }
	grep -h "corner:" $(HANDOFF_WORK)/reference.$*.slow.log

$(HANDOFF_WORK)/tsn_bridge.%.fast.references: constraints/tsn_bridge.%.sdc $(HANDOFF_DIR)/tsn_bridge.fast.spef \
    $(HANDOFF_WORK)/tsn_bridge.%.slow.references $(HANDOFF_STAMP)
	$(HANDOFF_ENV) HANDOFF_STEP=reference MODE=$* CORNER=fast $(HANDOFF_OPENROAD) flow/handoff.tcl \
	  > $(HANDOFF_WORK)/reference.$*.fast.log 2>&1 || { tail -20 $(HANDOFF_WORK)/reference.$*.fast.log; exit 1; }
	grep -h "corner:\|nearest" $(HANDOFF_WORK)/reference.$*.fast.log

# The hand-off SDC names those pins, so the chip reads it without the sign-off installation
$(HANDOFF_DIR)/tsn_bridge.%.sdc: constraints/tsn_bridge.%.sdc $(HANDOFF_WORK)/tsn_bridge.%.slow.references \
    $(HANDOFF_WORK)/tsn_bridge.%.fast.references
	$(HANDOFF_ENV) HANDOFF_STEP=sdc MODE=$* $(OPENROAD) -no_init -exit flow/handoff.tcl \
	  > $(HANDOFF_WORK)/sdc.$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/sdc.$*.log; exit 1; }
	grep -n "reference_pin" $@

# Each hand-off SDC read back on the hand-off netlist and parasitics alone, one
# mode and corner a session. The functional mode also gives the flat interface
# figures that the models are held to.
$(HANDOFF_WORK)/tsn_bridge.readback.%: $(HANDOFF_SDCS) $(HANDOFF_DIR)/tsn_bridge.v \
    $(foreach corner,$(CHECK_CORNERS),$(HANDOFF_DIR)/tsn_bridge.$(corner).spef) $(HANDOFF_STAMP)
	$(HANDOFF_ENV) HANDOFF_STEP=readback MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) \
	  $(STA) -no_init -no_splash -exit flow/handoff.tcl > $(HANDOFF_WORK)/readback.$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/readback.$*.log; exit 1; }

# Each timing model as the chip reads it, under a wrapper with the chip-side view
# of the interfaces
$(HANDOFF_WORK)/tsn_bridge.model_check.%: $(HANDOFF_WORK)/tsn_bridge.readback.func.% $(HANDOFF_DIR)/tsn_bridge.%.lib \
    $(HANDOFF_DIR)/tsn_bridge.lef $(HANDOFF_STAMP)
	$(HANDOFF_ENV) HANDOFF_STEP=model_check CORNER=$* $(HANDOFF_OPENROAD) flow/handoff.tcl \
	  > $(HANDOFF_WORK)/model_check.$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_check.$*.log; exit 1; }

# A failed report is kept aside, so that the next run makes it again
$(MODEL_REPORT): $(foreach corner,$(CHECK_CORNERS),$(HANDOFF_WORK)/tsn_bridge.model_check.$(corner))
	$(HANDOFF_ENV) HANDOFF_STEP=model_report $(OPENROAD) -no_init -exit flow/handoff.tcl \
	  > $(HANDOFF_WORK)/model_report.log 2>&1 \
	  || { sed -n '/^Interface/,$$p' $@; mv $@ $(HANDOFF_WORK)/tsn_bridge.model_check.failed.rpt; exit 1; }
	sed -n '/^Interface/,/^$$/p' $@

# No cell of the hand-off netlist may drive nothing
$(UNLOADED_CHECK): $(HANDOFF_DIR)/tsn_bridge.v $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_STEP=unloaded $(STA) -no_init -no_splash -exit flow/handoff.tcl \
	  > $(HANDOFF_WORK)/unloaded.log 2>&1 || { tail -5 $(HANDOFF_WORK)/unloaded.log; exit 1; }

# The outline and pins stay as released, since the chip floorplans with them
check-lef: $(HANDOFF_DIR)/tsn_bridge.lef $(FINAL_DEF)
	python3 scripts/check_lef.py --lef $(HANDOFF_DIR)/tsn_bridge.lef --def $(FINAL_DEF) --settings $(LAYOUT_SETTINGS)
	python3 scripts/compare_pins.py --reference flow/released_pins.txt --lef $(HANDOFF_DIR)/tsn_bridge.lef

# Each hand-off check must fail (exit 1) on its bad input
HANDOFF_BAD := $(HANDOFF_DIR)/negative

handoff-negative: $(HANDOFF_VIEWS) $(READBACKS) $(MODEL_REPORT)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/work
	sed -f tests/cases/lef_pin_on_wrong_edge.sed $(HANDOFF_DIR)/tsn_bridge.lef > $(HANDOFF_BAD)/pin_on_wrong_edge.lef
	python3 scripts/check_lef.py --lef $(HANDOFF_BAD)/pin_on_wrong_edge.lef --def $(FINAL_DEF) --settings $(LAYOUT_SETTINGS) \
	  > $(HANDOFF_BAD)/pin_on_wrong_edge.log 2>&1; test $$? -eq 1 && grep "FAIL pin edges" $(HANDOFF_BAD)/pin_on_wrong_edge.log
	sed -f tests/cases/lef_pin_moved.sed $(HANDOFF_DIR)/tsn_bridge.lef > $(HANDOFF_BAD)/pin_moved.lef
	python3 scripts/compare_pins.py --reference flow/released_pins.txt --lef $(HANDOFF_BAD)/pin_moved.lef \
	  > $(HANDOFF_BAD)/pin_moved.log 2>&1; test $$? -eq 1 && grep "FAIL pin rx_data_a\[3\]" $(HANDOFF_BAD)/pin_moved.log
	sed -f tests/cases/lef_supply_on_metal5.sed $(HANDOFF_DIR)/tsn_bridge.lef > $(HANDOFF_BAD)/supply_on_metal5.lef
	python3 scripts/check_lef.py --lef $(HANDOFF_BAD)/supply_on_metal5.lef --def $(FINAL_DEF) --settings $(LAYOUT_SETTINGS) \
	  > $(HANDOFF_BAD)/supply_on_metal5.log 2>&1; test $$? -eq 1 && grep "FAIL supply pins" $(HANDOFF_BAD)/supply_on_metal5.log
	cp $(HANDOFF_WORK)/tsn_bridge.func.slow.references $(HANDOFF_BAD)/work/
	sed -f tests/cases/reference_pin_off_mean.sed $(HANDOFF_WORK)/tsn_bridge.func.fast.references \
	  > $(HANDOFF_BAD)/work/tsn_bridge.func.fast.references
	$(HANDOFF_ENV) HANDOFF_DIR=$(abspath $(HANDOFF_BAD)) HANDOFF_STEP=sdc MODE=func $(OPENROAD) -no_init -exit flow/handoff.tcl \
	  > $(HANDOFF_BAD)/reference_pin_off_mean.log 2>&1; test $$? -eq 1 && grep "FLW-0085" $(HANDOFF_BAD)/reference_pin_off_mean.log
	sed -f tests/cases/sdc_port_matches_nothing.sed $(HANDOFF_DIR)/tsn_bridge.func.sdc > $(HANDOFF_BAD)/tsn_bridge.func.sdc
	$(HANDOFF_ENV) HANDOFF_SDC=$(abspath $(HANDOFF_BAD))/tsn_bridge.func.sdc HANDOFF_STEP=readback MODE=func CORNER=slow \
	  $(STA) -no_init -no_splash -exit flow/handoff.tcl > $(HANDOFF_BAD)/sdc_port_matches_nothing.log 2>&1; \
	  test $$? -eq 1 && grep "^FAIL.*not found" $(HANDOFF_BAD)/sdc_port_matches_nothing.log
	sed -f tests/cases/model_without_rx_dv_a_arcs.sed $(HANDOFF_DIR)/tsn_bridge.slow.lib > $(HANDOFF_BAD)/tsn_bridge.slow.lib
	$(HANDOFF_ENV) MODEL_LIB=$(abspath $(HANDOFF_BAD))/tsn_bridge.slow.lib HANDOFF_STEP=model_check CORNER=slow \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_BAD)/model_without_rx_dv_a_arcs.log 2>&1; \
	  test $$? -eq 1 && grep "^FAIL.*no setup arc" $(HANDOFF_BAD)/model_without_rx_dv_a_arcs.log
	cp $(HANDOFF_WORK)/tsn_bridge.model_check.fast $(HANDOFF_BAD)/work/
	sed -f tests/cases/model_slack_over_flat.sed $(HANDOFF_WORK)/tsn_bridge.model_check.slow \
	  > $(HANDOFF_BAD)/work/tsn_bridge.model_check.slow
	$(HANDOFF_ENV) HANDOFF_DIR=$(abspath $(HANDOFF_BAD)) HANDOFF_STEP=model_report $(OPENROAD) -no_init -exit flow/handoff.tcl \
	  > $(HANDOFF_BAD)/model_slack_over_flat.log 2>&1; test $$? -eq 1 && grep -A3 "^Failed" $(HANDOFF_BAD)/model_slack_over_flat.log
	sed -f tests/cases/netlist_inverter_drives_nothing.sed $(HANDOFF_DIR)/tsn_bridge.v > $(HANDOFF_BAD)/tsn_bridge.v
	$(HANDOFF_ENV) HANDOFF_NETLIST=$(abspath $(HANDOFF_BAD))/tsn_bridge.v HANDOFF_STEP=unloaded \
	  $(STA) -no_init -no_splash -exit flow/handoff.tcl > $(HANDOFF_BAD)/inverter_drives_nothing.log 2>&1; \
	  test $$? -eq 1 && grep "^FAIL.*drive nothing" $(HANDOFF_BAD)/inverter_drives_nothing.log
