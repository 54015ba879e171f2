# SAGITTA-BPS build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
SIGNOFF_JOBS ?= 12

TILE := bps_tile
TOP := sagitta_bps
TILE_DIR := $(BUILD)/$(TILE)
TOP_DIR := $(BUILD)/$(TOP)
HASH_DIR := $(BUILD)/hash

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/$(TILE).json)
TOP_RTL := $(call design_files,design.json)
TILE_RESETS := rst_in
TOP_RESETS := rst_n ring_rst_n
TILE_SDC := constraints/$(TILE).func.sdc
TOP_SDC := constraints/$(TOP).func.sdc
SLOW_LIBS := $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh)
LEFS := $(shell echo 'source flow/settings.tcl; puts $$lefs' | tclsh)
PHASES := $(shell echo 'source flow/settings.tcl; puts $$phases' | tclsh)
VIEW_CORNERS := $(shell echo 'source flow/settings.tcl; puts [string tolower $$view_corners]' | tclsh)
SETTINGS := flow/settings.tcl

include tools/tools.mk
SIM_DIR := $(BUILD)/sim
include tools/sim.mk

.PHONY: model-check all synth top-synth floorplan grid scan place timing checks proof ci-flow floorplan-check early ci counts FORCE
.PHONY: views top-floorplan top-grid top-scan top-place top-timing pictures top-floorplan-check top-early
.DELETE_ON_ERROR:

all: timing checks proof top-synth counts views top-timing pictures

# Content hashes
# $(call content_hash,NAME,FILES,TEXT) rewrites $(HASH_DIR)/NAME.sha only when the files or the text
# change, so a stage that depends on it redoes when its inputs' content changes, not their dates.
define content_hash
$(HASH_DIR)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
FORCE:

# Synthesis
$(eval $(call content_hash,tile_synth,$(TILE_RTL) $(SYNTH_INPUTS) $(SETTINGS) $(TILE_SDC),$(SYNTH_VERSION) $(TILE_RESETS)))
$(TILE_DIR)/synth/$(TILE).v: $(HASH_DIR)/tile_synth.sha
	$(call synthesize,$(TILE),$(@D),$(TILE_SDC),$(TILE_RESETS),$(TILE_RTL))

$(eval $(call content_hash,top_synth,$(TOP_RTL) $(SYNTH_INPUTS) $(SETTINGS) $(TOP_SDC),$(SYNTH_VERSION) $(TOP_RESETS)))
$(TOP_DIR)/synth/$(TOP).v: $(HASH_DIR)/top_synth.sha
	$(call synthesize,$(TOP),$(@D),$(TOP_SDC),$(TOP_RESETS),$(TOP_RTL))

synth: $(TILE_DIR)/synth/$(TILE).v
top-synth: $(TOP_DIR)/synth/$(TOP).v

# Tile floorplan, grid and scan swap
$(eval $(call content_hash,tile_floorplan,flow/floorplan.tcl $(SETTINGS) $(TILE_SDC) $(TILE_DIR)/synth/$(TILE).v,$(LAYOUT_VERSION)))
$(TILE_DIR)/1_floorplan.odb: $(HASH_DIR)/tile_floorplan.sha
	$(call layout,flow/floorplan.tcl,$(TILE_DIR)/logs/1_floorplan.log,DESIGN=$(TILE) FLOW_NETLIST=$(TILE_DIR)/synth/$(TILE).v FLOW_SDC=$(TILE_SDC) FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TILE_DIR)/reports)

$(eval $(call content_hash,tile_grid,flow/grid.tcl $(SETTINGS) $(TILE_DIR)/1_floorplan.odb,$(LAYOUT_VERSION)))
$(TILE_DIR)/2_grid.odb: $(HASH_DIR)/tile_grid.sha
	$(call layout,flow/grid.tcl,$(TILE_DIR)/logs/2_grid.log,FLOW_INPUT=$(TILE_DIR)/1_floorplan.odb FLOW_RESULT=$(basename $@))

