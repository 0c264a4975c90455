# =============================================================================
# handoff.mk : hand-off views and the full sign-off rebuild
# =============================================================================

HANDOFF := build/handoff
CORNERS := slow typ fast

# The hand-off takes the top laid out from the patched sources, with the
# release's slice. Its checks come from that layout's own runs.
HANDOFF_TOP     ?= $(PATCHED_TOP)
HANDOFF_SIGNOFF ?= bimini_cir_patched
level_dir        = $(if $(filter bimini_cir,$(1)),$(HANDOFF_TOP),build/$(1))
level_flow       = $(if $(filter bimini_cir,$(1)),$(PATCHED_FLOW),$(FLOW) LEVEL=$(1))
level_sdc        = $(if $(filter bimini_cir,$(1)),$(PATCHED_SDC),constraints/$(1).sdc)

# The project's checks read the patched top's layout, sign-off and sources.
TOP_CHECKS := TOP_DB=$(HANDOFF_TOP)/6_final.odb TOP_NETLIST=$(HANDOFF_TOP)/6_final.v \
              TOP_SPEF=$(HANDOFF_TOP)/6_final.spef TOP_LAYOUT=$(HANDOFF_TOP)/6_final.gds \
              TOP_SIGNOFF=$(HANDOFF_SIGNOFF) BLOCK_VIEWS_DIR=$(HANDOFF_TOP)/views \
              RESET_DESIGN=$(PATCHED)/design.json IDLE_BENCH=$(PATCHED)/tb/bimini_cir_tb.sv TOP_SDC=$(PATCHED_SDC)

.PHONY: signoff-slice-views handoff handoff-slice handoff-top signoff signoff-slice signoff-top signoff-patched top-layout \
        layout-checks signoff-checks antenna-views shift-views

# -----------------------------------------------------------------------------
# Final files of a level
# -----------------------------------------------------------------------------

# The hand-off builds no layout. A level's final files come from its own
# stages, and one that is missing stops the hand-off here.
build/%/6_final.odb build/%/6_final.gds build/%/6_final.v build/%/6_final.spef:
	@echo "handoff: $@ is missing, run the level's stages through final first"; exit 1

# -----------------------------------------------------------------------------
# Views and parasitics of a level
# -----------------------------------------------------------------------------

copy = @mkdir -p $(@D) && cp $< $@ && echo "handoff $@"

# The flow's views stage writes the abstract and one timing model a corner
# from the final database, and the slow model last, so that file stands for
# all four. The stage is started with the GDS marked old (make -o), so that
# the hand-off runs no layout stage even where the flow would rebuild one.
define level_rules
$(call level_dir,$(1))/views/$(1)_slow.lib: $(call level_dir,$(1))/6_final.odb $(call level_dir,$(1))/6_final.gds $(call level_dir,$(1))/6_final.spef \
                                flow/views.tcl flow/model_checks.tcl flow/model_checks.py $(call level_sdc,$(1))
	$(call level_flow,$(1)) -o $(call level_dir,$(1))/6_final.gds views

$(call level_dir,$(1))/views/$(1)_typ.lib $(call level_dir,$(1))/views/$(1)_fast.lib $(call level_dir,$(1))/views/$(1).lef: $(call level_dir,$(1))/views/$(1)_slow.lib
	@test -f $$@ || { echo "handoff: the views stage left no $$@"; exit 1; }

$(HANDOFF)/gds/$(1).gds: $(call level_dir,$(1))/6_final.gds
	$$(copy)

$(HANDOFF)/netlist/$(1).v: $(call level_dir,$(1))/6_final.v
	$$(copy)

# The abstract with the pins' antenna figures
$(HANDOFF)/lef/$(1).lef: $(call level_dir,$(1))/views/$(1)_antenna.lef
	$$(copy)

# Functional models, and shift-mode models with the scan arcs
$(HANDOFF)/lib/$(1)_%.lib: $(call level_dir,$(1))/views/$(1)_%.lib
	$$(copy)

$(addprefix $(HANDOFF)/spef/$(1)_,$(addsuffix .spef,$(CORNERS))) &: $(call level_dir,$(1))/6_final.odb \
                                                                   scripts/handoff_spef.tcl
	@mkdir -p $(HANDOFF)/spef $(HANDOFF)/logs
	@echo "handoff $(HANDOFF)/spef/$(1)_*.spef"
	@HANDOFF_DESIGN=$(1) HANDOFF_DB=$(call level_dir,$(1))/6_final.odb HANDOFF_SPEF_DIR=$(HANDOFF)/spef THREADS=$(THREADS) \
	  openroad -threads $(THREADS) -no_init -exit scripts/handoff_spef.tcl > $(HANDOFF)/logs/$(1)_spef.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)_spef.log; echo "handoff: extraction of $(1) failed"; exit 1; }
