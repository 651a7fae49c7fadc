# tsn_bridge: build, test and sign-off

TOP     := tsn_bridge
BUILD   := build
RTL     := $(shell jq -r '.files[]' design.json)
SIGNOFF := signoff
CONFIG  := signoff/$(TOP).toml

# A stage depends on a content stamp of its committed inputs, so it is redone when
# their content changes and not when a checkout renews their dates.
stamp = $(shell python3 scripts/stamp.py $(BUILD)/stamps/$(1).sha256 $(2))

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include tools/tests.mk
include eco/spares.mk

ifndef ECO_NESTED
handoff: spares-handoff
handoff-negative: spares-handoff-negative
endif

.PHONY: all test doc-picture routed-checks cell-breakdown phy-timing-doc bench-signoff early checks check-floorplan check-floorplan-negative \
        netlist-checks netlist-checks-negative signoff signoff-block signoff-layouts clean

all: spares

# what every landing must pass
test: check-tools bench-signoff synth equivalence place equivalence-placed early checks \
  counter-test counter-test-negative unchanged-registers-test unchanged-registers-test-negative \
  memory-pins-test memory-pins-test-negative bench-negative \
  spare-distance spare-distance-negative

bench-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF)

checks: check-floorplan check-floorplan-negative netlist-checks netlist-checks-negative

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings $(LAYOUT_SETTINGS)

NETCHECK := $(BUILD)/netcheck
CHAINS   := $(BUILD)/place/$(TOP).stitched.chains.txt

netlist-checks: $(PLACED_NETLIST)
	SIM="$(SIM)" python3 scripts/scan_shift.py $(PLACED_NETLIST) $(CHAINS) --work $(NETCHECK)/scan_shift
	SIM="$(SIM)" python3 scripts/reset_xcheck.py $(PLACED_NETLIST) --work $(NETCHECK)/reset_xcheck

# Each own check must fail (exit 1, not 2) on its bad input.
netlist-checks-negative: $(PLACED_NETLIST)
	mkdir -p $(NETCHECK)
	sed -f tests/cases/scan_inputs_swapped.sed $(PLACED_NETLIST) > $(NETCHECK)/scan_inputs_swapped.v
	SIM="$(SIM)" python3 scripts/scan_shift.py $(NETCHECK)/scan_inputs_swapped.v $(CHAINS) \
	  --work $(NETCHECK)/scan_shift_bad > $(NETCHECK)/scan_shift_bad.log 2>&1; test $$? -eq 1
	sed -f tests/cases/pslverr_without_reset.sed $(PLACED_NETLIST) > $(NETCHECK)/pslverr_without_reset.v
	SIM="$(SIM)" python3 scripts/reset_xcheck.py $(NETCHECK)/pslverr_without_reset.v \
	  --work $(NETCHECK)/reset_xcheck_bad > $(NETCHECK)/reset_xcheck_bad.log 2>&1; test $$? -eq 1

# Full sign-off: the layout to GDS, the project's own checks on the routed design,
# then every check of the sign-off command.
FINAL_NETLIST := $(BUILD)/route/$(TOP).final.v

$(FINAL_NETLIST): $(FINAL_DEF) $(call stamp,netlist,scripts/write_netlist.tcl)
	DEF=$(abspath $(FINAL_DEF)) NETLIST=$(abspath $@) $(OPENROAD) -no_init -exit scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }

routed-checks: $(FINAL_DEF) $(FINAL_NETLIST) clock-report clock-report-negative
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --settings $(LAYOUT_SETTINGS)
	SIM="$(SIM)" python3 scripts/scan_shift.py $(FINAL_NETLIST) $(CHAINS) --work $(NETCHECK)/scan_shift_routed
	SIM="$(SIM)" python3 scripts/reset_xcheck.py $(FINAL_NETLIST) --work $(NETCHECK)/reset_xcheck_routed

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and --release applies the release bars.
# The block, then the block with its spare cells, one sign-off at a time beside
# the antenna decks.
signoff:
	+$(MAKE) -j2 antenna-decks antenna-decks-negative signoff-layouts

signoff-layouts: signoff-block
	+$(MAKE) signoff-spares

signoff-block: $(FINAL_DEF) $(FINAL_GDS) $(ROUTED_PNG) routed-checks
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS)

# doc/phy_timing.rst from the hand-off run's PHY timing reports, RUN naming that run
phy-timing-doc: $(HANDOFF_DIR)/tsn_bridge.phy_timing.slow.rpt $(HANDOFF_DIR)/tsn_bridge.phy_timing.fast.rpt
	test -n "$(RUN)" || { echo "RUN must name the run that made the reports"; exit 1; }
	python3 scripts/phy_timing_doc.py --run "$(RUN)" --reports $(HANDOFF_DIR) --output doc/phy_timing.rst

# cells of each layout stage by kind, and registers by unit
STAGE_DEFS := floorplan=$(BUILD)/floorplan/$(TOP).floorplan.def global=$(BUILD)/place/$(TOP).global.def \
  stitched=$(BUILD)/place/$(TOP).stitched.def repaired=$(BUILD)/place/$(TOP).repaired.def \
  placed=$(BUILD)/place/$(TOP).placed.def clocked=$(BUILD)/cts/$(TOP).clocked.def \
  cts=$(BUILD)/cts/$(TOP).cts.def grouted=$(BUILD)/route/$(TOP).grouted.def final=$(FINAL_DEF)
CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(shell jq -r '.macros[]' design.json),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

cell-breakdown: $(FINAL_DEF)
	python3 scripts/cell_breakdown.py --synth $(SYNTH_NETLIST) --lef $(CELL_LEFS) \
	  --shift-hold $(BUILD)/cts/$(TOP).cts.shift_hold.txt $(STAGE_DEFS)
	python3 scripts/unit_area.py $(SYNTH_NETLIST) --lef $(CELL_LEFS)

clean:
	rm -rf $(BUILD)/*

# the README's picture, from the routed design's picture
doc-picture: $(ROUTED_PNG)
	convert $(ROUTED_PNG) -resize 800x -colors 32 -strip doc/tsn_bridge_routed.png
