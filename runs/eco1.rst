=====================================
ECO 1: clipping count on release 1.0
=====================================

1 The change
============

Release 1.1 adds CLIPPED (beat 4, bits 62:40) and the CLIP flag (beat 0, bit
54) to the frame record (interface datasheet, section 5.4). The RTL, model,
case generator and testbench changes are the patches in eco/, which
``make eco-copy`` applies to a copy in build/eco1/. The count sits beside the
spine's first stage and is pipelined for its clock (specification, section
2.5). The copy's RTL was synthesized with the release's synthesis script. It
has 48 registers that release 1.0 lacks and keeps every register name of the
release. Its bench, mutants and coverage are in ``runs/eco1_function.rst``.

The plan expected about 30 registers and 300 cells. The first version of the
patch had 30 registers, but on the placed ECO its compares and sum read
-5.7 ns and its 23-bit accumulate -6.4 ns at slow, estimated. The stage-1
data lies along the whole west column (y 393 to 2,071 um), so each compare is
now registered beside its bits and the 23-bit add is split at bit 12 with a
registered carry. The gate window still holds: the high part takes the last
carry at the fourth edge after the one that ends a frame's last pop, which is
the spine gate's last open edge.

The development layout of that version (``eco1_dev``, section 3) missed setup
at slow by 0.380 ns on the 12-bit low add. The patch's second version
(commit 5d937d8) keeps the 48 registers and their cycle behaviour and adds
without a long carry: a 5-bit sum with a carry select over bits 11:5, and
AND-prefix increments (specification, section 2.5). ``eco/add_equiv.sh``
proves it equal to the first version, and ``eco/add_plants.sh`` shows the
bench failing on five wrong adds (``runs/eco1_function.rst``, section 6).

2 Start database
================

The ECO starts from release 1.0's final top database, SHA-256
1b2fab27ba53ada1d8b127aba224d3b14fed691159006539199e71a14cb016ac, which
eco/release_1_0.txt records with the release's main figures. The stage's
first step compares the start database with it. It was shown refusing a
changed copy (the release database with one byte appended)::

    eco1: /tmp/changed_start.odb is not the final top database of release 1.0
    (SHA-256 1b2fab27ba53ada1d8b127aba224d3b14fed691159006539199e71a14cb016ac)
    make[1]: *** [eco/stage.mk:38: start] Error 1

The development run of this record started from a copy of ``release_1_0``'s
build, whose top database has that checksum. In the clean-checkout run of
this record (``eco1_rel``, section 8) the rebuilt database has the same
SHA-256, 1b2fab27...cb016ac, and the stage accepted it::

    eco1: build/bimini_cir/6_final.odb is release 1.0's final top database

3 ECO stage
===========

``make eco-layout`` runs the steps below on the start database (eco/stage.mk).
The figures are those of the development run.

=================== ============================================================================
Step                Result
=================== ============================================================================
eco_0_feed          The weak VSS rail at y 1,065.96 um gets nine via stacks, a Metal5 bar, six
                    TopVia1 cuts and a TopMetal1 bar to the stripe at x 420.74 um
                    (``runs/eco1_r3_vss_feed.rst``)
eco_1_netlist       The copy's netlist as a database of its own
eco_2_patch         48 new registers and 23 record bits with a new cone (in_data[62:40] of the
                    result path); 732 cone gates, of which 59 are found in the release and 673
                    copied; 118 dead cells swept (the old logic of those bits and its repair
                    buffers); the new registers on 1 leaf with room and 6 new leaves copied from
                    siblings; 48 registers stitched into the core_clk chain between
                    ``spine_data[23]_reg`` and ``sign_window[8]_reg``; 395 release nets and 721
                    new nets routed, 0 violations
eco_2_antenna       The slice's pin figures in the database: 772 slice pins on 403 nets checked,
                    worst ratio 13,512.67 against 137,160, none over
eco_3_repair        Repair rounds on extracted parasitics (below)
eco_4_fill to _6    The flow's fill and final stages and the GDS stream
=================== ============================================================================

The gates of each cone are placed at the register that the cone feeds, and a
new register at the median of its cone's leaves. A first version placed each
gate at the median of its neighbours, which strung the record bits' cones
between the columns over the slices: one net of 1.35 pF and a path of -81 ns
before repair.

The repair rounds are those of the flow's ECO stage without the steps that
built the release's clock and port trees. The first round also applies the
core_clk skew trim (``eco/skew_trim.tcl``, ``runs/eco1_r2_skew.rst``) and a
buffer beside each of ``scan_in[1]`` to ``scan_in[3]``
(``eco/scan_in_buffers.tcl``, ``runs/eco1_r4_r5_views.rst``). The worst
setup slack at slow after each round's extraction is listed below.

======= ================================ ============================================
Round   Slow setup after extraction      Changes
======= ================================ ============================================
0       -8.222 ns                        the patch as routed
1       -3.349 ns                        148 cells new or resized, 301 nets rerouted
2       -0.713 ns                        43 cells, 116 nets
3       -0.376 ns                        14 cells, 40 nets
======= ================================ ============================================

Each round's own repair read its paths fixed (+0.05 ns or more) on estimated
wires, and the next extraction found them short again. The nets that repair
changed beside the slices were routed far around their boxes
(``eco1__12542_``: 373 um of wire for a box of 130 um). A resumed run with the
estimate scaled by 2.5 did worse: repair strung 40 ``rebuffer`` cells on one
path and read -8.029 ns after its round. From round 4 on the stage therefore
only sizes cells, on the extracted wires. The development run resumed from
round 3 with that rule:

