# ----------------------------------------------------------------------------
# flow.mk : synthesis, floorplan, power grid and placement targets
# ----------------------------------------------------------------------------

export FLOW_HOME  ?= /opt/orfs/flow
export FLOW_BUILD := build/flow
FLOW_THREADS ?= 8
OPENROAD     ?= openroad
PYTHON       ?= python3

ORFS_WORK    := $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/bromyard_lbt/base
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
                NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(ORFS_DONT_USE)'

RTL_FILES    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC     := constraints/bromyard_lbt_func.sdc

.PHONY: synth floorplan pdn place ci-flow check-floorplan flow-clean FORCE

# ============================================================================
# Content stamps
# ============================================================================

# A stage's stamp holds the hash of its input files and settings, and is
# rewritten only when that hash changes. A stage thus reruns when the content
# of its own inputs changes, or when the stage before it has rerun.
# $(1) stage, $(2) input files
define stamp
$(FLOW_BUILD)/$(1)/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$$(ORFS_DONT_USE)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) design.json flow/config.mk flow/synth.tcl $(FUNC_SDC)))
$(eval $(call stamp,floorplan,flow/load.tcl flow/floorplan.tcl flow/pins.tcl $(FUNC_SDC)))
$(eval $(call stamp,pdn,flow/load.tcl flow/pdn.tcl $(FUNC_SDC)))
$(eval $(call stamp,place,flow/load.tcl flow/place.tcl flow/spares.tcl flow/pins.tcl $(FUNC_SDC)))

# ============================================================================
# Stages
# ============================================================================

synth:     $(FLOW_BUILD)/synth/bromyard_lbt.odb
floorplan: $(FLOW_BUILD)/floorplan/bromyard_lbt.odb
pdn:       $(FLOW_BUILD)/pdn/bromyard_lbt.odb
place:     $(FLOW_BUILD)/place/bromyard_lbt.odb

# Synthesis runs in ORFS, which compares file dates only, so its results are
# cleared before each run.
$(FLOW_BUILD)/synth/bromyard_lbt.odb: $(FLOW_BUILD)/synth/inputs.sha256
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(@D)/bromyard_lbt.v
	cp $(ORFS_WORK)/reports/asap7/bromyard_lbt/base/synth_stat.txt $(@D)/synth_stat.txt
	cp $(ORFS_WORK)/reports/asap7/bromyard_lbt/base/synth_clock_gates.txt $(@D)/synth_clock_gates.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(FLOW_BUILD)/floorplan/bromyard_lbt.odb: $(FLOW_BUILD)/floorplan/inputs.sha256 $(FLOW_BUILD)/synth/bromyard_lbt.odb
	$(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/pdn/bromyard_lbt.odb: $(FLOW_BUILD)/pdn/inputs.sha256 $(FLOW_BUILD)/floorplan/bromyard_lbt.odb
	$(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/pdn.log flow/pdn.tcl

$(FLOW_BUILD)/place/bromyard_lbt.odb: $(FLOW_BUILD)/place/inputs.sha256 $(FLOW_BUILD)/pdn/bromyard_lbt.odb
	$(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/place.log flow/place.tcl

# ============================================================================
# Checks
# ============================================================================

check-floorplan: $(FLOW_BUILD)/place/bromyard_lbt.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/floorplan/bromyard_lbt.odb $<

ci-flow: place
	signoff run signoff/bromyard_lbt.toml --early $(FLOW_BUILD)/place/bromyard_lbt.odb \
	  --out $(FLOW_BUILD)/early
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/floorplan/bromyard_lbt.odb \
	  $(FLOW_BUILD)/place/bromyard_lbt.odb

flow-clean:
	rm -rf $(FLOW_BUILD)
