# ----------------------------------------------------------------------------
# Makefile : model, bench, flow and sign-off targets of the block
# ----------------------------------------------------------------------------

CONFIG  := signoff/bromyard_lbt.toml
SIGNOFF := signoff
JOBS    ?= 8
PYTHON  ?= python3

.PHONY: all cases bench mutants coverage ci ci-function checks checks-eco1 checks-bad arrivals power picture \
        signoff signoff-eco1 signoff-eco2 checks-eco2 model clean

all: bench

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/coefficients.py --sv rtl/lbt_pfb_coefficients.sv --rst doc/pfb_coefficients.inc
	$(PYTHON) model/lbt_model.py

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/ci/function

ci: ci-function checks-bad ci-flow

# ----------------------------------------------------------------------------
# Project checks of the targets that signoff does not measure
# ----------------------------------------------------------------------------

CHECK_ODB ?= build/flow/place/bromyard_lbt.odb

checks: $(CHECK_ODB) build/flow/floorplan/bromyard_lbt.odb
	$(PYTHON) scripts/check_floorplan.py build/flow/floorplan/bromyard_lbt.odb $(CHECK_ODB)
	$(PYTHON) scripts/check_vt_share.py $(CHECK_ODB)
	$(PYTHON) scripts/check_clock_gating.py $(CHECK_ODB)
	$(PYTHON) scripts/scan_shift_sim.py $(CHECK_ODB)
	$(PYTHON) scripts/four_state_sim.py

# Each ECO's checks: its database, and the four-state run on its patched RTL

# $(1) the ECO's name
define eco_checks
checks-$(1): build/$(1)/final/bromyard_lbt.odb build/flow/floorplan/bromyard_lbt.odb
	$$(PYTHON) scripts/check_floorplan.py build/flow/floorplan/bromyard_lbt.odb build/$(1)/final/bromyard_lbt.odb
	$$(PYTHON) scripts/check_vt_share.py build/$(1)/final/bromyard_lbt.odb
	$$(PYTHON) scripts/check_clock_gating.py build/$(1)/final/bromyard_lbt.odb
	$$(PYTHON) scripts/scan_shift_sim.py build/$(1)/final/bromyard_lbt.odb
	$$(PYTHON) build/$(1)/src/scripts/four_state_sim.py
endef
$(eval $(call eco_checks,eco1))
$(eval $(call eco_checks,eco2))

# The port-register arrivals are read on the timing ECO's database and
# extraction
ARRIVAL_ODB  ?= build/flow/eco/bromyard_lbt.odb
ARRIVAL_SPEF ?= build/flow/eco/bromyard_lbt.spef
ARRIVAL_OUT  ?= build/arrivals

arrivals: $(ARRIVAL_ODB)
	mkdir -p $(ARRIVAL_OUT)
	$(PYTHON) scripts/check_port_arrivals.py --odb $(ARRIVAL_ODB) --spef-ss $(ARRIVAL_SPEF) \
	  --spef-ff $(ARRIVAL_SPEF) $(ARRIVAL_OUT)/arrivals.txt

# Each check is run on a bad input of its own and must fail on it: exit 1
# for a missed target, 2 for an input that cannot be judged. A check that
# reads two inputs has them joined by a comma.
BAD_INPUTS := \
  1:scripts/check_vt_share.py:tests/cases/checks/vt_share_slvt.v \
  2:scripts/check_vt_share.py:tests/cases/checks/vt_share_unknown_cell.v \
  1:scripts/check_clock_gating.py:tests/cases/checks/clock_gating_ungated.v \
  1:scripts/scan_shift_sim.py:tests/cases/checks/scan_unstitched.v \
  1:scripts/scan_shift_sim.py:tests/cases/checks/scan_shift_stuck.v \
  1:scripts/four_state_sim.py:tests/cases/checks/four_state_x_grant.sv \
  1:scripts/check_port_arrivals.py:tests/cases/checks/port_arrivals_skewed.txt \
  1:scripts/check_floorplan.py:tests/cases/checks/floorplan_square.def,tests/cases/checks/floorplan_square.def \
  1:scripts/check_floorplan.py:--spares,tests/cases/checks/floorplan_no_spares.def

