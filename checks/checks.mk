# =============================================================================
# checks.mk : the project's own checks beside sign-off
# =============================================================================

# Every check reads the final databases. STAGE=3_place or STAGE=4_cts runs the
# ones that can judge an earlier stage, and the rest then fail and say why.
STAGE         ?= 6_final
CHECK_THREADS ?= 3
CHECKS_OUT    := build/checks

SLICE_DB ?= build/cir_slice/$(STAGE).odb
TOP_DB   ?= build/bimini_cir/$(STAGE).odb

# TopMetal2 is measured on the GDS once it exists, on the database before that.
TOP_LAYOUT ?= $(if $(filter 6_final,$(STAGE)),build/bimini_cir/6_final.gds,$(TOP_DB))

# Routed netlists and parasitics. Before routing, the clock checks estimate
# parasitics from placement, and flat timing fails.
FINAL         := $(filter 6_final,$(STAGE))
SLICE_NETLIST ?= build/cir_slice/6_final.v
TOP_NETLIST   ?= build/bimini_cir/6_final.v
SLICE_SPEF    ?= $(if $(FINAL),build/cir_slice/6_final.spef,none)
TOP_SPEF      ?= $(if $(FINAL),build/bimini_cir/6_final.spef,none)
VIEWS         ?= build/cir_slice/views

ODB_CHECK := openroad -python -no_splash -exit
TCL_CHECK := openroad -no_splash -no_init -exit -threads $(CHECK_THREADS)

export CHECK_THREADS

CHECK_NAMES := scan reset flat-timing model-boundary block-model utilization channels clock-tree offsets \
               hold-share idle-power ir-drop topmetal2 clock-slew

# The scan flush reads the final netlists, or writes them from an earlier
# stage's databases.
SLICE_SCAN ?= $(if $(FINAL),$(SLICE_NETLIST),$(SLICE_DB))
TOP_SCAN   ?= $(if $(FINAL),$(TOP_NETLIST),$(TOP_DB))

.PHONY: checks offset-table $(addprefix check-,$(CHECK_NAMES))

# A check's output goes to its log and to the terminal, and its exit status is kept.
define check_run
	@mkdir -p $(CHECKS_OUT)
	@echo "check $(2)"
	@{ $(1); } > $(CHECKS_OUT)/$(2).log 2>&1; status=$$?; \
	  grep -v 'ORD-0039' $(CHECKS_OUT)/$(2).log; exit $$status
endef

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

# The slice alone, then the top with the slice's netlist linked in
check-scan:
	$(call check_run,python3 checks/scan_shift.py cir_slice $(SLICE_SCAN) $(CHECKS_OUT)/scan \
	  && python3 checks/scan_shift.py bimini_cir $(SLICE_SCAN) $(TOP_SCAN) $(CHECKS_OUT)/scan,scan)

RESET_DESIGN ?= design.json

check-reset:
	$(call check_run,CHECK_DESIGN=$(RESET_DESIGN) python3 checks/reset_x.py $(CHECKS_OUT)/reset,reset)

# Registers that sample logic that another reset clears asynchronously, on the
# RTL in functional operation. It runs on sources alone, so it is kept apart
# from the checks of the layouts.
RESET_HOLD ?= test_mode scan_en

.PHONY: reset-domains

reset-domains:
	$(call check_run,python3 checks/reset_domains.py $(RESET_DESIGN) $(CHECKS_OUT)/reset_domains \
	  --hold $(RESET_HOLD),reset-domains)

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The netlists are simulated under the testbench's idle and workload runs. The
# workload's activity then feeds the supply drop of both levels.
IDLE_BENCH ?= tb/bimini_cir_tb.sv

check-idle-power:
	$(call check_run,CHECK_BENCH=$(IDLE_BENCH) python3 checks/idle_power.py $(SLICE_SCAN) $(TOP_SCAN) $(SLICE_SPEF) $(TOP_SPEF) \
	  $(CHECKS_OUT)/power,idle-power)

