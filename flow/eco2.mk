# ----------------------------------------------------------------------------
# eco2.mk : ECO 2, patched sources and bench
# ----------------------------------------------------------------------------

ECO2_BUILD   := build/eco2
ECO2_SRC     := $(ECO2_BUILD)/src
ECO2_PATCHES := $(wildcard $(addprefix eco/eco2/,doc.patch rtl.patch model.patch bench.patch design.patch constraints.patch))
ECO2_ORFS    := $(abspath $(ECO2_BUILD)/orfs)

.PHONY: eco2-src eco2-bench eco2-model eco2-synth

eco2-src:   $(ECO2_BUILD)/design.json
eco2-synth: $(ECO2_BUILD)/synth/bromyard_lbt.v

# ============================================================================
# Patched copy
# ============================================================================

$(ECO2_BUILD)/src.sha256: FORCE
	@mkdir -p $(@D)
	@find $(ECO1_COPIED) $(ECO1_PATCHES) $(ECO2_PATCHES) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ECO 2 takes ECO 1's copy and its own patches on top. It moves the edge at
# which every AXI write acts, so the patched model writes every run again
# rather than a patch carrying them.
$(ECO2_BUILD)/design.json: $(ECO2_BUILD)/src.sha256
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/flow
	cp -r $(filter-out flow/%,$(ECO1_COPIED)) $(ECO2_SRC)/
	cp flow/config.mk flow/synth.tcl $(ECO2_SRC)/flow/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	$(PYTHON) $(ECO2_SRC)/model/lbt_model.py > $(ECO2_BUILD)/cases.log
	$(PYTHON) scripts/patched_design.py $(ECO2_SRC) $@

# ============================================================================
# Bench, model check and synthesis of the patched copy
# ============================================================================

eco2-bench: $(ECO2_BUILD)/design.json
	$(SIGNOFF) run signoff/bromyard_lbt_eco2.toml -j $(JOBS) --only design,bench --out build/signoff/eco2-bench

# The patched Murphi models, checked as make model checks the base ones
eco2-model: $(ECO2_BUILD)/design.json
	$(call murphi_check,$(ECO2_SRC)/model,$(ECO2_BUILD)/murphi)

# Synthesis reruns when the patched RTL, constraints or synthesis settings
# change, and not when only the patched documents, cases or bench do
$(ECO2_BUILD)/synth/inputs.sha256: $(ECO2_BUILD)/design.json FORCE
	@mkdir -p $(@D)
	@rtl="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<)"; \
	  test -n "$$rtl" || { echo "$< lists no RTL files"; exit 1; }; \
	  { sha256sum $$rtl $(ECO2_SRC)/flow/config.mk $(ECO2_SRC)/flow/synth.tcl $(ECO2_SRC)/constraints/bromyard_lbt_func.sdc || exit 1; \
	    echo '$(ORFS_DONT_USE)'; } > $@.list; \
	  sha256sum < $@.list > $@.new; rm $@.list
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_BUILD)/synth/bromyard_lbt.v: $(ECO2_BUILD)/synth/inputs.sha256
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(ECO2_SRC)/flow/config.mk) \
	  WORK_HOME=$(ECO2_ORFS) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(ORFS_DONT_USE)' clean_synth synth
	mkdir -p $(@D)
	cp $(ECO2_ORFS)/results/asap7/bromyard_lbt/base/1_2_yosys.v $@

# ============================================================================
# Layout
# ============================================================================

.PHONY: eco2
eco2: $(ECO2_BUILD)/final/bromyard_lbt.gds

$(eval $(call eco_stamp,$(ECO2_BUILD),edit,flow/common.tcl flow/spares.tcl flow/eco_edit.tcl flow/eco2.tcl flow/eco2_shift.tcl \
                          constraints/bromyard_lbt_func.sdc eco/eco2/constraints.patch))
$(eval $(call eco_stamp,$(ECO2_BUILD),route,flow/common.tcl flow/eco_route.tcl flow/eco_markers.tcl flow/eco_check.tcl flow/check_wires.tcl))
$(eval $(call eco_stamp,$(ECO2_BUILD),final,flow/finish.tcl))

# The change is built from spare cells on ECO 1's final layout: the logic
# with the functional constraints, then the scan enable's hold and the new
# shift links with the patched shift constraints
$(ECO2_BUILD)/edit/bromyard_lbt.odb: $(ECO2_BUILD)/edit/inputs.sha256 $(ECO1_BUILD)/final/bromyard_lbt.gds \
                                     $(ECO2_BUILD)/synth/bromyard_lbt.v
	rm -f $@
	ECO2_START=$(ECO1_BUILD)/final ECO2_SPEF=$(ECO1_BUILD)/route/bromyard_lbt.spef \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/eco2.log flow/eco2.tcl
	ECO2_SPEF=$(ECO1_BUILD)/route/bromyard_lbt.spef ECO2_SHIFT_SDC=$(ECO2_SRC)/constraints/bromyard_lbt_shift.sdc \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/eco2_shift.log flow/eco2_shift.tcl

$(eval $(call eco_route,$(ECO2_BUILD)))

$(ECO2_BUILD)/final/bromyard_lbt.gds: $(ECO2_BUILD)/final/inputs.sha256 $(ECO2_BUILD)/route/bromyard_lbt.odb
	FLOW_BUILD=$(ECO2_BUILD) LAYOUT_FROM=route LAYOUT_TO=final \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/final.log flow/finish.tcl
