# Layout stages, from the synthesized netlist to the placed design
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

.PHONY: floorplan pdn global_place place check-floorplan-negative

floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
global_place: $(GLOBAL_DB)
place: $(PLACED_DB) $(PLACED_PNG)

$(FLOORPLAN_DB): flow/floorplan.tcl $(LAYOUT_SETTINGS) $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	@test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(PNR) $(PNR_FLAGS) -exit -log $(@D)/floorplan.log flow/floorplan.tcl

# Flops become scan flops before the grid is built, since the swap fails after it
$(SCAN_DB): flow/scan.tcl $(LAYOUT_SETTINGS) $(FLOORPLAN_DB)
	$(LAYOUT_ENV) SCAN_STEP=replace $(PNR) $(PNR_FLAGS) -exit -log $(@D)/scan.log flow/scan.tcl

$(PDN_DB): flow/pdn.tcl $(LAYOUT_SETTINGS) $(SCAN_DB)
	$(LAYOUT_ENV) $(PNR) $(PNR_FLAGS) -exit -log $(@D)/pdn.log flow/pdn.tcl

$(GLOBAL_DB): flow/place.tcl $(LAYOUT_SETTINGS) $(PDN_DB)
	mkdir -p $(@D)
	$(LAYOUT_ENV) PLACE_STEP=global $(PNR) $(PNR_FLAGS) -exit -log $(@D)/global.log flow/place.tcl

$(STITCHED_DB): flow/scan.tcl $(LAYOUT_SETTINGS) $(GLOBAL_DB)
	$(LAYOUT_ENV) SCAN_STEP=stitch $(PNR) $(PNR_FLAGS) -exit -log $(@D)/stitch.log flow/scan.tcl

$(PLACED_DB): flow/place.tcl $(LAYOUT_SETTINGS) $(STITCHED_DB)
	$(LAYOUT_ENV) PLACE_STEP=detail $(PNR) $(PNR_FLAGS) -exit -log $(@D)/detail.log flow/place.tcl

$(PLACED_DEF): $(PLACED_DB)

$(PLACED_PNG): flow/place.tcl $(PLACED_DEF)
	$(LAYOUT_ENV) PLACE_STEP=picture QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -log $(@D)/picture.log flow/place.tcl

# The check must fail on a placed design with one pin on the wrong edge
check-floorplan-negative: $(PLACED_DEF)
	sed -f tests/cases/pin_on_wrong_side.sed $(PLACED_DEF) > build/place/pin_on_wrong_side.def
	! python3 scripts/check_floorplan.py --def build/place/pin_on_wrong_side.def --settings $(LAYOUT_SETTINGS)
