# =============================================================================
# config.mk : bimini_cir flow settings
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN         = bimini_cir
export RTL_FILES      = rtl/cir_pkg.sv \
                        rtl/sram_1p_256x32.sv \
                        rtl/sram_1p_256x64.sv \
                        rtl/clock_gate.sv \
                        rtl/clock_mux.sv \
                        rtl/reset_sync.sv \
                        rtl/bit_sync.sv \
                        rtl/async_fifo.sv \
                        rtl/sample_fifo.sv \
                        rtl/sample_spine.sv \
                        rtl/cmd_decoder.sv \
                        rtl/sts_store.sv \
                        rtl/frame_ctrl.sv \
                        rtl/first_path.sv \
                        rtl/pulse_check.sv \
                        rtl/result_path.sv \
                        rtl/bimini_cir.sv
export SDC_FILE       = constraints/bimini_cir.sdc
export SDC_SHIFT_FILE = constraints/bimini_cir_shift.sdc
export MACROS         = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export BLOCKS         = cir_slice

# The slice's sources stay out. Its cell comes from the slice's timing model,
# which synthesis reads first, so the elaborator takes it as a black box.

# -----------------------------------------------------------------------------
# Slice views
# -----------------------------------------------------------------------------

# The top reads the routed slice's abstract and timing models, which the
# slice's own views stage writes one corner to a session. Continuous
# integration sets SLICE_VIEWS = placed and synthesizes the top against views
# written from the placed slice instead, because it does not route the slice.
# Synthesis reads the slice as a black box either way, so both give the same
# netlist. The top's targets in the Makefile run the slice's views stage first.
SLICE_VIEWS ?= routed

ifeq ($(SLICE_VIEWS),placed)
export VIEWS_DIR = build/bimini_cir/views
SLICE_DB         = build/cir_slice/3_place.odb

$(VIEWS_DIR)/cir_slice_slow.lib: $(SLICE_DB) scripts/top_slice_views.tcl constraints/cir_slice.sdc
	@mkdir -p $(VIEWS_DIR)
	@for corner in slow fast typ; do \
	  echo "bimini_cir views $$corner"; \
	  VIEW_CORNER=$$corner SLICE_DB=$(SLICE_DB) openroad -threads $(THREADS) -no_init -exit \
	    scripts/top_slice_views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
else
export VIEWS_DIR = build/cir_slice/views

$(VIEWS_DIR)/cir_slice_slow.lib:
	@echo "bimini_cir: $@ is missing, the slice's views stage (make slice-views) writes it"
	@exit 1
endif

build/bimini_cir/1_synth.v: $(VIEWS_DIR)/cir_slice_slow.lib

# The slow model's rule writes the abstract and the other models too, which
# the stages' stamps also read.
$(VIEWS_DIR)/cir_slice.lef $(VIEWS_DIR)/cir_slice_fast.lib: $(VIEWS_DIR)/cir_slice_slow.lib
	@test -f $@ || { echo "bimini_cir: $@ is missing beside $<"; exit 1; }

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_PS = 7143

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline derived in the specification, section 7.2, from the slice outline
# of 2190.72 x 532.98 um and columns of 400.32 um.
export DIE_AREA          = 0 0 3051.84 2468.34
export CORE_AREA         = 30.24 30.24 3021.60 2438.10
export MACRO_HALO        = 12
export MAX_ROUTING_LAYER = TopMetal1

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The RTL joins chains 0 to 3 through the slices. The flow stitches the top's
# own flops into chains 4 to 7, one clock domain to a chain. Cells that land
# over a slice are up to 1.1 mm from the nearest row, hence the reach of
# detailed placement.
export SCAN_CHAINS          = 4
export PLACE_DENSITY        = 0.55
export DPL_MAX_DISPLACEMENT = 3000 1200

# The worst placed paths are wires of 1.2 ns between the columns behind
# small drivers. Setup repair at placement upsizes them (six cells and two
# pin swaps took core_clk from -0.770 to +0.004 ns).
export PLACE_REPAIR_TIMING  = 1

SCAN_STITCH                 = scripts/top_stitch_scan.py

# The slices' reset and the synchronizer behind it are moved beside the
# slices' reset pins before the scan chains are stitched (top_stitch_scan.py).
export SLICE_RESET          = core_west_reset_n:u_core_west_reset

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

FLOORPLAN_CHECK = scripts/top_check_floorplan.py

include flow/bimini_cir/backend.mk
