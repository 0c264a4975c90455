# =============================================================================
# tests.mk : the test command of continuous integration
# =============================================================================

SIGNOFF_CORES ?= 8
CHECK_OUT     := build/signoff

.PHONY: test test-model test-units test-crossing test-reset-domains test-lanes24 test-function test-early \
        test-patched-function test-patched-early

test: test-model test-units test-crossing test-reset-domains test-lanes24 test-function ci-place test-early \
      test-patched-function test-patched-early
	@echo "test: 11 passed, 0 failed"

# Reference model and unit benches
test-model:
	python3 model/selfcheck.py

test-units:
	python3 tests/slice/run_slice.py
	python3 tests/unit/run_units.py

# Bench runs with hold checks bound into the RTL, which the sign-off bench
# cannot carry because it sees only the ports
test-crossing:
	python3 tests/crossing/run_crossing_hold.py

# Registers that sample another reset's asynchronous clear, in the patched
# sources that the layout is built from
test-reset-domains: $(PATCHED)/design.json
	$(MAKE) --no-print-directory reset-domains RESET_DESIGN=$(PATCHED)/design.json

include tests/lanes24/lanes24.mk

# Bench, mutants and, from RTL freeze on, coverage on the RTL
test-function:
	signoff run signoff/bimini_cir.toml --only lock,design,bench,mutants,coverage --out $(CHECK_OUT)/ci_function -j $(SIGNOFF_CORES)

# Constraints of both levels before routing
# The slice is not routed here, so the top reads views of the placed slice.
test-early: ci-place
	$(MAKE) --no-print-directory top-synth SLICE_VIEWS=placed
	signoff run signoff/cir_slice.toml --early build/cir_slice/3_place.odb --out $(CHECK_OUT)/ci_early_slice -j $(SIGNOFF_CORES)
	signoff run signoff/bimini_cir.toml --early build/bimini_cir/1_synth.v -D slice_views=build/bimini_cir/views \
	  --out $(CHECK_OUT)/ci_early_top -j $(SIGNOFF_CORES)

# The top laid out from the patched sources: bench, mutants and coverage of
# the copy, and its synthesized netlist before layout
test-patched-function: $(PATCHED)/design.json
	python3 $(PATCHED)/model/selfcheck.py
	signoff run signoff/bimini_cir_patched.toml --only lock,design,bench,mutants,coverage \
	  --out $(CHECK_OUT)/ci_patched_function -j $(SIGNOFF_CORES)

test-patched-early: test-early
	$(MAKE) --no-print-directory patched-synth SLICE_VIEWS=placed
	signoff run signoff/bimini_cir_patched.toml --early $(PATCHED_TOP)/1_synth.v -D slice_views=build/bimini_cir/views \
	  -D slice_lef=cir_slice.lef --out $(CHECK_OUT)/ci_early_patched -j $(SIGNOFF_CORES)
