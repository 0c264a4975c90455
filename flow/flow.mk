# =============================================================================
# flow.mk : stage rules common to both levels
# =============================================================================

LEVEL   ?= cir_slice
THREADS ?= 8

ifeq ($(wildcard flow/$(LEVEL)/config.mk),)
$(error flow/$(LEVEL)/config.mk is missing, so $(LEVEL) has no flow settings yet)
endif
include flow/$(LEVEL)/config.mk

export LEVEL THREADS
export RESULTS_DIR  := build/$(LEVEL)
export REPORTS_DIR  := $(RESULTS_DIR)/reports
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export VIEWS_DIR    ?= build/$(firstword $(BLOCKS))/views

SCAN_STITCH     ?= scripts/stitch_scan.py
FLOORPLAN_CHECK ?= scripts/check_floorplan.py
GDS_STREAM      ?= scripts/slice_stream_gds.py
PYTHON_EXE      ?= python3

# The functional constraints leave test_mode and scan_en free in the flow.
export FLOW_SCAN_FREE := 1

# Layout pictures are drawn without a display.
export QT_QPA_PLATFORM := offscreen

LOGS     := $(RESULTS_DIR)/logs
STAMPS   := $(RESULTS_DIR)/stamps
OPENROAD := openroad -threads $(THREADS) -no_init -exit
ODBPY    := openroad -python -exit

# A step's output goes to its log, and the log's end to the terminal on failure.
define run
	@echo "$(LEVEL) $(2)"
	@$(1) > $(LOGS)/$(2).log 2>&1 || { tail -25 $(LOGS)/$(2).log; echo "$(LEVEL) $(2) failed, log $(LOGS)/$(2).log"; exit 1; }
endef
COMMON   := flow/flow.mk flow/common.tcl flow/$(LEVEL)/config.mk $(wildcard constraints/$(LEVEL)*.sdc)

# The views of a level's hardened blocks are inputs of every stage of the
# level: synthesis reads the slow model, the floorplan the abstract, and each
# later stage the slow and fast models. A stage runs again when they change.
# They were left out of the stamps before, and the top's placement of the
# final layout had been made against slice models that the views stage had
# since rewritten; a clean checkout then placed one buffer apart from it.
BLOCK_VIEWS := $(foreach block,$(BLOCKS),$(VIEWS_DIR)/$(block).lef $(VIEWS_DIR)/$(block)_slow.lib \
                 $(VIEWS_DIR)/$(block)_fast.lib)
COMMON   += $(BLOCK_VIEWS)

# A level's timing model at a corner is write_timing_model's, or, with
# MODEL_CHECKS, its arcs at each clock slew with the input checks that
# flow/model_checks.tcl measured in the same session (views.tcl).
export MODEL_CHECKS ?= 1
model_checks = $(if $(filter 1,$(MODEL_CHECKS)),$(PYTHON_EXE) flow/model_checks.py \
               $(RESULTS_DIR)/views/$(DESIGN)_$(1)_checks.txt $(RESULTS_DIR)/views/$(DESIGN)_$(1).lib,true)

.PHONY: synth floorplan place check cts grt drt eco fill final views FORCE
.DELETE_ON_ERROR:

synth:     $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place:     $(RESULTS_DIR)/3_place.odb
cts:       $(RESULTS_DIR)/4_cts.odb
grt:       $(RESULTS_DIR)/5_1_grt.odb
drt:       $(RESULTS_DIR)/5_2_route.odb
eco:       $(RESULTS_DIR)/5_3_eco.odb
fill:      $(RESULTS_DIR)/5_4_fill.odb
final:     $(RESULTS_DIR)/6_final.gds
views:     $(RESULTS_DIR)/views/$(DESIGN)_slow.lib

# -----------------------------------------------------------------------------
# Input stamps
# -----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs, the tool versions and the
# settings given on the command line. It is rewritten only when that hash
# changes, so the stage behind it runs again on new content, not on new dates.
TOOLS := $(shell openroad -version 2>/dev/null; yosys -V 2>/dev/null)

