# Synthesis of the patched copy with the frozen synthesis script, and its
# netlist against the patched RTL; included by the Makefile after eco/eco.mk

ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).synth.v
ECO_SYNTH_REF     := $(ECO_SYNTH_DIR)/$(TOP).ref.v
ECO_EQCHECK_JOB   := $(ECO_SYNTH_DIR)/$(TOP).eqcheck.yaml

.PHONY: eco-synth eco-equivalence

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(call stamp,eco_synth,$(RTL) eco/rtl.patch $(SYNTH_SDC) tools/synth.tcl design.json) | $(ECO_DESIGN)
	rm -rf $(ECO_SYNTH_DIR)/stages
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEF="$(SYNTH_LEF)" \
	  $(GATESYN) --run-record $(ECO_SYNTH_DIR)/synth.run.json \
	  tools/synth.tcl $(TOP) $(ECO_SYNTH_DIR) $(SYNTH_SDC) $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/$(TOP).results.txt

# Same job as the frozen design's, in the copy's folder
eco-equivalence: $(ECO_SYNTH_NETLIST)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --findings $(ECO_SYNTH_DIR)/$(TOP).findings.txt -o $(ECO_SYNTH_REF) $(ECO_RTL) > $(ECO_SYNTH_DIR)/ref.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/ref.log; exit 1; }
	golden_x=free; \
	grep -qE '^(x|undriven|full_case|parallel_case) ' $(ECO_SYNTH_DIR)/$(TOP).findings.txt && golden_x=dont_care; \
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@LIBS@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|; s|,]|]|" \
	    -e "s|@RESETS@|$(RESET_LEVELS)|" \
	    -e "s|@CLOCKS@|$(foreach clock,$(CLOCK_PORTS),'$(clock)',)|; s|,]|]|" \
	    tools/eqcheck.yaml > $(ECO_EQCHECK_JOB)
	cd $(realpath $(ECO_DIR)) && $(EQCHECK) --config synth/$(notdir $(ECO_EQCHECK_JOB)) > synth/eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" synth/eqcheck.out || tail -20 synth/eqcheck.out; exit $$status
