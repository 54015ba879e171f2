# SAGITTA-BPS build

SHELL := /bin/bash
# The kit's flow folder, where the machine's environment does not name it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
.DEFAULT_GOAL := everything
# Speed grade: empty for the 1.06 GHz grade, 1200 for the 1.2 GHz grade (specification, Speed
# grades). A grade has its own design descriptions, constraints, flow settings, sign-off
# configurations and build folder, and the 1.06 GHz grade keeps the names that it always had.
GRADE ?=
GRADES := 1200
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
BUILD ?= build$(if $(GRADE),/grade_$(GRADE))
export FLOW_GRADE := $(GRADE)
THREADS ?= 4
SIGNOFF_JOBS ?= 12

TILE := bps_tile
TOP := sagitta_bps
TILE_DIR := $(BUILD)/$(TILE)
TOP_DIR := $(BUILD)/$(TOP)
HASH_DIR := $(BUILD)/hash

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_DESIGN := designs/$(TILE)$(GRADE_SUFFIX).json
TOP_DESIGN := $(if $(GRADE),designs/$(TOP)$(GRADE_SUFFIX).json,design.json)
TILE_RTL := $(call design_files,$(TILE_DESIGN))
TOP_RTL := $(call design_files,$(TOP_DESIGN))
TILE_RESETS := rst_in
TOP_RESETS := rst_n ring_rst_n
TILE_SDC := constraints/$(TILE)$(GRADE_SUFFIX).func.sdc
TOP_SDC := constraints/$(TOP)$(GRADE_SUFFIX).func.sdc
settings_value = $(shell echo 'source flow/settings.tcl; puts $(1)' | FLOW_GRADE=$(GRADE) tclsh)
SLOW_LIBS := $(call settings_value,$$slow_libs)
LEFS := $(call settings_value,$$lefs)
PHASES := $(call settings_value,$$phases)
VIEW_CORNERS := $(call settings_value,[string tolower $$view_corners])
# Every stage hashes the grade's settings with the common ones; the floorplan check reads the
# common file, which the grades share for what it checks.
SETTINGS := flow/settings.tcl $(if $(GRADE),flow/settings_$(GRADE).tcl)
SETTINGS_COMMON := flow/settings.tcl
# The tile's placed utilization is judged against 58 %, or against the grade's own target
UTILIZATION_TARGET := $(call settings_value,[expr {[info exists tile_utilization_target] ? $$tile_utilization_target : 58.0}])

include tools/tools.mk
SIM_DIR := $(BUILD)/sim
include tools/sim.mk

.PHONY: model-check all synth top-synth floorplan grid scan spares top-spares place timing checks proof ci-flow floorplan-check early ci counts FORCE
.PHONY: cts global-route route gds tile-signoff
.PHONY: views top-floorplan top-grid top-scan top-place top-timing pictures top-floorplan-check top-early
.PHONY: top-cts top-route top-gds top-signoff recover top-recover recover-timing top-recover-timing
.DELETE_ON_ERROR:

all: timing checks proof top-synth counts gds views recover-timing top-timing top-gds top-recover-timing pictures handoff hold-trace $(if $(ECO),eco)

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

$(eval $(call content_hash,tile_spares,flow/spares.tcl $(SETTINGS) $(TILE_DIR)/3_scan.odb,$(LAYOUT_VERSION)))
$(TILE_DIR)/3_spares.odb: $(HASH_DIR)/tile_spares.sha
	$(call layout,flow/spares.tcl,$(TILE_DIR)/logs/3_spares.log,FLOW_INPUT=$(TILE_DIR)/3_scan.odb FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TILE_DIR)/reports)

floorplan: $(TILE_DIR)/1_floorplan.odb
grid: $(TILE_DIR)/2_grid.odb
scan: $(TILE_DIR)/3_scan.odb
spares: $(TILE_DIR)/3_spares.odb

# Tile placement, with scan stitching
$(eval $(call content_hash,tile_place,flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) $(TILE_SDC) $(TILE_DIR)/3_spares.odb,$(LAYOUT_VERSION)))
$(TILE_DIR)/4_place.odb: $(HASH_DIR)/tile_place.sha
	$(call layout,flow/place.tcl,$(TILE_DIR)/logs/4_place.log,FLOW_INPUT=$(TILE_DIR)/3_spares.odb FLOW_SDC=$(TILE_SDC) FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TILE_DIR)/reports)

$(eval $(call content_hash,tile_timing,flow/timing.tcl $(SETTINGS) $(TILE_SDC) $(TILE_DIR)/4_place.odb,$(LAYOUT_VERSION)))
$(TILE_DIR)/reports/place_timing/timing.txt: $(HASH_DIR)/tile_timing.sha
	$(call layout,flow/timing.tcl,$(TILE_DIR)/logs/4_place_timing.log,FLOW_INPUT=$(TILE_DIR)/4_place.odb FLOW_SDC=$(TILE_SDC) FLOW_REPORTS=$(@D))

place: $(TILE_DIR)/4_place.odb
timing: $(TILE_DIR)/reports/place_timing/timing.txt

# Tile clock tree and repair, global route, detailed route and fill
$(eval $(call content_hash,tile_cts,flow/cts.tcl flow/clock_gates.tcl flow/corner_timing.tcl flow/hold_repair.tcl $(CTS_HOOK) $(REPAIR_HOOK) $(SETTINGS) $(TILE_SDC) $(TILE_DIR)/4_place.odb,$(LAYOUT_VERSION)))
$(TILE_DIR)/5_cts.odb: $(HASH_DIR)/tile_cts.sha
	$(call layout,flow/cts.tcl,$(TILE_DIR)/logs/5_cts.log,FLOW_HOOK=$(CTS_HOOK) FLOW_REPAIR_HOOK=$(REPAIR_HOOK) FLOW_INPUT=$(TILE_DIR)/4_place.odb FLOW_SDC=$(TILE_SDC) FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TILE_DIR)/reports/cts)

$(eval $(call content_hash,tile_global_route,flow/global_route.tcl flow/corner_timing.tcl $(SETTINGS) $(TILE_SDC) $(TILE_DIR)/5_cts.odb,$(LAYOUT_VERSION)))
$(TILE_DIR)/6_global_route.odb: $(HASH_DIR)/tile_global_route.sha
	$(call layout,flow/global_route.tcl,$(TILE_DIR)/logs/6_global_route.log,FLOW_INPUT=$(TILE_DIR)/5_cts.odb FLOW_SDC=$(TILE_SDC) FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TILE_DIR)/reports/route)

$(eval $(call content_hash,tile_route,flow/route.tcl flow/extracted_repair.tcl flow/hold_repair.tcl flow/corner_timing.tcl $(REPAIR_HOOK) $(SETTINGS) $(TILE_SDC) $(TILE_DIR)/6_global_route.odb,$(LAYOUT_VERSION)))
$(TILE_DIR)/6_route.odb: $(HASH_DIR)/tile_route.sha
	$(call layout,flow/route.tcl,$(TILE_DIR)/logs/6_route.log,FLOW_REPAIR_HOOK=$(REPAIR_HOOK) FLOW_INPUT=$(TILE_DIR)/6_global_route.odb FLOW_SDC=$(TILE_SDC) FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TILE_DIR)/reports/route)

