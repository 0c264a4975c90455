# =============================================================================
# handoff.mk : hand-off views and the full sign-off rebuild
# =============================================================================

HANDOFF := build/handoff
CORNERS := slow typ fast

# Release 1.2 hands off ECO 1's top layout with the release's slice. Its
# checks and its offset record come from that layout's own runs.
HANDOFF_TOP     ?= build/eco1/bimini_cir
HANDOFF_SIGNOFF ?= bimini_cir_eco1
HANDOFF_CHECKS  ?= build/checks_eco1
level_dir        = $(if $(filter bimini_cir,$(1)),$(HANDOFF_TOP),build/$(1))

.PHONY: handoff handoff-slice handoff-top signoff signoff-slice signoff-top top-layout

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
build/$(1)/views/$(1)_slow.lib: build/$(1)/6_final.odb build/$(1)/6_final.gds build/$(1)/6_final.spef \
                                flow/views.tcl flow/model_checks.tcl flow/model_checks.py constraints/$(1).sdc
	$$(FLOW) LEVEL=$(1) -o build/$(1)/6_final.gds views

build/$(1)/views/$(1)_typ.lib build/$(1)/views/$(1)_fast.lib build/$(1)/views/$(1).lef: build/$(1)/views/$(1)_slow.lib
	@test -f $$@ || { echo "handoff: the views stage left no $$@"; exit 1; }

$(HANDOFF)/gds/$(1).gds: $(call level_dir,$(1))/6_final.gds
	$$(copy)

$(HANDOFF)/netlist/$(1).v: $(call level_dir,$(1))/6_final.v
	$$(copy)

# The abstract with the pins' antenna figures (eco/views.mk)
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
HANDOFF_CHECK_VARS := CHECKS_OUT=$(HANDOFF_CHECKS) TOP_DB=$(HANDOFF_TOP)/6_final.odb \
                      TOP_NETLIST=$(HANDOFF_TOP)/6_final.v TOP_SIGNOFF=$(HANDOFF_SIGNOFF)

$(SIGNOFF_LAYOUTS) $(SIGNOFF_RC):
	@echo "handoff: $@ is missing, run sign-off of the level on its final layout first"; exit 1

OFFSET_INPUTS := build/cir_slice/6_final.odb $(HANDOFF_TOP)/6_final.odb \
                 build/cir_slice/6_final.v $(HANDOFF_TOP)/6_final.v $(SIGNOFF_LAYOUTS) $(SIGNOFF_RC) \
                 build/cir_slice/views/cir_slice_slow.lib \
                 constraints/cir_slice.sdc constraints/bimini_cir.sdc \
                 checks/level_session.tcl checks/clock_sinks.tcl checks/clock_tree.py checks/offset_record.py \
                 checks/check_report.py

$(HANDOFF_CHECKS)/offsets.txt: $(OFFSET_INPUTS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-offsets $(HANDOFF_CHECK_VARS) \
	  || { rm -f $@; exit 1; }
	@test -f $@ || { echo "handoff: check-offsets left no $@"; exit 1; }

# The table groups the judged record by branch and adds the fast corner and
# the paths of each group.
OFFSET_TABLE_INPUTS := $(HANDOFF_CHECKS)/offsets.txt $(SIGNOFF_RC) build/cir_slice/views/cir_slice_fast.lib \
                       checks/top_session.tcl checks/offset_paths.tcl checks/offset_table.py checks/check_report.py

$(HANDOFF_CHECKS)/offset_record.txt: $(OFFSET_TABLE_INPUTS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) offset-table $(HANDOFF_CHECK_VARS) \
	  || { rm -f $@; exit 1; }
	@test -f $@ || { echo "handoff: offset-table left no $@"; exit 1; }

$(HANDOFF)/offsets.txt: $(HANDOFF_CHECKS)/offsets.txt
	$(copy)

$(HANDOFF)/offset_record.txt: $(HANDOFF_CHECKS)/offset_record.txt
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

# The top is taken through its final stage. Its own views are hand-off views,
# and sign-off reads the routed slice's views from the slice's views stage.
# The files that fix 1's stage reads are compared with their record first,
# so that a changed script stops the run at once. Release 1.0's top is then
# signed off beside fix 1's stage, fix 1 beside ECO 1's stage, and ECO 1
# beside fix 1's checks; the project's checks then judge ECO 1's layout. A
# step written a+b runs a and b side by side, since neither reads what the
# other writes. Each keeps its thread count, so their results are those of
# the same steps run in turn.
SIGNOFF_STEPS := fix1-inputs $(addprefix slice-,$(STAGES)) signoff-slice+top-layout \
                 signoff-top+fix1-layout fix1-compare fix1-signoff+eco-layout eco-signoff+fix1-checks eco-checks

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

signoff-top:
	$(call signoff_run,bimini_cir)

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
	@for level in cir_slice bimini_cir bimini_cir_fix1 bimini_cir_eco1; do \
	  printf "%-16s %s\n" $$level "$$(tail -n 1 build/signoff/$$level.log)"; done
