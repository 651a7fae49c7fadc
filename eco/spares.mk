# Spare-cell clusters on the routed block, their hand-off views and checks

SPARES_CONFIG := signoff/$(TOP)_spares.toml
SPARES_SITES  := eco/spare_sites.tsv
REGISTER_PLACES := eco/register_places.tsv
STDCELL_LEF   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: spare-distance spare-distance-negative spare-plan

# The plan's sites against the routed block's registers, in CI; the final DEF in
# spares-checks
spare-distance:
	python3 scripts/spare_distance.py --sites $(SPARES_SITES) --registers $(REGISTER_PLACES)

spare-distance-negative:
	grep -v "spare_c62_" $(SPARES_SITES) > $(BUILD)/spare_sites.without_c62.tsv
	python3 scripts/spare_distance.py --sites $(BUILD)/spare_sites.without_c62.tsv --registers $(REGISTER_PLACES) \
	  > $(BUILD)/spare_distance_bad.log 2>&1; test $$? -eq 1 && grep "^FAIL" $(BUILD)/spare_distance_bad.log

ifndef ECO_NESTED
SPARES_DIR     := $(BUILD)/spares
SPARES_STAMP    = $(call stamp,spares,eco/spares.tcl $(SPARES_SITES) $(LAYOUT_SETTINGS) $(LAYOUT_SDC))
SPARES_PLAN    := $(SPARES_DIR)/plan
SPARES_EDITED  := $(SPARES_DIR)/$(TOP).edited.odb
SPARES_ROUTED  := $(SPARES_DIR)/$(TOP).routed.odb
SPARES_DB      := $(SPARES_DIR)/$(TOP).spares.odb
SPARES_DEF     := $(SPARES_DIR)/$(TOP).spares.def
SPARES_NETLIST := $(SPARES_DIR)/$(TOP).spares.v
SPARES_GDS     := $(SPARES_DIR)/$(TOP).spares.gds
SPARES_LYT     := $(SPARES_DIR)/$(TOP).lyt
SPARES_PNG     := $(SPARES_DIR)/$(TOP).spares.png
SPARES_SHIFT   := $(SPARES_DIR)/$(TOP).spares.shift.rpt

.PHONY: spares spares-timing spares-checks spares-checks-negative

spares: $(SPARES_DEF) $(SPARES_GDS) $(SPARES_NETLIST)

# The committed plan must be the one that the routed block gives, since the
# sites are free only in that layout. After a new layout, make spare-plan
# copies the new plan into eco/ for its commit.
$(SPARES_PLAN)/spare_sites.tsv $(SPARES_PLAN)/register_places.tsv &: $(FINAL_DEF) scripts/spare_plan.py
	mkdir -p $(SPARES_PLAN)
	python3 scripts/spare_plan.py --def $(FINAL_DEF) --lef $(STDCELL_LEF) \
	  --output $(SPARES_PLAN)/spare_sites.tsv --registers $(SPARES_PLAN)/register_places.tsv

$(SPARES_PLAN)/checked: $(SPARES_PLAN)/spare_sites.tsv $(SPARES_PLAN)/register_places.tsv $(SPARES_SITES) $(REGISTER_PLACES)
	cmp $(SPARES_PLAN)/spare_sites.tsv $(SPARES_SITES) && cmp $(SPARES_PLAN)/register_places.tsv $(REGISTER_PLACES) \
	  || { echo "FAIL: $(SPARES_SITES) is not the plan of this layout (make spare-plan)"; exit 1; }
	touch $@

spare-plan: $(SPARES_PLAN)/spare_sites.tsv $(SPARES_PLAN)/register_places.tsv
	cp $(SPARES_PLAN)/spare_sites.tsv $(SPARES_SITES)
	cp $(SPARES_PLAN)/register_places.tsv $(REGISTER_PLACES)

$(SPARES_EDITED): $(SPARES_STAMP) $(FINAL_DEF) $(SPARES_PLAN)/checked
	mkdir -p $(@D)
	$(LAYOUT_ENV) SPARES_STEP=edit $(PNR) $(PNR_FLAGS) -exit -log $(@D)/edit.log eco/spares.tcl
	grep "^SPARES:" $(@D)/edit.log

$(SPARES_ROUTED): $(SPARES_STAMP) $(SPARES_EDITED)
	$(LAYOUT_ENV) SPARES_STEP=route $(PNR) $(PNR_FLAGS) -exit -log $(@D)/route.log eco/spares.tcl
	grep "^SPARES:" $(@D)/route.log