define stamp
	@mkdir -p $(STAMPS) $(REPORTS_DIR) $(LOGS)
	@{ echo "$(TOOLS) $(filter-out THREADS=% VIEW_THREADS=% SIGNOFF_ARGS=%,$(MAKEOVERRIDES))"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(LEVEL) $(basename $(@F)): inputs changed"; fi
endef

SYNTH_INPUTS     := flow/synth.tcl flow/abc_speed.script flow/flow.mk flow/$(LEVEL)/config.mk $(RTL_FILES) \
                    $(BLOCK_VIEWS)
FLOORPLAN_INPUTS := $(COMMON) flow/floorplan.tcl flow/$(LEVEL)/floorplan.py flow/pdn.tcl flow/$(LEVEL)/pdn.tcl
PLACE_INPUTS     := $(COMMON) flow/place.tcl flow/resize.tcl flow/shift.tcl $(SCAN_STITCH)
BACKEND          := $(wildcard flow/$(LEVEL)/backend.mk)
CTS_INPUTS       := $(COMMON) $(BACKEND) flow/cts.tcl
ROUTE_INPUTS     := $(COMMON) $(BACKEND) flow/route.tcl
ECO_INPUTS       := $(COMMON) $(BACKEND) flow/eco.tcl $(SDC_SHIFT_FILE)
FINAL_INPUTS     := $(COMMON) $(BACKEND) flow/final.tcl $(GDS_STREAM)
VIEWS_INPUTS     := flow/flow.mk flow/views.tcl flow/model_checks.tcl flow/model_checks.py $(SDC_FILE) \
                    $(BLOCK_VIEWS)

$(STAMPS)/synth.sha: $(BLOCK_VIEWS) FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.sha: $(RESULTS_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS) $(RESULTS_DIR)/1_synth.v)

$(STAMPS)/place.sha: $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS) $(RESULTS_DIR)/2_floorplan.odb)

$(STAMPS)/cts.sha: $(RESULTS_DIR)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS) $(RESULTS_DIR)/3_place.odb)

$(STAMPS)/grt.sha: $(RESULTS_DIR)/4_cts.odb FORCE
	$(call stamp,$(ROUTE_INPUTS) $(RESULTS_DIR)/4_cts.odb)

$(STAMPS)/drt.sha: $(RESULTS_DIR)/5_1_grt.odb FORCE
	$(call stamp,$(ROUTE_INPUTS) $(RESULTS_DIR)/5_1_grt.odb)

$(STAMPS)/eco.sha: $(RESULTS_DIR)/5_2_route.odb FORCE
	$(call stamp,$(ECO_INPUTS) $(RESULTS_DIR)/5_2_route.odb)

$(STAMPS)/fill.sha: $(RESULTS_DIR)/5_3_eco.odb FORCE
	$(call stamp,$(FINAL_INPUTS) $(RESULTS_DIR)/5_3_eco.odb)

$(STAMPS)/final.sha: $(RESULTS_DIR)/5_4_fill.odb FORCE
	$(call stamp,$(FINAL_INPUTS) $(RESULTS_DIR)/5_4_fill.odb)

$(STAMPS)/views.sha: $(RESULTS_DIR)/6_final.gds FORCE
	$(call stamp,$(VIEWS_INPUTS) $(RESULTS_DIR)/6_final.odb)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(RESULTS_DIR)/1_synth.v: $(STAMPS)/synth.sha
	$(call run,yosys -c flow/synth.tcl,1_synth)

$(RESULTS_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)
	$(call run,$(ODBPY) flow/$(LEVEL)/floorplan.py $(RESULTS_DIR)/2_1_floorplan.odb $(RESULTS_DIR)/2_2_floorplan_macro.odb,2_2_floorplan_macro)
	$(call run,$(OPENROAD) flow/pdn.tcl,2_3_pdn)