endef

$(foreach level,cir_slice bimini_cir,$(eval $(call level_rules,$(level))))

# -----------------------------------------------------------------------------
# Antenna abstracts and shift-mode models
# -----------------------------------------------------------------------------

# These are new files beside the views stage's abstracts and models, which
# the top's stages hash and which must stay as that stage wrote them.
SLICE_VIEW_DIR := build/cir_slice/views
TOP_VIEW_DIR   := $(HANDOFF_TOP)/views
VIEW_ODBPY     := openroad -python -no_splash -exit
level_macros    = $(shell sed -n 's/^export MACROS *= *//p' flow/$(1)/config.mk)

antenna-views: $(SLICE_VIEW_DIR)/cir_slice_antenna.lef $(TOP_VIEW_DIR)/bimini_cir_antenna.lef

# scripts/lef_antenna.py imports its block pin figures from eco/slice_antenna.py.
ANTENNA_SCRIPTS := scripts/lef_antenna.py eco/slice_antenna.py

$(SLICE_VIEW_DIR)/cir_slice_antenna.lef: build/cir_slice/6_final.odb $(SLICE_VIEW_DIR)/cir_slice.lef $(ANTENNA_SCRIPTS)
	$(VIEW_ODBPY) scripts/lef_antenna.py build/cir_slice/6_final.odb $(SLICE_VIEW_DIR)/cir_slice.lef $@

# The slice pins count with the figures of the slice's antenna abstract.
$(TOP_VIEW_DIR)/bimini_cir_antenna.lef: $(HANDOFF_TOP)/6_final.odb $(TOP_VIEW_DIR)/bimini_cir.lef \
                                        $(SLICE_VIEW_DIR)/cir_slice_antenna.lef $(ANTENNA_SCRIPTS)
	$(VIEW_ODBPY) scripts/lef_antenna.py $(HANDOFF_TOP)/6_final.odb $(TOP_VIEW_DIR)/bimini_cir.lef $@ \
	  $(SLICE_VIEW_DIR)/cir_slice_antenna.lef

shift-views: $(SLICE_VIEW_DIR)/cir_slice_shift_slow.lib $(TOP_VIEW_DIR)/bimini_cir_shift_slow.lib

SHIFT_SCRIPTS := scripts/shift_models.tcl flow/model_checks.tcl flow/model_checks.py

