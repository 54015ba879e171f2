# SAGITTA-BPS build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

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
SETTINGS := flow/settings.tcl

include tools/tools.mk

.PHONY: all synth top-synth floorplan grid scan place timing checks proof ci-flow floorplan-check early ci counts FORCE
.DELETE_ON_ERROR:

all: timing checks proof top-synth counts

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

# Early sign-off of the constraints, one level at a time
early: $(TILE_DIR)/4_place.odb $(TOP_DIR)/synth/$(TOP).v
	signoff run signoff/$(TILE).toml -D build=$(BUILD) --early $(TILE_DIR)/4_place.def --out $(BUILD)/signoff/$(TILE).early
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --early $(TOP_DIR)/synth/$(TOP).v --out $(BUILD)/signoff/$(TOP).early

# Floorplan and scan targets of the placed tile
floorplan-check: $(TILE_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --level tile --def $(TILE_DIR)/4_place.def --lef $(LEFS) \
	  --settings $(SETTINGS) --phases $(PHASES) | tee $(TILE_DIR)/reports/floorplan_check.txt; \
	  exit $${PIPESTATUS[0]}

# Landing checks
ci: ci-flow early floorplan-check
	signoff run signoff/$(TILE).toml --only lock,design,bench --out $(BUILD)/signoff/$(TILE).quick
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff/$(TOP).quick

# Cell counts of the tile and of the top's own logic
counts: $(TILE_DIR)/synth/$(TILE).v $(TOP_DIR)/synth/$(TOP).v
	@for level in $(TILE_DIR) $(TOP_DIR); do echo "$$level"; head -n 4 $$level/synth/results.txt; done