$(eval $(call content_hash,tile_scan,flow/scan_swap.tcl $(SETTINGS) $(TILE_DIR)/2_grid.odb,$(LAYOUT_VERSION)))
$(TILE_DIR)/3_scan.odb: $(HASH_DIR)/tile_scan.sha
	$(call layout,flow/scan_swap.tcl,$(TILE_DIR)/logs/3_scan.log,FLOW_INPUT=$(TILE_DIR)/2_grid.odb FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TILE_DIR)/reports)

floorplan: $(TILE_DIR)/1_floorplan.odb
grid: $(TILE_DIR)/2_grid.odb
scan: $(TILE_DIR)/3_scan.odb

# Tile placement, with scan stitching
$(eval $(call content_hash,tile_place,flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) $(TILE_SDC) $(TILE_DIR)/3_scan.odb,$(LAYOUT_VERSION)))
$(TILE_DIR)/4_place.odb: $(HASH_DIR)/tile_place.sha
	$(call layout,flow/place.tcl,$(TILE_DIR)/logs/4_place.log,FLOW_INPUT=$(TILE_DIR)/3_scan.odb FLOW_SDC=$(TILE_SDC) FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TILE_DIR)/reports)

$(eval $(call content_hash,tile_timing,flow/timing.tcl $(SETTINGS) $(TILE_SDC) $(TILE_DIR)/4_place.odb,$(LAYOUT_VERSION)))
$(TILE_DIR)/reports/place_timing/timing.txt: $(HASH_DIR)/tile_timing.sha
	$(call layout,flow/timing.tcl,$(TILE_DIR)/logs/4_place_timing.log,FLOW_INPUT=$(TILE_DIR)/4_place.odb FLOW_SDC=$(TILE_SDC) FLOW_REPORTS=$(@D))

place: $(TILE_DIR)/4_place.odb
timing: $(TILE_DIR)/reports/place_timing/timing.txt

# CI: the tile through global placement, then the proof of its netlist against the RTL
$(eval $(call content_hash,tile_checks,flow/checks.tcl $(CHECK_INPUTS) $(SETTINGS) $(TILE_SDC) $(TILE_DIR)/4_place.odb,$(LAYOUT_VERSION)))
$(TILE_DIR)/reports/place_checks/checks.txt: $(HASH_DIR)/tile_checks.sha
	$(call layout_checks,$(TILE_DIR)/logs/4_place_checks.log,FLOW_INPUT=$(TILE_DIR)/4_place.odb FLOW_SDC=$(TILE_SDC) FLOW_REPORTS=$(@D))

$(eval $(call content_hash,tile_proof_netlist,flow/proof_netlist.tcl $(SETTINGS) $(TILE_DIR)/4_place.odb,$(LAYOUT_VERSION)))
$(TILE_DIR)/4_place_proof.v: $(HASH_DIR)/tile_proof_netlist.sha
	$(call layout,flow/proof_netlist.tcl,$(TILE_DIR)/logs/4_place_proof_netlist.log,FLOW_INPUT=$(TILE_DIR)/4_place.odb FLOW_RESULT=$@)

$(eval $(call content_hash,tile_proof,$(PROOF_INPUTS) $(TILE_RTL) $(TILE_DIR)/4_place_proof.v $(TILE_DIR)/synth/$(TILE).v,$(PROOF_VERSION) $(PROOF_BUDGET)))
$(TILE_DIR)/proof/passed: $(HASH_DIR)/tile_proof.sha
	$(call prove,$(TILE),$(@D),$(TILE_DIR)/4_place_proof.v,$(TILE_DIR)/synth/stages,$(SLOW_LIBS),$(TILE_RTL))
	touch $@

checks: $(TILE_DIR)/reports/place_checks/checks.txt
proof: $(TILE_DIR)/proof/passed
ci-flow: checks proof

# Tile views for the top: abstract and one timing view a corner, from the placed tile
TILE_VIEWS := $(TILE_DIR)/views
VIEW_SDC := constraints/$(TILE).views.sdc
TILE_LEF := $(TILE_VIEWS)/$(TILE).lef
TILE_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/$(TILE)_$(corner).lib)
TILE_SLOW_LIB := $(TILE_VIEWS)/$(TILE)_ss.lib

