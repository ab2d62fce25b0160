# ----------------------------------------------------------------------------
# layout.mk : clock tree, routing, ECO, GDS and hand-off views
# ----------------------------------------------------------------------------

ROUTE_THREADS ?= 12

# Register clock pins over this slew at TT are listed for repair
CLOCK_SLEW_PS := 54

.PHONY: cts groute route finish eco final views views-eco1 views-base

# ============================================================================
# Content stamps
# ============================================================================

$(eval $(call stamp,cts,flow/common.tcl flow/cts.tcl flow/clock_slew.tcl $(FUNC_SDC)))
$(eval $(call stamp,groute,flow/common.tcl flow/groute.tcl $(FUNC_SDC)))
$(eval $(call stamp,route,flow/common.tcl flow/route.tcl $(FUNC_SDC)))
$(eval $(call stamp,finish,flow/finish.tcl))
$(eval $(call stamp,final,flow/finish.tcl))
VIEW_SCRIPTS := flow/common.tcl flow/views.tcl flow/views_arcs.tcl flow/views_sdc.tcl flow/views_sdc_check.tcl \
                flow/views_check.tcl flow/port_arcs.tcl

# ECO stages share these rules (ECO 1, ECO 2 and the timing ECO's rounds)

# $(1) the ECO's build folder, $(2) stage, $(3) input files, as the stamps of
# flow.mk
define eco_stamp
$(1)/$(2)/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(3); echo '$$(ORFS_DONT_USE)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Only the nets that the change touched are routed again: pin access, the
# first route, then rounds until the rule check finds no marker between a
# changed net and another net. A round after a check that found corner
# spacing extends line ends (patch); other markers take a route round.
# $(1) is the ECO's build folder. The rule check is flow/eco_check.tcl.
ECO_ROUTE_ROUNDS ?= 8

define eco_route
$(1)/route/bromyard_lbt.odb: $(1)/route/inputs.sha256 $(1)/edit/bromyard_lbt.odb
	rm -f $$@ $$(@D)/round*.odb $$(@D)/round*.rpt $$(@D)/check*.txt $$(@D)/check*.rpt $$(@D)/route_drc*.rpt \
	  $$(@D)/markers.txt $$(@D)/released.txt
	ECO_BUILD=$(1) ROUTE_STEP=access $$(OPENROAD) -no_init -no_splash -exit -threads $$(FLOW_THREADS) \
	  -log $$(@D)/access.log flow/eco_route.tcl
	round=1; step=route; while :; do \
	  ECO_BUILD=$(1) ROUTE_STEP=$$$$step ROUTE_ROUND=$$$$round $$(OPENROAD) -no_init -no_splash -exit -threads $$(FLOW_THREADS) \
	    -log $$(@D)/$$$$step$$$$round.log flow/eco_route.tcl || exit 1; \
	  ECO_BUILD=$(1) ROUTE_STEP=check ROUTE_ROUND=$$$$round $$(OPENROAD) -no_init -no_splash -exit -threads $$(FLOW_THREADS) \
	    -log $$(@D)/check$$$$round.log flow/eco_check.tcl || exit 1; \
	  found=$$$$(sed -n 's/^markers between a changed net and another net, or on no net: //p' $$(@D)/check$$$$round.txt); \
	  case "$$$$found" in \
	    0) break ;; \
	    [1-9]*) echo "$(1) route round $$$$round ($$$$step): $$$$found markers" ;; \
	    *) echo "$(1) route round $$$$round: check$$$$round.txt has no count of markers"; exit 1 ;; \
	  esac; \
	  if [ $$$$round -ge $$(ECO_ROUTE_ROUNDS) ]; then \
	    echo "$(1) route: markers left after $$$$round rounds, see $$(@D)/check$$$$round.txt"; exit 1; \
	  fi; \
	  if grep -q "^$$$$round corner " $$(@D)/markers.txt; then step=patch; else step=route; fi; \
	  round=$$$$((round + 1)); \
	done; \
	ECO_BUILD=$(1) ROUTE_STEP=finish ROUTE_ROUND=$$$$round $$(OPENROAD) -no_init -no_splash -exit -threads $$(FLOW_THREADS) \
	  -log $$(@D)/route.log flow/eco_route.tcl
endef

# ============================================================================
# Stages
# ============================================================================

