# ----------------------------------------------------------------------------
# Makefile : model, bench, flow and sign-off targets of the block
# ----------------------------------------------------------------------------

CONFIG  := signoff/bromyard_lbt.toml
SIGNOFF := signoff
JOBS    ?= 8
PYTHON  ?= python3

.PHONY: all cases bench mutants coverage ci ci-function checks checks-bad arrivals power picture signoff model clean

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

# The port-register arrivals are read on the ECO's database and extraction
ARRIVAL_ODB  ?= build/flow/eco/bromyard_lbt.odb
ARRIVAL_SPEF ?= build/flow/eco/bromyard_lbt.spef

arrivals: $(ARRIVAL_ODB)
	mkdir -p build/arrivals
	$(PYTHON) scripts/check_port_arrivals.py --odb $(ARRIVAL_ODB) --spef-ss $(ARRIVAL_SPEF) \
	  --spef-ff $(ARRIVAL_SPEF) build/arrivals/arrivals.txt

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

power: $(CHECK_ODB)
	$(PYTHON) scripts/power_estimate.py --odb $(CHECK_ODB) --case-dir tests/cases --out build/power/make --threads 4

# The committed layout picture is the one that the finishing stage draws
# from the final GDS with KLayout (flow/finish.tcl)
picture: build/flow/final/bromyard_lbt.gds
	cp build/flow/final/bromyard_lbt.png doc/images/bromyard_lbt_routed.png

# ----------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ----------------------------------------------------------------------------

# The sign-off run goes first; the project's own checks then run on the final
# database whatever its outcome, and the command fails if any of them does.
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
	exit $$status

# ----------------------------------------------------------------------------
# Model check of the NAV record protocol (outside CI)
# ----------------------------------------------------------------------------

MURPHI_MODELS := nav_protocol nav_pipeline

model:
	command -v rumur >/dev/null || apt-get install -y rumur
	mkdir -p build/murphi
	for name in $(MURPHI_MODELS); do \
	    rumur --quiet --threads 4 --output build/murphi/$$name.c model/$$name.m || exit 1; \
	    cc -O2 -mcx16 -o build/murphi/$$name build/murphi/$$name.c -lpthread || exit 1; \
	    build/murphi/$$name > build/murphi/$$name.log || { tail -n 60 build/murphi/$$name.log; exit 1; }; \
	    echo "$$name: $$(grep 'states, ' build/murphi/$$name.log)"; \
	done

clean:
	rm -rf build/*

include flow/flow.mk
include flow/layout.mk
