# Release 1.2: the functional change as patches on a copy of the frozen sources,
# and the ECO on release 1.1's routed database

ECO_DIR     ?= $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_CONFIG  := signoff/$(TOP)_eco.toml
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco-src

eco-src: $(ECO_DESIGN)

# The copy is made whole each time, so that a patch never meets its own output.
$(ECO_DESIGN): $(call stamp,eco_src,$(RTL) $(shell find tb -type f) design.json $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_SRC) < $$patch || exit 1; done
	jq --arg src $(ECO_SRC) \
	  '.files |= map($$src + "/" + .) | .bench.files |= map(if startswith("tb/") then $$src + "/" + . else . end)' \
	  design.json > $@

$(ECO_RTL): $(ECO_DESIGN)

# ECO stages on the routed database; each saves a database, and the next one
# starts from it. The hand-off of the ECO runs the frozen flow's hand-off rules
# in a nested make (ECO_NESTED), which must not see these.
ifndef ECO_NESTED
ECO_STAMP   = $(call stamp,eco,eco/eco.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC))
ECO_ENV     = $(LAYOUT_ENV)
ECO_EDITED  := $(ECO_DIR)/$(TOP).edited.odb
ECO_ROUTED  := $(ECO_DIR)/$(TOP).routed.odb
ECO_DB      := $(ECO_DIR)/$(TOP).eco.odb
ECO_DEF     := $(ECO_DIR)/$(TOP).eco.def
ECO_NETLIST := $(ECO_DIR)/$(TOP).eco.v
ECO_GDS     := $(ECO_DIR)/$(TOP).eco.gds
ECO_LYT     := $(ECO_DIR)/$(TOP).lyt
ECO_PNG     := $(ECO_DIR)/$(TOP).eco_region.png
ECO_SHIFT   := $(ECO_DIR)/$(TOP).eco.shift.rpt

.PHONY: eco eco-timing eco-checks

eco: $(ECO_DEF) $(ECO_GDS) $(ECO_NETLIST) $(ECO_PNG)

$(ECO_EDITED): $(ECO_STAMP) $(FINAL_DEF)
	mkdir -p $(@D)
	$(ECO_ENV) ECO_STEP=edit $(PNR) $(PNR_FLAGS) -exit -log $(@D)/edit.log eco/eco.tcl
	grep "^ECO:" $(@D)/edit.log | grep -v "^ECO: new "

$(ECO_ROUTED): $(ECO_STAMP) $(ECO_EDITED)
	$(ECO_ENV) ECO_STEP=route $(PNR) $(PNR_FLAGS) -exit -log $(@D)/route.log eco/eco.tcl
	grep "^ECO:" $(@D)/route.log

$(ECO_DEF): $(ECO_STAMP) $(ECO_ROUTED)
	$(ECO_ENV) ECO_STEP=finish $(PNR) $(PNR_FLAGS) -exit -log $(@D)/finish.log eco/eco.tcl
	grep "^Routed and extracted\|through the \|slack (" $(@D)/finish.log

$(ECO_DB): $(ECO_DEF)

# Shift mode on the same extraction
$(ECO_SHIFT): $(ECO_STAMP) $(ECO_DEF) constraints/$(TOP).shift.sdc
	$(ECO_ENV) ECO_STEP=timing MODE=shift MODE_SDC=$(abspath constraints/$(TOP).shift.sdc) \
	  $(PNR) $(PNR_FLAGS) -exit -log $(@D)/timing.shift.log eco/eco.tcl
	grep -v "^\[\|^read \|^wrote " $(@D)/timing.shift.log > $@
	grep "routed and extracted\|through the \|slack (" $@

eco-timing: $(ECO_SHIFT)

$(ECO_NETLIST): $(ECO_DEF) $(call stamp,netlist,scripts/write_netlist.tcl)
	DEF=$(abspath $(ECO_DEF)) NETLIST=$(abspath $@) $(OPENROAD) -no_init -exit scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }

$(ECO_PNG): $(ECO_STAMP) $(ECO_DEF)
	$(ECO_ENV) ECO_STEP=picture QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -log $(@D)/picture.log eco/eco.tcl

