# ----------------------------------------------------------------------------
# eco1.mk : ECO 1, patched sources, synthesis and metal-only layout
# ----------------------------------------------------------------------------

ECO1_BUILD   := build/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_PATCHES := $(addprefix eco/eco1/,doc.patch rtl.patch model.patch cases.patch design.patch bench.patch)
ECO1_COPIED  := rtl tb tests model doc constraints scripts design.json flow/config.mk flow/synth.tcl
ECO1_ORFS    := $(abspath $(ECO1_BUILD)/orfs)

.PHONY: eco1-src eco1-synth eco1

eco1-src:   $(ECO1_BUILD)/design.json
eco1-synth: $(ECO1_BUILD)/synth/bromyard_lbt.v
eco1:       $(ECO1_BUILD)/final/bromyard_lbt.gds

# ============================================================================
# Patched copy
# ============================================================================

$(ECO1_BUILD)/src.sha256: FORCE
	@mkdir -p $(@D)
	@find $(ECO1_COPIED) $(ECO1_PATCHES) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy takes the patches in order. Its cases are generated files, so the
# patched model must write them again exactly as the patch gives them.
$(ECO1_BUILD)/design.json: $(ECO1_BUILD)/src.sha256
	rm -rf $(ECO1_SRC) $(ECO1_BUILD)/cases.patched
	mkdir -p $(ECO1_SRC)/flow
	cp -r $(filter-out flow/%,$(ECO1_COPIED)) $(ECO1_SRC)/
	cp flow/config.mk flow/synth.tcl $(ECO1_SRC)/flow/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	cp -r $(ECO1_SRC)/tests/cases $(ECO1_BUILD)/cases.patched
	$(PYTHON) $(ECO1_SRC)/model/lbt_model.py > $(ECO1_BUILD)/cases.log
	diff -r $(ECO1_BUILD)/cases.patched $(ECO1_SRC)/tests/cases
	$(PYTHON) scripts/patched_design.py $(ECO1_SRC) $@

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# Synthesis reruns when the patched RTL, constraints or synthesis settings
# change, and not when only the patched documents, cases or bench do
$(ECO1_BUILD)/synth/inputs.sha256: $(ECO1_BUILD)/design.json FORCE
	@mkdir -p $(@D)
	@rtl="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<)"; \
	  test -n "$$rtl" || { echo "$< lists no RTL files"; exit 1; }; \
	  { sha256sum $$rtl $(ECO1_SRC)/flow/config.mk $(ECO1_SRC)/flow/synth.tcl $(ECO1_SRC)/constraints/bromyard_lbt_func.sdc || exit 1; \
	    echo '$(ORFS_DONT_USE)'; } > $@.list; \
	  sha256sum < $@.list > $@.new; rm $@.list
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_BUILD)/synth/bromyard_lbt.v: $(ECO1_BUILD)/synth/inputs.sha256
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(ECO1_SRC)/flow/config.mk) \
	  WORK_HOME=$(ECO1_ORFS) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(ORFS_DONT_USE)' clean_synth synth
	mkdir -p $(@D)
	cp $(ECO1_ORFS)/results/asap7/bromyard_lbt/base/1_2_yosys.v $@

# ============================================================================
# Layout
# ============================================================================

$(eval $(call eco_stamp,$(ECO1_BUILD),edit,flow/common.tcl flow/spares.tcl flow/eco1.tcl))
$(eval $(call eco_stamp,$(ECO1_BUILD),route,flow/common.tcl flow/eco_route.tcl flow/eco_markers.tcl flow/eco_check.tcl flow/check_wires.tcl))
$(eval $(call eco_stamp,$(ECO1_BUILD),final,flow/finish.tcl))

# The change is built from spare cells on the final base layout
$(ECO1_BUILD)/edit/bromyard_lbt.odb: $(ECO1_BUILD)/edit/inputs.sha256 $(FLOW_BUILD)/final/bromyard_lbt.gds \
                                     $(ECO1_BUILD)/synth/bromyard_lbt.v
	rm -f $@
	$(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/eco1.log flow/eco1.tcl


$(eval $(call eco_route,$(ECO1_BUILD)))

$(ECO1_BUILD)/final/bromyard_lbt.gds: $(ECO1_BUILD)/final/inputs.sha256 $(ECO1_BUILD)/route/bromyard_lbt.odb
	FLOW_BUILD=$(ECO1_BUILD) LAYOUT_FROM=route LAYOUT_TO=final \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/final.log flow/finish.tcl
