# Test of the registers that no testbench run moves, in the simulator; included by the Makefile after eco/eco.mk

UNCHANGED_TEST_WORK := $(abspath $(ECO_DIR))/unchanged_registers
UNCHANGED_TEST_CASE := header_ready_stuck

# The bench's own file list, less the main bench, gives the memory and cell models.
# $(1) is the RTL and $(2) the log.
unchanged_test = grep -v '^tb/tsn_bridge_tb.sv$$' $(ECO_SRC)/tb/files.f > $(UNCHANGED_TEST_WORK)/files.f && \
  ( cd $(ECO_SRC) && $(SIM) -f $(UNCHANGED_TEST_WORK)/files.f $(abspath $(1)) \
    $(abspath tests/unchanged_registers_tb.sv) --top unchanged_registers_tb > $(2) 2>&1 )

.PHONY: unchanged-registers-test unchanged-registers-test-negative

unchanged-registers-test: $(ECO_DESIGN)
	mkdir -p $(UNCHANGED_TEST_WORK)
	$(call unchanged_test,$(ECO_RTL),$(UNCHANGED_TEST_WORK)/run.log); \
	  status=$$?; grep -h "BENCH" $(UNCHANGED_TEST_WORK)/run.log || tail -20 $(UNCHANGED_TEST_WORK)/run.log; exit $$status

# The classifier with its header flag stuck must fail the test on the frame after a
# fragment (exit 1, not a build error).
unchanged-registers-test-negative: $(ECO_DESIGN)
	mkdir -p $(UNCHANGED_TEST_WORK)/$(UNCHANGED_TEST_CASE)
	sed -f tests/cases/$(UNCHANGED_TEST_CASE).sed $(ECO_SRC)/rtl/classifier.sv \
	  > $(UNCHANGED_TEST_WORK)/$(UNCHANGED_TEST_CASE)/classifier.sv
	! cmp -s $(ECO_SRC)/rtl/classifier.sv $(UNCHANGED_TEST_WORK)/$(UNCHANGED_TEST_CASE)/classifier.sv
	$(call unchanged_test,$(filter-out %/classifier.sv,$(ECO_RTL)) $(UNCHANGED_TEST_WORK)/$(UNCHANGED_TEST_CASE)/classifier.sv,$(UNCHANGED_TEST_WORK)/$(UNCHANGED_TEST_CASE)/run.log); \
	  status=$$?; \
	  grep -h "BENCH FAIL" $(UNCHANGED_TEST_WORK)/$(UNCHANGED_TEST_CASE)/run.log; \
	  test $$status -eq 1 && grep -q "BENCH ERROR .* the frame after a fragment of 3 bytes never left" \
	    $(UNCHANGED_TEST_WORK)/$(UNCHANGED_TEST_CASE)/run.log \
	    || { echo "$(UNCHANGED_TEST_CASE): the test did not fail as it must (exit $$status)"; exit 1; }
