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
THREADS=8`` at the same commit).

2 Stage
=======

The stage accepted fix 1's database as its start::

    eco1: build/fix1/bimini_cir/6_final.odb is fix 1's final top database

The patch step added 903 cells, 143 of them buffers beside release drivers
for new loads beyond 100 um, swept 118 dead cells, hung the 48 new registers
on 9 new spine_clk leaves, stitched them into the west core_clk chain and
renamed one net::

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
Release 1.1's stage moved 111 clock nets aside.

5 Sign-off
==========

SIGNOFF5

6 Clocks
========

CLOCKS6

7 IR drop
=========

IR7

8 Open items
============

OPEN8
