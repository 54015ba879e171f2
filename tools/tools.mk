# Tools of the flow and the recipes that call them; included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
STA ?= sta
PROOF_BUDGET ?= 1800

# Files of this folder that a stage reads, for its content hash
SYNTH_INPUTS := tools/synth.tcl
CHECK_INPUTS := tools/ci_checks.tcl
CTS_HOOK := tools/cts_hook.tcl
REPAIR_HOOK := tools/repair_hook.tcl
VIEW_HOOK := tools/view_hook.tcl
PROOF_INPUTS := tools/eqcheck.yaml.in

# Versions go into the content hashes, so a new tool redoes its stages
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null | head -n 1)
LAYOUT_VERSION := $(shell $(LAYPNR) -version 2>/dev/null | head -n 1)
PROOF_VERSION := $(shell $(EQCHECK) --version 2>/dev/null | head -n 1)
STA_VERSION := $(shell $(STA) -version 2>/dev/null | head -n 1)

# Wall time of a recipe line, appended to its log
timed = ( start=$$(date +%s); $(1); status=$$?; echo "wall_s $$(( $$(date +%s) - start ))" >> $(2); exit $$status )

# $(call synthesize,LEVEL,OUT_DIR,SDC,RESETS,FILES)
define synthesize
mkdir -p $(2)
$(call timed,$(GATESYN) tools/synth.tcl $(1) $(2) $(3) '$(4)' $(5) > $(2)/synth.log 2>&1,$(2)/synth.log) \
  || { tail -n 30 $(2)/synth.log; exit 1; }
endef

# $(call layout,SCRIPT,LOG,VARIABLES)
define layout
mkdir -p $(dir $(2))
$(call timed,env THREADS=$(THREADS) $(3) $(LAYPNR) -exit $(1) > $(2) 2>&1,$(2)) \
  || { tail -n 30 $(2); exit 1; }
endef

# $(call static_timing,SCRIPT,LOG,VARIABLES)
# Flat timing across both levels runs in OpenSTA, since the layout tool's timer was seen to
# misread paths inside the tiles there (run R14).
define static_timing
mkdir -p $(dir $(2))
$(call timed,env $(3) $(STA) -no_splash -exit $(1) > $(2) 2>&1,$(2)) \
  || { tail -n 30 $(2); exit 1; }
endef

# $(call layout_checks,LOG,VARIABLES)
# --no-guess stops at a constraint that matches nothing and at an unconstrained endpoint.
define layout_checks
mkdir -p $(dir $(1))
$(call timed,env THREADS=$(THREADS) $(2) $(LAYPNR) --no-guess -exit tools/ci_checks.tcl > $(1) 2>&1,$(1)) \
  || { tail -n 30 $(1); exit 1; }
endef

# $(call prove,TOP,DIR,NETLIST,STAGES,LIBS,FILES)
# The checker refuses links and inputs in its own folder, so it runs in the real folder with its
# inputs one level down. Only exit 0 is a proof; 2 is no answer.
define prove
rm -rf $(2) && mkdir -p $(2)/in
cp $(3) $(2)/in/netlist.v
cp -r $(4) $(2)/in/stages
$(GATESYN) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) --remove-port scan_out \
  --findings $(2)/in/findings.txt -o $(2)/in/reference.v $(6) > $(2)/reference.log 2>&1 \
  || { tail -n 30 $(2)/reference.log; exit 1; }
sed -e 's|@TOP@|$(1)|' -e "s|@LIBS@|$(foreach lib,$(5),'$(lib)',)|" -e 's|,]|]|' \
  -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(PROOF_BUDGET)|' tools/eqcheck.yaml.in > $(2)/job.yaml
cd $$(realpath $(2)) && $(call timed,$(EQCHECK) --config job.yaml > run.log 2>&1,run.log) \
  || { tail -n 30 run.log; exit 1; }
endef

# $(call eco_difference,RELEASED_SYNTH,NEW_SYNTH,ROUTED_NETLIST,BLOCK_LIBS,OUT_DIR[,BUILDER,BUILDER_ARGS,PREFIX])
# The logic difference and its patch, each proved by the checker; see tools/eco_difference.py.
define eco_difference
mkdir -p $(5)
$(call timed,python3 tools/eco_difference.py --released $(1) --new $(2) --routed $(3) --liberty $(SLOW_LIBS) \
  --blocks $(4) --out $(5) --threads $(THREADS) $(if $(6),--builder $(6) --builder-args '$(7)' --prefix $(8)) \
  > $(5).log 2>&1,$(5).log) || { tail -n 30 $(5).log; exit 1; }
cat $(5).log
endef

# $(call eco_proof,NETLIST,RTL_FILES,BLOCK_LIBS,OUT_DIR,FROZEN_RTL_FILES,EXPECTED_POINTS[,START_AND_ECO_ROUTED_NETLISTS])
# The ECO top against RTL; with FROZEN_RTL_FILES, the run that must differ exactly at
# EXPECTED_POINTS (tools/eco_proof.py).
define eco_proof
mkdir -p $(dir $(4))
$(call timed,python3 tools/eco_proof.py --netlist $(1) --rtl $(2) --liberty $(SLOW_LIBS) --blocks $(3) --box $(TILE) \
  --out $(4) --threads $(THREADS) --budget $(PROOF_BUDGET) $(if $(5),--frozen-rtl $(5) --expect $(6)) $(if $(7),--routed $(7)) > $(4).log 2>&1,$(4).log) \
  || { tail -n 30 $(4).log; exit 1; }
cat $(4).log
endef
