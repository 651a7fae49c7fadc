# Tools of the flow and the synthesis step; included by the Makefile

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# slow corner: cells first, then the memories
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
MACROS       := $(shell jq -r '.macros[]' design.json)
SYNTH_LIBS   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,$(MACROS),$(SRAM_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)
SYNTH_LEF    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CLOCK_PORTS  := $(shell jq -r '.clocks[].port' design.json)
RESET_LEVELS := $(shell jq -r '[.reset] + (.more_resets // []) | map("\(.port): \(if .active == "low" then 0 else 1 end)") | join(", ")' design.json)

SYNTH_DIR     := $(BUILD)/synth
SYNTH_SDC     := constraints/$(TOP).func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_REF     := $(SYNTH_DIR)/$(TOP).ref.v
EQCHECK_JOB   := $(SYNTH_DIR)/$(TOP).eqcheck.yaml

.PHONY: synth equivalence check-tools

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,synth,$(RTL) $(SYNTH_SDC) tools/synth.tcl design.json)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEF="$(SYNTH_LEF)" \
	  $(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json \
	  tools/synth.tcl $(TOP) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/$(TOP).results.txt

# Where the RTL leaves values open (x, undriven, full or parallel case) the reference's x
# may take any value. The checker refuses inputs in its working folder and paths through
# a link, so it runs in the real build folder with everything one folder below.
equivalence: $(SYNTH_NETLIST)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --findings $(SYNTH_DIR)/$(TOP).findings.txt -o $(SYNTH_REF) $(RTL) > $(SYNTH_DIR)/ref.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/ref.log; exit 1; }
	golden_x=free; \
	grep -qE '^(x|undriven|full_case|parallel_case) ' $(SYNTH_DIR)/$(TOP).findings.txt && golden_x=dont_care; \
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@LIBS@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|; s|,]|]|" \
	    -e "s|@RESETS@|$(RESET_LEVELS)|" \
	    -e "s|@CLOCKS@|$(foreach clock,$(CLOCK_PORTS),'$(clock)',)|; s|,]|]|" \
	    tools/eqcheck.yaml > $(EQCHECK_JOB)
	cd $(realpath $(BUILD)) && $(EQCHECK) --config synth/$(notdir $(EQCHECK_JOB)) > synth/eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" synth/eqcheck.out || tail -20 synth/eqcheck.out; exit $$status

# layout runs on the router; pictures come from OpenROAD
PNR       ?= $(LAYPNR)
PNR_FLAGS ?= -no_init -threads 8
OPENROAD  ?= openroad

# The placed netlist against the RTL, in functional mode. Scan is held off and the scan
# outputs, which the RTL ties low, are taken off both sides.
PLACED_NETLIST := $(BUILD)/place/$(TOP).placed.v
PLACED_REF     := $(BUILD)/place/$(TOP).ref.v
PLACED_JOB     := $(BUILD)/place/$(TOP).eqcheck.yaml

.PHONY: equivalence-placed

$(PLACED_NETLIST): $(BUILD)/place/$(TOP).placed.def $(call stamp,netlist,scripts/write_netlist.tcl)
	DEF=$(abspath $<) NETLIST=$(abspath $@) $(OPENROAD) -no_init -exit scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }

equivalence-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	python3 scripts/drop_outputs.py $(PLACED_NETLIST) $(BUILD)/place/$(TOP).placed.noscan.v $(TOP) scan_out
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(BUILD)/place/$(TOP).findings.txt -o $(PLACED_REF) $(RTL) > $(BUILD)/place/ref.log 2>&1 \
	  || { tail -20 $(BUILD)/place/ref.log; exit 1; }
	golden_x=free; \
	grep -qE '^(x|undriven|full_case|parallel_case) ' $(BUILD)/place/$(TOP).findings.txt && golden_x=dont_care; \
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@LIBS@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|; s|,]|]|" \
	    -e "s|@RESETS@|$(RESET_LEVELS)|" \
	    -e "s|@CLOCKS@|$(foreach clock,$(CLOCK_PORTS),'$(clock)',)|; s|,]|]|" \
	    tools/eqcheck_placed.yaml > $(PLACED_JOB)
	cd $(realpath $(BUILD)) && $(EQCHECK) --config place/$(notdir $(PLACED_JOB)) > place/eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" place/eqcheck.out || tail -20 place/eqcheck.out; exit $$status

# netlist simulations of the project's own checks
SIM ?= $(POPPY) sim -nospecify --seed 1 --threads 4 --build-threads 4

# every tool of the flow must be installed
check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) signoff verilator openroad yosys klayout; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
