==========================================
Rebuild of 3c3e9da from a clean checkout
==========================================

Commit 3c3e9da brought the slice models with measured checks, the hashes of
the slice's views in the top's stages, the tree stage's block test and the
end of the ECO's 15% derate on the slices' checks (``runs/slice_models.rst``).
It was meant as the release run. ``SIGNOFF_ARGS=--record make signoff
THREADS=8`` ran in a clean checkout with an empty ``build/`` from 01:03 to
02:42 UTC. The slice signed off again. The top did not, so ``make signoff``
stopped after the top's sign-off, ``make checks`` did not run, and the
``make handoff`` that followed was stopped before it wrote the top's views, to
free the cores for the fix below.

1 Slice
-------

The slice's netlist came out byte for byte that of the build, and its GDS
differs only in the date fields of its library and structure records. Its
views stage wrote the models with measured checks, which are byte for byte
those of the scratch run ``mb6`` of ``runs/slice_models.rst``, where the model
boundary check passes on the layout of ea2b3c2. Sign-off gave SIGNOFF PASS,
29 passed, with ``record`` not applicable since the run recorded its figures:
setup +0.211 ns, hold +0.067 ns, as in ``cir_slice_signoff_7``.

2 Top
-----

The top was built from synthesis against the new models. The stages' own
reports read as below, next to the build of ea2b3c2, whose placement had used
the slice's earlier views.

=========================== ======================== ========================
Stage, worst slack          ea2b3c2 (build)          3c3e9da (clean)
=========================== ======================== ========================
Tree, slow setup            -0.604 ns                -0.365 ns
Tree, hold buffers          1,245                    1,372
Global route, slow setup    -0.067 ns                +0.005 ns
Global route, fast hold     +0.099 ns                -0.012 ns
ECO round 0, slow setup     -0.601 ns                -0.495 ns
ECO round 2, slow setup     +0.053 ns                -0.470 ns
ECO round 2, hold           +0.050 ns                -0.018 ns func, -0.114 ns
                                                     shift
=========================== ======================== ========================

Sign-off gave SIGNOFF FAIL, 29 passed, failed ``slack``, at a standard-cell
area of 828,662 um2::

    fail setup/func/slow_1p08V_125C: -0.46983 ns (at least 0), u_core_west_reset.stage[1]_reg/Q to u_slice2/rst_n; 5 of 15179 endpoints miss, by 1.727 ns in all
    fail hold/func/fast_1p32V_m40C: -0.017707 ns (at least 0), u_sts_store.buffer[25]_reg/Q to slice_clock_en_reg/SCD; 1 of 15137 endpoints miss, by 0.01771 ns in all
    fail hold/shift/slow_1p08V_125C: -0.11379 ns (at least 0), u_cmd_decoder.u_fifo.g_wr_sync[1].u_sync.d_reg/Q to u_cmd_decoder.u_fifo.g_wr_sync[1].u_sync.stage[0]_reg/D; 4 of 15004 endpoints miss, by 0.3255 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.04696 ns (at least 0), u_cmd_decoder.u_fifo.g_gated.g_entry[2].entry_word[17]_reg/Q to u_cmd_decoder.buffer_word[17]_reg/D; 16 of 15004 endpoints miss, by 0.2999 ns in all

3 The reset release into the slices
-----------------------------------

The five setup misses are the release of the slices' reset, the recovery
check of every slice register behind ``rst_n``, which the slice's model now
gives with the slice's derates (2.392 ns at the slice pin, against the
2.143 ns that ``write_timing_model`` wrote). The path from the ECO's report::

     4.529 ^ u_core_west_reset.stage[1]_reg/CLK (sg13g2_sdfrbpq_1)
     4.857 ^ u_core_west_reset.stage[1]_reg/Q (sg13g2_sdfrbpq_1)
     5.052 ^ _30653_/Y (sg13g2_nand2b_2)
     6.984 ^ u_slice2/rst_n (cir_slice)
     9.055 ^ u_slice2/core_clk (cir_slice)
    -2.392    6.514   library setup time
    -0.470   slack (VIOLATED)

The synchronizer ``u_core_west_reset`` and its test bypass gate stood in the
east column (the gate at x = 2,798 um), so the release left on the east
tap's clock, 2.6 ns after the slices' clock pins, and crossed the die to the
slices' reset pins on the west edge of their column. The build of ea2b3c2 had
the same placement (x = 2,647 um) and met the check by +0.119 ns with the 15%
derate, a launch 0.37 ns earlier and a data path 0.43 ns shorter. The path
therefore had no margin by construction, and the clean rebuild's placement
and tree moved it past zero.

From 3d17682 on, the top's placement moves the gate and the synchronizer
beside the slices' reset pins after global placement and takes the buffers
off their nets, and the ECO may run a third round for the hold misses
(``runs/rebuild_3d17682.rst``).
