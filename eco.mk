# Functional ECOs on the routed top: the patched copy of the sources, its synthesis and the layout
# stages on a routed database; included after the Makefile.
# ECO=NAME names the patches eco/NAME_*.patch and the configuration signoff/sagitta_bps_NAME.toml;
# without it no ECO stage exists. ECO_KIND=metal (the default) makes a metal-only change on spares,
# as release 1.5's ECO 2 did; ECO_KIND=all adds cells, as release 1.3's ECO 1 did. Both ECOs are in
# the sources since base 3, and each release builds its own ECO with 'make eco' at its commit.

ECO ?=
ECO_KIND ?= metal
ifneq ($(ECO),)
ECO_SRC := $(BUILD)/$(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)_*.patch))
ECO_FROZEN := $(wildcard rtl/*.sv model/*.py tb/*.sv tests/cases/* designs/*.json) design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-source eco-synth eco-difference eco-patch eco-route eco-repair eco-final eco eco-ci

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

# Logic difference and patch
# The released synthesized netlist against the new one gives the registers that differ, and the
# patch of the routed netlist is proved against the new one before the database is touched.
ECO_START := $(TOP_DIR)/6_final
ECO_DIFF := $(ECO_TOP_DIR)/difference
# A metal-only patch takes the spares of the settings' regions, within their reach.
ECO_SETTINGS := $(SETTINGS) flow/eco_settings.tcl
ifeq ($(ECO_KIND),metal)
ECO_BUILDER := scripts/eco_spare_patch.py
ECO_SPARE_REGIONS := $(shell echo 'source flow/settings.tcl; source flow/eco_settings.tcl; puts $$eco_spare_regions' | tclsh)
ECO_SPARE_REACH := $(shell echo 'source flow/settings.tcl; source flow/eco_settings.tcl; puts $$eco_spare_reach_um' | tclsh)
ECO_BUILDER_ARGS := --def $(ECO_START).def --spares $(TOP_DIR)/reports/spares.txt --regions $(ECO_SPARE_REGIONS) --reach $(ECO_SPARE_REACH)
else
ECO_BUILDER := scripts/eco_patch.py
ECO_BUILDER_ARGS :=
endif
$(eval $(call content_hash,eco_difference,tools/eco_difference.py scripts/eco_patch.py $(ECO_BUILDER) scripts/defread.py $(ECO_SETTINGS) $(TOP_DIR)/synth/$(TOP).v $(ECO_TOP_DIR)/synth/$(TOP).v $(ECO_START).odb $(TOP_DIR)/reports/spares.txt $(TILE_SLOW_LIB),$(PROOF_VERSION) $(ECO_BUILDER_ARGS)))
$(ECO_DIFF)/patch_proved.tcl: $(HASH_DIR)/eco_difference.sha
	$(call eco_difference,$(TOP_DIR)/synth/$(TOP).v,$(ECO_TOP_DIR)/synth/$(TOP).v,$(ECO_START).v,$(TILE_SLOW_LIB),$(ECO_DIFF),$(ECO_BUILDER),$(ECO_BUILDER_ARGS),$(ECO)_)

eco-difference: $(ECO_DIFF)/patch_proved.tcl

ifeq ($(ECO_KIND),metal)
# Metal-only stages on the released routed top
# The patch moves pins onto spare nets, with every cell, the fill and every other wire as they
# stand. A net that loses a pin is cut back to the pins it keeps, the touched nets are routed on
# the lowest layers, and the result is held to the start as DEF text.
$(ECO_TOP_DIR)/1_trim.tcl: scripts/eco_trim.py scripts/defread.py $(ECO_START).odb $(ECO_DIFF)/patch_proved.tcl
	mkdir -p $(@D)
	python3 scripts/eco_trim.py --def $(ECO_START).def --lef $(LEFS) $(TILE_LEF) --patch $(ECO_DIFF)/patch_proved.tcl --out $@.new
	mv $@.new $@

$(eval $(call content_hash,eco_metal_route,flow/eco_metal_route.tcl scripts/eco_held.py $(ECO_SETTINGS) $(ECO_START).odb $(ECO_DIFF)/patch_proved.tcl $(ECO_TOP_DIR)/1_trim.tcl,$(LAYOUT_VERSION)))
$(ECO_TOP_DIR)/2_route.odb: $(HASH_DIR)/eco_metal_route.sha
	$(call layout,flow/eco_metal_route.tcl,$(ECO_TOP_DIR)/logs/2_route.log,FLOW_INPUT=$(ECO_START).odb \
	  FLOW_PATCH=$(ECO_DIFF)/patch_proved.tcl FLOW_TRIM=$(ECO_TOP_DIR)/1_trim.tcl FLOW_RESULT=$(basename $@) \
	  FLOW_REPORTS=$(ECO_TOP_DIR)/reports)
	python3 scripts/eco_held.py --start $(ECO_START).def --eco $(ECO_TOP_DIR)/2_route.def --touched $(ECO_TOP_DIR)/2_route.touched.txt \
	  | tee $(ECO_TOP_DIR)/reports/held.txt; [ $${PIPESTATUS[0]} -eq 0 ] || { rm -f $@; exit 1; }

$(eval $(call content_hash,eco_metal_final,flow/eco_metal_final.tcl $(ECO_SETTINGS) $(ECO_TOP_DIR)/2_route.odb,$(LAYOUT_VERSION)))
$(ECO_TOP_DIR)/6_final.odb: $(HASH_DIR)/eco_metal_final.sha
	$(call layout,flow/eco_metal_final.tcl,$(ECO_TOP_DIR)/logs/6_final.log,FLOW_INPUT=$(ECO_TOP_DIR)/2_route.odb \
	  FLOW_RESULT=$(basename $@))

# The spares stay where the start placed them, and the use report lists those that the patch took
$(ECO_TOP_DIR)/reports/spares.txt: $(TOP_DIR)/reports/spares.txt
	mkdir -p $(@D) && cp $< $@

$(ECO_TOP_DIR)/reports/spare_use.txt: scripts/spare_use.py scripts/defread.py $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/reports/spares.txt $(ECO_DIFF)/patch_proved.tcl
	python3 scripts/spare_use.py --spares $(ECO_TOP_DIR)/reports/spares.txt --start $(ECO_START).def \
	  --def $(ECO_TOP_DIR)/6_final.def --lef $(LEFS) $(TILE_LEF) --patch $(ECO_DIFF)/patch_proved.tcl \
	  --marks $(ECO_TOP_DIR)/reports/eco_marks.txt > $@.new
	mv $@.new $@
	cat $@

# Mask list: the layers on which the ECO top's GDS differs from the start's
ECO_MASK_LAYERS := $(shell echo 'source flow/settings.tcl; source flow/eco_settings.tcl; puts $$eco_mask_layers' | tclsh)
$(ECO_TOP_DIR)/reports/mask_list.txt: scripts/mask_list.py $(TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/6_final.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/mask_list.py -rd base=$(TOP_DIR)/6_final.gds -rd eco=$(ECO_TOP_DIR)/6_final.gds \
	  -rd allowed='$(ECO_MASK_LAYERS)' -rd tech=$(KLAYOUT_TECH) -rd threads=$(THREADS) -rd report=$@.new > $(ECO_TOP_DIR)/logs/mask_list.log 2>&1; \
	  status=$$?; cat $@.new 2>/dev/null || tail -n 30 $(ECO_TOP_DIR)/logs/mask_list.log; [ $$status -eq 0 ] && mv $@.new $@

ECO_STAGE_LOGS := $(ECO_DIFF).log $(addprefix $(ECO_TOP_DIR)/logs/,2_route.log 6_final.log 6_gds.log)
ECO_REPORTS := $(ECO_TOP_DIR)/reports/spare_use.txt $(ECO_TOP_DIR)/reports/mask_list.txt
eco: eco-final eco-proof eco-pictures $(ECO_REPORTS)
	@cat $(ECO_TOP_DIR)/reports/recover/report.txt
	@awk '/^wall_s/ { seconds += $$2; stages++ } END { if (stages != $(words $(ECO_STAGE_LOGS))) exit 1; \
	  printf "minutes from the start database to GDS: %.1f over %d stages\n", seconds / 60, stages }' $(ECO_STAGE_LOGS) \
	  | tee $(ECO_TOP_DIR)/reports/minutes.txt

# The use report writes the marks
ECO_MARKS := $(ECO_TOP_DIR)/reports/eco_marks.txt
ECO_MARKS_MADE_BY := $(ECO_TOP_DIR)/reports/spare_use.txt
ECO_PATCH_LAYERS := DIEAREA ACTIVE M2 M3 M4
else
# Patch, routing and repair on the released routed top
# Each stage saves its database. The tile's released views time the top.
ECO_TILE_LIBS := FLOW_MACRO_LIBS_SS=$(TILE_VIEWS)/$(TILE)_ss.lib FLOW_MACRO_LIBS_FF=$(TILE_VIEWS)/$(TILE)_ff.lib

$(eval $(call content_hash,eco_patch,flow/eco_patch.tcl $(ECO_SETTINGS) $(ECO_START).odb $(ECO_DIFF)/patch_proved.tcl,$(LAYOUT_VERSION)))
$(ECO_TOP_DIR)/1_patch.odb: $(HASH_DIR)/eco_patch.sha
	$(call layout,flow/eco_patch.tcl,$(ECO_TOP_DIR)/logs/1_patch.log,FLOW_INPUT=$(ECO_START).odb \
	  FLOW_PATCH=$(ECO_DIFF)/patch_proved.tcl FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(ECO_TOP_DIR)/reports)

$(eval $(call content_hash,eco_route,flow/eco_route.tcl $(ECO_SETTINGS) $(ECO_TOP_DIR)/1_patch.odb,$(LAYOUT_VERSION)))
$(ECO_TOP_DIR)/2_route.odb: $(HASH_DIR)/eco_route.sha
	$(call layout,flow/eco_route.tcl,$(ECO_TOP_DIR)/logs/2_route.log,FLOW_INPUT=$(ECO_TOP_DIR)/1_patch.odb \
	  FLOW_TOUCHED=$(ECO_TOP_DIR)/1_patch.touched.txt FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(ECO_TOP_DIR)/reports)

$(eval $(call content_hash,eco_repair,flow/eco_repair.tcl flow/extracted_repair.tcl $(ECO_SETTINGS) $(TOP_SDC) $(TOP_CORNER_LIBS) $(ECO_TOP_DIR)/2_route.odb,$(LAYOUT_VERSION)))
$(ECO_TOP_DIR)/3_repair.odb: $(HASH_DIR)/eco_repair.sha
	$(call layout,flow/eco_repair.tcl,$(ECO_TOP_DIR)/logs/3_repair.log,$(ECO_TILE_LIBS) FLOW_INPUT=$(ECO_TOP_DIR)/2_route.odb \
	  FLOW_TOUCHED=$(ECO_TOP_DIR)/1_patch.touched.txt FLOW_PATCH=$(ECO_DIFF)/patch_proved.tcl FLOW_SDC=$(TOP_SDC) \
	  FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(ECO_TOP_DIR)/reports)

eco-patch: $(ECO_TOP_DIR)/1_patch.odb
eco-route: $(ECO_TOP_DIR)/2_route.odb
eco-repair: $(ECO_TOP_DIR)/3_repair.odb
# Wall time from the start database to GDS: logic difference and patch proof, then the layout stages
ECO_STAGE_LOGS := $(ECO_DIFF).log $(addprefix $(ECO_TOP_DIR)/logs/,1_patch.log 2_route.log 3_repair.log 6_final.log 6_gds.log)
eco: eco-final eco-proof eco-pictures
	@cat $(ECO_TOP_DIR)/reports/eco_timing.txt
	@awk '/^wall_s/ { seconds += $$2; stages++ } END { if (stages != $(words $(ECO_STAGE_LOGS))) exit 1; \
	  printf "minutes from the start database to GDS: %.1f over %d stages\n", seconds / 60, stages }' $(ECO_STAGE_LOGS) \
	  | tee $(ECO_TOP_DIR)/reports/minutes.txt

$(eval $(call content_hash,eco_final,flow/eco_final.tcl $(ECO_SETTINGS) $(ECO_TOP_DIR)/3_repair.odb,$(LAYOUT_VERSION)))
$(ECO_TOP_DIR)/6_final.odb: $(HASH_DIR)/eco_final.sha
	$(call layout,flow/eco_final.tcl,$(ECO_TOP_DIR)/logs/6_final.log,FLOW_INPUT=$(ECO_TOP_DIR)/3_repair.odb \
	  FLOW_FILL=$(ECO_TOP_DIR)/1_patch.fill.txt FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(ECO_TOP_DIR)/reports)

ECO_MARKS := $(ECO_TOP_DIR)/3_repair.changed.txt
ECO_MARKS_MADE_BY := $(ECO_TOP_DIR)/3_repair.odb
ECO_PATCH_LAYERS := DIEAREA ACTIVE M5 M6 M7
endif

# Landing checks of the ECO: the patched copy's lock, design and bench, and the faults that undo
# the ECOs in it
eco-ci: $(ECO_SRC)/design.json
	signoff run signoff/$(TOP)_$(ECO).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,faults --out $(BUILD)/signoff/$(TOP)_$(ECO).quick

# GDS and the separate timing sessions of the ECO top
$(ECO_TOP_DIR)/6_final.gds: scripts/top_gds.py $(ECO_TOP_DIR)/6_final.odb $(TILE_DIR)/6_final.gds $(TILE_LEF)
	$(call timed,QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/top_gds.py -rd def=$(ECO_TOP_DIR)/6_final.def \
	  -rd lefs='$(LEFS) $(TILE_LEF)' -rd cells='$(GDS_CELLS)' -rd blocks=$(TILE_DIR)/6_final.gds -rd tech=$(KLAYOUT_TECH) \
	  -rd gds=$@ > $(ECO_TOP_DIR)/logs/6_gds.log 2>&1,$(ECO_TOP_DIR)/logs/6_gds.log) \
	  || { tail -n 30 $(ECO_TOP_DIR)/logs/6_gds.log; exit 1; }

$(foreach mode,$(RECOVER_MODES),$(foreach corner,$(RECOVER_CORNERS),$(eval $(call recover_timing,$(ECO_TOP_DIR),$(TOP),$(mode),$(corner),$(TILE_VIEWS)/$(TILE)_$(corner).lib))))
$(ECO_TOP_DIR)/reports/recover/report.txt: $(call recover_sessions,$(ECO_TOP_DIR))
	cat $^ > $@
	cat $@

eco-final: $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/reports/recover/report.txt

# Sign-off of the ECO top and its own checks
# The own checks, the scan shift, the four-state reset run and the hand-off views run as for the
# released top, on the ECO top and with folders of their own. The leakage before is the start's,
# release 1.2 after its recovery.
ECO_SIGNOFF := $(BUILD)/signoff/$(TOP)_$(ECO)
ECO_OWN := CHECKED_TOP=$(ECO_TOP_DIR) OWN_DIR=$(BUILD)/checks_$(ECO) OWN_TAG=own_$(ECO) \
  TRUNK_SIGNOFF=$(ECO_SIGNOFF) OWN_BEFORE_TILE=$(TILE_DIR)/6_final.v OWN_BEFORE_TOP=$(ECO_START).v \
  $(if $(filter metal,$(ECO_KIND)),OWN_SPARE_USE=$(ECO_TOP_DIR)/reports/spare_use.txt)
ECO_HANDOFF := HANDOFF_DB_TOP=$(ECO_TOP_DIR)/6_final.odb HANDOFF_OUT=$(BUILD)/handoff_$(ECO) HANDOFF_TAG=handoff_$(ECO)

.PHONY: eco-signoff eco-signoff-own eco-scan-sim eco-xcheck eco-handoff eco-handoff-check eco-checks eco-proof

eco-signoff: eco-final views
	signoff run signoff/$(TOP)_$(ECO).toml -D build=$(BUILD) -D tile_report=$(BUILD)/signoff/$(TILE)/report.json \
	  -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF)

eco-signoff-own: eco-final $(ECO_REPORTS)
	$(MAKE) --no-print-directory -k signoff-own $(ECO_OWN)

eco-scan-sim: eco-final
	$(MAKE) --no-print-directory scan-sim-top SCAN_TOP_NETLIST=$(ECO_TOP_DIR)/6_final.v SCAN_DIR=$(BUILD)/sim/scan_$(ECO)

eco-xcheck: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory xcheck RTL_FILES='$(ECO_RTL)' XCHECK_ROOT=$(ECO_SRC)/ SIM_DIR=$(BUILD)/sim/xcheck_$(ECO)

eco-handoff: eco-final
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

eco-handoff-check: eco-handoff
	$(MAKE) --no-print-directory handoff-check-grade $(ECO_HANDOFF)

eco-checks:
	$(MAKE) --no-print-directory -k eco-signoff-own eco-scan-sim eco-xcheck eco-handoff-check

# Equivalence of the ECO top: a proof against the patched RTL, and a run against the frozen RTL
# that must fail exactly at the registers of the logic difference
$(eval $(call content_hash,eco_proof_netlist,flow/eco_proof_netlist.tcl $(SETTINGS) $(ECO_TOP_DIR)/6_final.odb,$(LAYOUT_VERSION)))
$(ECO_TOP_DIR)/proof/netlist.v: $(HASH_DIR)/eco_proof_netlist.sha
	$(call layout,flow/eco_proof_netlist.tcl,$(ECO_TOP_DIR)/logs/proof_netlist.log,FLOW_INPUT=$(ECO_TOP_DIR)/6_final.odb FLOW_RESULT=$@)

$(eval $(call content_hash,eco_proof,tools/eco_proof.py $(ECO_RTL) $(ECO_TOP_DIR)/proof/netlist.v $(TILE_SLOW_LIB),$(PROOF_VERSION) $(SYNTH_VERSION)))
$(ECO_TOP_DIR)/proof/patched.passed: $(HASH_DIR)/eco_proof.sha
	$(call eco_proof,$(ECO_TOP_DIR)/proof/netlist.v,$(ECO_RTL),$(TILE_SLOW_LIB),$(ECO_TOP_DIR)/proof/patched,)
	touch $@

$(eval $(call content_hash,eco_proof_frozen,tools/eco_proof.py $(TOP_RTL) $(ECO_RTL) $(ECO_TOP_DIR)/proof/netlist.v $(ECO_START).v $(ECO_TOP_DIR)/6_final.v $(TILE_SLOW_LIB) $(ECO_DIFF)/patch_proved.tcl,$(PROOF_VERSION) $(SYNTH_VERSION)))
$(ECO_TOP_DIR)/proof/frozen.passed: $(HASH_DIR)/eco_proof_frozen.sha
	$(call eco_proof,$(ECO_TOP_DIR)/proof/netlist.v,$(ECO_RTL),$(TILE_SLOW_LIB),$(ECO_TOP_DIR)/proof/frozen,$(TOP_RTL),$(ECO_DIFF)/points.txt,$(if $(filter metal,$(ECO_KIND)),$(ECO_START).v $(ECO_TOP_DIR)/6_final.v))
	touch $@

eco-proof: $(ECO_TOP_DIR)/proof/patched.passed $(ECO_TOP_DIR)/proof/frozen.passed

# Pictures of the ECO top: the whole die and the patched region, changes marked
ECO_PICTURES := doc/images/$(TOP)_$(ECO)_routed.png doc/images/$(TOP)_$(ECO)_patch.png
doc/images/$(TOP)_$(ECO)_routed.png: scripts/layout_picture.py $(ECO_TOP_DIR)/6_final.gds $(ECO_MARKS_MADE_BY)
	$(call gds_picture,$(ECO_TOP_DIR)/6_final.gds,$@,2000,DIEAREA ACTIVE,,-rd marks=$(ECO_MARKS))

doc/images/$(TOP)_$(ECO)_patch.png: scripts/layout_picture.py $(ECO_TOP_DIR)/6_final.gds $(ECO_MARKS_MADE_BY)
	$(call gds_picture,$(ECO_TOP_DIR)/6_final.gds,$@,1600,$(ECO_PATCH_LAYERS),,-rd marks=$(ECO_MARKS) \
	  -rd window="$$(awk 'NR == 1 { x1 = $$2; y1 = $$3; x2 = $$4; y2 = $$5 } { if ($$2 < x1) x1 = $$2; if ($$3 < y1) y1 = $$3; \
	    if ($$4 > x2) x2 = $$4; if ($$5 > y2) y2 = $$5 } END { print x1 - 5, y1 - 5, x2 + 5, y2 + 5 }' $(ECO_MARKS))")

eco-pictures: $(ECO_PICTURES)

endif
