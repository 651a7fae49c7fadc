# The own register tests in the simulator, on rtl/; included by the Makefile

TESTS_DIR := $(abspath $(BUILD))/tests

# The bench's own file list, less the main bench, gives the memory and cell models.
# $(1) is the RTL, $(2) the test's file, $(3) its top and $(4) the log.
own_test = mkdir -p $(dir $(4)) && grep -v '^tb/tsn_bridge_tb.sv$$' tb/files.f > $(dir $(4))files.f && \
  $(SIM) -f $(dir $(4))files.f $(1) $(2) --top $(3) > $(4) 2>&1

# counters stop at their limit, FRAMES_OUT wraps
COUNTER_TEST_WORK  := $(TESTS_DIR)/counter_limits
COUNTER_TEST_CASES := counters_wrap frames_out_saturate

.PHONY: counter-test counter-test-negative unchanged-registers-test unchanged-registers-test-negative

counter-test:
	$(call own_test,$(RTL),tests/counter_limits_tb.sv,counter_limits_tb,$(COUNTER_TEST_WORK)/run.log); \
	  status=$$?; grep -h "BENCH" $(COUNTER_TEST_WORK)/run.log || tail -20 $(COUNTER_TEST_WORK)/run.log; exit $$status

# Each case must fail the test on the counters themselves (exit 1, not a build error).
counter-test-negative:
	for case in $(COUNTER_TEST_CASES); do \
	  mkdir -p $(COUNTER_TEST_WORK)/$$case; \
	  sed -f tests/cases/$$case.sed rtl/reg_bank.sv > $(COUNTER_TEST_WORK)/$$case/reg_bank.sv; \
	  ! cmp -s rtl/reg_bank.sv $(COUNTER_TEST_WORK)/$$case/reg_bank.sv || { echo "$$case: the edit matches nothing"; exit 1; }; \
	  $(call own_test,$(filter-out %/reg_bank.sv,$(RTL)) $(COUNTER_TEST_WORK)/$$case/reg_bank.sv,tests/counter_limits_tb.sv,counter_limits_tb,$(COUNTER_TEST_WORK)/$$case/run.log); \
	  status=$$?; \
	  grep -h "BENCH FAIL" $(COUNTER_TEST_WORK)/$$case/run.log; \
	  test $$status -eq 1 && grep -q "BENCH ERROR .* after [0-9] events reads" $(COUNTER_TEST_WORK)/$$case/run.log \
	    || { echo "$$case: the counter test did not fail as it must (exit $$status)"; exit 1; }; \
	done

# registers that no bench run moves
UNCHANGED_TEST_WORK := $(TESTS_DIR)/unchanged_registers
UNCHANGED_TEST_CASE := header_ready_stuck

unchanged-registers-test:
	$(call own_test,$(RTL),tests/unchanged_registers_tb.sv,unchanged_registers_tb,$(UNCHANGED_TEST_WORK)/run.log); \
	  status=$$?; grep -h "BENCH" $(UNCHANGED_TEST_WORK)/run.log || tail -20 $(UNCHANGED_TEST_WORK)/run.log; exit $$status

# The classifier with its header flag stuck must fail the test on the frame after a
# fragment (exit 1, not a build error).
unchanged-registers-test-negative:
	mkdir -p $(UNCHANGED_TEST_WORK)/$(UNCHANGED_TEST_CASE)
	sed -f tests/cases/$(UNCHANGED_TEST_CASE).sed rtl/classifier.sv > $(UNCHANGED_TEST_WORK)/$(UNCHANGED_TEST_CASE)/classifier.sv
	! cmp -s rtl/classifier.sv $(UNCHANGED_TEST_WORK)/$(UNCHANGED_TEST_CASE)/classifier.sv
	$(call own_test,$(filter-out %/classifier.sv,$(RTL)) $(UNCHANGED_TEST_WORK)/$(UNCHANGED_TEST_CASE)/classifier.sv,tests/unchanged_registers_tb.sv,unchanged_registers_tb,$(UNCHANGED_TEST_WORK)/$(UNCHANGED_TEST_CASE)/run.log); \
	  status=$$?; \
	  grep -h "BENCH FAIL" $(UNCHANGED_TEST_WORK)/$(UNCHANGED_TEST_CASE)/run.log; \
	  test $$status -eq 1 && grep -q "BENCH ERROR .* the frame after a fragment of 3 bytes never left" \
	    $(UNCHANGED_TEST_WORK)/$(UNCHANGED_TEST_CASE)/run.log \
	    || { echo "$(UNCHANGED_TEST_CASE): the test did not fail as it must (exit $$status)"; exit 1; }

# no reset assertion moves an SRAM pin between clock edges
MEMORY_PINS_WORK := $(TESTS_DIR)/memory_pins
MEMORY_PINS_CASE := host_enable_async_reset

.PHONY: memory-pins-test memory-pins-test-negative

memory-pins-test:
	$(call own_test,$(RTL),tests/memory_pins_tb.sv,memory_pins_tb,$(MEMORY_PINS_WORK)/run.log); \
	  status=$$?; grep -h "^PASS\|^FAIL" $(MEMORY_PINS_WORK)/run.log || tail -20 $(MEMORY_PINS_WORK)/run.log; exit $$status

