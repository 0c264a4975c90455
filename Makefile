# =============================================================================
# Makefile : build targets for bimini-cir
# =============================================================================

THREADS ?= 8
STAGES  := synth floorplan place check cts grt drt eco fill final views
FLOW    := $(MAKE) --no-print-directory -f flow/flow.mk THREADS=$(THREADS)

SLICE_TARGETS := $(addprefix slice-,$(STAGES))
TOP_TARGETS   := $(addprefix top-,$(STAGES))

.PHONY: help $(SLICE_TARGETS) $(TOP_TARGETS) ci-place clean-slice clean-top

help:
	@echo "slice-STAGE, top-STAGE   STAGE is one of: $(STAGES)"
	@echo "top-layout               release 1.0's top through final from rtl/"
	@echo "patched-STAGE            the top from the patched sources, patched-layout through final"
	@echo "ci-place                 cir_slice through placement, then its floorplan check"
	@echo "test                     the test command of continuous integration"
	@echo "checks                   the project's own checks on both final layouts"
	@echo "signoff                  both levels from a clean checkout, sign-off and checks"
	@echo "handoff                  hand-off views and manifest in build/handoff"
	@echo "clean-slice, clean-top   remove a level's build folder"

# -----------------------------------------------------------------------------
# Physical design
# -----------------------------------------------------------------------------

$(SLICE_TARGETS): slice-%:
	$(FLOW) LEVEL=cir_slice $*

# The top reads the routed slice's views unless SLICE_VIEWS = placed.
SLICE_VIEWS ?= routed
export SLICE_VIEWS

ifeq ($(SLICE_VIEWS),routed)
$(TOP_TARGETS): slice-views
endif

$(TOP_TARGETS): top-%:
	$(FLOW) LEVEL=bimini_cir $*

ci-place:
	$(FLOW) LEVEL=cir_slice place check

clean-slice:
	rm -rf build/cir_slice

clean-top:
	rm -rf build/bimini_cir

include patched.mk

include tests/tests.mk

include checks/checks.mk

include handoff.mk