# One session a corner, in turn, since the model checks of one corner take
# THREADS on their own. The slow model is written last and stands for all three.
define shift_views
	@mkdir -p $(call level_dir,$(1))/views
	@for corner in fast typ slow; do \
	  echo "$(1) shift views $$corner"; \
	  log=$(call level_dir,$(1))/views/$(1)_shift_$$corner.log; \
	  { VIEW_CORNER=$$corner DESIGN=$(1) SHIFT_DB=$(call level_dir,$(1))/6_final.odb SHIFT_VIEWS=$(call level_dir,$(1))/views \
	      SDC_SHIFT_FILE=constraints/$(1)_shift.sdc MACROS="$(call level_macros,$(1))" BLOCKS="$(2)" \
	      SHIFT_BLOCK_VIEWS=$(SLICE_VIEW_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	      SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	      THREADS=$(THREADS) openroad -threads $(THREADS) -no_init -exit scripts/shift_models.tcl \
	    && python3 flow/model_checks.py $(call level_dir,$(1))/views/$(1)_shift_$${corner}_checks.txt \
	         $(call level_dir,$(1))/views/$(1)_shift_$$corner.lib; \
	  } > $$log 2>&1 || { tail -25 $$log; echo "$(1) shift views $$corner failed, log $$log"; exit 1; }; \
	  tail -1 $$log; \
	done
endef

$(SLICE_VIEW_DIR)/cir_slice_shift_slow.lib: build/cir_slice/6_final.odb constraints/cir_slice_shift.sdc $(SHIFT_SCRIPTS)
	$(call shift_views,cir_slice,)

$(TOP_VIEW_DIR)/bimini_cir_shift_slow.lib: $(HANDOFF_TOP)/6_final.odb constraints/bimini_cir_shift.sdc \
                                           $(SLICE_VIEW_DIR)/cir_slice_shift_slow.lib $(SHIFT_SCRIPTS)
	$(call shift_views,bimini_cir,cir_slice)

$(SLICE_VIEW_DIR)/cir_slice_shift_typ.lib $(SLICE_VIEW_DIR)/cir_slice_shift_fast.lib: \
    $(SLICE_VIEW_DIR)/cir_slice_shift_slow.lib
	@test -f $@ || { echo "handoff: no $@ beside $<"; exit 1; }

$(TOP_VIEW_DIR)/bimini_cir_shift_typ.lib $(TOP_VIEW_DIR)/bimini_cir_shift_fast.lib: \
    $(TOP_VIEW_DIR)/bimini_cir_shift_slow.lib
	@test -f $@ || { echo "handoff: no $@ beside $<"; exit 1; }

$(HANDOFF)/sdc/bimini_cir.sdc: $(PATCHED_SDC)
	$(copy)

$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	$(copy)

# -----------------------------------------------------------------------------
# Offset record
# -----------------------------------------------------------------------------

# The record is measured on both final databases with sign-off's parasitics,
# which must come from the same netlists. A failed check removes it, so that a
# later hand-off does not take a record that was judged wrong.
SIGNOFF_LAYOUTS := build/signoff/cir_slice/layout/final.v build/signoff/$(HANDOFF_SIGNOFF)/layout/final.v
SIGNOFF_RC      := $(foreach level,cir_slice $(HANDOFF_SIGNOFF),build/signoff/$(level)/$(SIGNOFF_SLOW) \
                     build/signoff/$(level)/$(SIGNOFF_FAST))

$(SIGNOFF_LAYOUTS) $(SIGNOFF_RC):
	@echo "handoff: $@ is missing, run sign-off of the level on its final layout first"; exit 1

OFFSET_INPUTS := build/cir_slice/6_final.odb $(HANDOFF_TOP)/6_final.odb \
                 build/cir_slice/6_final.v $(HANDOFF_TOP)/6_final.v $(SIGNOFF_LAYOUTS) $(SIGNOFF_RC) \
                 build/cir_slice/views/cir_slice_slow.lib \
                 constraints/cir_slice.sdc $(PATCHED_SDC) \
                 checks/level_session.tcl checks/clock_sinks.tcl checks/clock_tree.py checks/offset_record.py \
                 checks/check_report.py

$(CHECKS_OUT)/offsets.txt: $(OFFSET_INPUTS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-offsets $(TOP_CHECKS) \
	  || { rm -f $@; exit 1; }
	@test -f $@ || { echo "handoff: check-offsets left no $@"; exit 1; }

# The table groups the judged record by branch and adds the fast corner and
# the paths of each group.
OFFSET_TABLE_INPUTS := $(CHECKS_OUT)/offsets.txt $(SIGNOFF_RC) build/cir_slice/views/cir_slice_fast.lib \
                       checks/top_session.tcl checks/offset_paths.tcl checks/offset_table.py checks/check_report.py

$(CHECKS_OUT)/offset_record.txt: $(OFFSET_TABLE_INPUTS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) offset-table $(TOP_CHECKS) \
	  || { rm -f $@; exit 1; }
	@test -f $@ || { echo "handoff: offset-table left no $@"; exit 1; }

$(HANDOFF)/offsets.txt: $(CHECKS_OUT)/offsets.txt
	$(copy)

$(HANDOFF)/offset_record.txt: $(CHECKS_OUT)/offset_record.txt
	$(copy)

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

level_files = gds/$(1).gds lef/$(1).lef netlist/$(1).v \
              $(foreach corner,$(CORNERS),lib/$(1)_$(corner).lib lib/$(1)_shift_$(corner).lib spef/$(1)_$(corner).spef) \
              sdc/$(1).sdc sdc/$(1)_shift.sdc

SLICE_FILES   := $(call level_files,cir_slice)
TOP_FILES     := $(call level_files,bimini_cir)
HANDOFF_FILES := $(SLICE_FILES) $(TOP_FILES) offsets.txt offset_record.txt

handoff-slice: $(addprefix $(HANDOFF)/,$(SLICE_FILES))

handoff-top: $(addprefix $(HANDOFF)/,$(TOP_FILES))

# The manifest is written on every call, so that it names the commit that
# the files were last checked against, and each file of the checkout that
# differs from it (a release run's sign-off record among them).
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@{ echo "# Generated by make handoff (handoff.mk). Sizes in bytes."; \
	  echo "# Commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" \
	    && echo ", clean tree" || echo ", tree with uncommitted changes:")"; \
	  git status --porcelain | sed 's/^/#   /'; \
	  printf "%-28s %12s  %s\n" File Size SHA-256; \
	  for file in $(HANDOFF_FILES); do \
	    printf "%-28s %12s  %s\n" $$file $$(stat -c %s $(HANDOFF)/$$file) \
	      $$(sha256sum $(HANDOFF)/$$file | cut -d ' ' -f 1); \
	  done; } > $(HANDOFF)/manifest.txt.new && mv -f $(HANDOFF)/manifest.txt.new $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/manifest.txt

# -----------------------------------------------------------------------------
# Sign-off from a clean checkout
# -----------------------------------------------------------------------------

# The slice is built through its views first. The slice is then signed off
# beside the layout of the top from the patched sources, and that top beside
# the checks that read no sign-off result of it. Release 1.0's top is not
# rebuilt here (make top-layout, signoff/bimini_cir.toml). The checks that read the top's sign-off netlist
# and extraction run last. A step written a+b runs a and b side by side,
# since neither reads what the other writes. Each keeps its thread count, so
# their results are those of the same steps run in turn. The RTL check of the
# synthesized netlist stands in for the final netlist's (patched.mk). It runs
# beside the last checks, so that the run gives its result whatever they find.
SIGNOFF_STEPS := $(addprefix slice-,$(STAGES)) signoff-slice-views+patched-layout signoff-patched+layout-checks \
                 patched-rtl-netlist+signoff-checks

top-layout:
	@for stage in $(filter-out views,$(STAGES)); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-$$stage || exit 1; \
	done

# signoff exits 0 on SIGNOFF OPEN, so its last line is kept in a log beside
# the run folder and shown again at the end. SIGNOFF_ARGS adds options, such
# as --record for a release run, which writes its figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

define signoff_run
	@mkdir -p build/signoff
	@{ signoff run signoff/$(1).toml --out build/signoff/$(1) -j $(THREADS) $(SIGNOFF_ARGS) 2>&1; \
	   echo $$? > build/signoff/$(1).status; } \
	  | tee build/signoff/$(1).log
	@exit $$(cat build/signoff/$(1).status)
endef

signoff-slice:
	$(call signoff_run,cir_slice)

# The slice's shift views read the slice's layout alone, so in make signoff
# they follow the slice's sign-off beside the top's layout, instead of
# delaying the block model check, which reads them.
signoff-slice-views: signoff-slice $(SLICE_VIEW_DIR)/cir_slice_shift_slow.lib

signoff-top:
	$(call signoff_run,bimini_cir)

# The top's sign-off reads the slice's abstract with the pins' antenna figures.
signoff-patched: $(SLICE_VIEW_DIR)/cir_slice_antenna.lef
	$(call signoff_run,bimini_cir_patched)

# The checks that read sign-off's results run side by side in four groups,
# each with CHECK_THREADS, since none reads what another writes. Clock tree and
# offsets write the same sink tables, so they share a group and run in turn.
# Each group's output goes to build/checks/signoff-checks-N.log, and the
# summary names every check that failed.
SIGNOFF_CHECK_GROUPS := flat-timing model-boundary block-model clock-tree,offsets

comma := ,
SIGNOFF_READERS := $(subst $(comma), ,$(SIGNOFF_CHECK_GROUPS))

# Idle power stays ahead of IR drop, which reads the workload's activity.
# The reset-domain check reads the RTL alone, so it runs with these.
layout-checks:
	@status=0; \
	$(MAKE) --no-print-directory reset-domains $(TOP_CHECKS) || status=1; \
	$(MAKE) --no-print-directory checks $(TOP_CHECKS) CHECK_NAMES="$(filter-out $(SIGNOFF_READERS),$(CHECK_NAMES))" \
	  || status=1; \
	exit $$status

signoff-checks:
	@mkdir -p $(CHECKS_OUT); pids=""; n=0; \
	for group in $(SIGNOFF_CHECK_GROUPS); do \
	  n=$$((n + 1)); \
	  $(MAKE) --no-print-directory checks $(TOP_CHECKS) CHECK_NAMES="$$(echo $$group | tr , ' ')" \
	    > $(CHECKS_OUT)/signoff-checks-$$n.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	failed=""; n=0; \
	for group in $(SIGNOFF_CHECK_GROUPS); do \
	  n=$$((n + 1)); cat $(CHECKS_OUT)/signoff-checks-$$n.log; \
	  last=$$(grep -E '^CHECKS (PASS|FAIL)' $(CHECKS_OUT)/signoff-checks-$$n.log | tail -n 1); \
	  case "$$last" in "CHECKS PASS") ;; \
	    "CHECKS FAIL:"*) failed="$$failed $${last#CHECKS FAIL:}";; \
	    *) failed="$$failed $$(echo $$group | tr , ' ')";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# Steps run in order and the first failure stops the run.
signoff:
	@passed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff step $$step"; \
	  side=""; main=$$step; \
	  case $$step in *+*) side=$${step%%+*}; main=$${step#*+};; esac; \
	  if [ -n "$$side" ]; then \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$side & side_pid=$$!; \
	  fi; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$main; main_rc=$$?; \
	  side_rc=0; [ -z "$$side" ] || { wait $$side_pid; side_rc=$$?; }; \
	  [ $$main_rc = 0 ] && [ $$side_rc = 0 ] \
	    || { echo "signoff: $$step failed, passed before it:$$passed"; exit 1; }; \
	  passed="$$passed $$step"; \
	done; \
	echo "signoff: every step passed:$$passed"
	@for level in cir_slice bimini_cir_patched; do \
	  printf "%-16s %s\n" $$level "$$(tail -n 1 build/signoff/$$level.log)"; done