$(SPARES_DEF): $(SPARES_STAMP) $(SPARES_ROUTED)
	$(LAYOUT_ENV) SPARES_STEP=finish $(PNR) $(PNR_FLAGS) -exit -log $(@D)/finish.log eco/spares.tcl
	grep "^Routed and extracted" $(@D)/finish.log

$(SPARES_DB): $(SPARES_DEF)

$(SPARES_SHIFT): $(SPARES_STAMP) $(SPARES_DEF) constraints/$(TOP).shift.sdc
	$(LAYOUT_ENV) SPARES_STEP=timing MODE=shift MODE_SDC=$(abspath constraints/$(TOP).shift.sdc) \
	  $(PNR) $(PNR_FLAGS) -exit -log $(@D)/timing.shift.log eco/spares.tcl
	grep -v "^\[\|^read \|^wrote " $(@D)/timing.shift.log > $@
	grep "^Routed and extracted" $@

spares-timing: $(SPARES_SHIFT)

$(SPARES_NETLIST): $(SPARES_DEF) $(call stamp,netlist,scripts/write_netlist.tcl)
	DEF=$(abspath $(SPARES_DEF)) NETLIST=$(abspath $@) $(OPENROAD) -no_init -exit scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }

$(SPARES_LYT): $(SPARES_DEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --output $@ \
	  --lef-files $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(STDCELL_LEF) \
	    $(foreach macro,$(shell jq -r '.macros[]' design.json),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	  --reference-dir $(abspath $(@D))

$(SPARES_GDS): $(SPARES_DEF) $(SPARES_LYT)
	GDS_ALLOW_EMPTY='$(SRAM_KIT_CELLS)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(abspath $(SPARES_DEF)) \
	  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file="" \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(SPARES_LYT)) \
	  -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# the whole block with the clusters marked
$(SPARES_PNG): $(SPARES_STAMP) $(SPARES_DEF)
	$(LAYOUT_ENV) SPARES_STEP=picture QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -log $(@D)/picture.log eco/spares.tcl
	python3 scripts/mark_clusters.py --sites $(SPARES_SITES) --def $(SPARES_DEF) --image $@

doc-spares-picture: $(SPARES_PNG)
	convert $(SPARES_PNG) -resize 1200x -colors 64 -strip doc/$(TOP)_spares.png

# The kit's antenna deck and its stricter form on the GDS, side by side. The
# report fails on any marker of the kit's deck and on a marker of the strict
# one above the ratio that may stand.
ANTENNA_DIR     := $(SPARES_DIR)/antenna
ANTENNA_DECK    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(STDCELL_LEF) \
  $(foreach macro,$(shell jq -r '.macros[]' design.json),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
ANTENNA_THREADS ?= 2
PYTHON_EXE      ?= python3
ANTENNA_BAD     := $(ANTENNA_DIR)/bad_gate

# $(1) the run's name, $(2) the deck, $(3) the GDS, $(4) its top cell, $(5) the folder
antenna_run = /usr/bin/time -f "%e s, %M kB" -o $(5)/$(1).time klayout -b -r $(2) -rd input=$(abspath $(3)) \
  -rd topcell=$(4) -rd report=$(abspath $(5))/$(1).lyrdb -rd threads=$(ANTENNA_THREADS) > $(5)/$(1).log 2>&1 \
  || { tail -20 $(5)/$(1).log; exit 1; }

# $(1) the folder of bad_gate.gds and bad_gate.def
antenna_report = python3 scripts/antenna_report.py --kit $(1)/kit.lyrdb --strict $(1)/strict.lyrdb \
  --def $(1)/bad_gate.def --lef $(ANTENNA_LEFS) --output $(1)/antenna.rpt > $(1)/report.log 2>&1

.PHONY: antenna-decks antenna-decks-negative

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECK) scripts/strict_antenna.py
	mkdir -p $(@D)
	python3 scripts/strict_antenna.py --deck $< --output $@

# Both decks at once: on release 1.3's GDS (run 017) the kit's took 67 minutes
# and 9.4 GB, the strict one 61 minutes and 5.0 GB, each on about one core.
$(ANTENNA_DIR)/kit.lyrdb $(ANTENNA_DIR)/strict.lyrdb &: $(SPARES_GDS) $(ANTENNA_DIR)/strict.drc
	rm -f $(ANTENNA_DIR)/kit.lyrdb $(ANTENNA_DIR)/strict.lyrdb
	( $(call antenna_run,kit,$(ANTENNA_DECK),$(SPARES_GDS),$(TOP),$(ANTENNA_DIR)) ) & kit=$$!; \
	( $(call antenna_run,strict,$(ANTENNA_DIR)/strict.drc,$(SPARES_GDS),$(TOP),$(ANTENNA_DIR)) ) & strict=$$!; \
	wait $$kit; kit_status=$$?; wait $$strict; strict_status=$$?; \
	cat $(ANTENNA_DIR)/kit.time $(ANTENNA_DIR)/strict.time; test $$kit_status -eq 0 -a $$strict_status -eq 0

antenna-decks: $(ANTENNA_DIR)/kit.lyrdb $(ANTENNA_DIR)/strict.lyrdb
	python3 scripts/antenna_report.py --kit $(ANTENNA_DIR)/kit.lyrdb --strict $(ANTENNA_DIR)/strict.lyrdb \
	  --def $(SPARES_DEF) --lef $(ANTENNA_LEFS) --output $(ANTENNA_DIR)/antenna.rpt

# A gate whose driver joins it only on Metal3 must fail the report on the strict
# deck's Metal2 marker of its net, and the same wire joined on Metal2 must pass.
antenna-decks-negative: $(ANTENNA_DIR)/strict.drc
	rm -rf $(ANTENNA_BAD)
	$(PYTHON_EXE) tests/antenna/make_bad_gate.py --output $(ANTENNA_BAD)
	$(PYTHON_EXE) tests/antenna/make_bad_gate.py --join metal2 --output $(ANTENNA_BAD)/control
	$(call antenna_run,kit,$(ANTENNA_DECK),$(ANTENNA_BAD)/bad_gate.gds,bad_gate,$(ANTENNA_BAD))
	$(call antenna_run,strict,$(ANTENNA_DIR)/strict.drc,$(ANTENNA_BAD)/bad_gate.gds,bad_gate,$(ANTENNA_BAD))
	$(call antenna_run,kit,$(ANTENNA_DECK),$(ANTENNA_BAD)/control/bad_gate.gds,bad_gate,$(ANTENNA_BAD)/control)
	$(call antenna_run,strict,$(ANTENNA_DIR)/strict.drc,$(ANTENNA_BAD)/control/bad_gate.gds,bad_gate,$(ANTENNA_BAD)/control)
	$(call antenna_report,$(ANTENNA_BAD)/control) || { cat $(ANTENNA_BAD)/control/report.log; exit 1; }
	$(call antenna_report,$(ANTENNA_BAD)); test $$? -eq 1 \
	  && grep "^FAIL strict Ant.b_Metal2 ratio .* on jumped$$" $(ANTENNA_BAD)/report.log

# The kit's deck of extra DRC rules, run by the project on windows of the
# spares' GDS, in about an hour where the sign-off's flat run of them took two
# and a half hours in run 021. Each window runs the kit's deck unchanged,
# flat on one core, with a 30 um border; the report fails on any marker in a
# window's core. A gate whose Activ ends 0.10 um past it must fail on Act.c
# alone, the same gate with 0.30 um must pass, and with a MIM box beside it
# must fail, since MIM's rules reach beyond the border.
EXTRA_DIR     := $(SPARES_DIR)/extra_rules
EXTRA_DECK    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
EXTRA_JOBS    ?= 8
EXTRA_WINDOWS := --columns 8 --rows 4 --border 30
# Passiv, MIM, the pad layer and LBE: the deck's rules on them reach beyond the border
EXTRA_EMPTY   := --empty 9/0 --empty 36/0 --empty 41/0 --empty 157/0
EXTRA_BAD     := $(EXTRA_DIR)/short_extension

.PHONY: extra-rules extra-rules-negative

extra-rules: $(SPARES_GDS) extra-rules-negative
	$(PYTHON_EXE) scripts/window_drc.py --gds $(SPARES_GDS) --top $(TOP) --deck $(EXTRA_DECK) $(EXTRA_WINDOWS) $(EXTRA_EMPTY) \
	  --jobs $(EXTRA_JOBS) --folder $(EXTRA_DIR)/windows --output $(EXTRA_DIR)/extra_rules.rpt

extra-rules-negative:
	rm -rf $(EXTRA_BAD)
	$(PYTHON_EXE) tests/drc/make_short_extension.py --output $(EXTRA_BAD)/bad.gds
	$(PYTHON_EXE) tests/drc/make_short_extension.py --extension 0.30 --output $(EXTRA_BAD)/control.gds
	$(PYTHON_EXE) tests/drc/make_short_extension.py --extension 0.30 --shape 36/0 --output $(EXTRA_BAD)/mim.gds
	$(PYTHON_EXE) scripts/window_drc.py --gds $(EXTRA_BAD)/mim.gds --top short_extension --deck $(EXTRA_DECK) $(EXTRA_EMPTY) \
	  --columns 2 --rows 1 --jobs 2 --folder $(EXTRA_BAD)/mim --output $(EXTRA_BAD)/mim.rpt > $(EXTRA_BAD)/mim.log 2>&1; \
	  test $$? -eq 2 && grep -q "^ERROR layer 36/0 holds 1 shapes" $(EXTRA_BAD)/mim.rpt || { cat $(EXTRA_BAD)/mim.log; exit 1; }
	$(PYTHON_EXE) scripts/window_drc.py --gds $(EXTRA_BAD)/control.gds --top short_extension --deck $(EXTRA_DECK) $(EXTRA_EMPTY) \
	  --columns 2 --rows 1 --jobs 2 --folder $(EXTRA_BAD)/control --output $(EXTRA_BAD)/control.rpt
	$(PYTHON_EXE) scripts/window_drc.py --gds $(EXTRA_BAD)/bad.gds --top short_extension --deck $(EXTRA_DECK) \
	  --columns 2 --rows 1 --jobs 2 --folder $(EXTRA_BAD)/bad --output $(EXTRA_BAD)/bad.rpt > $(EXTRA_BAD)/bad.log 2>&1; \
	  test $$? -eq 1 && grep -q "^FAIL rule Act.c: 1 markers$$" $(EXTRA_BAD)/bad.rpt \
	  && test "$$(grep -c '^FAIL rule' $(EXTRA_BAD)/bad.rpt)" -eq 1 || { cat $(EXTRA_BAD)/bad.log; exit 1; }

# Every endpoint's slack without and with the spares, each mode and corner, and
# the endpoints that lost more than 10 ps with the clock leaf of their register
ENDPOINTS_DIR := $(SPARES_DIR)/endpoints
FINAL_DB      := $(BUILD)/route/$(TOP).final.odb

.PHONY: spares-endpoints

spares-endpoints: $(SPARES_DEF) $(FINAL_DEF)
	mkdir -p $(ENDPOINTS_DIR)
	for mode in func shift; do \
	  DB=$(abspath $(FINAL_DB)) MODE_SDC=$(abspath constraints/$(TOP).$$mode.sdc) OUT=$(abspath $(ENDPOINTS_DIR))/block.$$mode \
	    $(LAYOUT_ENV) $(PNR) -no_init -threads 4 -exit -log $(ENDPOINTS_DIR)/block.$$mode.log scripts/endpoint_slacks.tcl || exit 1; \
	  DB=$(abspath $(SPARES_DB)) MODE_SDC=$(abspath constraints/$(TOP).$$mode.sdc) OUT=$(abspath $(ENDPOINTS_DIR))/spares.$$mode \
	    $(LAYOUT_ENV) $(PNR) -no_init -threads 4 -exit -log $(ENDPOINTS_DIR)/spares.$$mode.log scripts/endpoint_slacks.tcl || exit 1; \
	done
	python3 scripts/compare_endpoints.py --before $(ENDPOINTS_DIR)/block --after $(ENDPOINTS_DIR)/spares \
	  --def $(SPARES_DEF) --sites $(SPARES_SITES) --output $(ENDPOINTS_DIR)/lost.txt

# Own checks on the routed design with its spares. Spare flops stay off the scan
# chains, so the floorplan check passes over them by name, and fails on any
# other flop on no chain.
SPARES_HANDOFF_DIR := $(SPARES_DIR)/handoff

spares-checks: $(SPARES_DEF) $(SPARES_NETLIST) spares-clock-report
	python3 scripts/check_floorplan.py --def $(SPARES_DEF) --settings $(LAYOUT_SETTINGS) --spares spare_
	SIM="$(SIM)" python3 scripts/scan_shift.py $(SPARES_NETLIST) $(CHAINS) --work $(NETCHECK)/scan_shift_spares
	SIM="$(SIM)" python3 scripts/reset_xcheck.py $(SPARES_NETLIST) --work $(NETCHECK)/reset_xcheck_spares
	python3 scripts/spare_distance.py --def $(SPARES_DEF) --lef $(STDCELL_LEF) --sites $(SPARES_SITES) --registers $(REGISTER_PLACES)

spares-checks-negative: $(SPARES_DEF)
	mkdir -p $(NETCHECK)
	sed -f tests/cases/spare_flop_renamed.sed $(SPARES_DEF) > $(NETCHECK)/spare_flop_renamed.def
	python3 scripts/check_floorplan.py --def $(NETCHECK)/spare_flop_renamed.def --settings $(LAYOUT_SETTINGS) --spares spare_ \
	  > $(NETCHECK)/spare_flop_renamed.log 2>&1; test $$? -eq 1 && grep "^FAIL scan chains" $(NETCHECK)/spare_flop_renamed.log
	grep -v "^ *- spare_c62_" $(SPARES_DEF) > $(NETCHECK)/spares_without_c62.def
	python3 scripts/spare_distance.py --def $(NETCHECK)/spares_without_c62.def --lef $(STDCELL_LEF) \
	  > $(NETCHECK)/spares_without_c62.log 2>&1; test $$? -eq 1 && grep "^FAIL" $(NETCHECK)/spares_without_c62.log

spares-clock-report: spares-spef
	python3 scripts/clock_report.py --def $(SPARES_DEF) --spef-dir $(SPARES_HANDOFF_DIR)

# Hand-off views: the block's hand-off rules in a nested make, with a build root
# of links to the spares' database, DEF and finish log. Its own check of
# cells that drive nothing stands in for the block's, which fails on every
# spare.
SPARES_ROOT     := $(SPARES_DIR)/root
SPARES_ROOT_DEF := $(SPARES_ROOT)/route/$(TOP).final.def
SPARES_HANDOFF = $(MAKE) ECO_NESTED=1 HANDOFF_DIR=$(SPARES_HANDOFF_DIR) FINAL_DEF=$(SPARES_ROOT_DEF) FINAL_GDS=$(SPARES_GDS) \
  LAYOUT_ENV="BUILD_DIR=$(abspath $(SPARES_ROOT)) NETLIST=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC))"
UNLOADED_ENV = LIBS="$(SYNTH_LIBS)" TOP=$(TOP) ALLOW=spare_

$(SPARES_ROOT_DEF): $(SPARES_DEF)
	mkdir -p $(@D)
	ln -sfn ../../$(TOP).spares.odb $(@D)/$(TOP).final.odb
	ln -sfn ../../finish.log $(@D)/finish.log
	ln -sfn ../../$(TOP).spares.def $@

.PHONY: spares-spef spares-handoff spares-handoff-negative spares-clock-report doc-spares-picture signoff-spares

spares-spef: $(SPARES_ROOT_DEF) $(SPARES_GDS)
	+$(SPARES_HANDOFF) $(SPARES_HANDOFF_DIR)/$(TOP).slow.spef $(SPARES_HANDOFF_DIR)/$(TOP).fast.spef

spares-handoff: $(SPARES_ROOT_DEF) $(SPARES_GDS)
	+$(SPARES_HANDOFF) handoff-views
	NETLIST=$(abspath $(SPARES_HANDOFF_DIR))/$(TOP).v REPORT=$(abspath $(SPARES_HANDOFF_DIR))/work/$(TOP).unloaded \
	  $(UNLOADED_ENV) $(STA) -no_init -no_splash -exit scripts/unloaded_cells.tcl
	grep -c "^ *sg13g2_[a-z0-9_]* spare_c" $(SPARES_HANDOFF_DIR)/$(TOP).v

spares-handoff-negative: spares-handoff
	+$(SPARES_HANDOFF) handoff-negative
	sed -f tests/cases/netlist_inverter_drives_nothing.sed $(SPARES_HANDOFF_DIR)/$(TOP).v > $(SPARES_HANDOFF_DIR)/negative/spares_inverter_drives_nothing.v
	NETLIST=$(abspath $(SPARES_HANDOFF_DIR))/negative/spares_inverter_drives_nothing.v $(UNLOADED_ENV) \
	  $(STA) -no_init -no_splash -exit scripts/unloaded_cells.tcl > $(SPARES_HANDOFF_DIR)/negative/spares_inverter_drives_nothing.log 2>&1; \
	  test $$? -eq 1 && grep "^FAIL.*drive nothing" $(SPARES_HANDOFF_DIR)/negative/spares_inverter_drives_nothing.log

signoff-spares: spares spares-timing spares-checks spares-checks-negative synth
	$(SIGNOFF) run $(SPARES_CONFIG) $(SIGNOFF_FLAGS)
else
# the block's hand-off rules, less the check of cells that drive nothing
handoff-views: $(HANDOFF_VIEWS) $(READBACKS) $(MODEL_REPORT) check-lef
	ls -l $(HANDOFF_VIEWS) $(MODEL_REPORT)
	cat $(READBACKS)
endif
