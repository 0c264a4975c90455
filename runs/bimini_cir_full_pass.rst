..
   ===========================================================================
   bimini_cir_full_pass.rst : both levels routed and signed off whole
   ===========================================================================

First full pass of both levels
==============================

1 Runs
------

Both levels were built by the committed flow from synthesis to GDS in the
main build folder, eight threads a stage, and ``signoff run`` ran whole on
each. The table below names the runs. The top's layout inputs (RTL, flow and
constraints) are those of commit 17a40b5. Later commits up to 590885e changed
only the crossing list, the pending list, the flat timing check and the
documents, so run ``bimini_cir_signoff_2`` judges the same layout with the
final crossing list and records its figures in ``runs/signoff.csv``.

=========================== ======== ============ =====================================
Run                         Commit   Level        What it did
=========================== ======== ============ =====================================
cir_slice_signoff_5         17a40b5  cir_slice    slice at 139 rows, whole sign-off,
                                                  SIGNOFF PASS (28 passed), recorded
bimini_cir_shakeout         7749595  bimini_cir   columns of 300 um, global route
                                                  stopped at 9,748 overflow
bimini_cir_columns          16a681a  bimini_cir   columns of 400.32 um, placed
bimini_cir_route            17a40b5  bimini_cir   clock tree, routes, fill, final, GDS
bimini_cir_signoff_1        17a40b5  bimini_cir   whole sign-off, SIGNOFF FAIL with
                                                  stale pending rows and 22 unlisted
                                                  crossings
bimini_cir_signoff_2        590885e  bimini_cir   whole sign-off of the same layout
                                                  with --record, SIGNOFF OPEN
make_signoff                af321bb  both         make signoff from a clean checkout
checks                      17a40b5  both         make checks on the final databases
=========================== ======== ============ =====================================

2 Slice outline
---------------

The routed slice of the first outline had 304,810 um2 of cells and 288,800
um2 of macros on a core of 1,161,470 um2, 51.1%. A core height of 139 rows
(525.42 um) in place of 141 is the row count nearest 52%, and the slice was
routed again at 2,190.72 x 532.98 um. The check's lines were::

    cells 303,676 um2, macros 288,800 um2, core 1,144,995 um2, fill cells left out
    FIGURE slice_utilization_pct 51.74

