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