======= ================================ ============================================
Round   Slow setup after extraction      Changes
======= ================================ ============================================
4       -0.380 ns (TNS -1.106 ns)        a register moved off a new leaf that antenna
                                         repair had taken to nine loads; 7 cells
                                         resized, 1 buffer, 27 nets rerouted
======= ================================ ============================================

Sizing alone did not help either, because a resized cell's nets are
estimated again too. Round 5 was stopped, and the layout of round 4 went to
the fill and final stages. Its worst path is the count's low add, from
``clipped[1]_reg`` to ``u_sample_spine.low_carry_reg``, whose gates sit within
about 70 um of each other beside the slice column but whose nets were routed
at two to three times their box. A first attempt at the resumed rounds also
left the scan ports unreferenced and read shift hold at -3.25 ns on the
chains' first registers. That run was stopped and the stage now references
the ports after its first extraction in any case.

The development run therefore differs from what ``make eco-layout`` now does
from the start in four ways: its patch grouped up to eight registers on a new
leaf (now seven, within reach), its rounds 1 to 3 ran without the fanout
step, the rounds were run as two invocations (the second with
``ECO_REPAIR_START`` and ``ECO_FIRST_ROUND=3``), and round 5 was cut. The
clean-checkout run of release 1.1 will show what the committed stage gives.

4 Findings of the release review
================================