# The image memories' host enable cleared by presetn itself must fail the test
# (exit 1, not a build error).
memory-pins-test-negative:
	mkdir -p $(MEMORY_PINS_WORK)/$(MEMORY_PINS_CASE)
	sed -f tests/cases/$(MEMORY_PINS_CASE).sed rtl/apb_slave.sv > $(MEMORY_PINS_WORK)/$(MEMORY_PINS_CASE)/apb_slave.sv
	! cmp -s rtl/apb_slave.sv $(MEMORY_PINS_WORK)/$(MEMORY_PINS_CASE)/apb_slave.sv
	$(call own_test,$(filter-out %/apb_slave.sv,$(RTL)) $(MEMORY_PINS_WORK)/$(MEMORY_PINS_CASE)/apb_slave.sv,tests/memory_pins_tb.sv,memory_pins_tb,$(MEMORY_PINS_WORK)/$(MEMORY_PINS_CASE)/run.log); \
	  status=$$?; \
	  grep -h "^FAIL" $(MEMORY_PINS_WORK)/$(MEMORY_PINS_CASE)/run.log; \
	  test $$status -eq 1 && grep -q "^FAIL: memory pins changed [0-9]* times at a reset assertion" \
	    $(MEMORY_PINS_WORK)/$(MEMORY_PINS_CASE)/run.log \
	    || { echo "$(MEMORY_PINS_CASE): the test did not fail as it must (exit $$status)"; exit 1; }

# the bench's ldi run on the rewrite unit with one fault, and its repairs case 30 on the gate
# sequencer with one fault
BENCH_NEGATIVE_WORK := $(TESTS_DIR)/bench_negative
BENCH_NEGATIVE_CASE := prefetch_count_kept
BENCH_NEGATIVE_GATES := expired_end_kept

.PHONY: bench-negative

# The rewrite unit that keeps its count of words read ahead when an exchange frame ends must fail
# the ldi run on the first frame after the runts (exit 1, not a build error).
# The gate sequencer that takes the time left from a passed window end must fail repair case 30
# with a frame of queues 1 to 7 sent outside its window.
bench-negative:
	mkdir -p $(BENCH_NEGATIVE_WORK)/$(BENCH_NEGATIVE_CASE)
	sed -f tests/cases/$(BENCH_NEGATIVE_CASE).sed rtl/rewrite_unit.sv > $(BENCH_NEGATIVE_WORK)/$(BENCH_NEGATIVE_CASE)/rewrite_unit.sv
	! cmp -s rtl/rewrite_unit.sv $(BENCH_NEGATIVE_WORK)/$(BENCH_NEGATIVE_CASE)/rewrite_unit.sv
	$(SIM) -f tb/files.f $(filter-out %/rewrite_unit.sv,$(RTL)) $(BENCH_NEGATIVE_WORK)/$(BENCH_NEGATIVE_CASE)/rewrite_unit.sv \
	  --top tsn_bridge_tb +test=ldi > $(BENCH_NEGATIVE_WORK)/$(BENCH_NEGATIVE_CASE)/run.log 2>&1; \
	  status=$$?; \
	  grep -h "BENCH FAIL" $(BENCH_NEGATIVE_WORK)/$(BENCH_NEGATIVE_CASE)/run.log; \
	  test $$status -eq 1 && grep -q "BENCH FAIL ldi: .* slot words match no allowed outbound bank" \
	    $(BENCH_NEGATIVE_WORK)/$(BENCH_NEGATIVE_CASE)/run.log \
	    || { echo "$(BENCH_NEGATIVE_CASE): the ldi run did not fail as it must (exit $$status)"; exit 1; }
	mkdir -p $(BENCH_NEGATIVE_WORK)/$(BENCH_NEGATIVE_GATES)
	sed -f tests/cases/$(BENCH_NEGATIVE_GATES).sed rtl/gate_sequencer.sv > $(BENCH_NEGATIVE_WORK)/$(BENCH_NEGATIVE_GATES)/gate_sequencer.sv
	! cmp -s rtl/gate_sequencer.sv $(BENCH_NEGATIVE_WORK)/$(BENCH_NEGATIVE_GATES)/gate_sequencer.sv
	$(SIM) -f tb/files.f $(filter-out %/gate_sequencer.sv,$(RTL)) $(BENCH_NEGATIVE_WORK)/$(BENCH_NEGATIVE_GATES)/gate_sequencer.sv \
	  --top tsn_bridge_tb +test=repairs +case=30 > $(BENCH_NEGATIVE_WORK)/$(BENCH_NEGATIVE_GATES)/run.log 2>&1; \
	  status=$$?; \
	  grep -h "BENCH FAIL" $(BENCH_NEGATIVE_WORK)/$(BENCH_NEGATIVE_GATES)/run.log; \
	  test $$status -eq 1 && grep -q "BENCH ERROR .* of queue [1-7] sent outside its window" \
	    $(BENCH_NEGATIVE_WORK)/$(BENCH_NEGATIVE_GATES)/run.log \
	    || { echo "$(BENCH_NEGATIVE_GATES): repair case 30 did not fail as it must (exit $$status)"; exit 1; }

# Repair cases 31 and 32 need a time left that is exact for every list. The repairs run leaves
# them out, and this target runs each on its own; it fails on the gate sequencer of release 1.8
# and stands in signoff/pending until it passes.
BENCH_OPEN_WORK  := $(TESTS_DIR)/bench_open
BENCH_OPEN_CASES := 31 32

.PHONY: bench-open

bench-open:
	mkdir -p $(BENCH_OPEN_WORK)
	status=0; \
	for number in $(BENCH_OPEN_CASES); do \
	  $(SIM) -f tb/files.f $(RTL) --top tsn_bridge_tb +test=repairs +case=$$number \
	    > $(BENCH_OPEN_WORK)/case$$number.log 2>&1 || status=1; \
	  grep -h "BENCH PASS\|BENCH FAIL" $(BENCH_OPEN_WORK)/case$$number.log \
	    || { echo "case $$number: no verdict"; status=1; }; \
	  tail -1 $(BENCH_OPEN_WORK)/case$$number.log | grep -q "BENCH PASS" || status=1; \
	done; \
	exit $$status