cts:    $(FLOW_BUILD)/cts/bromyard_lbt.odb
groute: $(FLOW_BUILD)/groute/bromyard_lbt.odb
route:  $(FLOW_BUILD)/route/bromyard_lbt.odb
finish: $(FLOW_BUILD)/finish/bromyard_lbt.gds
eco:    $(FLOW_BUILD)/eco/eco.rpt
final:  $(FLOW_BUILD)/final/bromyard_lbt.gds
views:  build/eco2/views/views_check.rpt
views-eco1: build/eco1/views/views_check.rpt
views-base: $(FLOW_BUILD)/views/views_check.rpt

# The tree's register clock-pin slew is read at TT in a session of its own,
# and a tree over the limit is kept under another name and stops the flow.
$(FLOW_BUILD)/cts/bromyard_lbt.odb: $(FLOW_BUILD)/cts/inputs.sha256 $(FLOW_BUILD)/place/bromyard_lbt.odb
	rm -f $@ $(@D)/bromyard_lbt_missed.odb
	$(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/cts.log flow/cts.tcl
	LAYOUT_ODB=$@ SLEW_OUT=$(@D)/clock_slew.txt SLEW_THRESHOLD_PS=$(CLOCK_SLEW_PS) SLEW_LIMIT_PS=60 \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/clock_slew.log flow/clock_slew.tcl \
	  || { mv $@ $(@D)/bromyard_lbt_missed.odb; exit 1; }

$(FLOW_BUILD)/groute/bromyard_lbt.odb: $(FLOW_BUILD)/groute/inputs.sha256 $(FLOW_BUILD)/cts/bromyard_lbt.odb
	$(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/groute.log flow/groute.tcl

# Detailed routing runs on its own thread count, since it alone scales
$(FLOW_BUILD)/route/bromyard_lbt.odb: $(FLOW_BUILD)/route/inputs.sha256 $(FLOW_BUILD)/groute/bromyard_lbt.odb
	$(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(@D)/route.log flow/route.tcl

$(FLOW_BUILD)/finish/bromyard_lbt.gds: $(FLOW_BUILD)/finish/inputs.sha256 $(FLOW_BUILD)/route/bromyard_lbt.odb
	LAYOUT_FROM=route LAYOUT_TO=finish \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/finish.log flow/finish.tcl

# The ECO always writes its database; the final layout is built from it.
# Register clock-pin slew is read at TT in a session of its own before the
# ECO and again on its result. The ECO swaps Vt flavours, which keeps the
# routing, and with ECO_REROUTE=1 (the default) repairs what needs new
# wiring (slew and capacitance, clock-slew buffers, timing). The nets that
# those repairs change are routed alone by the ECO route rounds in eco/route,
# and flow/eco_close.tcl writes the database and its extraction. Both
# settings are part of the stage's stamp.
ECO_REROUTE   ?= 1

$(FLOW_BUILD)/eco/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/common.tcl flow/eco.tcl flow/eco_close.tcl flow/eco_route.tcl flow/eco_markers.tcl flow/eco_check.tcl flow/clock_slew.tcl \
	     flow/check_wires.tcl $(FUNC_SDC); \
	   echo '$(ORFS_DONT_USE) ECO_REROUTE=$(ECO_REROUTE) CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The route rounds' own stamp follows the stage's
$(FLOW_BUILD)/eco/route/inputs.sha256: $(FLOW_BUILD)/eco/inputs.sha256
	mkdir -p $(@D)
	cp $< $@
$(eval $(call eco_route,$(FLOW_BUILD)/eco))

$(FLOW_BUILD)/eco/eco.rpt: $(FLOW_BUILD)/eco/inputs.sha256 $(FLOW_BUILD)/route/bromyard_lbt.odb
	rm -rf $(@D)/bromyard_lbt.odb $(@D)/bromyard_lbt.spef $(@D)/clock_slew_eco.txt $(@D)/edit $(@D)/route
	LAYOUT_ODB=$(FLOW_BUILD)/route/bromyard_lbt.odb LAYOUT_SPEF=$(FLOW_BUILD)/route/bromyard_lbt.spef \
	  SLEW_OUT=$(@D)/clock_slew_route.txt SLEW_THRESHOLD_PS=$(CLOCK_SLEW_PS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/clock_slew_route.log flow/clock_slew.tcl
	SLEW_THRESHOLD_PS=$(CLOCK_SLEW_PS) ECO_REROUTE=$(ECO_REROUTE) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/eco.log flow/eco.tcl
	if [ -s $(@D)/edit/changed_nets.txt ]; then \
	  $(MAKE) --no-print-directory $(@D)/route/bromyard_lbt.odb || exit 1; \
	fi
	$(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/eco_close.log flow/eco_close.tcl
	LAYOUT_ODB=$(@D)/bromyard_lbt.odb LAYOUT_SPEF=$(@D)/bromyard_lbt.spef \
	  SLEW_OUT=$(@D)/clock_slew_eco.txt SLEW_THRESHOLD_PS=$(CLOCK_SLEW_PS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/clock_slew_eco.log flow/clock_slew.tcl
	echo "clock-pin slew at TT after the ECO: $$(tail -n 1 $(@D)/clock_slew_eco.txt)" >> $@

# The final layout is the ECO's when it ran, else the finished one
$(FLOW_BUILD)/final/bromyard_lbt.gds: $(FLOW_BUILD)/final/inputs.sha256 $(FLOW_BUILD)/eco/eco.rpt $(FLOW_BUILD)/finish/bromyard_lbt.gds
	if [ -f $(FLOW_BUILD)/eco/bromyard_lbt.odb ]; then \
	  LAYOUT_FROM=eco LAYOUT_TO=final \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(@D)/final.log flow/finish.tcl; \
	else \
	  cp $(addprefix $(FLOW_BUILD)/finish/bromyard_lbt.,odb def v gds png) $(@D)/; \
	fi

# Each timing model is written in a session with its corner alone, and each
# mode's SDC in a session of its own. The checks read the views back in
# fresh sessions. The model report takes its name only once every arc
# agrees, so a failed comparison runs again and leaves its table in
# views_check.rpt.new.
# The hand-off views are those of the last layout, ECO 2's (make views),
# written with ECO 2's patched constraints; make views-eco1 and make
# views-base build those of ECO 1 and of the base layout.
VIEW_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS)

# $(1) build folder whose final/ holds the layout, $(2) its constraints folder
define view_rules
$(1)/views/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(VIEW_SCRIPTS) $(2)/bromyard_lbt_func.sdc $(2)/bromyard_lbt_shift.sdc; echo '$$(ORFS_DONT_USE)'; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/views/views_check.rpt: $(1)/views/inputs.sha256 $(1)/final/bromyard_lbt.gds
	rm -f $$@
	test -f $(2)/bromyard_lbt_func.sdc && test -f $(2)/bromyard_lbt_shift.sdc
	cp $(1)/final/bromyard_lbt.gds $$(@D)/
	FLOW_BUILD=$(1) VIEW_SDC_DIR=$(2) VIEW_CORNER=ff $$(VIEW_OPENROAD) -log $$(@D)/views_ff.log flow/views.tcl
	FLOW_BUILD=$(1) VIEW_SDC_DIR=$(2) VIEW_CORNER=ss $$(VIEW_OPENROAD) -log $$(@D)/views_ss.log flow/views.tcl
	FLOW_BUILD=$(1) $$(VIEW_OPENROAD) -log $$(@D)/views_arcs.log flow/views_arcs.tcl
	for mode in func shift; do \
	  FLOW_BUILD=$(1) VIEW_SDC_DIR=$(2) VIEW_MODE=$$$$mode $$(VIEW_OPENROAD) -log $$(@D)/views_sdc_$$$$mode.log flow/views_sdc.tcl || exit 1; \
	  FLOW_BUILD=$(1) VIEW_MODE=$$$$mode $$(VIEW_OPENROAD) -log $$(@D)/views_sdc_check_$$$$mode.log flow/views_sdc_check.tcl || exit 1; \
	done
	FLOW_BUILD=$(1) VIEW_REPORT=$$@.new $$(VIEW_OPENROAD) -log $$(@D)/views_check.log flow/views_check.tcl
	mv $$@.new $$@
endef

$(eval $(call view_rules,$(FLOW_BUILD),constraints))
$(eval $(call view_rules,build/eco1,constraints))
$(eval $(call view_rules,build/eco2,build/eco2/src/constraints))
