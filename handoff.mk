# Hand-off views of both levels, from each level's routed database; included after the Makefile

.PHONY: handoff handoff-check handoff-check-grade

# Inputs and outputs
# Each level's views come from one database. Its GDS is by default the merged layout beside it
# (X.gds for X.odb), so a later stage that writes a new database must also merge its GDS.
HANDOFF_DB_TILE ?= $(TILE_DIR)/6_final.odb
HANDOFF_DB_TOP ?= $(TOP_DIR)/6_final.odb
HANDOFF_GDS_TILE ?= $(HANDOFF_DB_TILE:.odb=.gds)
HANDOFF_GDS_TOP ?= $(HANDOFF_DB_TOP:.odb=.gds)
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_TAG ?= handoff
HANDOFF_TILE := $(HANDOFF_OUT)/$(TILE)
HANDOFF_TOP := $(HANDOFF_OUT)/$(TOP)
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_MODES := func shift
TOP_VIEW_SDC := constraints/$(TOP)$(GRADE_SUFFIX).views.sdc

handoff_views = $(1).gds $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) $(1).v $(1).pg.v $(1).spef \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)

# $(call handoff_listing,LEVEL,DATABASE,GDS,LISTING,BLOCKS)
# One line a view: file, kind, level, stage, corner, then a note.
define handoff_listing
{ echo '# $(1) views from $(2), layout from $(3)'; \
  row() { printf '%-24s %-8s %-12s %-10s %-10s %s\n' "$$@"; }; \
  stage=$(notdir $(basename $(2))); \
  row file view level stage corner note; \
  row $(1).gds gds $(1) $$stage - 'merged layout, cells$(foreach block,$(5), and $(block)) included'; \
  row $(1).lef lef $(1) $$stage - abstract; \
  $(foreach corner,$(VIEW_CORNERS),row $(1)_$(corner).lib liberty $(1) $$stage $(corner) \
    'timing model$(foreach block,$(5),$(comma) with $(block)_$(corner).lib)'; ) \
  row $(1).v verilog $(1) $$stage - 'logical, no supply pins, taps or fillers'; \
  row $(1).pg.v verilog $(1) $$stage - 'physical, supply pins and every cell'; \
  row $(1).spef spef $(1) $$stage $(subst $(space),/,$(VIEW_CORNERS)) 'the kit has one set of extraction rules for every corner'; \
  $(foreach mode,$(HANDOFF_MODES),row $(1).$(mode).sdc sdc $(1) $$stage ss/ff '$(mode) mode, propagated clocks, port delays from a register picked at these corners'; ) \
} > $(4)
endef
space := $(empty) $(empty)
comma := ,

# Tile
$(HANDOFF_TILE)/$(TILE).gds: $(HANDOFF_GDS_TILE)
	mkdir -p $(@D)
	cp $< $@

$(eval $(call content_hash,$(HANDOFF_TAG)_tile_abstract,flow/handoff_abstract.tcl $(SETTINGS) $(HANDOFF_DB_TILE),$(LAYOUT_VERSION) $(HANDOFF_DB_TILE)))
$(HANDOFF_TILE)/$(TILE).lef: $(HASH_DIR)/$(HANDOFF_TAG)_tile_abstract.sha
	$(call layout,flow/handoff_abstract.tcl,$(HANDOFF_LOGS)/$(TILE)_abstract.log,FLOW_LEVEL=tile FLOW_INPUT=$(HANDOFF_DB_TILE) FLOW_RESULT=$@)

$(foreach corner,$(VIEW_CORNERS),$(eval $(call content_hash,$(HANDOFF_TAG)_tile_lib_$(corner),flow/handoff_timing.tcl $(SETTINGS) $(VIEW_SDC) $(HANDOFF_DB_TILE),$(LAYOUT_VERSION) $(HANDOFF_DB_TILE))))
$(HANDOFF_TILE)/$(TILE)_%.lib: $(HASH_DIR)/$(HANDOFF_TAG)_tile_lib_%.sha
	$(call layout,flow/handoff_timing.tcl,$(HANDOFF_LOGS)/$(TILE)_lib_$*.log,FLOW_CORNER=$* FLOW_INPUT=$(HANDOFF_DB_TILE) FLOW_SDC=$(VIEW_SDC) FLOW_RESULT=$@)

$(eval $(call content_hash,$(HANDOFF_TAG)_tile_netlist,flow/handoff_netlist.tcl $(SETTINGS) $(HANDOFF_DB_TILE),$(LAYOUT_VERSION) $(HANDOFF_DB_TILE)))
$(HANDOFF_TILE)/$(TILE).v $(HANDOFF_TILE)/$(TILE).pg.v &: $(HASH_DIR)/$(HANDOFF_TAG)_tile_netlist.sha
	$(call layout,flow/handoff_netlist.tcl,$(HANDOFF_LOGS)/$(TILE)_netlist.log,FLOW_INPUT=$(HANDOFF_DB_TILE) FLOW_RESULT=$(HANDOFF_TILE)/$(TILE))

