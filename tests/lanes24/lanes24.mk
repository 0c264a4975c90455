# =============================================================================
# lanes24.mk : the top-level testbench at LANES 24
# =============================================================================

.PHONY: test-lanes24

# The sign-off bench cannot override LANES, so this run builds the top at
# LANES 24 beside it and checks every bench run against the model.
test-lanes24:
	python3 tests/lanes24/run_lanes24.py