check-ir-drop:
	$(call check_run,python3 checks/ir_drop.py $(SLICE_DB) $(SLICE_SPEF) $(TOP_DB) $(TOP_SPEF) $(VIEWS) \
	  $(CHECKS_OUT)/power/workload.saif $(CHECKS_OUT)/ir,ir-drop)

# -----------------------------------------------------------------------------
# Floorplan and area
# -----------------------------------------------------------------------------

check-utilization:
	$(call check_run,$(ODB_CHECK) checks/slice_utilization.py $(SLICE_DB) flow/cir_slice/config.mk,utilization)

check-channels:
	$(call check_run,$(ODB_CHECK) checks/slice_channels.py $(TOP_DB),channels)

check-hold-share:
	$(call check_run,rm -f $(CHECKS_OUT)/hold_area_*.txt \
	  && $(ODB_CHECK) checks/hold_share.py $(SLICE_DB) cir_slice $(CHECKS_OUT)/hold_area_cir_slice.txt \
	  && $(ODB_CHECK) checks/hold_share.py $(TOP_DB) bimini_cir $(CHECKS_OUT)/hold_area_bimini_cir.txt \
	  && python3 checks/hold_share.py --block $(CHECKS_OUT)/hold_area_cir_slice.txt \
	     $(CHECKS_OUT)/hold_area_bimini_cir.txt,hold-share)

check-topmetal2:
	$(call check_run,$(ODB_CHECK) checks/topmetal2_spacing.py $(TOP_LAYOUT),topmetal2)

# -----------------------------------------------------------------------------
# Clocks and timing
# -----------------------------------------------------------------------------

# Sinks of each level at the slow corner, joined across the hierarchy. The
# tables and the offset record are removed first, so that they only stand after
# a whole measurement. On the final layouts they read sign-off's extraction at
# slow, which must come from the same layout.
# TOP_SIGNOFF names the sign-off run of the top layout that is checked.
TOP_SIGNOFF    ?= bimini_cir
export CHECK_TOP_SIGNOFF = $(TOP_SIGNOFF)
SIGNOFF_SLOW   := parasitics/slow_1p08V_125C.spef
SLICE_SINKS_RC ?= $(if $(FINAL),build/signoff/cir_slice/$(SIGNOFF_SLOW),none)
TOP_SINKS_RC   ?= $(if $(FINAL),build/signoff/$(TOP_SIGNOFF)/$(SIGNOFF_SLOW),none)
SAME_LAYOUT     = $(if $(FINAL),cmp -s build/signoff/$(1)/layout/final.v $(2) \
  || { echo "CANNOT RUN sign-off of $(1) was not run on $(2)"; exit 2; },true)

CLOCK_SINKS = rm -f $(CHECKS_OUT)/offsets.txt $(CHECKS_OUT)/clock_sinks_*.txt \
  && $(call SAME_LAYOUT,cir_slice,$(SLICE_NETLIST)) && $(call SAME_LAYOUT,$(TOP_SIGNOFF),$(TOP_NETLIST)) \
  && CHECK_LEVEL=cir_slice CHECK_DB=$(SLICE_DB) CHECK_SPEF=$(SLICE_SINKS_RC) CHECK_CORNER=slow \
     CHECK_SDC=constraints/cir_slice.sdc CHECK_TABLE=$(CHECKS_OUT)/clock_sinks_cir_slice.txt \
     $(TCL_CHECK) checks/clock_sinks.tcl \
  && CHECK_LEVEL=bimini_cir CHECK_DB=$(TOP_DB) CHECK_SPEF=$(TOP_SINKS_RC) CHECK_CORNER=slow \
     CHECK_SDC=constraints/bimini_cir.sdc CHECK_VIEWS=$(VIEWS) CHECK_TABLE=$(CHECKS_OUT)/clock_sinks_bimini_cir.txt \
     $(TCL_CHECK) checks/clock_sinks.tcl \
  && python3 checks/clock_tree.py $(CHECKS_OUT)/clock_sinks_bimini_cir.txt \
     $(CHECKS_OUT)/clock_sinks_cir_slice.txt $(CHECKS_OUT)/offsets.txt

check-clock-tree:
	$(call check_run,$(CLOCK_SINKS),clock-tree)