Each finding was traced on the release layout by a run of its own, whose
record holds the detail. The table gives each finding's outcome, and the
before and after figures with their runs.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Finding
     - Cause
     - Outcome
   * - R1 crossing hold cells
     - 630 delay cells lie between the result FIFO's entries and
       ``res_tdata``, inserted by the first round of the release's ECO
       stage. No cell is needed alone. Together they are needed only by
       scan_clk hold at fast, which sign-off times in shift mode too,
       because the scan flop's D hold arcs carry no SCE condition. With none
       of them three bits miss by up to 0.010 ns. Balancing the trees cannot
       replace them, since the mean shift arrivals are balanced already and
       the miss comes from the derate on two separate trees
       (``runs/eco1_r1_hold_cells.rst``).
     - ``eco/remove_hold_cells.tcl`` keeps on each bit the one cell that all
       eight entries share and removes the other 565. On a copy of the
       release, routed and extracted: crossing setup +0.059 to +2.220 ns,
       func setup +0.059 to +0.070 ns, scan_clk hold on the crossing +0.217
       to +0.072 ns at fast, other holds unchanged. The ECO's patch step now
       does this, but the development run of this record was made before,
       so its layout still has the cells (crossing setup +0.057 ns at slow in the flat check, as before).
   * - R2 core_clk skew
     - Global routing put two command decoder nets beside the east trunk
       (0.46 pF of coupling, about 0.6 ns) and gave slice 3's block net
       TopMetal1. The ECO stage's coarse trim of the east delay line then
       left the east capture registers 0.09 ns later and slice 3 0.12 ns
       earlier than on 3d17682 (``runs/eco1_r2_skew.rst``).
     - ``eco/skew_trim.tcl`` adds a buf_4 before slice 3's gate and makes the
       east line's dlygate4sd1_1 a buf_4. On a copy of the release: skew
       0.784 to 0.552 ns. On the ECO layout, with the ECO's own leaves: core_clk skew 0.616 ns and insertion 4.430 ns, every sink in the main group (checks).
   * - R3 VSS drop
     - The slices' halo ends the west-column rails 2.2 um short of their
       TopMetal1 stripe, so they are fed from the stack 72 um west. The rail
       at y 1,065.96 um carries the east trunk's driver, whose load rose
       from 0.26 to 0.63 pF with the coupling of R2
       (``runs/eco1_r3_vss_feed.rst``).
     - ``eco/vss_feed.py`` ties the rail to the stripe with metal only,
       before the new cells are placed. On a copy of the release: segment
       15.82 to 2.18 mV, worst VSS 15.80 mV (1.317% of 1.2 V, 1.463% of
       1.08 V) to 8.08 mV (0.673%, 0.748%). On the ECO layout: segment 2.18 mV, worst VSS 8.07 mV at the next rail (y 1,164.24 um), 0.673% of 1.2 V and 0.747% of 1.08 V (checks).
   * - R4 antenna figures
     - The views stage writes its abstracts with ``write_abstract_lef``,
       which gives no antenna figures (``runs/eco1_r4_r5_views.rst``).
     - ``scripts/lef_antenna.py`` writes both levels' LEFs with
       ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` beside the released ones.
       The ECO writes the slice's figures into its database before repair,
       and sign-off of the ECO reads the slice's antenna LEF. With them, 772
       slice pins on 403 nets are checked on the release, none over.
       Sign-off's antenna check on the ECO layout passes with the slice's antenna abstract.
   * - R5 shift-mode models
     - The views are written in functional mode only.
     - ``scripts/shift_models.tcl`` writes shift-mode models of both levels,
       and the block model check compares shift mode and the 19 ports bounded
       by a maximum delay. On the release all 19 are within 0.010 ns, and
       shift hold at ``scan_in[1:3]`` read 0.068 ns optimistic, traced to
       0.17 to 0.28 pF of port wire before the first buffer. The ECO puts a
       buffer beside each of those pins. On the ECO layout the block model check passes in both modes: shift hold at ``scan_in`` reads at most +0.004 ns optimistic, the 19 bounded ports at most +0.009 ns, and the other ports at most +0.002 ns (checks).

5 Sign-off of the ECO layout
============================

``signoff run signoff/bimini_cir_eco1.toml`` on the development layout
(``build/signoff/bimini_cir_eco1``) gave SIGNOFF FAIL with 28 checks passed:
``rtl``, ``goals`` and ``record`` failed and ``slack`` is open. The sign-off
lines of the run::

    OPEN  slack  38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.38001 ns (at least 0),
          clipped[1]_reg/Q to u_sample_spine.low_carry_reg/D;
          5 of 15277 endpoints miss, by 1.106 ns in all
    FAIL  rtl    5 of 6 items passed
          fail registers: 3463 of 7189 registers' next states differ from the RTL
    FAIL  goals  5 of 6 items passed
          fail cells_moved: 13 (at most 0)
    ERROR record 0 of 1 items passed
          error run: runs/signoff.csv has no row for bimini_cir_eco1

The ``[frozen]`` check passed: the die, the core, the ports, their pin shapes
and their order equal release 1.0's. Its figures and the goals set before the
run are these.

=================== ========== ============ ===================================
Figure              Goal       Measured     Status
=================== ========== ============ ===================================
cells_added         <= 1,200   844          met
cells_removed       <= 200     118          met
cells_moved         0          13           missed
cells_resized       none       20           recorded
nets_rerouted       <= 2,500   2,345        met
=================== ========== ============ ===================================

The RTL check contradicts the same run. Its equiv check proves the final
netlist equal to the patched synthesis, a separate RTL check passes on that
synthesized netlist (``build/signoff_rtltest2``), and gate simulation passes
every bench run on the final netlist. Renaming the 50 registers that
synthesis names by number to the new netlist's numbers changed nothing
(``build/signoff_rtltest``). The item is listed as the tool's in
signoff/pending, with those three checks standing in.

The other figures of the run, against release 1.0's:

=================================== ==================== ====================
Figure                              release_1_0          eco1_dev
=================================== ==================== ====================
Setup, func, slow                   +0.059 ns            -0.380 ns
Setup, shift, slow                  +0.850 ns            +0.840 ns
Hold, func, fast                    +0.039 ns            +0.056 ns
Hold, shift, fast                   +0.039 ns            +0.056 ns
Standard-cell area                  828,709 um2          839,468 um2
Power, workload, typical            169.6 mW             170.0 mW
Sign-off's own worst IR drop        2.78 mV              2.29 mV
Electrical, antenna, DRC, LVS       clean                clean
=================================== ==================== ====================

6 Project checks on the ECO layout
==================================

``make eco-checks`` runs the project's checks on the ECO's top with the
release's slice (``build/checks_eco1``). Flat timing, the model boundary and
the block model were run after the others, once the checks found the top's
sign-off run by name. Every check passes but flat timing. The results are below.

=========================== ================================ ================================
Check                       release_1_0                      eco1_dev
=========================== ================================ ================================
Scan flush                  pass                             pass, chain 4 holds 2,233 flops
Four-state reset            pass                             pass (patched RTL)
Flat timing                 setup +0.059, hold +0.038 ns     FAIL: setup -0.380 ns (slow, the
                                                             count's low add), hold +0.056 ns
Model boundary              +0.008 ns at most                +0.008 ns at most, both modes
Block model                 func only, +0.002 ns at most     both modes, +0.009 ns at most
core_clk insertion / skew   4.444 / 0.784 ns                 4.430 / 0.616 ns
smp_clk insertion / skew    2.462 / 0.458 ns                 2.624 / 0.613 ns
host_clk insertion / skew   1.732 / 0.194 ns                 1.732 / 0.193 ns
Scheduled offsets           none                             none
Hold-buffer share           4.64 / 1.51 / 2.78%              4.59 / 1.51 / 2.77%
Idle power                  8.81% (14.084 of 159.807 mW)     8.83% (14.141 of 160.155 mW)
IR drop, top VDD / VSS      0.958 / 1.317%                   0.958 / 0.673%
IR drop, slice VDD / VSS    0.950 / 0.212%                   0.950 / 0.212%
Utilization, channels       51.74%, 26.46 um                 51.74%, 26.46 um
TopMetal2, clock slew       pass                             pass
=========================== ================================ ================================

smp_clk's skew grew from 0.458 to 0.613 ns and its insertion by 0.16 ns,
although the ECO changed nothing on that tree. The router moved release nets
beside the new ones, as it did to the core_clk trunk in R2, and the cause was
not traced.

7 Not done or not checked in ``eco1_dev``
=========================================

* Setup at slow misses by 0.380 ns on the count's low add in the
  development layout, so ``bimini_cir_eco1`` is not signed off. The cones are
  placed beside the slice column's west edge, where the router took the
  repaired nets two to three times around their boxes. Placing the count's
  logic away from that edge, or a shallower add, are the next steps; neither
  was tried.
* 13 cells of the release moved, against a goal of 0 set before the run.
* The RTL check fails on the final netlist although equiv, an RTL check of
  the synthesized netlist and gate simulation pass (section 5).
* The hold cell removal of R1 is in the patch step but not in this layout.
  Its figures come from its own run on a copy of the release.
* The development run is not the committed stage run from the start
  (section 3), and it ran from a copy of ``release_1_0``'s build, not from a
  clean checkout. Release 1.1 needs that run.
* ``make handoff`` was run once on the development layout, to try the rules of
  release 1.1. It wrote all 28 views with the offset record and its table
  (``runs/eco1_dev_handoff_manifest.txt``): both LEFs carry antenna figures
  (193 slice pins, 182 block pins with ``ANTENNAGATEAREA``), and each level
  has shift-mode models beside its functional ones. These are not release
  views.

8 Second version: development runs and the clean-checkout run
==============================================================

8.1 Changes after the first development run
-------------------------------------------

=========== ==================================================================
Commit      Change
=========== ==================================================================
5d937d8     The count's adds without a long carry (section 1).
e7347ee     Release cells that repair resizes. A first try held them at their
            masters with dont_touch, but then repair_design cannot buffer any
            net that a release cell loads, and round 1 stopped (RSZ-3006 on a
            net of the sample FIFO's clock gates, run eco2 at 5d937d8). The
            rounds now keep a resized release cell at its place where its new
            outline fits its row and overlaps no release neighbour or macro,
            and give it its release master again otherwise, before the
            legalization of the new cells. On a routed ECO database with 40
            planted resizes, 1 was kept, 39 restored, and check_placement was
            clean.
5aa0381     The count's 24 registers are placed at the median of the
            clipped_s3 registers (below), and the clock leaves of the new
            registers are assigned in an order that no longer depends on
            Python's hash seed (below).
5a33d5d     The count's placement rule of 5aa0381 removed again (section 8.4).
1393a66     A buffer beside a release net's driver for new loads farther than
            100 um (section 8.4).
1b00191     Three rules of the patch step from the paths of section 8.6: a
            new net with loads both within and beyond 100 um of its driver
            takes the far ones through a buffer beside the driver; the new
            registers take their reset through buffers of their own on
            leaves of the reset tree; the cone gates move to the median of
            the cells that they connect to (section 8.8).
85ba2c8     ``make signoff`` runs the slice's sign-off beside the top's
            layout stages, and release 1.0's top sign-off beside the ECO
            layout (section 8.11).
cc4bee1     The detailed placement improver on the new cells after their
            legalization, with the release's cells locked (section 8.9).
a6be0c2     The buffers beside release drivers and the split buffers stay
            locked through the improver (section 8.9).
8f12219     The repair rounds skip pin swaps (section 8.10).
=========== ==================================================================

8.2 Development run at e7347ee
------------------------------

The development run ``eco1_dev2`` ran ``make eco-layout THREADS=8`` with the
stage scripts of e7347ee on a copy of the clean checkout's rebuilt release
build (section 8.3). It was stopped after round 1, whose figures are these:

* Round 0 -7.201 ns, round 1 -2.976 ns at slow after extraction (TNS
  -74.691 ns). In round 1, 22 release cells were resized, 9 kept at their
  places and 13 given their release masters again.
* The worst path runs from ``u_sample_spine.clipped_s3[0]_reg`` through 17
  gates of the adds to ``clipped[11]_reg``. clipped_s3's output net has
  1,069 um of wire (0.221 pF, slew 1.389 ns), because the five clipped_s3
  registers sat at y 1,428 to 1,607 um and the count's registers at y 657 to
  828 um. The medians of the patch step placed each count register by its
  cone's leaves, where the frame start, pop_s3 and the count's own lower bits
  outvote clipped_s3. Commit 5aa0381 places the count at the median of the
  clipped_s3 registers, (395.3, 1,521.5) um.

The clean checkout's run of the same commit read -9.577 ns at round 0, where
the development copy read -7.201 ns. The two patch logs differ in the clock
leaf of one count register (``clipped[1]_reg`` in one, ``clipped[2]_reg`` in
the other, on ``clknet_leaf_35_spine_clk``): registers with equal targets
took the free leaf in the order of a Python set, which the hash seed changes
from process to process. Commit 5aa0381 breaks the tie by name. With it, the
placed databases under ``PYTHONHASHSEED`` 1 and 2 are equal (same digest of
every instance's master, place and orientation and every net's pins), and the
development copy and the clean checkout gave the same figures in rounds 0 and
1.

8.3 Clean-checkout run ``eco1_rel``
-----------------------------------

One clean clone of the repository was made at e7347ee, with ``build/`` empty,
and ``SIGNOFF_ARGS=--record make signoff THREADS=8`` was started in it at
20:37 UTC. Continuous integration's command and the development runs shared
the machine part of the time. Its steps for release 1.0 gave:

=================================== ================================================
Step                                Result
=================================== ================================================
Slice stages, synth to views        done at 20:56 UTC
``signoff-slice``                   SIGNOFF PASS cir_slice: 29 passed (21:06 UTC)
Top stages, synth to final          done at 22:14 UTC; ``6_final.odb`` SHA-256
                                    1b2fab27...cb016ac, equal to eco/release_1_0.txt
``signoff-top``                     SIGNOFF PASS bimini_cir: 30 passed (22:46 UTC),
                                    setup +0.059 ns, hold +0.039 ns, as in
                                    release_1_0; the record's figures are equal, so
                                    runs/signoff.csv did not change
``eco-layout``                      stopped in round 1, after the non-determinism of
                                    section 8.2 was found
=================================== ================================================

The clone was then moved to 5aa0381, which changes eco/clip_eco.py and files
that no stage reads (``git diff --stat e7347ee 5aa0381``: doc/specification.rst,
eco/add_equiv.sh, eco/add_plants.sh, eco/clip_eco.py, runs/eco1_function.rst).
The release's stages were therefore not run again, and the ECO's steps of
``make signoff`` were run on in the same clone with ``--record``:
``make eco-layout``, then ``make eco-signoff`` and ``make eco-checks``
(a script in the clone's folder, outside the repository). The rounds of that
run:

======= ================================ ============================================
Round   Slow setup after extraction      Changes
======= ================================ ============================================
0       -12.138 ns (TNS -282.001 ns)     the patch as routed
1       -4.516 ns (TNS -116.101 ns)      170 cells new or resized, 355 nets rerouted;
                                         20 release cells resized, 9 kept, 11 restored
2       -2.613 ns (TNS -46.574 ns)       203 cells, 435 nets; 21 resized, 10 kept,
                                         11 restored
======= ================================ ============================================

Round 3 was stopped during its routing, to leave time for sign-off and the
checks in the time left for the run: each round took about 22 minutes, so the stage's six
rounds would have ended near 01:50 UTC. The stage was resumed from round 2's
database with no further round (``ECO_REPAIR_START`` of that database,
``ECO_FIRST_ROUND=2`` and ``ECO_REPAIR_ROUNDS=2``), which extracts it, writes
it and runs fill, final and the GDS stream. ``make eco-signoff`` and
``make eco-checks`` then ran on that layout, without ``--record``, since it is
not a release layout. So this layout is not what the committed stage gives
from the start, which is six rounds.

The worst paths after rounds 1 and 2 were read from each round's database
and extraction, in a session of the stage's own settings
(``report_checks -sort_by_slack`` at slow):

* After round 1 (-4.516 ns), ``clipped[0]_reg`` to ``clipped[9]_reg``. The
  count's output goes through the buffer that synthesis gave it
  (``eco1__32085_``, buf_4) to the adds and to the record's beat-4 mux in the
  east column, 3,545 um of wire at 0.726 pF, so the adds' first gate sees a
  slew of 1.2 ns. The setup repair of the rounds does not buffer
  (``-skip_buffering``), so that branch stays on the adds' net. The count's
  cluster is spread over about 150 x 280 um (x 250 to 397 um, y 1,391 to
  1,675 um), because the legalization places about 200 cells around one
  target beside the column's east edge, in rows that are 60 to 80% full, and
  its nets route at two to three times their box (``eco1__11788_``: 415 um
  of wire between cells 100 um apart).
* After round 2 (-2.613 ns), ``u_sample_spine.clipped_s2[0]_reg`` to
  ``u_sample_spine.clipped_s3[3]_reg``: the sum of the 16 flags, 23 cells
  deep, starting 1,100 um south of clipped_s3 at the column's south end. The
  first version had the same sum, there behind the count's worse paths.

Synthesis maps both the 16-flag sum and the high part's AND prefix as long
chains (the prefix as ten nand-inverter pairs), since without wires their
depth fits the period. Where the cells spread, each level adds 0.3 to 0.6 ns.

8.4 The count's placement, compared (``eco1_exp``)
--------------------------------------------------

To judge the placement of 5aa0381, the same patch without that rule (its
tie-break by name kept) ran in a work tree of its own on a copy of the clean
checkout's rebuilt release build, with ``make -f eco/stage.mk THREADS=6 patch
antenna repair``. Its thread count differs from the clean checkout's eight,
so its figures are not the committed stage's at eight threads.

======= ============================== ==============================
Round   eco1_rel (count at clipped_s3) eco1_exp (count by its cone)
======= ============================== ==============================
0       -12.138 ns                     -8.508 ns
1       -4.516 ns                      -3.434 ns (TNS -77.529 ns)
2       -2.613 ns                      -0.690 ns (TNS -64.276 ns)
3       not run (section 8.3)          -0.715 ns (TNS -62.211 ns)
======= ============================== ==============================

After round 2 of ``eco1_exp`` the worst paths are no longer the count's: the
twelve worst run from ``u_frame_ctrl.state[3]_reg`` to
``u_frame_ctrl.tap_store[*]_reg``, release logic that met timing in release
1.0, with the capture clock 0.35 ns earlier than the launch clock and a hold
delay cell of 0.70 ns on the path. Commit 5a33d5d removes the count's
placement rule again. ``eco1_exp`` was stopped in round 4.

The frame_ctrl paths were traced on that round's database and on release
1.0's (``report_checks -to u_frame_ctrl.tap_store[50]_reg/D``, same session
settings). Release 1.0 meets the path by +0.164 ns. After round 2 its clocks
are 0.08 ns earlier at both ends (the core_clk trim of R2), and it misses by
0.690 ns because ``u_frame_ctrl.state[3]_reg/Q`` now drives 0.094 pF in place
of 0.028 pF (Q delay 0.444 to 0.737 ns) and the inverter after it 0.056 pF in
place of 0.016 pF (0.175 to 0.578 ns): the patch connected two copied gates
of the record bits' cones, placed beside the result path's registers 270 um
east, straight to those release nets, whose wire grew from 49 um to 334 and
290 um. The repair rounds never buffer for setup, so the load stays.

The patch step now takes a release net through a buffer beside its driver
(``eco1_tap_N``, sg13g2_buf_2, one for each net) when a new load lies farther
than 100 um from that driver. On the same start, the patch step places 865
new cells, 153 of them such buffers (178 at 50 um). This was tried on the
patch step only, in ``eco1_exp2`` (section 8.6).

8.5 Sign-off of the ``eco1_rel`` layout
---------------------------------------

``make eco-signoff`` on the layout of section 8.3 (``build/signoff/bimini_cir_eco1``
in the clone, signoff 1.6d) gave::

    SIGNOFF FAIL bimini_cir_eco1 (not signed off): 28 passed; failed: goals; open: rtl, slack, record; not applicable: rebuilt, faults
    OPEN  slack        38 of 39 items passed, 130 s
            fail setup/func/slow_1p08V_125C: -2.6134 ns (at least 0), u_sample_spine.clipped_s2[0]_reg/Q to
            u_sample_spine.clipped_s3[3]_reg/D; 171 of 15278 endpoints miss, by 46.57 ns in all
    OPEN  rtl          5 of 6 items passed, 1046 s
            fail registers: 3463 of 7189 registers' next states differ from the RTL: cmd_tready, ...
            note: 14 registers of the RTL have no partner: u_cmd_decoder.last_index[1], ...
            note: 4 registers of the final netlist have no partner: _45423_, u_frame_ctrl.part[1], ...
    FAIL  goals        4 of 7 items passed, 0 s
            fail cells_removed: 683 (at most 200)
            fail nets_rerouted: 4114 (at most 2500)
            fail pending/cells_moved: nothing fails under the pending row bimini_cir_eco1:goals:cells_moved: remove the row
    OPEN  record       0 of 1 items passed, 0 s

Equiv (6 of 6), gate simulation (24 of 24), bench, mutants, coverage,
``[frozen]`` (4 of 4), clocks, electrical, antenna, routing, IR, DRC and LVS
passed. The ``[frozen]`` figures against the goals set before the first run:

=================== ========== ============ ===================================
Figure              Goal       Measured     Status
=================== ========== ============ ===================================
cells_added         <= 1,200   983          met
cells_removed       <= 200     683          missed: 565 hold cells of R1, which
                                            the stage removes since after the
                                            goals were set, and 118 swept
cells_moved         0          0            met
cells_resized       none       10           recorded
nets_rerouted       <= 2,500   4,114        missed
=================== ========== ============ ===================================

cells_moved met its goal for the first time: the rounds kept 9 to 10 resized
release cells at their places and gave 10 to 11 their release masters again
in each round. The pending row of cells_moved is removed, and rows for cells
removed and nets rerouted are listed in its place, since their goals are
kept. The RTL check, tried again with signoff 1.6d, fails as before, now
naming registers without a partner; equiv, the RTL check of the synthesized
netlist and gate simulation stand in for it, as before.

Other figures of the run: hold +0.048 ns (worst corner), standard-cell area
833,250 um2, power 169.94 mW at typical under the workload, 37,869 timed
endpoints.

8.6 The patch with buffers beside release drivers (``eco1_exp2``)
-----------------------------------------------------------------

``make -f eco/stage.mk THREADS=8 patch antenna repair`` with the patch step of
1393a66 ran in the work tree of section 8.4 on the same start. The patch step
added 865 cells, 153 of them buffers beside release drivers, with no
placement failure, and rerouted 390 release nets and 712 new ones. The run
stopped during round 2; it was continued later from round 1's database
(``ECO_REPAIR_START``, ``ECO_FIRST_ROUND=1``, same thread count), which may
differ from an unbroken run, since the rounds then start from a database
read back from disk. It was stopped after round 3 to free its threads for
the trials of sections 8.8 and 8.9.

===== ================================ ======================================
Round Worst setup at slow (TNS)        Cells new or resized, nets rerouted
===== ================================ ======================================
0     -6.638 ns (-89.784 ns)           the patch as routed
1     -1.979 ns (-12.387 ns)           121 cells, 234 nets
2     -0.530 ns (-2.247 ns)            27 cells, 79 nets
3     -0.409 ns (-0.932 ns)            not recorded (stopped)
===== ================================ ======================================

The frame_ctrl paths of section 8.4 meet from round 1 on. The paths left
after rounds 1 and 2 were read with ``report_checks -sort_by_slack`` on each
round's database and extraction:

* The count's adder, ``clipped[1]_reg`` through 18 gates to
  ``u_sample_spine.low_carry_reg`` (-1.979 ns, then -0.530 ns). Its first
  stage, the synthesized buffer ``eco1__32084_``, drove the adder and the
  record's beat-4 multiplexer 1,400 um east on one net: 2,043 um of wire,
  0.406 pF on a buf_4 and 0.654 ns after round 1, still 0.532 pF on the
  buf_8 of round 2.
* ``u_core_west_reset.stage[1]_reg`` to ``u_slice2/rst_n``, a path of the
  release, at -0.407 ns after round 2. Ten count registers had taken their
  reset from the tree's nets on that path, whose wires grew from 232 to
  440 um (net17162), 115 to 228 um (net17157) and 69 to 151 um (net17156).

8.7 Project checks on the ``eco1_rel`` layout
---------------------------------------------

``make eco-checks`` ran in the clone after sign-off (``build/checks_eco1``).
When this record was written it had reached the block model check, which was
still writing the shift-mode views; the checks after it (clock tree and
offsets, hold share, idle power, IR, utilization, channels, TopMetal2, clock
slew) had not run, so they are not results of this layout.

=========================== ================================================
Check                       eco1_rel
=========================== ================================================
Scan flush                  pass: slice 4 chains, 2,399 flops; top 8 chains,
                            16,759 flops
Four-state reset            pass (patched RTL), 0 unknown control samples
Flat timing                 FAIL: setup -2.613 ns at slow on core_clk;
                            host_clk +0.125 ns, smp_clk +0.705 ns, shift
                            +0.692 ns; hold +0.048 ns at fast in shift mode,
                            +0.055 ns on core_clk in functional mode
Model boundary              pass
Block model and the rest    not reached
=========================== ================================================

The setup miss is the one that sign-off's slack check reports (section 8.5),
and signoff/pending lists it under flat-timing.

8.8 Patch rules of 1b00191 (``eco1_trial1``)
--------------------------------------------

Each rule answers one traced cause of section 8.6:

* Split of new nets: where a new net has loads both within and beyond
  100 um of its driver, the far ones take a buffer (sg13g2_buf_2) beside the
  driver. 48 nets were split. The net of ``eco1__32084_``, the count bit 1
  buffer, went from 2,725 um to 155 um HPWL in the placed database.
* Reset buffers: the 48 new registers take their reset through 11 buffers
  of their own, each for up to seven registers within 200 um, fed from the
  nearest leaf of the reset tree (a net that feeds only reset pins) with
  room. None of the new registers or buffers is on the four nets of the
  ``u_slice2/rst_n`` path any more. Taking leaves without buffers was tried
  first on the placed database and gave reset wires of up to 746 um, since
  the near leaves were full.
* Gate spread: each copied gate moves, 20 times over, to the median of the
  cells that it connects to, with registers and release leaves held. All new
  cells' nets: 191,193 to 187,307 um HPWL, nets over 300 um 117 to 95.

The patch step added 903 cells (143 buffers beside release drivers, 48
split buffers), then the 11 reset buffers, and swept 118 dead cells; the
legalization moved the new cells 29.7 um on average. ``eco1_trial1`` ran
``make -f eco/stage.mk THREADS=8 patch antenna repair`` with these rules on a
copy of the development build (release 1.0's final database, same
checksum), and was stopped during round 3:

===== ================================ ======================================
Round Worst setup at slow (TNS)        Cells new or resized, nets rerouted
===== ================================ ======================================
0     -5.553 ns (-41.489 ns)           the patch as routed
1     -2.484 ns (-13.035 ns)           130 cells, 250 nets
2     -0.890 ns (-2.764 ns)            30 cells, 72 nets
===== ================================ ======================================

The reset path and the split net were gone from the list; six endpoints were
left, all on the count's adds. After round 2 the worst path ran from
``clipped[1]_reg`` through the same 18 gates to ``low_carry_reg``: its last
gate (``eco1__32113_``, nor3_2) sat 130 um from the register with 292 um of
wire, 0.070 pF and 0.711 ns, and the cluster's nets were routed at up to
2.8 times their HPWL (``eco1__11791_``: 453 um for 160 um). The legalizer had
left the adder's cells in no order over about 70 by 150 um, where the patch
took the bins from 60 to 65% to 92 to 100% of their area.

8.9 The placement improver of cc4bee1 (``eco1_trial2``)
-------------------------------------------------------

Two ways to place the new cells were judged on the placed database before
any routing, by the HPWL of the new cells' nets and of the 18 nets of the
adder's critical path:

=================================================== =========== ======= ========
Placement of the new cells (patch step of 1b00191)  All nets    Over    Path
                                                    (um)        300 um  (um)
=================================================== =========== ======= ========
Legalization alone (1b00191)                        190,582     95      1,806
Global placement of the new cells, density 0.75     152,408     44      3,419
Legalization with one site of padding               198,491     98      2,266
Legalization, then the placement improver           167,785     68      1,037
Same, without the gate spread                       171,851     69      1,019
=================================================== =========== ======= ========

The global placement (``global_placement -skip_initial_place -density
0.75`` with the release locked), the padding and the variant without the gate
spread were switches of a work copy, not committed. Global placement spread
the adder over a wider area, and padding only spread it further. Commit cc4bee1 keeps the gate spread and runs
``improve_placement -random_seed 1`` after the legalization, with the
release's cells locked; the stage stops if any release cell moved or turned.
That stop was seen to fail once: with the release's cells left unlocked for
the improver, the stage stopped with "detailed placement moved _22529_ of the
release". On the committed stage, no release cell moved or turned.

``eco1_trial2`` ran ``make -f eco/stage.mk THREADS=8 patch antenna repair
final`` with cc4bee1 on the same copy, then ``signoff run
signoff/bimini_cir_eco1.toml`` with its own output folder:

===== ================================ ======================================
Round Worst setup at slow (TNS)        Cells new or resized, nets rerouted
===== ================================ ======================================
0     -5.219 ns (-9.302 ns)            the patch as routed
1     -0.186 ns (-2.017 ns)            83 cells, 164 nets
2     -0.061 ns (-0.402 ns)            16 cells, 38 nets
===== ================================ ======================================

After round 2 the count's adds met. The twelve worst endpoints were release
paths of frame_ctrl: ``u_frame_ctrl.tap_read[0]_reg`` to
``u_pulse_check.scaled_i[6]_reg`` (-0.061 ns) and
``u_frame_ctrl.state[3]_reg`` to ``tap_store[*]`` (-0.058 ns at
``tap_store[50]``, +0.164 ns in release 1.0). The improver had moved the
buffers beside the release drivers towards their far loads:
``eco1_tap_41`` sat at (2,834.4, 593.5) um, 145 um from
``u_frame_ctrl.state[3]_reg``, whose net grew from 49 um (release 1.0) to
170 um of wire, and ``eco1_tap_44`` on the inverter ``_44770_`` after it
likewise (49 to 154 um). The run was stopped during round 3. Commit a6be0c2
keeps those buffers and the split buffers locked through the improver; in
its placed database both buffers are back beside their drivers, at
(2,687.0, 582.1) and (2,716.3, 567.0) um, with all new cells' nets at
174,155 um HPWL and the adder's 18 nets at 1,100 um.

8.10 Trials of a6be0c2 and 8f12219 (``eco1_trial3``, ``eco1_trial4``)
---------------------------------------------------------------------

``eco1_trial3`` ran ``make -f eco/stage.mk THREADS=8 patch antenna repair
final`` with a6be0c2 on a second copy of the development build (same start
checksum). The patch step added the same 903 cells and 11 reset buffers,
moved the new cells 39.3 um on average from their targets, and rerouted 372
release nets and 712 new ones.

===== ================================ ======================================
Round Worst setup at slow (TNS)        Cells new or resized, nets rerouted
===== ================================ ======================================
0     -2.507 ns (-5.718 ns)            the patch as routed
1     -0.119 ns (-0.294 ns)            90 cells, 168 nets; 4 release cells
                                       resized, 2 kept, 2 restored
2     -0.071 ns (-0.124 ns)            7 cells, 20 nets; 5 resized, 2 kept,
                                       3 restored
===== ================================ ======================================

Round 3's setup repair reached +0.034 ns on its estimates, and then its
shift-mode ``repair_design`` stopped the stage: ``[ERROR RSZ-0074] Failed to
build tree from global routes for pin '_43558_/Y' and net '_03302_' ...
found route to 1 pins, expected 5``. The setup repair before it had swapped
the pins of one gate, as it had in rounds 1 and 2; a swap puts a net on
another pin of its gate while the incremental global route keeps the old
pin. Commit 8f12219 has every round's setup repair skip pin swaps.

``eco1_trial4`` ran ``make -f eco/stage.mk THREADS=8 repair final`` with
8f12219 on the routed patch of ``eco1_trial3`` (the patch step is the same
in both commits). Its round 3 stopped in the legalization's check
(``DPL-0033``): the round had upsized the release buffer ``wire20835`` to
buf_16 and kept it in place over ``ANTENNA_341`` and ``wire21853``, two
cells of earlier rounds, since the fit test looked at release cells only.
Commit 70ed80a tests the fit against every cell. The rounds' decisions up
to round 2 do not depend on that test (no kept cell overlapped an ECO cell,
or round 1 or 2 would have stopped the same way), so the run was continued
from round 2's database with 70ed80a (``ECO_REPAIR_START``,
``ECO_FIRST_ROUND=2``). Its round 5 then stopped on the same
``RSZ-0074`` as ``eco1_trial3``, on the same net ``_03302_``, in the
shift-mode ``repair_design`` after a setup repair that sized two cells and
inserted one buffer, without any pin swap. So the stale global route comes
from the setup repair's changes in general, not from pin swaps alone, and
8f12219 does not remove the cause; the committed stage still stops there.

===== ================================ ======================================
Round Worst setup at slow (TNS)        Cells new or resized, nets rerouted
===== ================================ ======================================
0     -2.507 ns (-5.718 ns)            the patch as routed
1     +0.001 ns (0)                    93 cells, 172 nets; 5 release cells
                                       resized, 2 kept, 3 restored
2     -0.060 ns (-0.103 ns)            7 cells, 18 nets; 6 resized, 2 kept,
                                       4 restored
3     -0.060 ns (-0.103 ns)            8 cells, 18 nets (continued run)
4     +0.008 ns (0)                    4 cells, 12 nets, sizing only; every
                                       scene's setup and hold positive: hold
                                       +0.208 ns slow, +0.061 ns fast,
                                       shift +0.158 / +0.060 ns
5     stopped (RSZ-0074)
===== ================================ ======================================

After round 2 the worst paths were release paths of frame_ctrl into
pulse_check (``u_frame_ctrl.tap_read[0]_reg`` to
``u_pulse_check.scaled_i[6]_reg``, +0.070 ns in the report of release 1.0's ECO stage), on
which the patch had put a copied record gate and a buffer beside the driver
(``place16408``'s net: 10 to 31 um of wire, 0.013 to 0.020 pF). Round 4's
sizing met them. The layout of round 4 was then taken through the final
stage (``ECO_REPAIR_START`` at round 4's database, ``ECO_FIRST_ROUND=4``,
``ECO_REPAIR_ROUNDS=4``: extraction and reports only) and signed off with
``signoff run signoff/bimini_cir_eco1.toml`` in its own output folder.

8.11 ``make signoff`` with steps side by side (``eco1_rel2``)
-------------------------------------------------------------

Since 85ba2c8, ``make signoff`` runs the slice's sign-off beside the top's
layout stages, and the 1.0 top's sign-off beside the ECO layout; each keeps
its thread count. One clean clone was made at 85ba2c8 with ``build/`` empty,
and ``SIGNOFF_ARGS=--record make signoff THREADS=8`` started at 03:10 UTC
(``eco1_rel2``):

* slice stages through views, then ``signoff-slice+top-layout``: SIGNOFF PASS
  cir_slice, 29 passed, at 03:44, while the top's stages ran on; the top's
  final stage ended at about 05:00;
* ``signoff-top+eco-layout``: SIGNOFF PASS bimini_cir, 30 passed, at 05:46
  (its DRC 2,742 s), setup +0.059 ns, hold +0.039 ns, cell area
  828,710 um2, power 169.64 mW; the top's ``6_final.odb`` has the SHA-256
  of ``eco/release_1_0.txt``;
* the ECO layout of that clone ran the patch step of 1b00191, which
  ``eco1_trial1`` had already shown to miss setup (section 8.8), so it was
  stopped during its patch step; ``make signoff`` then reported
  ``signoff-top+eco-layout failed``, as it must when either side fails.

Both levels' sign-off results equal those of ``release_1_0`` and
``eco1_rel``. The ECO layout started 1 h 50 min into the run, with the top's
final stage, where in ``eco1_rel`` it waited for the top's sign-off, 2 h
9 min into the run (section 8.3). Both runs shared the machine with
development runs at eight threads, so these times are not a measure of the
steps alone.

9 Open
======

* Release 1.1 is not cut, and no run of the ECO has a ``--record`` row.
* The committed repair rounds stop on ``RSZ-0074`` when a setup repair has
  left a stale global route for the shift-mode ``repair_design`` (round 3
  of ``eco1_trial3``, round 5 of ``eco1_trial4``), so the stage does not yet
  run its six rounds through. ``eco1_trial4`` met setup at rounds 1 and 4;
  its round-4 layout was signed off by hand from the round-4 database
  (section 8.10), which a release run cannot do.
* The goals of cells removed (683 against 200 in ``eco1_rel``) and nets
  rerouted (4,114 against 2,500) are missed, since the goals predate the
  stage's removal of 565 hold cells (R1). They are kept as set and listed in
  signoff/pending.
* The RTL check still fails on the ECO's final netlist (tool row in
  signoff/pending).
* The project's checks have not run on an ECO layout of the current patch
  step; the last ones ran on ``eco1_rel`` (section 8.7).
* smp_clk's skew growth on the first development layout and the IR check's
  wire resistances, as in README.