$(eval $(call content_hash,tile_abstract,flow/tile_abstract.tcl $(SETTINGS) $(TILE_DIR)/4_place.odb,$(LAYOUT_VERSION)))
$(TILE_LEF): $(HASH_DIR)/tile_abstract.sha
	$(call layout,flow/tile_abstract.tcl,$(TILE_DIR)/logs/5_abstract.log,FLOW_INPUT=$(TILE_DIR)/4_place.odb FLOW_RESULT=$@)

$(foreach corner,$(VIEW_CORNERS),$(eval $(call content_hash,tile_view_$(corner),flow/tile_timing_view.tcl $(SETTINGS) $(VIEW_SDC) $(TILE_DIR)/4_place.odb,$(LAYOUT_VERSION))))
$(TILE_VIEWS)/$(TILE)_%.lib: $(HASH_DIR)/tile_view_%.sha
	$(call layout,flow/tile_timing_view.tcl,$(TILE_DIR)/logs/5_view_$*.log,FLOW_CORNER=$* FLOW_INPUT=$(TILE_DIR)/4_place.odb FLOW_SDC=$(VIEW_SDC) FLOW_RESULT=$@)

views: $(TILE_LEF) $(TILE_LIBS)

# Top floorplan, grid and scan swap, with the tiles as fixed macros
TOP_MACROS := FLOW_MACRO_LEFS=$(TILE_LEF) FLOW_MACRO_LIBS=$(TILE_SLOW_LIB)

$(eval $(call content_hash,top_floorplan,flow/top_floorplan.tcl $(SETTINGS) $(TOP_SDC) $(TOP_DIR)/synth/$(TOP).v $(TILE_LEF) $(TILE_SLOW_LIB),$(LAYOUT_VERSION)))
$(TOP_DIR)/1_floorplan.odb: $(HASH_DIR)/top_floorplan.sha
	$(call layout,flow/top_floorplan.tcl,$(TOP_DIR)/logs/1_floorplan.log,DESIGN=$(TOP) $(TOP_MACROS) FLOW_NETLIST=$(TOP_DIR)/synth/$(TOP).v FLOW_SDC=$(TOP_SDC) FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TOP_DIR)/reports)

$(eval $(call content_hash,top_grid,flow/top_grid.tcl $(SETTINGS) $(TOP_DIR)/1_floorplan.odb,$(LAYOUT_VERSION)))
$(TOP_DIR)/2_grid.odb: $(HASH_DIR)/top_grid.sha
	$(call layout,flow/top_grid.tcl,$(TOP_DIR)/logs/2_grid.log,FLOW_INPUT=$(TOP_DIR)/1_floorplan.odb FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TOP_DIR)/reports)

$(eval $(call content_hash,top_scan,flow/scan_swap.tcl $(SETTINGS) $(TOP_DIR)/2_grid.odb,$(LAYOUT_VERSION)))
$(TOP_DIR)/3_scan.odb: $(HASH_DIR)/top_scan.sha
	$(call layout,flow/scan_swap.tcl,$(TOP_DIR)/logs/3_scan.log,FLOW_INPUT=$(TOP_DIR)/2_grid.odb FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TOP_DIR)/reports)

top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-grid: $(TOP_DIR)/2_grid.odb
top-scan: $(TOP_DIR)/3_scan.odb

# Top placement, with scan stitching, and its timing at the slow corner
$(eval $(call content_hash,top_place,flow/top_place.tcl flow/top_scan_stitch.tcl $(SETTINGS) $(TOP_SDC) $(TILE_SLOW_LIB) $(TOP_DIR)/3_scan.odb,$(LAYOUT_VERSION)))
$(TOP_DIR)/4_place.odb: $(HASH_DIR)/top_place.sha
	$(call layout,flow/top_place.tcl,$(TOP_DIR)/logs/4_place.log,$(TOP_MACROS) FLOW_INPUT=$(TOP_DIR)/3_scan.odb FLOW_SDC=$(TOP_SDC) FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TOP_DIR)/reports)