$(RESULTS_DIR)/3_place.odb: $(STAMPS)/place.sha
	$(call run,$(OPENROAD) flow/place.tcl,3_1_place_gp)
	$(call run,$(ODBPY) $(SCAN_STITCH) $(RESULTS_DIR)/3_1_place_gp.odb $(RESULTS_DIR)/3_2_place_scan.odb,3_2_place_scan)
	$(call run,$(OPENROAD) flow/resize.tcl,3_3_resize)
	$(call run,$(OPENROAD) flow/shift.tcl,3_4_shift)

$(RESULTS_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	$(call run,$(OPENROAD) flow/cts.tcl,4_cts)

$(RESULTS_DIR)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(call run,ROUTE_STEP=global $(OPENROAD) flow/route.tcl,5_1_grt)

$(RESULTS_DIR)/5_2_route.odb: $(STAMPS)/drt.sha
	$(call run,ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl,5_2_route)

$(RESULTS_DIR)/5_3_eco.odb: $(STAMPS)/eco.sha
	$(call run,$(OPENROAD) flow/eco.tcl,5_3_eco)

$(RESULTS_DIR)/5_4_fill.odb: $(STAMPS)/fill.sha
	$(call run,FINAL_STEP=fill $(OPENROAD) flow/final.tcl,5_4_fill)

# The GDS is streamed from the DEF with the kit's layer map, and every LEF is
# given by its full path, so that the signal vias stay in the stream.
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
               $(foreach block,$(BLOCKS),$(VIEWS_DIR)/$(block).lef)
STREAM_GDS  := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
               $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds) \
               $(foreach block,$(BLOCKS),build/$(block)/6_final.gds)

$(RESULTS_DIR)/6_final.gds: $(STAMPS)/final.sha
	$(call run,FINAL_STEP=final $(OPENROAD) flow/final.tcl,6_1_final)
	$(call run,STREAM_LEFS="$(STREAM_LEFS)" STREAM_GDS="$(STREAM_GDS)" $(PYTHON_EXE) $(GDS_STREAM) \
	  $(RESULTS_DIR)/6_final.def $@,6_2_gds)

# One OpenROAD session to a corner, because with several corners loaded the
# fast model takes the slow corner's clock-to-output. The three sessions run
# side by side with VIEW_THREADS each, since measuring the input checks takes
# about ten minutes a corner; their results do not depend on the thread count.
VIEW_THREADS ?= 4

$(RESULTS_DIR)/views/$(DESIGN)_slow.lib: $(STAMPS)/views.sha
	@mkdir -p $(RESULTS_DIR)/views
	@echo "$(LEVEL) 7_views_fast, 7_views_typ, 7_views_slow"
	@pids=""; \
	for corner in fast typ slow; do \
	  VIEW_CORNER=$$corner THREADS=$(VIEW_THREADS) openroad -threads $(VIEW_THREADS) -no_init -exit \
	    flow/views.tcl > $(LOGS)/7_views_$$corner.log 2>&1 & pids="$$pids $$corner:$$!"; \
	done; \
	failed=""; \
	for entry in $$pids; do wait $${entry#*:} || failed="$$failed $${entry%%:*}"; done; \
	for corner in $$failed; do \
	  tail -25 $(LOGS)/7_views_$$corner.log; echo "$(LEVEL) 7_views_$$corner failed, log $(LOGS)/7_views_$$corner.log"; \
	done; \
	test -z "$$failed"
	$(call run,$(call model_checks,fast),7_views_fast_checks)
	$(call run,$(call model_checks,typ),7_views_typ_checks)
	$(call run,$(call model_checks,slow),7_views_slow_checks)

# The check always runs, since it judges the database and the settings as they stand.
check: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(REPORTS_DIR)
	$(ODBPY) $(FLOORPLAN_CHECK) $(RESULTS_DIR)/3_place.odb > $(REPORTS_DIR)/check_floorplan.txt 2>&1; \
	  status=$$?; cat $(REPORTS_DIR)/check_floorplan.txt; exit $$status
