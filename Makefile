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
include eco/eco.mk
include tools/eco.mk
include tools/compare.mk
include tools/eco_tests.mk
include tools/unchanged_tests.mk
include eco/spares.mk

ifndef ECO_NESTED
handoff: spares-handoff
handoff-negative: spares-handoff-negative
endif

.PHONY: all test doc-picture routed-checks cell-breakdown phy-timing-doc bench-signoff early checks check-floorplan check-floorplan-negative \
        netlist-checks netlist-checks-negative signoff clean eco-bench-signoff

all: spares

# what every landing must pass
test: check-tools bench-signoff synth equivalence place equivalence-placed early checks \
  eco-bench-signoff eco-counter-test eco-counter-test-negative eco-synth eco-equivalence \
  spares-bench-signoff spare-distance spare-distance-negative unchanged-registers-test unchanged-registers-test-negative

bench-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# the patched testbench on the patched RTL of release 1.2
eco-bench-signoff: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench

# release 1.3 keeps release 1.2's RTL and bench
spares-bench-signoff: $(ECO_DESIGN)
	$(SIGNOFF) run $(SPARES_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/spares_bench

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
# Release 1.3 alone, once the layouts of releases 1.1 and 1.2 that it stands on
# are the released ones; signoff-all signs off all three.
signoff: released-defs
	+$(MAKE) -j2 antenna-decks antenna-decks-negative signoff-spares

signoff-frozen: $(FINAL_DEF) $(FINAL_GDS) $(ROUTED_PNG) routed-checks
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS)

signoff-eco: eco eco-timing eco-checks eco-synth compare
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS)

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