Sign-off of the new slice gave SIGNOFF PASS, 28 passed, with setup +0.211 ns
at slow, hold +0.067 ns at fast (the SRAMs' -55 C view, an estimate), 17,206
placed cells, 0 DRC, LVS clean and 0.13% static drop.

3 Top floorplan
---------------

The first top route on the routed slice's abstract, whose obstructions cover
Metal1 to TopMetal1 over each slice, overflowed in the two 300 um columns::

    Metal2          196456        101411           51.62%             1 /  4 / 3092
    Metal4          483449        211943           43.84%             1 /  5 / 4617
    Total          1702554        614531           36.09%             8 / 15 / 9748

The earlier pass had routed over the slices on the placed slice's abstract,
which the routed slice fills (5,843 LVS faults at the slice edge). The top
places at about 700,000 um2 against the plan's 239,000, so each column was
widened to 400.32 um, and Metal2 keeps half of its tracks for the top. Global
route then left 74 overflow, 73 of it on Metal2, and detailed routing went
from 16,711 markers in its first iteration to 4 after 30.

4 Clock tree
------------

The first tree of this pass hung every gated group below a leaf of the root
tree and put the core_clk root over the slices. Three changes were judged on
the placed top before timing repair:

============================================= ============== ============
Change                                        core_clk (ns)  smp_clk (ns)
============================================= ============== ============
Flow's tree of the earlier pass               2.69 to 6.10   2.54 to 4.67
Gates back on their mux output after the tree 1.34 to 4.82   2.54 to 4.54
Tree builder's smp_clk mux copy folded back   1.39 to 4.82   1.27 to 2.79
Column taps and gate copies                   1.34 to 4.02   1.23 to 3.14
============================================= ============== ============

The tree builder's ``-balance_levels`` and ``-obstruction_aware`` changed
nothing, and a tap buffer that it did not build was skipped (CTS-0105) until
the taps were made of a cell outside its buffer list.

5 Results
---------

The table below gives the top's sign-off figures of run
``bimini_cir_signoff_1`` with the project's checks on the same layout.

============================== ======================================= ==========
Check                          Figure                                  Result
============================== ======================================= ==========
Setup, func, slow              -2.565 ns, 134 endpoints, TNS -60.26 ns  miss
Hold, func, slow and fast      met                                     pass
Hold, shift                    -0.963 ns slow, -0.410 ns fast          miss
Crossings                      22 unlisted (frame length registers     miss, entry
                               renamed)                                corrected
Electrical                     scan_clk unbuffered, 71 slew, 46 cap,   miss
                               13 fanout pins over
Clocks                         typical clock slew 335 ps against 150,  miss
                               host_clk port skew 0.510 ns
Routing, LVS                   one Metal4 wire across u_slice3         miss
DRC, antenna, IR, power        clean, 6 of 6 power items               pass
Bench, gatesim, equiv, rtl     all runs on RTL and both netlists       pass
Mutants, coverage              2 of 2, 3 of 3                          pass
Levels                         slice run PASS on the same GDS and RTL  pass
Flat timing (own)              func setup -2.129 ns, func hold -0.004  miss
                               ns in u_slice3, shift hold -0.949 ns
Clock tree (own)               core_clk 4.215 ns, skew 1.282 ns,       miss
                               smp_clk 2.715 ns, host_clk 2.139 ns
Offsets (own)                  1,401 offset sinks, 296 beyond 1.5 ns   miss
Hold-buffer share (own)        3.86% top, 1.51% slice                  pass
Armed-idle power (own)         13.870 mW against 159.367 mW, 8.70%     pass
IR drop (own)                  top 0.41% VDD, 0.81% VSS; slice 0.95%   pass
                               VDD, 0.21% VSS
Scan flush (own)               16,711 top and 2,399 slice flops        pass
Reset, utilization (own)       0 unknown outputs, 51.74%               pass
Channels, TopMetal2 (own)      26.46 um, 0 lines too close             pass
============================== ======================================= ==========

The worst setup path runs from a settings register in the west column to the
first-path unit in the east column. Hold repair at global route put a delay
cell on it that drives the 0.4 pF wire across the die (2.9 ns), and the east
column's clock arrives about 1 ns after the west one's. The shift-mode hold
misses sit on the crossing paths, which are timed only in shift, where the
flow repairs nothing. The remaining electrical misses are on nets that repair
leaves alone because case analysis holds them (test_mode, scan_clk) and on
long nets sized on global-route parasitics.

Run ``bimini_cir_signoff_2`` judged the same layout with the corrected
crossing list and the rewritten pending list::

    SIGNOFF OPEN bimini_cir (not signed off): 25 passed; open: routing, lvs, slack, clocks, electrical

``make signoff`` then ran from a clean checkout of commit af321bb with eight
threads. Its lines were::

    SIGNOFF PASS cir_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF OPEN bimini_cir (not signed off): 26 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, faults
    FIGURE flat_setup_slack_func_slow_core_clk_ns -2.129
    FIGURE insertion_core_clk_ns 4.215

Both levels' record checks compared their figures with ``runs/signoff.csv``
and passed, so the rebuild gives the same layouts' figures. The project's
checks gave the same figures as in section 5 (idle power 8.70%) and ended
with ``CHECKS FAIL: flat-timing clock-tree offsets``, so ``make signoff``
exits with status 2.

6 Fixes after the run
---------------------

The flat timing check took the first path group's slack (recovery, +0.899
ns) and passed core_clk setup. It now takes the least slack over all groups
and fails at -2.129 ns. The crossing entry for the frame length registers
names their new flops.

7 Not run or not fixed
----------------------

No ECO round ran on the routed top, so setup, shift hold, capacitance and the
short across u_slice3 are as the router left them. The clock taps are not
balanced against each other. The kit's stricter antenna deck was not run on
the top's GDS.

8 RTL freeze
------------

The RTL is frozen at commit 17a40b5, the RTL of this layout. The runs above
call for no RTL change. Armed idle meets its limit, and each timing miss has
a physical cause (section 5). The last RTL changes before the freeze and the
reports that called for them are these:

=================================================== =============================================
Change                                              Report line that called for it
=================================================== =============================================
Clock gates for the settings, per-frame registers,  "MISS armed idle 30.94% of full load, limit
sign store and record path (e16fd71)                15.0%" (idle_power_analysis, ad21178)
Root gate enables reset to 1 (9404b57)              "FP_STS: expected 000001a501a58100, got
                                                    000001a503d08100" (gatesim, 92689c6)
First-path division without restoring (05051f7)     ``-1.553 slack (VIOLATED)`` at
                                                    u_first_path.level[17]_reg (place, 8681f12)
S_SAVE left on a registered save end (b026c54)      res_valid to corr_active, -1.095 ns
                                                    (place, 8681f12)
=================================================== =============================================
