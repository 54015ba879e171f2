# ECO 1 on the released top: the patched copy of the sources, its synthesis and the layout stages
# on the released routed database; included after the Makefile

ECO := eco1
ECO_SRC := $(BUILD)/$(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)_*.patch))
ECO_FROZEN := $(wildcard rtl/*.sv model/*.py tb/*.sv tests/cases/* designs/*.json) design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-source eco-synth

# Patched copy
# The patches apply to a copy of the frozen sources, whose vectors are written again by the
# patched model, and whose design description points into the copy.
$(eval $(call content_hash,eco_source,$(ECO_PATCHES) scripts/eco_design.py $(ECO_FROZEN),))
$(ECO_SRC)/design.json: $(HASH_DIR)/eco_source.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests designs design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/bps_model.py --selftest
	python3 $(ECO_SRC)/model/make_cases.py --out $(ECO_SRC)/tests/cases
	python3 scripts/eco_design.py --design design.json --copy $(ECO_SRC) > $@.new
	mv $@.new $@

eco-source: $(ECO_SRC)/design.json

# Synthesis of the patched copy, with the frozen script, settings and constraints
ECO_TOP_DIR := $(BUILD)/$(TOP)_$(ECO)
$(ECO_RTL): $(ECO_SRC)/design.json ;
$(eval $(call content_hash,eco_synth,$(ECO_RTL) $(SYNTH_INPUTS) $(SETTINGS) $(TOP_SDC),$(SYNTH_VERSION) $(TOP_RESETS)))
$(ECO_TOP_DIR)/synth/$(TOP).v: $(HASH_DIR)/eco_synth.sha
	$(call synthesize,$(TOP),$(@D),$(TOP_SDC),$(TOP_RESETS),$(ECO_RTL))

eco-synth: $(ECO_TOP_DIR)/synth/$(TOP).v