$(eval $(call content_hash,top_timing,flow/top_timing.tcl $(SETTINGS) $(TOP_SDC) $(TILE_SLOW_LIB) $(TOP_DIR)/4_place.odb,$(LAYOUT_VERSION)))
$(TOP_DIR)/reports/place_timing/timing.txt: $(HASH_DIR)/top_timing.sha
	$(call layout,flow/top_timing.tcl,$(TOP_DIR)/logs/4_place_timing.log,$(TOP_MACROS) FLOW_INPUT=$(TOP_DIR)/4_place.odb FLOW_SDC=$(TOP_SDC) FLOW_REPORTS=$(@D))

top-place: $(TOP_DIR)/4_place.odb
top-timing: $(TOP_DIR)/reports/place_timing/timing.txt

# Pictures of the placed levels for the README
# $(call picture,DEF,LEFS,PNG,LONGEST_SIDE_PX,LAYERS)
define picture
mkdir -p $(BUILD)/logs
QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd def=$(1) -rd lefs='$(2)' -rd png=$(3) \
  -rd pixels=$(4) -rd layers='$(5)' > $(BUILD)/logs/$(notdir $(3:.png=.log)) 2>&1 \
  || { tail -n 30 $(BUILD)/logs/$(notdir $(3:.png=.log)); exit 1; }
endef
PICTURES := doc/images/$(TILE)_placed.png doc/images/$(TOP)_placed.png

doc/images/$(TILE)_placed.png: scripts/layout_picture.py $(TILE_DIR)/4_place.odb
	$(call picture,$(TILE_DIR)/4_place.def,$(LEFS),$@,900,)

doc/images/$(TOP)_placed.png: scripts/layout_picture.py $(TOP_DIR)/4_place.odb $(TILE_LEF)
	$(call picture,$(TOP_DIR)/4_place.def,$(LEFS) $(TILE_LEF),$@,2000,OUTLINE M6.PIN M9 M4.PIN)

pictures: $(PICTURES)

# Floorplan and scan targets of the placed top
top-floorplan-check: $(TOP_DIR)/4_place.odb $(TILE_LEF)
	python3 scripts/check_floorplan.py --level top --def $(TOP_DIR)/4_place.def --lef $(LEFS) $(TILE_LEF) \
	  --settings $(SETTINGS) --phases $(PHASES) | tee $(TOP_DIR)/reports/floorplan_check.txt; \
	  exit $${PIPESTATUS[0]}

# Early sign-off of the placed top, with the tile's views
top-early: $(TOP_DIR)/4_place.odb views
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --early $(TOP_DIR)/4_place.def --out $(BUILD)/signoff/$(TOP).placed.early

# Early sign-off of the constraints, one level at a time
early: $(TILE_DIR)/4_place.odb $(TOP_DIR)/synth/$(TOP).v views
	signoff run signoff/$(TILE).toml -D build=$(BUILD) --early $(TILE_DIR)/4_place.def --out $(BUILD)/signoff/$(TILE).early
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --early $(TOP_DIR)/synth/$(TOP).v --out $(BUILD)/signoff/$(TOP).early

# Floorplan and scan targets of the placed tile
floorplan-check: $(TILE_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --level tile --def $(TILE_DIR)/4_place.def --lef $(LEFS) \
	  --settings $(SETTINGS) --phases $(PHASES) | tee $(TILE_DIR)/reports/floorplan_check.txt; \
	  exit $${PIPESTATUS[0]}

# Landing checks
# The model's self-test and the four-state reset run come first, since they take seconds.
ci: model-check xcheck ci-flow early floorplan-check
	signoff run signoff/$(TILE).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/$(TILE).quick
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/$(TOP).quick

model-check:
	python3 model/bps_model.py --selftest

# Cell counts of the tile and of the top's own logic
counts: $(TILE_DIR)/synth/$(TILE).v $(TOP_DIR)/synth/$(TOP).v
	@for level in $(TILE_DIR) $(TOP_DIR); do echo "$$level"; head -n 4 $$level/synth/results.txt; done