checks-bad:
	@for entry in $(BAD_INPUTS); do \
	    expected=$${entry%%:*}; rest=$${entry#*:}; script=$${rest%%:*}; input=$${rest#*:}; \
	    $(PYTHON) $$script $$(echo $$input | tr , ' ') > /dev/null 2>&1; status=$$?; \
	    if [ $$status -ne $$expected ]; then \
	        echo "FAIL  $$script on $$input exited $$status, expected $$expected"; exit 1; \
	    fi; \
	    echo "PASS  $$script fails on $$input (exit $$status)"; \
	done

POWER_CASES ?= tests/cases
POWER_OUT   ?= build/power/make

power: $(CHECK_ODB)
	$(PYTHON) scripts/power_estimate.py --odb $(CHECK_ODB) --case-dir $(POWER_CASES) --out $(POWER_OUT) --threads 4

# The committed layout picture is the one that the finishing stage draws
# from the final GDS with KLayout (flow/finish.tcl)
picture: build/flow/final/bromyard_lbt.gds
	cp build/flow/final/bromyard_lbt.png doc/images/bromyard_lbt_routed.png

# ----------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ----------------------------------------------------------------------------

# The base is signed off first, then ECO 1 is made on its final layout and
# signed off. The project's own checks run on each database whatever the
# sign-off's outcome, and the command fails if any of them does.
FINAL_ODB := build/flow/final/bromyard_lbt.odb

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

signoff: final
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/bromyard_lbt || status=1; \
	$(MAKE) --no-print-directory checks CHECK_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory arrivals || status=1; \
	$(MAKE) --no-print-directory power CHECK_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory checks-bad || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; \
	$(MAKE) --no-print-directory signoff-eco2 || status=1; \
	exit $$status

# $(1) the ECO's name: its sign-off run, checks, arrivals and power
define eco_signoff
signoff-$(1): $(1)
	status=0; \
	$$(SIGNOFF) run signoff/bromyard_lbt_$(1).toml -j $$(JOBS) $$(SIGNOFF_FLAGS) --out build/signoff/bromyard_lbt_$(1) || status=1; \
	$$(MAKE) --no-print-directory checks-$(1) || status=1; \
	$$(MAKE) --no-print-directory arrivals ARRIVAL_ODB=build/$(1)/final/bromyard_lbt.odb \
	  ARRIVAL_SPEF=build/$(1)/route/bromyard_lbt.spef ARRIVAL_OUT=build/$(1)/arrivals || status=1; \
	$$(MAKE) --no-print-directory power CHECK_ODB=build/$(1)/final/bromyard_lbt.odb \
	  POWER_CASES=build/$(1)/src/tests/cases POWER_OUT=build/power/$(1) || status=1; \
	exit $$$$status
endef
$(eval $(call eco_signoff,eco1))
$(eval $(call eco_signoff,eco2))

# ----------------------------------------------------------------------------
# Model check of the NAV record protocol (outside CI)
# ----------------------------------------------------------------------------

MURPHI_MODELS  := nav_protocol nav_pipeline
MURPHI_THREADS ?= 4

# ECO 2's patches add the model of a tick that restarts the scan
eco2-model: MURPHI_MODELS := nav_protocol nav_pipeline nav_restart

# $(1) folder of the models, $(2) output folder
define murphi_check
command -v rumur >/dev/null || apt-get install -y rumur
mkdir -p $(2)
for name in $(MURPHI_MODELS); do \
    rumur --quiet --threads $(MURPHI_THREADS) --output $(2)/$$name.c $(1)/$$name.m || exit 1; \
    cc -O2 -mcx16 -o $(2)/$$name $(2)/$$name.c -lpthread || exit 1; \
    $(2)/$$name > $(2)/$$name.log || { tail -n 60 $(2)/$$name.log; exit 1; }; \
    echo "$$name: $$(grep 'states, ' $(2)/$$name.log)"; \
done
endef

model:
	$(call murphi_check,model,build/murphi)

clean:
	rm -rf build/*

include flow/flow.mk
include flow/layout.mk
include flow/eco1.mk
include flow/eco2.mk
