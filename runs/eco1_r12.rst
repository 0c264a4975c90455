=====================================
ECO 1 on fix 1: clipping count
=====================================

1 The change
============

ECO 1 adds the clipping count of release 1.1 (CLIPPED and the CLIP flag of
the frame record) to fix 1's final top database (``runs/fix1.rst``), with
the patch, tests and goals of release 1.1 unchanged (``runs/eco1.rst``).
Its sign-off configuration is ``signoff/bimini_cir_eco1.toml``, whose
``[frozen]`` start is now fix 1's final database. Against release 1.1's
stage, three things differ: the hold cells are fix 1's, the routes keep the
tracks beside clock wires obstructed, and the patch puts back the register
output name ``u_frame_ctrl.part[0]`` that sign-off's RTL check needs
(``runs/eco1_rtl_names.rst``).

The figures below come from the development run ``eco1_dev``: ``make
eco-layout THREADS=8`` at 4286913, from 20:28 to 21:32 UTC, on fix1_dev's
final database. Its sign-off is run ``eco1_signoff`` (``make eco-signoff
THREADS=8`` at the same commit), and the project's clock tree, idle power,
IR, hold share and flat timing checks ran on it with the same scripts.

The final layout of ``eco1_dev`` (the final stage's view) is shown below.

.. image:: bimini_cir_eco1_r12_routed.png
   :width: 640

2 Stage
=======

The stage accepted fix 1's database as its start::

    eco1: build/fix1/bimini_cir/6_final.odb is fix 1's final top database

The patch step added 903 cells, 143 of them buffers beside release drivers
for new loads beyond 100 um, swept 118 dead cells, hung 5 of the 48 new registers on
two spine_clk leaves with room and 43 on 9 new leaves, stitched them into
the west core_clk chain and renamed one net::

    _03327_ renamed u_frame_ctrl.part\[0\]: ~_45423_/Q, ~_45615_/Q of the patched netlist

Its route rerouted 372 release nets and 712 new ones with 51,645 keep-off
obstructions beside 1,827 clock nets, and ended with no violation. The
repair rounds then gave these slacks at slow, on the stage's own
extraction (ns).

======= ============ ============ ===================================
Round   Setup        TNS          Cells new or resized, nets rerouted
======= ============ ============ ===================================
0       -1.140       -4.526       patch only
1       -0.089       -0.173       76, 131
2       -0.067       -0.150       3, 6
3       -0.068       -0.131       4, 9
4       -0.070       -0.123       1, 2
5       -0.081       -0.198       1, 2
6       -0.088       -0.180       1, 2
======= ============ ============ ===================================

Hold was met in every scene after every round (+0.052 ns at fast in shift
after round 6). No round met setup, so the stage passed round 6 on::

    eco repair: no round met setup and hold in every scene; round 6 is passed on

3 The setup miss
================

Every violating path ends in the pulse check or the frame controller, and
the worst is fix 1's worst path, ``u_frame_ctrl.tap_read[0]_reg`` to
``u_pulse_check.scaled_i[6]_reg``, which sign-off gave +0.070 ns on fix 1.
On the stage's extraction it reads +0.149 ns on fix 1 and -0.068 ns after
round 3. The launch path changed as listed below (ns, slow, run
``eco1_r3``, report_checks through ``_30978_/Y`` on both databases).

======================= ============ ============ ============ ==================================
Stage                   Load fix 1   Load ECO 1   Delay change Cause
======================= ============ ============ ============ ==================================
tap_read[0]_reg/Q       0.049 pF     0.053 pF     +0.016
fanout17336 (buf_2)     0.077 pF     0.090 pF     +0.030       same loads, wire 339 to 337 um
place16408 (buf_1)      0.009 pF     0.020 pF     +0.057       two new loads: eco1__23004_/B and
                                                               the tap buffer eco1_tap_48
_30924_, _30925_                                  +0.033
_30978_ (nor2b_1)       0.080 pF     0.087 pF     +0.063       same loads, wire 371 to 373 um
rest of the path                                  -0.006
Data arrival                                      +0.193
======================= ============ ============ ============ ==================================

Two stages grew without a new load or a longer wire, so their added
capacitance is coupling to the patch's new wires. The coupling was not
traced to named neighbours. The repair rounds do not see the miss, because
they judge setup on placement estimates, which read the path as met
("No setup violations found" in every round from round 2 on), and from
round 4 on they only resize cells. Release 1.1's stage had the same two
loads on place16408's net and ended at +0.013 ns on this path, so its
routes around the path were different. Why was not traced.

One trial (run ``exp_extracted``) took ECO 1's repaired database through
two more rounds with a scratch copy of eco/repair.tcl that keeps the
extracted parasitics for the setup repair instead of placement estimates.
The repair then saw the miss (11 endpoints at -0.088 ns) and cleared it by
upsizing two cells, to +0.051 ns on its own estimate::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.088 |       -0.1 |       -0.2 |     11 | u_pulse_check.scaled_i\[6\]_reg/D
    final |       0 |       2 |        0 |      0 |     0 |    +0.0% |    0.051 |        0.0 |        0.0 |      0 | u_pulse_check.scaled_i\[1\]_reg/D
    eco repair: 4 release cells resized, 2 kept at their places, 2 given their release masters again

Two of the resized cells are release cells whose larger outline did not fit
at their places, so the stage gave them their release masters again, as it
must to keep cells_moved at 0. The next extraction read -0.082 ns. The miss
therefore needs either room beside those cells or fewer loads on the path,
and the cells that were put back were not named in the log. On ECO 1's
final layout, ``place16408`` (buf_1) and ``_30924_`` abut release cells on
both sides, and ``_30978_`` (nor2b_1) has 0.48 um of fill to its right
only, so none of them can grow in place. ``fanout17336`` has 2.40 um of fill
to its right, and ``place13744`` and ``place13745`` further down the path
have more.

4 Changes against fix 1
=======================

``scripts/route_changes.py`` compared the final database with fix 1's
through the stage's databases (run ``eco1_changes``). The cells and nets
that changed are listed below, nets as touched / moved aside / removed.

================ ================== ========================================
Figure           eco1_dev           Goal
================ ================== ========================================
Cells added      986 and 45 diodes  at most 1,200 (diodes not counted)
Cells removed    118                at most 200
Cells resized    2
Cells moved      0                  0
Clock nets       8 / 113 / 0
Reset nets       12 / 73 / 0
Scan nets        29 / 73 / 0
Signal nets      349 / 553 / 119
New nets         987
Nets rerouted    2,316              at most 2,500
================ ================== ========================================

The patch's route alone changed 1,037 release nets, the repair rounds alone
189, and both 103. The obstructions kept new wires off the free
tracks beside clock wires, but did not keep the router from moving clock
nets aside: it moved 87 core_clk nets (among them 22 of the sample FIFO's
head register clock and 7 spine_clk leaves), 25 smp_clk nets and one
host_clk net, almost all in the west column where the patch's cells lie.
Release 1.1's stage moved 111 clock nets aside. The patch route's intrusion report (run
``eco1_patch_review``, which repeated the patch step after the scripts'
review and wrote the same routed database) lists 2,166 wire pieces of 517
of the 1,296 new and changed nets beside clock wires, all on parts of the
tracks left open and none on an obstructed part.

5 Sign-off
==========

Sign-off of the layout (``eco1_signoff``, at 4286913) passed 30 checks and
failed two::

    SIGNOFF FAIL bimini_cir_eco1 (not signed off): 30 passed; failed: slack, goals; not applicable: rebuilt, faults
    fail setup/func/slow_1p08V_125C: -0.087642 ns (at least 0), u_frame_ctrl.tap_read[0]_reg/Q to u_pulse_check.scaled_i[6]_reg/D; 5 of 15277 endpoints miss, by 0.1801 ns in all
    fail pending/cells_removed: nothing fails under the pending row bimini_cir_eco1:goals:cells_removed: remove the row
    fail pending/nets_rerouted: nothing fails under the pending row bimini_cir_eco1:goals:nets_rerouted: remove the row

Both goals that release 1.1 missed are now met, so their rows are removed
from signoff/pending, and the setup miss stands there with its figure. The
RTL check of ECO 1's final netlist against the patched RTL passes, 7,215 of
7,215 registers, where release 1.1's failed 3,463 of 7,189. Its tool row is
removed as well. With the pending file of def283b the verdict would be
SIGNOFF OPEN on the setup miss alone. That was not run. The main figures
are these.

=============================== ================== ==================
Figure                          Limit or goal      eco1_signoff
=============================== ================== ==================
Setup, slow, func               >= 0               -0.088 ns (missed)
Hold, fast, func                >= 0               +0.063 ns
Hold, fast, shift               >= 0               +0.052 ns
Cells added                     at most 1,200      986
Cells removed                   at most 200        118
Cells moved                     0                  0
Nets rerouted                   at most 2,500      2,316
RTL check                       pass               6 of 6 items
Equiv, bench, gatesim           pass               pass
DRC, LVS, routing, antenna      clean              clean
Cell area                                          831,521 um2
=============================== ================== ==================

6 Clocks
========

The project's clock tree check ran on ECO 1's layout with sign-off's slow
parasitics, and ``scripts/clock_neighbours.py`` compared each clock with
fix 1's (run ``eco1_neighbours``). Fix 1's smp_clk and host_clk are within
2 ps of release 1.0's (``runs/fix1.rst``, section 6). The figures are in ns.

========= ============== ============== ============== ====================
Clock     Release 1.0    fix1_dev       eco1_dev       ECO 1 against 1.0
========= ============== ============== ============== ====================
core_clk  4.444 / 0.784  4.350 / 0.551  4.384 / 0.599  -0.060 / -0.185
smp_clk   2.462 / 0.458  2.461 / 0.457  2.468 / 0.465  +0.006 / +0.007
host_clk  1.732 / 0.194  1.732 / 0.196  1.737 / 0.192  +0.005 / -0.002
========= ============== ============== ============== ====================

Each pair is insertion / skew. Release 1.1's layout read smp_clk 2.553 /
0.549 and host_clk 1.740 / 0.181.

smp_clk's latest sink, ``u_ts_reset.stage[0]_reg``, is 7.4 ps later than on
fix 1, and the earliest did not move. The change lies on two nets below the
east tap, ``clock_split_net18950`` (+10.0 ps of wire, +8.6 fF of coupling)
and ``clock_split_net18951`` (+9.8 ps, +5.1 fF), which the patch's route
moved aside, so a changed route of a clock net accounts for it, not a new
neighbour beside an unchanged route. The east trunk ``net18914`` kept its
route and lost 5.8 ps.

host_clk's latest sink is 5 ps later, because the root trunk
``clock_split_net18923``, whose route is unchanged, gained 6.7 fF of ground
capacitance and no coupling. The change is not over 5 ps. The earliest sink
moved later by 10 ps, so the skew fell.

core_clk's change against fix 1 is the patch's own: the spine_clk leaves
that took the new registers (``clknet_leaf_35_spine_clk`` +34.6 ps of cell
delay and +48.1 fF, ``clknet_3_3__leaf_spine_clk`` +23.4 ps and +39.4 fF,
``clknet_leaf_2_spine_clk`` +16.9 ps) hold the latest sinks, now
``spine_data[33]_reg``. Every sink stays in the main group.

7 IR drop
=========

The project's IR check ran on ECO 1's layout after its idle power check
(armed idle 8.81% of full load), on the technology LEF's resistances. The
same layout was also solved with the check of 7b32c52, on the flow's
estimation figures (run ``oldir/eco1_before``). Drops are in mV, with the
share of 1.2 V and 1.08 V.

=================== =========================== ===========================
Rail                Flow's estimates (before)   Technology LEF (after)
=================== =========================== ===========================
Slice VDD           11.40 (0.950%, 1.056%)      1.65 (0.138%, 0.153%)
Slice VSS           2.54 (0.212%, 0.235%)       1.17 (0.098%, 0.108%)
Top VDD             11.50 (0.958%, 1.065%)      3.83 (0.319%, 0.355%)
Top VSS             8.22 (0.685%, 0.761%)       3.75 (0.312%, 0.347%)
Sum, VDD            22.90 (1.908%, 2.120%)      5.48 (0.457%, 0.507%)
Sum, VSS            10.76 (0.897%, 0.996%)      4.92 (0.410%, 0.456%)
=================== =========================== ===========================

Release 1.0's and fix 1's figures are in ``runs/fix1.rst``, section 7. The
hold-buffer share is 3.59% at the top and 2.35% for the block, and both
pass. Flat timing across both levels fails on the same setup miss as
sign-off (-0.088 ns at ``u_pulse_check.scaled_i[6]_reg``), which stands in
signoff/pending as well. Its hold is +0.063 ns at fast in functional mode
and +0.052 ns in shift.

8 Open items
============

* The setup miss of section 3. Only ECO 1's own scripts may change to fix
  it, because fix 1's database and inputs are recorded. Two ways are open:
  the patch could give its new loads on near-critical release nets a tap
  buffer, as it already does for loads beyond 100 um, or the rounds could
  repair setup on the extracted parasitics. Neither was tried.
* The obstructions kept new wires off the free tracks beside clock wires
  but did not keep the router from moving 113 clock nets aside. Holding
  the clock nets in place (as special nets in a routing session of their
  own) was not tried.
* The coupling on the miss's path was not traced to named neighbours, and
  why release 1.1's stage ended that path at +0.013 ns was not traced.
* The figures come from development runs on a copy of ``release_1_1``'s
  build, not from a clean checkout, and the project's other nine checks
  (scan, reset, models, utilization, channels, offsets, TopMetal2, clock
  slew) were not run on this layout.
