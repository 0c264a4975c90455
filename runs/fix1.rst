=========================================
Fix 1: review fixes on release 1.0
=========================================

1 The change
============

Fix 1 takes the fixes of the release 1.0 review into release 1.0's final top
database and changes no function. It feeds the weak west-column VSS rail with
metal only, removes 565 of the result crossing's 630 hold cells (one is kept
per bit for scan capture hold at fast), trims core_clk's skew, puts a buffer
beside scan_in[1] to scan_in[3] and repairs the layout in rounds
(specification, section 9.3). Its sign-off configuration is
``signoff/bimini_cir_fix1.toml``, whose design is the released RTL, bench and
synthesis and whose ``[frozen]`` table keeps ports, pins, pin order, outline
and logic.

The figures below come from the development run ``fix1_dev``: ``make
fix1-record THREADS=8`` at commit ab028e3, from 20:07 to 20:20 UTC, on a copy
of the build of the clean-checkout run ``release_1_1``, whose top database
has release 1.0's SHA-256. Sign-off of that layout is run ``fix1_signoff``
(``make fix1-signoff THREADS=8`` at 4286913, which differs from ab028e3 in no
file that the stage reads).

The final layout of ``fix1_dev`` (the final stage's view) is shown below.

.. image:: bimini_cir_fix1_routed.png
   :width: 640

2 Start and record
==================

The stage's first step accepted the start database::

    fix1: build/bimini_cir/6_final.odb is release 1.0's final top database

The recording run traced every file that the stage opened (strace) and
``eco/record_inputs.py`` wrote the records below. The final database's
SHA-256 is d94ee6e7cc06e373686fe8e43bc00602c44712af2006fbeedb9335949c335a55.

=============================== =====================================================
File                            Content
=============================== =====================================================
``eco/fix1.txt``                SHA-256 of fix 1's final top database, ECO 1's start
``eco/fix1_inputs.txt``         250 files outside build/ that the stage read: 21 of
                                the repository, and the kit, platform, tools and
                                libraries
``eco/fix1_inputs_build.txt``   6 files of build/ that it read: release 1.0's top
                                database and the slice's GDS, abstracts and models
=============================== =====================================================

``make fix1-inputs`` compares the 250 files with their record in under a
second, and ``make signoff`` runs it as its first step. In a clean clone at
4286913 with one comment line appended to ``eco/repair.tcl`` (run
``r12digest``), ``make signoff`` stopped within a second::

    signoff step fix1-inputs
    eco/repair.tcl: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    fix1: a file that fix 1's stage reads differs from its record (eco/fix1_inputs.txt)
    signoff: fix1-inputs failed, passed before it:

With the file restored, the same clone passed the step.

After a review of the stage scripts (commit f66e302, which moved the
scenes and the shift constraints into eco/modes.tcl and added the
keep-off's intrusion report), ``make fix1-record`` ran again at 8 threads
(run ``fix1_rerecord``). It rebuilt the same final database, SHA-256
d94ee6e7...5a55, and the hold route's database was unchanged as well, so
only the records' digests of the changed scripts differ. ECO 1's patch step
from that database (run ``eco1_patch_review``) wrote the same routed
database as ``eco1_dev``.

3 Stage
=======

The steps and their figures are listed in the following table.

=================== ============================================================================
Step                Result in fix1_dev
=================== ============================================================================
eco_0_feed          VSS special wires only, as in release 1.1
eco_2_hold          565 hold cells removed, 515 nets rerouted; 51,640 keep-off obstructions
                    (469,910 um) beside 1,834 clock nets; detailed route 276, 61, 55 and 0
                    violations
eco_2_antenna       slice pin antenna figures written, no slice pin over its ratio
eco_3_repair        round 1: skew trim, 3 scan_in buffers, 2 buffers of repair_design, 4 hold
                    buffers; 22 nets rerouted, detailed route 0 violations; every scene met
eco_4_fill, final   fill, final database, GDS
=================== ============================================================================

The layout met setup and hold in every scene before the first round, with
the hold cells removed. The round that the skew trim always gets added the 4
hold buffers, on endpoints under the round's 0.05 ns hold margin. The slacks
of the stage's own extraction are these (ns):

================ ================ ================
Scene            Before round 1   After round 1
================ ================ ================
slow, setup      +0.070           +0.070
fast, hold       +0.039           +0.062
slow_shift, hold +0.067           +0.160
fast_shift, hold +0.039           +0.057
================ ================ ================

3.1 Keep-off beside clock wires
-------------------------------

``eco/clock_keepoff.tcl`` obstructs the tracks next to every clock wire in
its preferred direction, from Metal2 to TopMetal1, wherever a wire of the
layer's width could legally lie. It leaves open what stays in the layout
(wires and patches, supply shapes, pins, blockages, with the layer's
spacing kept) and the pin access of every net still to be routed. The wires
of the nets that the stage changes count as staying, so a changed net can
return to its own release place beside a clock. The obstructions go before
the database is written.

The hold route of fix 1 was run three ways from release 1.0's database at 4
threads (runs ``r12keep_none``, ``r12keep_early`` and ``r12keep_late``, with
the version of eco/clock_keepoff.tcl before 3b63b05, which traced the
clocks of the functional mode only). "Early" makes the obstructions before
the changed wires are destroyed, as the stage does, and "late" after.

=========================================== ============ ============ ============
Figure                                      none         early        late
=========================================== ============ ============ ============
Detailed route (s)                          328          335          416
Violations per iteration                    202, 35,     276, 61,     321, 100,
                                            19, 0        55, 0        96, 1, 0
Release nets moved aside                    15           24           59
Clock nets whose wire changed               3            1            11
New or changed shapes beside clock wires    796          455          454
... on obstructed parts of the tracks       315          0            0
=========================================== ============ ============ ============

Of early's 455 shapes, 395 lie at the release places of changed nets, 52 at
pin access windows and 8 beside wires of nets that moved. Made late, the
obstructions cover the changed nets' own release places, and the router
then moved more nets and clock nets aside to reach their pins.

4 Changes against release 1.0
=============================

``scripts/route_changes.py`` compared the final database with release 1.0's
through the stage's databases (run ``fix1_changes``). The cells and nets
that changed are listed below by kind, as touched (pins changed) / moved
aside / removed.

================ ================== ========================================
Figure           fix1_dev           Step
================ ================== ========================================
Cells added      10                 repair round 1
Cells removed    565                hold route
Cells resized    1                  core_clk_east_delay21797 (skew trim)
Cells moved      0
Clock nets       3 / 3 / 0          all in repair round 1
Reset nets       1 / 1 / 0
Scan nets        3 / 1 / 0
Signal nets      517 / 26 / 565     hold route 515 / 21 / 565
Supply           VSS                feed
New nets         10                 repair round 1
All              1,131
================ ================== ========================================

The hold route moved no clock net and 23 other nets aside. Its intrusion
report (``eco_hold_intrusions.rpt`` of ``fix1_rerecord``) lists 624 wire
pieces of 179 of the 515 rerouted nets beside clock wires, all on parts of
the tracks left open, mostly at those nets' own release places and at the
pins that they reach, and none on an obstructed part. The three clock
nets that repair round 1 touched are those of the skew trim
(``clock_split_net18928`` and the two nets of the east delay cell). It also
moved three clock nets aside (``clock_split_net18945`` and two FIFO entry
clock leaves) while the tracks beside every clock wire were obstructed. The
obstructions keep other wires off those tracks but do not hold a clock net's
own wires in place, and why the router rerouted these three was not traced.
None of them changed a clock figure by more than 5 ps (section 6).

5 Sign-off
==========

Sign-off of the layout (``fix1_signoff``) passed 31 checks. The one check
that failed is ``record``, because runs/signoff.csv holds no row of
``bimini_cir_fix1`` yet, and the release run's ``--record`` writes that row.
``rebuilt`` and ``faults`` had nothing to judge::

    SIGNOFF FAIL bimini_cir_fix1 (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The RTL check of fix 1's final netlist against the released RTL passed, and
so did ``frozen`` with ``logic`` kept. The main figures are these.

=============================== ================== ==================
Figure                          Limit or goal      fix1_signoff
=============================== ================== ==================
Setup, slow, func               >= 0               +0.070 ns
Hold, fast, func                >= 0               +0.062 ns
Hold, fast, shift               >= 0               +0.057 ns
Cells added                     at most 150        10
Cells removed                   at most 565        565
Cells moved                     0                  0
Nets rerouted                   at most 2,000      1,131
RTL check                       pass               6 of 6 items
DRC, LVS, routing, antenna      clean              clean
Cell area                                          820,098 um2
=============================== ================== ==================

Both the worst setup path (``u_frame_ctrl.tap_read[0]_reg`` to
``u_pulse_check.scaled_i[6]_reg``) and the worst shift hold path
(``u_result_path.u_fifo.g_gated.g_entry[2].entry_word[6]_reg`` to
``res_tdata[6]_reg``) are as expected. The second is the crossing whose
hold cells the stage removed, which keeps its one cell per bit.
route_changes.py counts 1,131 nets and 10 added cells as sign-off does.

6 Clocks
========

The project's clock tree check ran on fix 1's layout with sign-off's slow
parasitics (``make fix1-checks``), and ``scripts/clock_neighbours.py``
compared each clock with release 1.0's (run ``fix1_neighbours``). The
figures are in ns.

========= ==================== ==================== ===================
Clock     Release 1.0          fix1_dev             Change
          insertion / skew     insertion / skew     insertion / skew
========= ==================== ==================== ===================
core_clk  4.444 / 0.784        4.350 / 0.551        -0.094 / -0.233
smp_clk   2.462 / 0.458        2.461 / 0.457        -0.001 / -0.001
host_clk  1.732 / 0.194        1.732 / 0.196        +0.000 / +0.002
========= ==================== ==================== ===================

The core_clk change is the skew trim's. On the latest sink's path the east
delay cell, now a buffer, is 87.7 ps faster and the next delay cell 8.4 ps
faster, and the earliest sink, u_slice3's clock pin, is 139.9 ps later
behind the new ``eco_skew_slice3`` buffer. No smp_clk or host_clk sink moved
by 5 ps or more, and no net of their trees changed its delay by 1 ps. Their
coupling fell, by 2.5 fF over smp_clk's tree and by 30.3 fF over
host_clk's, where the removed hold cells' nets and the nets that the hold
route changed had run beside the tree.

7 IR drop
=========

The project's IR check ran on fix 1's layout after its idle power check
(``make fix1-checks``, armed idle 8.82% of full load). It now takes every
layer's and cut's resistance from the technology LEF that routing reads
(``runs/ir_kit_resistances.rst``). The same layout was also solved with the
check of 7b32c52, which used the flow's estimation figures (run
``oldir/fix1_before``). Drops are in mV, with the share of 1.2 V and 1.08 V.

=================== =========================== ===========================
Rail                Flow's estimates (before)   Technology LEF (after)
=================== =========================== ===========================
Slice VDD           11.40 (0.950%, 1.056%)      1.65 (0.138%, 0.153%)
Slice VSS           2.53 (0.212%, 0.234%)       1.17 (0.098%, 0.108%)
Top VDD             11.50 (0.958%, 1.065%)      3.84 (0.320%, 0.356%)
Top VSS             8.08 (0.673%, 0.748%)       3.75 (0.312%, 0.347%)
Sum, VDD            22.90 (1.908%, 2.120%)      5.49 (0.458%, 0.508%)
Sum, VSS            10.61 (0.884%, 0.982%)      4.92 (0.410%, 0.456%)
=================== =========================== ===========================

The specification's limit is 3% per rail for the sum of the levels, and the
check holds each level to 1.5%. The top's VSS drop before the change, 8.08
mV against release 1.0's 15.80 mV, shows the rail feed's effect. The
1.08 V shares divide the drop solved at 1.2 V.

The other checks of ``make fix1-checks`` passed as well: hold-buffer share
3.63% at the top, 1.51% in the slice and 2.36% for the block, and flat
timing across both levels +0.070 ns of setup at slow and +0.058 ns of hold
at fast (scan_clk, shift).

8 Open items
============

* Sign-off's ``record`` check fails until a ``--record`` run writes
  ``bimini_cir_fix1``'s row into runs/signoff.csv, which the release run
  does.
* Three clock nets were moved aside by repair round 1 despite the
  obstructions (section 4). They changed no clock figure by 5 ps, and why
  the router rerouted them was not traced.
* The 1.08 V IR figures are the 1.2 V solution scaled, not a solve at the
  slow corner's supply.
* Fix 1's figures come from a development run on a copy of
  ``release_1_1``'s build, not from a clean checkout.