# Leakage recovery of the routed tile: its final database
RECOVER_MODES := func shift
RECOVER_CORNERS := ss tt ff
recover_sdcs = $(foreach mode,$(RECOVER_MODES),constraints/$(1)$(GRADE_SUFFIX).$(mode).sdc)
recover_sdc_variables = $(foreach mode,$(RECOVER_MODES),FLOW_SDC_$(shell echo $(mode) | tr a-z A-Z)=constraints/$(1)$(GRADE_SUFFIX).$(mode).sdc)

$(eval $(call content_hash,tile_recover,flow/recover.tcl $(SETTINGS) $(call recover_sdcs,$(TILE)) $(TILE_DIR)/6_route.odb,$(LAYOUT_VERSION)))
$(TILE_DIR)/6_final.odb: $(HASH_DIR)/tile_recover.sha
	rm -f $(TILE_DIR)/reports/recover/*.txt
	$(call layout,flow/recover.tcl,$(TILE_DIR)/logs/6_recover.log,FLOW_INPUT=$(TILE_DIR)/6_route.odb $(call recover_sdc_variables,$(TILE)) \
	  FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TILE_DIR)/reports/recover)

# Timing of a recovered level, one session for each mode and corner, which fails on a negative slack
# $(call recover_timing,LEVEL_DIR,LEVEL,MODE,CORNER,MACRO_LIBS)
define recover_timing
$(1)/reports/recover/timing_$(3)_$(4).txt: $(1)/6_final.odb flow/recover_timing.tcl $(SETTINGS) constraints/$(2)$(GRADE_SUFFIX).$(3).sdc $(5)
	$$(call layout,flow/recover_timing.tcl,$(1)/logs/6_recover_timing_$(3)_$(4).log,FLOW_MODE=$(3) FLOW_CORNER=$(4) \
	  FLOW_INPUT=$(1)/6_final.odb FLOW_SDC=constraints/$(2)$(GRADE_SUFFIX).$(3).sdc FLOW_REPORTS=$(1)/reports/recover $(if $(5),FLOW_MACRO_LIBS=$(5)))
endef
recover_sessions = $(foreach mode,$(RECOVER_MODES),$(foreach corner,$(RECOVER_CORNERS),$(1)/reports/recover/timing_$(mode)_$(corner).txt))
$(foreach mode,$(RECOVER_MODES),$(foreach corner,$(RECOVER_CORNERS),$(eval $(call recover_timing,$(TILE_DIR),$(TILE),$(mode),$(corner),))))
# Report of a recovered level: the swaps, then the separate timing sessions
# $(call recover_report,LEVEL_DIR)
define recover_report
$(1)/reports/recover/report.txt: $(1)/6_final.odb $(call recover_sessions,$(1))
	{ cat $(1)/reports/recover/recover.txt; echo; echo 'timing of the recovered level, one session each (ps)'; \
	  cat $(call recover_sessions,$(1)); } > $$@
	cat $$@
endef
$(eval $(call recover_report,$(TILE_DIR)))
recover-timing: $(TILE_DIR)/reports/recover/report.txt

# Tile GDS: the routed DEF with the kit's cell layouts
GDS_CELLS := $(call settings_value,$$gds_files)
KLAYOUT_TECH := $(call settings_value,$$klayout_tech)
$(TILE_DIR)/6_final.gds: scripts/gds_merge.py $(TILE_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_merge.py -rd def=$(TILE_DIR)/6_final.def -rd lefs='$(LEFS)' \
	  -rd cells='$(GDS_CELLS)' -rd tech=$(KLAYOUT_TECH) -rd gds=$@ > $(TILE_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -n 30 $(TILE_DIR)/logs/6_gds.log; exit 1; }

cts: $(TILE_DIR)/5_cts.odb
global-route: $(TILE_DIR)/6_global_route.odb
route: $(TILE_DIR)/6_route.odb
recover: $(TILE_DIR)/6_final.odb

# Hold cells stage by stage, with the repair's trace
$(TILE_DIR)/reports/hold_trace.txt: scripts/hold_trace.py $(TILE_DIR)/6_final.odb
	python3 scripts/hold_trace.py --stage place $(TILE_DIR)/4_place.def --stage cts $(TILE_DIR)/5_cts.def \
	  --stage global_route $(TILE_DIR)/6_global_route.def --stage route $(TILE_DIR)/6_route.def --stage recovery $(TILE_DIR)/6_final.def \
	  --trace $(TILE_DIR)/reports/cts/hold_repair.txt $(TILE_DIR)/reports/route/hold_repair.txt > $@.new
	mv $@.new $@
gds: $(TILE_DIR)/6_final.gds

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

# The final netlists of both levels against the RTL; the top's tiles are compared at their pins
$(eval $(call content_hash,tile_final_proof_netlist,flow/proof_netlist.tcl $(SETTINGS) $(TILE_DIR)/6_final.odb,$(LAYOUT_VERSION)))
$(TILE_DIR)/final_proof/netlist.v: $(HASH_DIR)/tile_final_proof_netlist.sha
	$(call layout,flow/proof_netlist.tcl,$(TILE_DIR)/logs/7_proof_netlist.log,FLOW_INPUT=$(TILE_DIR)/6_final.odb FLOW_RESULT=$@)

$(eval $(call content_hash,tile_final_proof,$(PROOF_INPUTS) $(TILE_RTL) $(TILE_DIR)/final_proof/netlist.v $(TILE_DIR)/synth/$(TILE).v,$(PROOF_VERSION) $(PROOF_BUDGET)))
$(TILE_DIR)/final_proof/passed: $(HASH_DIR)/tile_final_proof.sha
	$(call prove,$(TILE),$(TILE_DIR)/final_proof/run,$(TILE_DIR)/final_proof/netlist.v,$(TILE_DIR)/synth/stages,$(SLOW_LIBS),$(TILE_RTL))
	touch $@

$(eval $(call content_hash,top_final_proof_netlist,flow/eco_proof_netlist.tcl $(SETTINGS) $(TOP_DIR)/6_final.odb,$(LAYOUT_VERSION)))
$(TOP_DIR)/final_proof/netlist.v: $(HASH_DIR)/top_final_proof_netlist.sha
	$(call layout,flow/eco_proof_netlist.tcl,$(TOP_DIR)/logs/7_proof_netlist.log,FLOW_INPUT=$(TOP_DIR)/6_final.odb FLOW_RESULT=$@)

$(eval $(call content_hash,top_final_proof,tools/eco_proof.py $(TOP_RTL) $(TOP_DIR)/final_proof/netlist.v $(TILE_SLOW_LIB),$(PROOF_VERSION) $(SYNTH_VERSION) $(PROOF_BUDGET)))
$(TOP_DIR)/final_proof/passed: $(HASH_DIR)/top_final_proof.sha
	$(call eco_proof,$(TOP_DIR)/final_proof/netlist.v,$(TOP_RTL),$(TILE_SLOW_LIB),$(TOP_DIR)/final_proof/run)
	touch $@

.PHONY: final-proof
final-proof: $(TILE_DIR)/final_proof/passed $(TOP_DIR)/final_proof/passed

checks: $(TILE_DIR)/reports/place_checks/checks.txt
proof: $(TILE_DIR)/proof/passed
ci-flow: checks proof

# Tile views for the top: abstract, one timing view a corner, netlist and parasitics, from the routed tile
TILE_VIEWS := $(TILE_DIR)/views
VIEW_SDC := constraints/$(TILE)$(GRADE_SUFFIX).views.sdc
TILE_LEF := $(TILE_VIEWS)/$(TILE).lef
TILE_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/$(TILE)_$(corner).lib)
TILE_SLOW_LIB := $(TILE_VIEWS)/$(TILE)_ss.lib
TILE_NETLIST := $(TILE_VIEWS)/$(TILE).v
TILE_VIEW_CHECKS := $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/$(TILE)_$(corner).compare.passed)
VIEW_TOLERANCE := $(call settings_value,$$view_tolerance)

$(eval $(call content_hash,tile_abstract,flow/tile_abstract.tcl $(SETTINGS) $(TILE_DIR)/6_final.odb,$(LAYOUT_VERSION)))
$(TILE_LEF): $(HASH_DIR)/tile_abstract.sha
	$(call layout,flow/tile_abstract.tcl,$(TILE_DIR)/logs/7_abstract.log,FLOW_INPUT=$(TILE_DIR)/6_final.odb FLOW_RESULT=$@)

$(foreach corner,$(VIEW_CORNERS),$(eval $(call content_hash,tile_view_$(corner),flow/tile_timing_view.tcl $(VIEW_HOOK) $(SETTINGS) $(VIEW_SDC) $(TILE_DIR)/6_final.odb,$(LAYOUT_VERSION))))
$(TILE_VIEWS)/$(TILE)_%.lib $(TILE_VIEWS)/$(TILE)_%.spef: $(HASH_DIR)/tile_view_%.sha
	$(call layout,flow/tile_timing_view.tcl,$(TILE_DIR)/logs/7_view_$*.log,FLOW_HOOK=$(VIEW_HOOK) FLOW_CORNER=$* FLOW_INPUT=$(TILE_DIR)/6_final.odb FLOW_SDC=$(VIEW_SDC) FLOW_RESULT=$(TILE_VIEWS)/$(TILE)_$*.lib)

$(eval $(call content_hash,tile_netlist,flow/tile_netlist.tcl $(SETTINGS) $(TILE_DIR)/6_final.odb,$(LAYOUT_VERSION)))
$(TILE_NETLIST): $(HASH_DIR)/tile_netlist.sha
	$(call layout,flow/tile_netlist.tcl,$(TILE_DIR)/logs/7_netlist.log,FLOW_INPUT=$(TILE_DIR)/6_final.odb FLOW_RESULT=$(basename $@))

# Each timing view against OpenSTA's timing of the tile, with the netlist, the view session's SPEF
# and the view's constraints. The report stays beside the view when the comparison fails.
$(foreach corner,$(VIEW_CORNERS),$(eval $(call content_hash,tile_view_compare_$(corner),flow/tile_view_compare.tcl scripts/view_compare.py scripts/check_views.py $(SETTINGS) $(VIEW_SDC) $(TILE_NETLIST) $(TILE_VIEWS)/$(TILE)_$(corner).lib $(TILE_VIEWS)/$(TILE)_$(corner).spef,$(STA_VERSION))))
$(TILE_VIEWS)/$(TILE)_%.compare.passed: $(HASH_DIR)/tile_view_compare_%.sha
	rm -f $(TILE_VIEWS)/$(TILE)_$*.sta.txt $(TILE_VIEWS)/$(TILE)_$*.compare.txt
	$(call static_timing,flow/tile_view_compare.tcl,$(TILE_DIR)/logs/7_view_compare_$*.log,THREADS=$(THREADS) FLOW_CORNER=$* \
	  FLOW_NETLIST=$(TILE_NETLIST) FLOW_SPEF=$(TILE_VIEWS)/$(TILE)_$*.spef FLOW_SDC=$(VIEW_SDC) FLOW_RESULT=$(TILE_VIEWS)/$(TILE)_$*.sta.txt)
	python3 scripts/view_compare.py --view $(TILE_VIEWS)/$(TILE)_$*.lib --timer $(TILE_VIEWS)/$(TILE)_$*.sta.txt \
	  --tolerance $(VIEW_TOLERANCE) --report $(TILE_VIEWS)/$(TILE)_$*.compare.txt
	cp $(TILE_VIEWS)/$(TILE)_$*.compare.txt $@

views: $(TILE_LEF) $(TILE_LIBS) $(TILE_NETLIST) $(TILE_VIEW_CHECKS)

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

$(eval $(call content_hash,top_spares,flow/spares.tcl $(SETTINGS) $(TOP_DIR)/3_scan.odb,$(LAYOUT_VERSION)))
$(TOP_DIR)/3_spares.odb: $(HASH_DIR)/top_spares.sha
	$(call layout,flow/spares.tcl,$(TOP_DIR)/logs/3_spares.log,FLOW_INPUT=$(TOP_DIR)/3_scan.odb FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TOP_DIR)/reports)

top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-grid: $(TOP_DIR)/2_grid.odb
top-scan: $(TOP_DIR)/3_scan.odb
top-spares: $(TOP_DIR)/3_spares.odb

# Top placement, with scan stitching, and its timing at the slow corner
$(eval $(call content_hash,top_place,flow/top_place.tcl flow/top_scan_stitch.tcl $(SETTINGS) $(TOP_SDC) $(TILE_SLOW_LIB) $(TOP_DIR)/3_spares.odb,$(LAYOUT_VERSION)))
$(TOP_DIR)/4_place.odb: $(HASH_DIR)/top_place.sha
	$(call layout,flow/top_place.tcl,$(TOP_DIR)/logs/4_place.log,$(TOP_MACROS) FLOW_INPUT=$(TOP_DIR)/3_spares.odb FLOW_SDC=$(TOP_SDC) FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TOP_DIR)/reports)

$(eval $(call content_hash,top_timing,flow/top_timing.tcl $(SETTINGS) $(TOP_SDC) $(TILE_SLOW_LIB) $(TOP_DIR)/4_place.odb,$(LAYOUT_VERSION)))
$(TOP_DIR)/reports/place_timing/timing.txt: $(HASH_DIR)/top_timing.sha
	$(call layout,flow/top_timing.tcl,$(TOP_DIR)/logs/4_place_timing.log,$(TOP_MACROS) FLOW_INPUT=$(TOP_DIR)/4_place.odb FLOW_SDC=$(TOP_SDC) FLOW_REPORTS=$(@D))

top-place: $(TOP_DIR)/4_place.odb
top-timing: $(TOP_DIR)/reports/place_timing/timing.txt

# Top clock trees with repair at SS and FF, then routing, fill and the merged GDS
TOP_CORNER_LIBS := $(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE)_ff.lib
TOP_CORNER_MACROS := FLOW_MACRO_LEFS=$(TILE_LEF) FLOW_MACRO_LIBS_SS=$(TILE_VIEWS)/$(TILE)_ss.lib \
  FLOW_MACRO_LIBS_FF=$(TILE_VIEWS)/$(TILE)_ff.lib

$(eval $(call content_hash,top_cts,flow/top_cts.tcl flow/clock_gates.tcl $(SETTINGS) $(TOP_SDC) $(TOP_CORNER_LIBS) $(TOP_DIR)/4_place.odb,$(LAYOUT_VERSION)))
$(TOP_DIR)/5_cts.odb: $(HASH_DIR)/top_cts.sha
	$(call layout,flow/top_cts.tcl,$(TOP_DIR)/logs/5_cts.log,$(TOP_CORNER_MACROS) FLOW_INPUT=$(TOP_DIR)/4_place.odb FLOW_SDC=$(TOP_SDC) FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TOP_DIR)/reports/cts)

$(eval $(call content_hash,top_route,flow/top_route.tcl flow/extracted_repair.tcl flow/hold_repair.tcl $(REPAIR_HOOK) $(SETTINGS) $(TOP_SDC) $(TOP_CORNER_LIBS) $(TOP_DIR)/5_cts.odb,$(LAYOUT_VERSION)))
$(TOP_DIR)/6_route.odb: $(HASH_DIR)/top_route.sha
	$(call layout,flow/top_route.tcl,$(TOP_DIR)/logs/6_route.log,FLOW_REPAIR_HOOK=$(REPAIR_HOOK) $(TOP_CORNER_MACROS) FLOW_INPUT=$(TOP_DIR)/5_cts.odb FLOW_SDC=$(TOP_SDC) FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TOP_DIR)/reports/route)

# Leakage recovery of the routed top, against the recovered tile's views
TOP_RECOVER_LIBS := $(foreach corner,$(RECOVER_CORNERS),$(TILE_VIEWS)/$(TILE)_$(corner).lib)
TOP_RECOVER_MACROS := $(foreach corner,$(RECOVER_CORNERS),FLOW_MACRO_LIBS_$(shell echo $(corner) | tr a-z A-Z)=$(TILE_VIEWS)/$(TILE)_$(corner).lib)
$(eval $(call content_hash,top_recover,flow/recover.tcl $(SETTINGS) $(call recover_sdcs,$(TOP)) $(TOP_RECOVER_LIBS) $(TOP_DIR)/6_route.odb,$(LAYOUT_VERSION)))
$(TOP_DIR)/6_final.odb: $(HASH_DIR)/top_recover.sha
	rm -f $(TOP_DIR)/reports/recover/*.txt
	$(call layout,flow/recover.tcl,$(TOP_DIR)/logs/6_recover.log,FLOW_INPUT=$(TOP_DIR)/6_route.odb $(TOP_RECOVER_MACROS) \
	  $(call recover_sdc_variables,$(TOP)) FLOW_RESULT=$(basename $@) FLOW_REPORTS=$(TOP_DIR)/reports/recover)

$(foreach mode,$(RECOVER_MODES),$(foreach corner,$(RECOVER_CORNERS),$(eval $(call recover_timing,$(TOP_DIR),$(TOP),$(mode),$(corner),$(TILE_VIEWS)/$(TILE)_$(corner).lib))))
$(eval $(call recover_report,$(TOP_DIR)))
top-recover-timing: $(TOP_DIR)/reports/recover/report.txt

$(TOP_DIR)/6_final.gds: scripts/top_gds.py $(TOP_DIR)/6_final.odb $(TILE_DIR)/6_final.gds $(TILE_LEF)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/top_gds.py -rd def=$(TOP_DIR)/6_final.def -rd lefs='$(LEFS) $(TILE_LEF)' \
	  -rd cells='$(GDS_CELLS)' -rd blocks=$(TILE_DIR)/6_final.gds -rd tech=$(KLAYOUT_TECH) -rd gds=$@ > $(TOP_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/6_gds.log; exit 1; }

top-cts: $(TOP_DIR)/5_cts.odb
top-route: $(TOP_DIR)/6_route.odb
top-recover: $(TOP_DIR)/6_final.odb

$(TOP_DIR)/reports/hold_trace.txt: scripts/hold_trace.py $(TOP_DIR)/6_final.odb
	python3 scripts/hold_trace.py --stage place $(TOP_DIR)/4_place.def --stage cts $(TOP_DIR)/5_cts.def \
	  --stage route $(TOP_DIR)/6_route.def --stage recovery $(TOP_DIR)/6_final.def \
	  --trace $(TOP_DIR)/reports/route/hold_repair.txt > $@.new
	mv $@.new $@

.PHONY: hold-trace
hold-trace: $(TILE_DIR)/reports/hold_trace.txt $(TOP_DIR)/reports/hold_trace.txt
	cat $^
top-gds: $(TOP_DIR)/6_final.gds

# Setup paths at SS by unit, and the cells on paths that miss, at a stage of each level (4_place
# by default, with ideal clocks and wires estimated from the placement; a routed stage is read
# with propagated clocks on extracted wires)
UNITS_STAGE ?= 4_place
units_variables = FLOW_INPUT=$(1)/$(UNITS_STAGE).odb FLOW_SDC=$(2) \
  $(if $(filter 4_place,$(UNITS_STAGE)),FLOW_CLOCKS=ideal FLOW_PARASITICS=placement,FLOW_CLOCKS=propagated FLOW_PARASITICS=extract) \
  FLOW_RESULT=$(1)/reports/units/$(UNITS_STAGE).txt
.PHONY: path-units
path-units:
	$(call layout,flow/path_units.tcl,$(TILE_DIR)/logs/units_$(UNITS_STAGE).log,$(call units_variables,$(TILE_DIR),$(TILE_SDC)))
	$(call layout,flow/path_units.tcl,$(TOP_DIR)/logs/units_$(UNITS_STAGE).log,$(call units_variables,$(TOP_DIR),$(TOP_SDC)) \
	  FLOW_MACRO_LIBS=$(TILE_SLOW_LIB))
	cat $(TILE_DIR)/reports/units/$(UNITS_STAGE).txt $(TOP_DIR)/reports/units/$(UNITS_STAGE).txt

# Pictures of the placed levels for the README
# $(call picture,DEF,LEFS,PNG,LONGEST_SIDE_PX,LAYERS)
define picture
mkdir -p $(BUILD)/logs
QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd def=$(1) -rd lefs='$(2)' -rd png=$(3) \
  -rd pixels=$(4) -rd layers='$(5)' > $(BUILD)/logs/$(notdir $(3:.png=.log)) 2>&1 \
  || { tail -n 30 $(BUILD)/logs/$(notdir $(3:.png=.log)); exit 1; }
endef

# $(call gds_picture,GDS,PNG,LONGEST_SIDE_PX,LAYERS,NETS[,MORE_ARGUMENTS])
define gds_picture
mkdir -p $(BUILD)/logs
QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd gds=$(1) -rd png=$(2) \
  -rd pixels=$(3) -rd layers='$(4)' -rd nets='$(5)' $(6) > $(BUILD)/logs/$(notdir $(2:.png=.log)) 2>&1 \
  || { tail -n 30 $(BUILD)/logs/$(notdir $(2:.png=.log)); exit 1; }
endef
PICTURES := doc/images/$(TILE)$(GRADE_SUFFIX)_placed.png doc/images/$(TILE)$(GRADE_SUFFIX)_routed.png doc/images/$(TOP)$(GRADE_SUFFIX)_placed.png \
  doc/images/$(TOP)$(GRADE_SUFFIX)_routed.png doc/images/$(TILE)$(GRADE_SUFFIX)_spares.png doc/images/$(TOP)$(GRADE_SUFFIX)_spares.png

doc/images/$(TILE)$(GRADE_SUFFIX)_placed.png: scripts/layout_picture.py $(TILE_DIR)/4_place.odb
	$(call picture,$(TILE_DIR)/4_place.def,$(LEFS),$@,900,)

doc/images/$(TILE)$(GRADE_SUFFIX)_routed.png: scripts/layout_picture.py $(TILE_DIR)/6_final.odb
	$(call picture,$(TILE_DIR)/6_final.def,$(LEFS),$@,900,OUTLINE M5 M6 M6.PIN M4.PIN M5.PIN)

doc/images/$(TOP)$(GRADE_SUFFIX)_placed.png: scripts/layout_picture.py $(TOP_DIR)/4_place.odb $(TILE_LEF)
	$(call picture,$(TOP_DIR)/4_place.def,$(LEFS) $(TILE_LEF),$@,2000,OUTLINE M6.PIN M9 M4.PIN)

# The routed top is drawn from its merged GDS, so that the tiles show their cells
doc/images/$(TOP)$(GRADE_SUFFIX)_routed.png: scripts/layout_picture.py $(TOP_DIR)/6_final.gds
	$(call gds_picture,$(TOP_DIR)/6_final.gds,$@,2000,,*clk*)

# Spares marked on the final layouts
doc/images/$(TILE)$(GRADE_SUFFIX)_spares.png: scripts/layout_picture.py $(TILE_DIR)/6_final.gds $(TILE_DIR)/3_spares.odb
	$(call gds_picture,$(TILE_DIR)/6_final.gds,$@,900,DIEAREA ACTIVE,,-rd marks=$(TILE_DIR)/reports/spares_marks.txt)

doc/images/$(TOP)$(GRADE_SUFFIX)_spares.png: scripts/layout_picture.py $(TOP_DIR)/6_final.gds $(TOP_DIR)/3_spares.odb
	$(call gds_picture,$(TOP_DIR)/6_final.gds,$@,2000,DIEAREA ACTIVE,,-rd marks=$(TOP_DIR)/reports/spares_marks.txt)

pictures: $(PICTURES)

# Floorplan and scan targets of the placed top
top-floorplan-check: $(TOP_DIR)/4_place.odb $(TILE_LEF)
	python3 scripts/check_floorplan.py --level top --def $(TOP_DIR)/4_place.def --lef $(LEFS) $(TILE_LEF) \
	  --settings $(SETTINGS_COMMON) --utilization-target $(UTILIZATION_TARGET) --phases $(PHASES) --spares $(TOP_DIR)/reports/spares.txt | tee $(TOP_DIR)/reports/floorplan_check.txt; \
	  exit $${PIPESTATUS[0]}

# Early sign-off of the placed top, with the tile's views
top-early: $(TOP_DIR)/4_place.odb views
	signoff run signoff/$(TOP)$(GRADE_SUFFIX).toml -D build=$(BUILD) --early $(TOP_DIR)/4_place.def --out $(BUILD)/signoff/$(TOP).placed.early

# Early sign-off of the constraints, one level at a time
# The tile's views come from its routed layout, which CI does not build, so the top's early run
# judges the paths into the tiles only where the views are already built.
early: $(TILE_DIR)/4_place.odb $(TOP_DIR)/synth/$(TOP).v
	signoff run signoff/$(TILE)$(GRADE_SUFFIX).toml -D build=$(BUILD) --early $(TILE_DIR)/4_place.def --out $(BUILD)/signoff/$(TILE).early
	signoff run signoff/$(TOP)$(GRADE_SUFFIX).toml -D build=$(BUILD) --early $(TOP_DIR)/synth/$(TOP).v --out $(BUILD)/signoff/$(TOP).early

# Floorplan and scan targets of the placed tile
floorplan-check: $(TILE_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --level tile --def $(TILE_DIR)/4_place.def --lef $(LEFS) \
	  --settings $(SETTINGS_COMMON) --utilization-target $(UTILIZATION_TARGET) --phases $(PHASES) --spares $(TILE_DIR)/reports/spares.txt | tee $(TILE_DIR)/reports/floorplan_check.txt; \
	  exit $${PIPESTATUS[0]}

# Whole sign-off of the routed tile
tile-signoff: $(TILE_DIR)/6_final.gds
	signoff run signoff/$(TILE)$(GRADE_SUFFIX).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(TILE)

# Whole sign-off of the routed top, which reads the tile's own whole run
top-signoff: $(TOP_DIR)/6_final.gds views
	signoff run signoff/$(TOP)$(GRADE_SUFFIX).toml -D build=$(BUILD) -D tile_report=$(BUILD)/signoff/$(TILE)/report.json \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(TOP)

# Whole sign-off of one grade from a clean build: the tile first, since the top's levels check
# reads its run, then the project's own checks, each run even where another fails
.PHONY: signoff signoff-grade everything
signoff-grade:
	$(MAKE) --no-print-directory all
	$(MAKE) --no-print-directory tile-signoff
	$(MAKE) --no-print-directory top-signoff
	$(if $(ECO),$(MAKE) --no-print-directory eco-signoff)
	$(MAKE) --no-print-directory -k signoff-own scan-sim xcheck final-proof handoff-check-grade $(if $(ECO),eco-checks)

# Every grade: the 1.06 GHz grade in BUILD, each other grade in BUILD/grade_NAME. SIGNOFF_PARALLEL=1
# signs the grades off side by side; each grade's output then comes when it ends.
grade_make = $(MAKE) --no-print-directory GRADE=$(1) BUILD=$(BUILD)/grade_$(1)
.PHONY: $(GRADES:%=signoff-grade-%) $(GRADES:%=all-grade-%) signoff-grade-default
signoff-grade-default:
	$(MAKE) --no-print-directory signoff-grade
$(GRADES:%=signoff-grade-%): signoff-grade-%:
	$(call grade_make,$*) signoff-grade
$(GRADES:%=all-grade-%): all-grade-%:
	$(call grade_make,$*) all

ifeq ($(GRADE),)
everything: all $(GRADES:%=all-grade-%)

signoff:
	status=0; \
	$(MAKE) --no-print-directory -k $(if $(filter 1,$(SIGNOFF_PARALLEL)),-j 2 --output-sync=recurse) \
	  signoff-grade-default $(GRADES:%=signoff-grade-%) || status=1; \
	$(MAKE) --no-print-directory -k dropin-check || status=1; \
	exit $$status
else
everything: all

signoff: signoff-grade
endif

# Landing checks
# The model's self-test and the four-state reset run come first, since they take seconds.
ci: model-check xcheck gate-check ci-flow early floorplan-check scan-sim $(if $(ECO),eco-ci)
	signoff run signoff/$(TILE)$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(TILE).quick
	signoff run signoff/$(TOP)$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/$(TOP).quick
	$(foreach grade,$(if $(GRADE),,$(GRADES)),$(foreach level,$(TILE) $(TOP),signoff run signoff/$(level)_$(grade).toml -j $(SIGNOFF_JOBS) \
	  --only lock,design --out $(BUILD)/signoff/$(level)_$(grade).quick;))
	$(foreach grade,$(if $(GRADE),,$(GRADES)),$(call grade_make,$(grade)) early xcheck;)

model-check:
	python3 model/bps_model.py --selftest

# Cell counts of the tile and of the top's own logic
counts: $(TILE_DIR)/synth/$(TILE).v $(TOP_DIR)/synth/$(TOP).v
	@for level in $(TILE_DIR) $(TOP_DIR); do echo "$$level"; head -n 4 $$level/synth/results.txt; done

# Own sign-off checks: flat timing across both levels, Vt mix, leakage and layout targets
# A level is read at its final stage once its netlist (FINAL.v, with FINAL.spef) is written, else
# at its latest database (routed, clock tree or placed), from TILE_DIR and TOP_DIR unless CHECKED_TILE
# and CHECKED_TOP name the level folders of another build. Before the final netlist, the netlist is
# written from that database and the parasitics are estimated from its placement.
.PHONY: flat-timing vt-mix leakage targets clock-wires trunk-report trunk-correlation signoff-own
CHECKED_TILE ?= $(TILE_DIR)
CHECKED_TOP ?= $(TOP_DIR)
FINAL_$(TILE) ?= $(CHECKED_TILE)/views/$(TILE)
FINAL_$(TOP) ?= $(CHECKED_TOP)/6_final
FLAT_CLOCKS ?= propagated
OWN_DIR ?= $(BUILD)/checks
OWN_TAG ?= own
OWN_LEVELS := $(TILE) $(TOP)
OWN_FOLDER_$(TILE) := $(CHECKED_TILE)
OWN_FOLDER_$(TOP) := $(CHECKED_TOP)
own_latest = $(basename $(firstword $(wildcard $(1)/6_final.odb $(1)/5_cts.odb) $(1)/4_place.odb))
$(foreach level,$(OWN_LEVELS),$(eval OWN_ROUTED_$(level) := $(wildcard $(FINAL_$(level)).v)))
$(foreach level,$(OWN_LEVELS),$(eval OWN_DB_$(level) := $(if $(OWN_ROUTED_$(level)),$(OWN_FOLDER_$(level))/6_final,$(call own_latest,$(OWN_FOLDER_$(level))))))
$(foreach level,$(OWN_LEVELS),$(eval OWN_NETLIST_$(level) := $(or $(OWN_ROUTED_$(level)),$(OWN_DIR)/estimate/$(level).v)))
$(foreach level,$(OWN_LEVELS),$(eval OWN_SPEF_$(level) := $(or $(and $(OWN_ROUTED_$(level)),$(wildcard $(FINAL_$(level)).spef)),$(OWN_DIR)/estimate/$(level).spef)))

$(foreach level,$(OWN_LEVELS),$(eval $(call content_hash,$(OWN_TAG)_estimate_$(level),flow/flat_estimate.tcl $(SETTINGS) $(OWN_DB_$(level)).odb,$(LAYOUT_VERSION))))
$(OWN_DIR)/estimate/%.spef $(OWN_DIR)/estimate/%.v: $(HASH_DIR)/$(OWN_TAG)_estimate_%.sha
	$(call layout,flow/flat_estimate.tcl,$(OWN_DIR)/logs/estimate_$*.log,FLOW_INPUT=$(OWN_DB_$*).odb FLOW_RESULT=$(OWN_DIR)/estimate/$*)

# Flat timing, one corner and one mode a session
# The functional mode writes to flat_timing/CORNER and the scan shift mode to flat_timing/shift_CORNER.
# Each reads the top's SDC of its mode, whose clocks and case analysis reach the tiles through the
# flat netlist; the tiles' own SDC are not read.
FLAT_CORNERS := ss ff
TOP_SHIFT_SDC := constraints/$(TOP)$(GRADE_SUFFIX).shift.sdc
OWN_FLAT_LEVELS := $(foreach level,$(OWN_LEVELS),$(OWN_NETLIST_$(level)) $(OWN_SPEF_$(level)))
OWN_FLAT_INPUTS := flow/flat_timing.tcl $(SETTINGS) $(TOP_SDC) $(OWN_FLAT_LEVELS)
OWN_SHIFT_INPUTS := flow/flat_timing.tcl $(SETTINGS) $(TOP_SHIFT_SDC) $(OWN_FLAT_LEVELS)
OWN_FLAT_TEXT := $(STA_VERSION) $(FLAT_CLOCKS) $(OWN_NETLIST_$(TILE)) $(OWN_NETLIST_$(TOP))
$(foreach corner,$(FLAT_CORNERS),$(eval $(call content_hash,$(OWN_TAG)_flat_$(corner),$(OWN_FLAT_INPUTS),$(OWN_FLAT_TEXT))))
$(foreach corner,$(FLAT_CORNERS),$(eval $(call content_hash,$(OWN_TAG)_flat_shift_$(corner),$(OWN_SHIFT_INPUTS),$(OWN_FLAT_TEXT))))

# $(call flat_timing,MODE,CORNER,SDC), in the recipe of FOLDER/passed
# The summary ends in "result PASS" exactly when the session exits 0; both are required.
define flat_timing
rm -f $(@D)/summary.txt
$(call static_timing,flow/flat_timing.tcl,$(OWN_DIR)/logs/flat_timing_$(notdir $(@D)).log,FLOW_MODE=$(1) FLOW_CORNER=$(2) \
  FLOW_CLOCKS=$(FLAT_CLOCKS) FLOW_TILE_NETLIST=$(OWN_NETLIST_$(TILE)) FLOW_TOP_NETLIST=$(OWN_NETLIST_$(TOP)) \
  FLOW_TILE_SPEF=$(OWN_SPEF_$(TILE)) FLOW_TOP_SPEF=$(OWN_SPEF_$(TOP)) FLOW_SDC=$(3) FLOW_REPORTS=$(@D))
test "$$(tail -n 1 $(@D)/summary.txt)" = "result PASS" || { cat $(@D)/summary.txt; exit 1; }
cp $(@D)/summary.txt $@
endef

$(FLAT_CORNERS:%=$(OWN_DIR)/flat_timing/%/passed): $(OWN_DIR)/flat_timing/%/passed: $(HASH_DIR)/$(OWN_TAG)_flat_%.sha
	$(call flat_timing,func,$*,$(TOP_SDC))

$(FLAT_CORNERS:%=$(OWN_DIR)/flat_timing/shift_%/passed): $(OWN_DIR)/flat_timing/shift_%/passed: $(HASH_DIR)/$(OWN_TAG)_flat_shift_%.sha
	$(call flat_timing,shift,$*,$(TOP_SHIFT_SDC))

flat-timing: $(foreach corner,$(FLAT_CORNERS),$(OWN_DIR)/flat_timing/$(corner)/passed) \
  $(foreach corner,$(FLAT_CORNERS),$(OWN_DIR)/flat_timing/shift_$(corner)/passed)
	@cat $^

# Vt mix of each level
$(foreach level,$(OWN_LEVELS),$(eval $(call content_hash,$(OWN_TAG)_vt_$(level),scripts/vt_mix.py $(OWN_NETLIST_$(level)),)))
$(OWN_DIR)/vt_mix/%.passed: $(HASH_DIR)/$(OWN_TAG)_vt_%.sha
	mkdir -p $(@D)
	python3 scripts/vt_mix.py --level $* --netlist $(OWN_NETLIST_$*) --block $(TILE) > $(@D)/$*.txt; \
	  status=$$?; cat $(@D)/$*.txt; exit $$status
	cp $(@D)/$*.txt $@

vt-mix: $(foreach level,$(OWN_LEVELS),$(OWN_DIR)/vt_mix/$(level).passed)

# Leakage of each level at the typical corner, after Vt recovery
$(eval $(call content_hash,$(OWN_TAG)_leakage_$(TILE),flow/leakage.tcl $(SETTINGS) $(OWN_NETLIST_$(TILE)),$(LAYOUT_VERSION)))
$(OWN_DIR)/leakage/$(TILE)/passed: $(HASH_DIR)/$(OWN_TAG)_leakage_$(TILE).sha
	rm -f $(@D)/leakage.txt
	$(call layout,flow/leakage.tcl,$(OWN_DIR)/logs/leakage_$(TILE).log,FLOW_DESIGN=$(TILE) FLOW_NETLIST=$(OWN_NETLIST_$(TILE)) FLOW_REPORTS=$(@D))
	cp $(@D)/leakage.txt $@

$(eval $(call content_hash,$(OWN_TAG)_leakage_$(TOP),flow/leakage.tcl $(SETTINGS) $(OWN_NETLIST_$(TOP)) $(OWN_DIR)/leakage/$(TILE)/passed,$(LAYOUT_VERSION)))
$(OWN_DIR)/leakage/$(TOP)/passed: $(HASH_DIR)/$(OWN_TAG)_leakage_$(TOP).sha
	rm -f $(@D)/leakage.txt
	$(call layout,flow/leakage.tcl,$(OWN_DIR)/logs/leakage_$(TOP).log,FLOW_DESIGN=$(TOP) FLOW_BLOCKS=$(TILE) \
	  FLOW_TILE_LEAKAGE=$(OWN_DIR)/leakage/$(TILE)/leakage.txt FLOW_NETLIST=$(OWN_NETLIST_$(TOP)) FLOW_REPORTS=$(@D))
	cp $(@D)/leakage.txt $@

# The same before Vt recovery, on the routed netlists; OWN_BEFORE_TILE and OWN_BEFORE_TOP may
# name others (an ECO's start)
OWN_BEFORE_TILE ?= $(CHECKED_TILE)/6_route.v
OWN_BEFORE_TOP ?= $(CHECKED_TOP)/6_route.v
$(eval $(call content_hash,$(OWN_TAG)_leakage_routed_$(TILE),flow/leakage.tcl $(SETTINGS) $(OWN_BEFORE_TILE),$(LAYOUT_VERSION)))
$(OWN_DIR)/leakage_routed/$(TILE)/passed: $(HASH_DIR)/$(OWN_TAG)_leakage_routed_$(TILE).sha
	rm -f $(@D)/leakage.txt
	$(call layout,flow/leakage.tcl,$(OWN_DIR)/logs/leakage_routed_$(TILE).log,FLOW_DESIGN=$(TILE) FLOW_NETLIST=$(OWN_BEFORE_TILE) FLOW_REPORTS=$(@D))
	cp $(@D)/leakage.txt $@

$(eval $(call content_hash,$(OWN_TAG)_leakage_routed_$(TOP),flow/leakage.tcl $(SETTINGS) $(OWN_BEFORE_TOP) $(OWN_DIR)/leakage_routed/$(TILE)/passed,$(LAYOUT_VERSION)))
$(OWN_DIR)/leakage_routed/$(TOP)/passed: $(HASH_DIR)/$(OWN_TAG)_leakage_routed_$(TOP).sha
	rm -f $(@D)/leakage.txt
	$(call layout,flow/leakage.tcl,$(OWN_DIR)/logs/leakage_routed_$(TOP).log,FLOW_DESIGN=$(TOP) FLOW_BLOCKS=$(TILE) \
	  FLOW_TILE_LEAKAGE=$(OWN_DIR)/leakage_routed/$(TILE)/leakage.txt FLOW_NETLIST=$(OWN_BEFORE_TOP) FLOW_REPORTS=$(@D))
	cp $(@D)/leakage.txt $@

leakage: $(OWN_DIR)/leakage_routed/$(TILE)/passed $(OWN_DIR)/leakage_routed/$(TOP)/passed \
  $(OWN_DIR)/leakage/$(TILE)/passed $(OWN_DIR)/leakage/$(TOP)/passed
	@cat $^

# Floorplan, scan and layer targets of each level, on its latest DEF
# Utilization and wire layers are judged at placement only: the back end adds the tree and repair
# cells, and the routed wires are held to their layers by the sign-off's routing check.
OWN_LEFS_$(TILE) := $(LEFS)
OWN_LEFS_$(TOP) := $(LEFS) $(CHECKED_TILE)/views/$(TILE).lef
OWN_LEVEL_$(TILE) := tile
OWN_LEVEL_$(TOP) := top
# An ECO top's check takes the spares that the ECO used from its use report (OWN_SPARE_USE).
OWN_SPARE_USE ?=
$(foreach level,$(OWN_LEVELS),$(eval $(call content_hash,$(OWN_TAG)_targets_$(level),scripts/check_floorplan.py scripts/defread.py $(SETTINGS) $(OWN_DB_$(level)).odb $(OWN_LEFS_$(level)) $(OWN_FOLDER_$(level))/reports/spares.txt $(if $(filter $(TOP),$(level)),$(OWN_SPARE_USE)),$(OWN_DB_$(level)))))
$(OWN_DIR)/targets/%.passed: $(HASH_DIR)/$(OWN_TAG)_targets_%.sha
	mkdir -p $(@D)
	python3 scripts/check_floorplan.py --level $(OWN_LEVEL_$*) --stage $(if $(filter %/4_place,$(OWN_DB_$*)),placed,routed) \
	  --def $(OWN_DB_$*).def --lef $(OWN_LEFS_$*) --settings $(SETTINGS_COMMON) --utilization-target $(UTILIZATION_TARGET) --phases $(PHASES) \
	  --spares $(OWN_FOLDER_$*)/reports/spares.txt $(if $(and $(OWN_SPARE_USE),$(filter $(TOP),$*)),--spare-use $(OWN_SPARE_USE)) > $(@D)/$*.txt; \
	  status=$$?; cat $(@D)/$*.txt; exit $$status
	cp $(@D)/$*.txt $@

targets: $(foreach level,$(OWN_LEVELS),$(OWN_DIR)/targets/$(level).passed)

# Clock wires of each level against the widths that the extraction rules tabulate
OWN_SDC_$(TILE) := $(TILE_SDC)
OWN_SDC_$(TOP) := $(TOP_SDC)
OWN_MACRO_LIBS_$(TOP) := $(CHECKED_TILE)/views/$(TILE)_ss.lib
$(foreach level,$(OWN_LEVELS),$(eval $(call content_hash,$(OWN_TAG)_clock_wires_$(level),flow/clock_wires.tcl $(SETTINGS) $(OWN_SDC_$(level)) $(OWN_DB_$(level)).odb $(OWN_MACRO_LIBS_$(level)),$(LAYOUT_VERSION))))
$(OWN_DIR)/clock_wires/%.passed: $(HASH_DIR)/$(OWN_TAG)_clock_wires_%.sha
	rm -f $(@D)/$*.txt
	$(call layout,flow/clock_wires.tcl,$(OWN_DIR)/logs/clock_wires_$*.log,FLOW_INPUT=$(OWN_DB_$*).odb FLOW_SDC=$(OWN_SDC_$*) \
	  FLOW_MACRO_LIBS='$(OWN_MACRO_LIBS_$*)' FLOW_RESULT=$(@D)/$*.txt)
	cp $(@D)/$*.txt $@

clock-wires: $(foreach level,$(OWN_LEVELS),$(OWN_DIR)/clock_wires/$(level).passed)
	@cat $^

# Arrivals along the top's trunk and at the tile pins, on the final extracted wires
$(foreach corner,ss ff,$(eval $(call content_hash,$(OWN_TAG)_trunk_$(corner),flow/trunk_report.tcl $(SETTINGS) $(TOP_SDC) $(CHECKED_TOP)/6_final.odb $(CHECKED_TOP)/6_final.spef $(CHECKED_TILE)/views/$(TILE)_$(corner).lib,$(LAYOUT_VERSION))))
$(OWN_DIR)/trunk/%.txt: $(HASH_DIR)/$(OWN_TAG)_trunk_%.sha
	$(call layout,flow/trunk_report.tcl,$(OWN_DIR)/logs/trunk_$*.log,FLOW_CORNER=$* FLOW_INPUT=$(CHECKED_TOP)/6_final.odb \
	  FLOW_SPEF=$(CHECKED_TOP)/6_final.spef FLOW_SDC=$(TOP_SDC) FLOW_MACRO_LIBS=$(CHECKED_TILE)/views/$(TILE)_$*.lib FLOW_RESULT=$@)

trunk-report: $(OWN_DIR)/trunk/ss.txt $(OWN_DIR)/trunk/ff.txt
	@cat $^

# The same on the sign-off's extraction of the top, and the correlation of the two
TRUNK_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
CLOCK_GROUPS := $(call settings_value,$$clock_groups)
$(foreach corner,ss ff,$(eval $(call content_hash,$(OWN_TAG)_trunk_signoff_$(corner),flow/trunk_report.tcl $(SETTINGS) $(TOP_SDC) $(CHECKED_TOP)/6_final.odb $(TRUNK_SIGNOFF)/parasitics/$(shell echo $(corner) | tr a-z A-Z).spef $(CHECKED_TILE)/views/$(TILE)_$(corner).lib,$(LAYOUT_VERSION))))
$(OWN_DIR)/trunk/signoff_%.txt: $(HASH_DIR)/$(OWN_TAG)_trunk_signoff_%.sha
	$(call layout,flow/trunk_report.tcl,$(OWN_DIR)/logs/trunk_signoff_$*.log,FLOW_CORNER=$* FLOW_INPUT=$(CHECKED_TOP)/6_final.odb \
	  FLOW_SPEF=$(TRUNK_SIGNOFF)/parasitics/$(shell echo $* | tr a-z A-Z).spef FLOW_SDC=$(TOP_SDC) \
	  FLOW_MACRO_LIBS=$(CHECKED_TILE)/views/$(TILE)_$*.lib FLOW_RESULT=$@)

trunk-correlation: $(OWN_DIR)/trunk/ss.txt $(OWN_DIR)/trunk/ff.txt $(OWN_DIR)/trunk/signoff_ss.txt $(OWN_DIR)/trunk/signoff_ff.txt
	python3 scripts/trunk_correlation.py --flow-spef $(CHECKED_TOP)/6_final.spef --signoff-spef $(TRUNK_SIGNOFF)/parasitics/SS.spef \
	  --flow-trunk $(OWN_DIR)/trunk/ss.txt $(OWN_DIR)/trunk/ff.txt --signoff-trunk $(OWN_DIR)/trunk/signoff_ss.txt \
	  $(OWN_DIR)/trunk/signoff_ff.txt --groups $(CLOCK_GROUPS) > $(OWN_DIR)/trunk/correlation.txt; \
	  status=$$?; cat $(OWN_DIR)/trunk/correlation.txt; exit $$status

# Workload power by group at the typical corner, on the final database and its extracted wires
# The activity is the one that each level's whole sign-off run counted on its final netlist, so
# tile-signoff and top-signoff must have run. The top adds every tile with its own run's groups,
# as the sign-off counts it.
.PHONY: power-groups
POWER_SIGNOFF ?= $(BUILD)/signoff
power_inputs = flow/power_groups.tcl $(SETTINGS) constraints/$(1)$(GRADE_SUFFIX).func.sdc $(2)/6_final.odb $(2)/6_final.spef \
  $(2)/6_route.odb $(POWER_SIGNOFF)/$(1)/activity/activity.tcl $(POWER_SIGNOFF)/$(1)/report.json
power_variables = FLOW_DESIGN=$(1) FLOW_INPUT=$(2)/6_final.odb FLOW_SPEF=$(2)/6_final.spef FLOW_SDC=constraints/$(1)$(GRADE_SUFFIX).func.sdc \
  FLOW_HOLD_TRACES='$(wildcard $(2)/reports/cts/hold_repair.txt) $(2)/reports/route/hold_repair.txt' FLOW_ACTIVITY=$(POWER_SIGNOFF)/$(1)/activity/activity.tcl \
  FLOW_SIGNOFF_REPORT=$(POWER_SIGNOFF)/$(1)/report.json

$(eval $(call content_hash,power_groups_$(TILE),$(call power_inputs,$(TILE),$(TILE_DIR)),$(LAYOUT_VERSION)))
$(TILE_DIR)/reports/power_groups.txt: $(HASH_DIR)/power_groups_$(TILE).sha
	$(call layout,flow/power_groups.tcl,$(TILE_DIR)/logs/power_groups.log,$(call power_variables,$(TILE),$(TILE_DIR)) FLOW_RESULT=$@)
	cat $@

$(eval $(call content_hash,power_groups_$(TOP),$(call power_inputs,$(TOP),$(TOP_DIR)) $(TILE_VIEWS)/$(TILE)_tt.lib $(TILE_DIR)/reports/power_groups.txt,$(LAYOUT_VERSION)))
$(TOP_DIR)/reports/power_groups.txt: $(HASH_DIR)/power_groups_$(TOP).sha
	$(call layout,flow/power_groups.tcl,$(TOP_DIR)/logs/power_groups.log,$(call power_variables,$(TOP),$(TOP_DIR)) \
	  FLOW_BLOCKS=$(TILE) FLOW_MACRO_LIBS=$(TILE_VIEWS)/$(TILE)_tt.lib FLOW_TILE_POWER=$(TILE_DIR)/reports/power_groups.txt FLOW_RESULT=$@)
	cat $@

power-groups: $(TILE_DIR)/reports/power_groups.txt $(TOP_DIR)/reports/power_groups.txt

# Every own check, each run even where another fails
signoff-own:
	$(MAKE) --no-print-directory -k flat-timing vt-mix leakage targets clock-wires trunk-report trunk-correlation power-groups

# Hand-off views of both levels
include handoff.mk
include eco.mk