# The layer file finds its LEFs from the DEF's folder, so the ECO gets its own
$(ECO_LYT): $(ECO_DEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --output $@ \
	  --lef-files $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(shell jq -r '.macros[]' design.json),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	  --reference-dir $(abspath $(@D))

$(ECO_GDS): $(ECO_DEF) $(ECO_LYT)
	GDS_ALLOW_EMPTY='$(SRAM_KIT_CELLS)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(abspath $(ECO_DEF)) \
	  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file="" \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(ECO_LYT)) \
	  -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# The frozen hand-off rules read the final database, DEF and finish log of a
# build folder: the ECO's stand in one of their own.
ECO_ROOT        := $(ECO_DIR)/root
ECO_ROOT_DEF    := $(ECO_ROOT)/route/$(TOP).final.def
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_HANDOFF = $(MAKE) ECO_NESTED=1 HANDOFF_DIR=$(ECO_HANDOFF_DIR) FINAL_DEF=$(ECO_ROOT_DEF) FINAL_GDS=$(ECO_GDS) \
  LAYOUT_ENV="BUILD_DIR=$(abspath $(ECO_ROOT)) NETLIST=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC))"

$(ECO_ROOT_DEF): $(ECO_DEF)
	mkdir -p $(@D)
	ln -sfn ../../$(TOP).eco.odb $(@D)/$(TOP).final.odb
	ln -sfn ../../finish.log $(@D)/finish.log
	ln -sfn ../../$(TOP).eco.def $@

.PHONY: eco-handoff eco-handoff-negative eco-sdc-readback eco-spef eco-clock-report signoff-frozen signoff-eco doc-eco-picture

eco-spef: $(ECO_ROOT_DEF) $(ECO_GDS)
	+$(ECO_HANDOFF) $(ECO_HANDOFF_DIR)/$(TOP).slow.spef $(ECO_HANDOFF_DIR)/$(TOP).fast.spef

eco-handoff: $(ECO_ROOT_DEF) $(ECO_GDS)
	+$(ECO_HANDOFF) handoff

eco-handoff-negative: eco-handoff
	+$(ECO_HANDOFF) handoff-negative

# The hand-off SDC names the registers nearest the mean clock arrival, which the
# ECO's wires move by a fraction of a picosecond. Release 1.1's SDC is read back
# on release 1.2's netlist and parasitics, mode by mode and corner by corner, so
# that a chip may keep it.
eco-sdc-readback: eco-handoff
	for mode in $(HANDOFF_MODES); do for corner in $(CHECK_CORNERS); do \
	  BUILD_DIR=$(abspath $(ECO_ROOT)) NETLIST=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	  HANDOFF_DIR=$(abspath $(ECO_HANDOFF_DIR)) HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/$(TOP).$$mode.sdc \
	  HANDOFF_STEP=readback MODE=$$mode CORNER=$$corner $(STA) -no_init -no_splash -exit flow/handoff.tcl \
	    > $(ECO_HANDOFF_DIR)/work/release_1_1_sdc.$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(ECO_HANDOFF_DIR)/work/release_1_1_sdc.$$mode.$$corner.log; exit 1; }; \
	  grep -h "mode, $$corner corner:" $(ECO_HANDOFF_DIR)/work/release_1_1_sdc.$$mode.$$corner.log; \
	done; done

# Own checks on the ECO's routed design: floorplan and pins, clock limits,
# scan shift through every chain and the four-state reset check
eco-clock-report: eco-spef
	python3 scripts/clock_report.py --def $(ECO_DEF) --spef-dir $(ECO_HANDOFF_DIR)

# the run record's picture of the ECO's region
doc-eco-picture: $(ECO_PNG)
	convert $(ECO_PNG) -resize 1000x -colors 32 -strip doc/$(TOP)_eco_region.png

eco-checks: $(ECO_DEF) $(ECO_NETLIST) eco-clock-report
	python3 scripts/check_floorplan.py --def $(ECO_DEF) --settings $(LAYOUT_SETTINGS)
	SIM="$(SIM)" python3 scripts/scan_shift.py $(ECO_NETLIST) $(CHAINS) --work $(NETCHECK)/scan_shift_eco
	SIM="$(SIM)" python3 scripts/reset_xcheck.py $(ECO_NETLIST) --work $(NETCHECK)/reset_xcheck_eco
endif