# The record is measured again, and judged whatever the skew verdict was.
check-offsets:
	$(call check_run,{ $(CLOCK_SINKS); } > $(CHECKS_OUT)/offsets-measure.log 2>&1; \
	  python3 checks/offset_record.py $(CHECKS_OUT)/offsets.txt,offsets)

# The record of check-offsets by branch, for the hand-off: each level's sinks
# again at fast, then the paths of each group flat at both corners. It reads
# the last check-offsets' record and slow tables, so run that check first.
SIGNOFF_FAST := parasitics/fast_1p32V_m40C.spef
OFFSET_TABLE := $(CHECKS_OUT)/offset_record.txt

OFFSET_TABLE_RUN = rm -f $(OFFSET_TABLE) $(CHECKS_OUT)/clock_sinks_*_fast.txt \
  && $(call SAME_LAYOUT,cir_slice,$(SLICE_NETLIST)) && $(call SAME_LAYOUT,$(TOP_SIGNOFF),$(TOP_NETLIST)) \
  && CHECK_LEVEL=cir_slice CHECK_DB=$(SLICE_DB) CHECK_SPEF=build/signoff/cir_slice/$(SIGNOFF_FAST) CHECK_CORNER=fast \
     CHECK_SDC=constraints/cir_slice.sdc CHECK_TABLE=$(CHECKS_OUT)/clock_sinks_cir_slice_fast.txt \
     $(TCL_CHECK) checks/clock_sinks.tcl \
  && CHECK_LEVEL=bimini_cir CHECK_DB=$(TOP_DB) CHECK_SPEF=build/signoff/$(TOP_SIGNOFF)/$(SIGNOFF_FAST) CHECK_CORNER=fast \
     CHECK_SDC=constraints/bimini_cir.sdc CHECK_VIEWS=$(VIEWS) CHECK_TABLE=$(CHECKS_OUT)/clock_sinks_bimini_cir_fast.txt \
     $(TCL_CHECK) checks/clock_sinks.tcl \
  && python3 checks/offset_table.py $(CHECKS_OUT)/offsets.txt \
     $(CHECKS_OUT)/clock_sinks_bimini_cir.txt $(CHECKS_OUT)/clock_sinks_cir_slice.txt \
     $(CHECKS_OUT)/clock_sinks_bimini_cir_fast.txt $(CHECKS_OUT)/clock_sinks_cir_slice_fast.txt \
     $(SLICE_NETLIST) $(TOP_NETLIST) $(OFFSET_TABLE)

offset-table:
	$(call check_run,$(OFFSET_TABLE_RUN),offset-table)

check-clock-slew:
	$(call check_run,python3 checks/clock_slew.py $(SLICE_DB) $(SLICE_SPEF) $(TOP_DB) $(TOP_SPEF) \
	  $(VIEWS) $(CHECKS_OUT),clock-slew)

check-flat-timing:
	$(call check_run,python3 checks/flat_timing.py $(SLICE_NETLIST) $(TOP_NETLIST) $(CHECKS_OUT),flat-timing)

# The top with the slice's timing model against the flat netlists, pin by pin
# at the slice boundary, on sign-off's netlists and parasitics.
check-model-boundary:
	$(call check_run,python3 checks/model_boundary.py $(SLICE_NETLIST) $(TOP_NETLIST) $(VIEWS) \
	  $(CHECKS_OUT),model-boundary)

# The block's own timing models against the flat netlists, port by port, in
# functional and shift mode. The block's views stage (handoff.mk) and the
# shift views (eco/views.mk) write the models first where they are missing or
# out of date.
BLOCK_VIEWS_DIR ?= build/bimini_cir/views

check-block-model: $(BLOCK_VIEWS_DIR)/bimini_cir_slow.lib $(BLOCK_VIEWS_DIR)/bimini_cir_shift_slow.lib
	$(call check_run,python3 checks/block_model.py $(SLICE_NETLIST) $(TOP_NETLIST) $(BLOCK_VIEWS_DIR) \
	  $(VIEWS) $(CHECKS_OUT),block-model)

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------

# Every check runs even after one fails, and the summary names those that failed.
checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"