$(eval $(call content_hash,$(HANDOFF_TAG)_tile_spef,flow/handoff_parasitics.tcl $(SETTINGS) $(HANDOFF_DB_TILE),$(LAYOUT_VERSION) $(HANDOFF_DB_TILE)))
$(HANDOFF_TILE)/$(TILE).spef: $(HASH_DIR)/$(HANDOFF_TAG)_tile_spef.sha
	$(call layout,flow/handoff_parasitics.tcl,$(HANDOFF_LOGS)/$(TILE)_spef.log,FLOW_INPUT=$(HANDOFF_DB_TILE) FLOW_RESULT=$@)

$(foreach mode,$(HANDOFF_MODES),$(eval $(call content_hash,$(HANDOFF_TAG)_tile_sdc_$(mode),flow/handoff_constraints.tcl $(SETTINGS) constraints/$(TILE)$(GRADE_SUFFIX).$(mode).sdc $(HANDOFF_DB_TILE),$(LAYOUT_VERSION) $(HANDOFF_DB_TILE))))
$(HANDOFF_TILE)/$(TILE).%.sdc: $(HASH_DIR)/$(HANDOFF_TAG)_tile_sdc_%.sha
	$(call layout,flow/handoff_constraints.tcl,$(HANDOFF_LOGS)/$(TILE)_sdc_$*.log,FLOW_INPUT=$(HANDOFF_DB_TILE) FLOW_SDC=constraints/$(TILE)$(GRADE_SUFFIX).$*.sdc FLOW_RESULT=$@)

$(HANDOFF_TILE)/views.txt: $(addprefix $(HANDOFF_TILE)/,$(call handoff_views,$(TILE)))
	$(call handoff_listing,$(TILE),$(HANDOFF_DB_TILE),$(HANDOFF_GDS_TILE),$@)

# Top, with the tile's views of the same corner
$(HANDOFF_TOP)/$(TOP).gds: $(HANDOFF_GDS_TOP)
	mkdir -p $(@D)
	cp $< $@

$(eval $(call content_hash,$(HANDOFF_TAG)_top_abstract,flow/handoff_abstract.tcl $(SETTINGS) $(HANDOFF_DB_TOP),$(LAYOUT_VERSION) $(HANDOFF_DB_TOP)))
$(HANDOFF_TOP)/$(TOP).lef: $(HASH_DIR)/$(HANDOFF_TAG)_top_abstract.sha
	$(call layout,flow/handoff_abstract.tcl,$(HANDOFF_LOGS)/$(TOP)_abstract.log,FLOW_LEVEL=top FLOW_INPUT=$(HANDOFF_DB_TOP) FLOW_RESULT=$@)

$(foreach corner,$(VIEW_CORNERS),$(eval $(call content_hash,$(HANDOFF_TAG)_top_lib_$(corner),flow/handoff_timing.tcl $(SETTINGS) $(TOP_VIEW_SDC) $(HANDOFF_DB_TOP) $(HANDOFF_TILE)/$(TILE)_$(corner).lib,$(LAYOUT_VERSION) $(HANDOFF_DB_TOP))))
$(HANDOFF_TOP)/$(TOP)_%.lib: $(HASH_DIR)/$(HANDOFF_TAG)_top_lib_%.sha
	$(call layout,flow/handoff_timing.tcl,$(HANDOFF_LOGS)/$(TOP)_lib_$*.log,FLOW_CORNER=$* FLOW_MACRO_LIBS=$(HANDOFF_TILE)/$(TILE)_$*.lib \
	  FLOW_INPUT=$(HANDOFF_DB_TOP) FLOW_SDC=$(TOP_VIEW_SDC) FLOW_RESULT=$@)

$(eval $(call content_hash,$(HANDOFF_TAG)_top_netlist,flow/handoff_netlist.tcl $(SETTINGS) $(HANDOFF_DB_TOP),$(LAYOUT_VERSION) $(HANDOFF_DB_TOP)))
$(HANDOFF_TOP)/$(TOP).v $(HANDOFF_TOP)/$(TOP).pg.v &: $(HASH_DIR)/$(HANDOFF_TAG)_top_netlist.sha
	$(call layout,flow/handoff_netlist.tcl,$(HANDOFF_LOGS)/$(TOP)_netlist.log,FLOW_INPUT=$(HANDOFF_DB_TOP) FLOW_RESULT=$(HANDOFF_TOP)/$(TOP))

$(eval $(call content_hash,$(HANDOFF_TAG)_top_spef,flow/handoff_parasitics.tcl $(SETTINGS) $(HANDOFF_DB_TOP),$(LAYOUT_VERSION) $(HANDOFF_DB_TOP)))
$(HANDOFF_TOP)/$(TOP).spef: $(HASH_DIR)/$(HANDOFF_TAG)_top_spef.sha
	$(call layout,flow/handoff_parasitics.tcl,$(HANDOFF_LOGS)/$(TOP)_spef.log,FLOW_INPUT=$(HANDOFF_DB_TOP) FLOW_RESULT=$@)

