# ----------------------------------------------------------------------------
# Makefile : model, bench, flow and sign-off targets of the block
# ----------------------------------------------------------------------------

CONFIG  := signoff/bromyard_lbt.toml
SIGNOFF := signoff
JOBS    ?= 8
PYTHON  ?= python3

.PHONY: all cases bench mutants coverage ci ci-function signoff model clean

all: bench

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/coefficients.py --sv rtl/lbt_pfb_coefficients.sv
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
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/ci/function

ci: ci-function ci-flow

# ----------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ----------------------------------------------------------------------------

signoff: final
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out build/signoff/bromyard_lbt

clean:
	rm -rf build/*

include flow/flow.mk
