# Register comparison of RTL versions over the testbench runs; included by the Makefile after eco.mk

COMPARE_DIR  ?= $(BUILD)/compare
COMPARE_SIM  ?= $(POPPY) sim --seed 1 --threads 1 --build-threads 1
COMPARE_JOBS ?= 4
COMPARE_RUNS ?=
RELEASE_1_0  := 6d5792f
COMPARE       = SIM="$(COMPARE_SIM)" python3 scripts/compare_registers.py --jobs $(COMPARE_JOBS) \
                $(if $(COMPARE_RUNS),--runs "$(COMPARE_RUNS)")

# release 1.2 changes the saturating counters and the ID value, which reaches prdata
# through the register bank's answer
ECO_REGISTERS := --allow 'u_regs.g_counter[*].value' --allow u_regs.cross_rdata --allow u_apb.prdata

# design.json of the RTL copy in folder $(1), from design.json $(2)
define rtl_copy
	jq --arg src $(1) '.files |= map($$src + "/" + .)' $(2) > $(1)/design.json
endef

.PHONY: compare compare-gating compare-eco compare-negative

compare: compare-gating compare-eco compare-negative

# release 1.0 against release 1.1: no register may differ
compare-gating:
	@git rev-parse -q --verify $(RELEASE_1_0)^{commit} > /dev/null \
	  || { echo "release 1.0 ($(RELEASE_1_0)) is not in this repository's history"; exit 2; }
	rm -rf $(COMPARE_DIR)/release_1_0
	mkdir -p $(COMPARE_DIR)/release_1_0
	git archive $(RELEASE_1_0) rtl | tar -x -C $(COMPARE_DIR)/release_1_0
	git show $(RELEASE_1_0):design.json > $(COMPARE_DIR)/release_1_0/design.committed.json
	$(call rtl_copy,$(COMPARE_DIR)/release_1_0,$(COMPARE_DIR)/release_1_0/design.committed.json)
	$(COMPARE) --base $(COMPARE_DIR)/release_1_0/design.json --other design.json \
	  --labels release-1.0 release-1.1 --names tests/release_1_0_names.txt --work $(COMPARE_DIR)/gating

# release 1.1 against the ECO's RTL
compare-eco: $(ECO_DESIGN)
	$(COMPARE) --base design.json --other $(ECO_DESIGN) --labels release-1.1 release-1.2 \
	  $(ECO_REGISTERS) --work $(COMPARE_DIR)/eco

# must fail (exit 1, not 2) on a copy of release 1.1 with one clock-gate enable narrowed
compare-negative:
	rm -rf $(COMPARE_DIR)/narrowed
	mkdir -p $(COMPARE_DIR)/narrowed
	cp -r rtl $(COMPARE_DIR)/narrowed/
	patch -p1 -s -N -d $(COMPARE_DIR)/narrowed < tests/cases/narrowed_enable.patch
	$(call rtl_copy,$(COMPARE_DIR)/narrowed,design.json)
	$(COMPARE) --base design.json --other $(COMPARE_DIR)/narrowed/design.json --labels release-1.1 narrowed-enable \
	  --work $(COMPARE_DIR)/negative > $(COMPARE_DIR)/negative.log 2>&1; \
	  status=$$?; cat $(COMPARE_DIR)/negative.log; test $$status -eq 1
	grep -E '^  u_egress_[ab]\.u_queue_manager\.g_queue\[[0-7]\]\.head +FAIL' $(COMPARE_DIR)/negative.log
	rm -f $(COMPARE_DIR)/negative/*/*/*.trace