HANDOFF_TOP_MACROS := FLOW_MACRO_LIBS_SS=$(HANDOFF_TILE)/$(TILE)_ss.lib FLOW_MACRO_LIBS_FF=$(HANDOFF_TILE)/$(TILE)_ff.lib
$(foreach mode,$(HANDOFF_MODES),$(eval $(call content_hash,$(HANDOFF_TAG)_top_sdc_$(mode),flow/handoff_constraints.tcl $(SETTINGS) constraints/$(TOP)$(GRADE_SUFFIX).$(mode).sdc $(HANDOFF_DB_TOP) $(HANDOFF_TILE)/$(TILE)_ss.lib $(HANDOFF_TILE)/$(TILE)_ff.lib,$(LAYOUT_VERSION) $(HANDOFF_DB_TOP))))
$(HANDOFF_TOP)/$(TOP).%.sdc: $(HASH_DIR)/$(HANDOFF_TAG)_top_sdc_%.sha
	$(call layout,flow/handoff_constraints.tcl,$(HANDOFF_LOGS)/$(TOP)_sdc_$*.log,$(HANDOFF_TOP_MACROS) FLOW_INPUT=$(HANDOFF_DB_TOP) \
	  FLOW_SDC=constraints/$(TOP)$(GRADE_SUFFIX).$*.sdc FLOW_RESULT=$@)

$(HANDOFF_TOP)/views.txt: $(addprefix $(HANDOFF_TOP)/,$(call handoff_views,$(TOP)))
	$(call handoff_listing,$(TOP),$(HANDOFF_DB_TOP),$(HANDOFF_GDS_TOP),$@,$(TILE))

handoff: $(HANDOFF_TILE)/views.txt $(HANDOFF_TOP)/views.txt

# Check of the hand-off views
# Whatever is in the folders is checked, missing views included, so the target builds nothing.
# Each level's views are loaded in one layout session, then read on their own.
HANDOFF_CHECK := $(HANDOFF_OUT)/check
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_BLOCKS_$(TILE) :=
HANDOFF_BLOCKS_$(TOP) := $(TILE)

$(HANDOFF_CHECK)/%/session.txt: FORCE
	rm -f $@
	$(call layout,scripts/check_views.tcl,$(HANDOFF_CHECK)/$*/session.log,FLOW_DESIGN=$* FLOW_VIEWS=$(HANDOFF_OUT)/$* \
	  FLOW_MODES='$(HANDOFF_MODES)' FLOW_BLOCKS='$(HANDOFF_BLOCKS_$*)' \
	  FLOW_BLOCK_VIEWS='$(foreach block,$(HANDOFF_BLOCKS_$*),$(HANDOFF_OUT)/$(block))' FLOW_REPORT=$@)

handoff-check-grade: $(HANDOFF_CHECK)/$(TILE)/session.txt $(HANDOFF_CHECK)/$(TOP)/session.txt
	status=0; \
	for level in $(TILE) $(TOP); do \
	  $(HANDOFF_PYTHON) scripts/check_views.py --level $$level --views $(HANDOFF_OUT)/$$level \
	    --session $(HANDOFF_CHECK)/$$level/session.txt --session-log $(HANDOFF_CHECK)/$$level/session.log \
	    --corners $(VIEW_CORNERS) --modes $(HANDOFF_MODES) \
	    $$([ $$level = $(TOP) ] && echo --blocks $(HANDOFF_TILE) --short-edges) \
	    --output $(HANDOFF_CHECK)/$$level/check.txt || status=1; \
	done; \
	exit $$status

# Both grades' views: this grade's, then each other grade's from its own build folder
ifeq ($(GRADE),)
handoff-check:
	status=0; $(MAKE) --no-print-directory handoff-check-grade || status=1; \
	$(foreach grade,$(GRADES),$(call grade_make,$(grade)) handoff-check-grade || status=1;) \
	exit $$status
else
handoff-check: handoff-check-grade
endif

# Drop-in rule: each grade's abstract of each level has the 1.06 GHz grade's outline, pin names,
# pin layers and pin positions (specification, Speed grades)
.PHONY: dropin-check
DROPIN_DIR := $(BUILD)/checks/dropin
dropin-check:
	mkdir -p $(DROPIN_DIR)
	status=0; \
	for grade in $(GRADES); do for level in $(TILE) $(TOP); do \
	  python3 scripts/check_dropin.py --level $$level --reference $(HANDOFF_OUT)/$$level/$$level.lef \
	    --grade $(BUILD)/grade_$$grade/handoff/$$level/$$level.lef --output $(DROPIN_DIR)/$${level}_$$grade.txt || status=1; \
	done; done; \
	exit $$status
