# Release 1.2's counter test in the simulator; included by the Makefile after eco/eco.mk

COUNTER_TEST_WORK  := $(abspath $(ECO_DIR))/counter_limits
COUNTER_TEST_CASES := counters_wrap frames_out_saturate

# The bench's own file list, less the main bench, gives the memory and cell models.
# $(1) is the RTL and $(2) the log.
counter_test = grep -v '^tb/tsn_bridge_tb.sv$$' $(ECO_SRC)/tb/files.f > $(COUNTER_TEST_WORK)/files.f && \
  ( cd $(ECO_SRC) && $(SIM) -f $(COUNTER_TEST_WORK)/files.f $(abspath $(1)) \
    $(abspath tests/counter_limits_tb.sv) --top counter_limits_tb > $(2) 2>&1 )

.PHONY: eco-counter-test eco-counter-test-negative

eco-counter-test: $(ECO_DESIGN)
	mkdir -p $(COUNTER_TEST_WORK)
	$(call counter_test,$(ECO_RTL),$(COUNTER_TEST_WORK)/run.log); \
	  status=$$?; grep -h "BENCH" $(COUNTER_TEST_WORK)/run.log || tail -20 $(COUNTER_TEST_WORK)/run.log; exit $$status

# Each case must fail the test on the counters themselves (exit 1, not a build error).
eco-counter-test-negative: $(ECO_DESIGN)
	for case in $(COUNTER_TEST_CASES); do \
	  mkdir -p $(COUNTER_TEST_WORK)/$$case; \
	  sed -f tests/cases/$$case.sed $(ECO_SRC)/rtl/reg_bank.sv > $(COUNTER_TEST_WORK)/$$case/reg_bank.sv; \
	  $(call counter_test,$(filter-out %/reg_bank.sv,$(ECO_RTL)) $(COUNTER_TEST_WORK)/$$case/reg_bank.sv,$(COUNTER_TEST_WORK)/$$case/run.log); \
	  status=$$?; \
	  grep -h "BENCH FAIL" $(COUNTER_TEST_WORK)/$$case/run.log; \
	  test $$status -eq 1 && grep -q "BENCH ERROR .* after [0-9] events reads" $(COUNTER_TEST_WORK)/$$case/run.log \
	    || { echo "$$case: the counter test did not fail as it must (exit $$status)"; exit 1; }; \
	done
