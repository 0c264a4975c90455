..
   ===========================================================================
   release_1_1_trace.rst : routes and clock moves of release 1.1's ECO
   ===========================================================================

Release 1.1 ECO trace
=====================

1 Runs
------

Release 1.1 applied one ECO stage to release 1.0's final top database
(SHA-256 ``1b2fab27...16ac``). This record traces what that stage rerouted
and why the clock figures moved. It reads the build of the clean-checkout run
``release_1_1`` (scripts of commit 7d55481) and changes nothing in it. Every
figure below comes from run ``r12trace``, which ran the following:

* ``scripts/route_changes.py`` from release 1.0's ``build/bimini_cir/6_final.odb``
  to the ECO's ``build/eco1/bimini_cir/6_final.odb``, through the stage's
  databases ``eco_0_feed``, ``eco_2_routed``, ``5_2_route``, ``5_3_eco`` and
  ``5_4_fill`` (steps feed, patch, antenna, repair, fill and final)
* the repair stage again from ``5_2_route.odb`` at 3 threads, with a copy of
  ``eco/repair.tcl`` outside the repository that also writes a database after
  each round (section 6)
* ``checks/clock_sinks.tcl`` and ``checks/clock_tree.py`` on both top layouts
  with sign-off's slow parasitics and the slice's table, as the clock tree
  check runs them, and on every step's database with the flow's own
  extraction (``flow/eco.tcl``)
* ``scripts/clock_neighbours.py`` for core_clk, smp_clk and host_clk, from
  release 1.0 to the ECO with sign-off's slow parasitics and between
  consecutive steps with the flow's extraction.

A wire counts as changed when its sorted segments (layer, ends, extensions,
rule), vias and patches differ in any coordinate. A changed net is touched
when its pin list changed or one of its cells was added, removed, resized or
moved in that step, and moved aside otherwise. The kinds are traced back from
the sinks. Clock nets carry a clock port (core_clk, smp_clk, host_clk or
scan_clk) through buffers, clock muxes and clock gates to a clock pin of a
register, clock gate, SRAM or slice. Reset nets run through buffers from a
reset port or a gate to a ``RESET_B`` or slice ``rst_n`` pin. Scan nets load
scan pins only (``SCD``, ``SCE``, the slices' scan pins and the scan ports),
so a register output that feeds the next register's ``SCD`` and also logic
counts as a signal net.

2 Cells and nets by step
------------------------

The cells that each step added, removed, resized or moved are listed below,
without fill.

================ ======= ======= ======= =======
Step             Added   Removed Resized Moved
================ ======= ======= ======= =======
feed             0       0       0       0
patch            923     683     0       0
antenna          0       0       0       0
repair round 1   115     0       23      21
repair round 2   5       0       0       0
fill, final      0       0       0       0
Start to end     1,043   683     2       0
================ ======= ======= ======= =======

The patch removed the 565 hold cells of the result crossing and 118 dead
cells. Round 1 added the 48 antenna diodes of the stage (in its two antenna
passes), 52 repair buffers, 11 hold cells, the trim's buffer and three
``scan_in`` port buffers. Round 2 added four ``sg13g2_buf_8`` and one hold
cell. The cells that round 1 resized and moved are the patch's own, apart from
two release cells: ``core_clk_east_delay21797`` (``sg13g2_dlygate4sd1_1`` to
``sg13g2_buf_4``, the skew trim) and ``_30928_`` (``nor2b_1`` to ``nor2b_2``).
The fill stage placed 104,129 fill cells, where release 1.0 held 104,224.

Release 1.0 holds 39,777 nets: 1,816 clock, 1,215 reset, 2,371 scan, 34,373
signal and the two supplies. The next table gives the release nets whose wire
each step changed, as touched / moved aside / removed.

============== ============ =========== =========== =============== =========== =======
Step           Clock        Reset       Scan        Signal          Supply      All
============== ============ =========== =========== =============== =========== =======
feed           0            0           0           0               0 / 1 / 0   1
patch          8 / 96 / 0   11 / 62 / 0 29 / 56 / 0 839 / 359 / 683 0           2,143
antenna        0            0           0           0               0           0
repair round 1 4 / 20 / 0   1 / 8 / 0   5 / 14 / 0  31 / 111 / 0    0           194
repair round 2 0 / 4 / 0    0 / 5 / 0   0 / 6 / 0   5 / 35 / 0      0           55
fill, final    0            0           0           0               0           0
Start to end   11 / 111 / 0 12 / 69 / 0 32 / 68 / 0 859 / 452 / 683 1 / 0 / 0   2,298
============== ============ =========== =========== =============== =========== =======

Of the 2,298, the patch alone changed 2,056, round 1 alone 110, the patch and
round 1 77, round 2 alone 40, the rest 14 in other combinations, and the
feed one. One net
(``res_valid[1]``) was moved aside in round 1 and back onto its release wire
in round 2. The supply is VSS, whose straps the feed changed. The patch added
923 new nets and the rounds 67 and 5, so 995 nets of the ECO layout are new.
The patch is one step from ``eco_0_feed`` to ``eco_2_routed``, because its
placed database ``eco_2_placed`` still holds every release wire (only the 118
dead cells' nets are gone), and a step boundary there would count the patch's
new connections as moved aside.

By clock, the 122 changed clock nets are 99 of core_clk (11 touched), 22 of
smp_clk and one of host_clk (``clknet_2_0_0_host_root``). Every smp_clk and
host_clk net among them was moved aside, by the patch or round 1, and none
was touched.

The lists are ``changes_rounds/nets.txt``, ``steps.txt``, ``cells.txt`` and
``new_nets.txt`` of the run, and ``changes/`` holds the same with the rounds
taken together.

3 Sign-off's frozen figures
---------------------------

Sign-off of the ECO layout (``bimini_cir_eco1``) gave cells added 995,
removed 683, resized 2, moved 0 and nets rerouted 3,293. The counts of this
trace compare as follows.

================ ========== ================================================
Figure           Sign-off   This trace
================ ========== ================================================
Cells added      995        1,043, of them 48 antenna diodes
Cells removed    683        683
Cells resized    2          2
Cells moved      0          0
Nets rerouted    3,293      2,298 changed or removed release nets and 995
                            new nets, 3,293 in all
================ ========== ================================================

The counts agree once the diodes are left out of the added cells and the new
nets are counted as rerouted. Sign-off's own definition was not read, so the
agreement rests on the totals alone. Of the 3,293, only 1,615 are release
nets that remain in the ECO layout with another wire, and 700 of those were
moved aside.

4 Clock figures
---------------

The clock tree check was run on both top layouts with sign-off's slow
parasitics and the slice's sink table. It reproduces the figures of release
1.0's own release run exactly, and gives release_1_1's (ns):

========= ==================== ==================== ===================
Clock     Release 1.0          release_1_1          Change
          insertion / skew     insertion / skew     insertion / skew
========= ==================== ==================== ===================
core_clk  4.444 / 0.784        4.430 / 0.632        -0.014 / -0.152
smp_clk   2.462 / 0.458        2.553 / 0.549        +0.091 / +0.091
host_clk  1.732 / 0.194        1.740 / 0.181        +0.008 / -0.013
========= ==================== ==================== ===================

Every sink of the three clocks lies in the main group on both layouts, so
each skew is the spread from the earliest to the latest sink. All six
changes exceed 5 ps and are traced below.

5 Causes
--------

5.1 smp_clk
~~~~~~~~~~~

The latest sink is ``u_ts_reset.stage[0]_reg`` on both layouts, 91.2 ps
later, and the earliest (a sample FIFO entry register) moved by 1.0 ps, so
the skew grew with the insertion. Of the 2,344 sinks, 132 arrive more than
5 ps later, 102 of them more than 20 ps, and none more than 5 ps earlier.
Nearly all of the change lies on the east trunk, whose two long nets ``net18914`` and ``net18912`` kept their routes.
The stages to that sink are given below (ps).

=============================================== ========== ========== ========
Stage                                           Release    ECO        Change
=============================================== ========== ========== ========
Port to ``wire18919``                           693.8      695.4      +1.6
``wire18919``, cell                             145.1      148.6      +3.5
``net18914``, ``wire18919`` to ``wire18917``    272.8      297.8      +25.0
``wire18917``, cell                             311.5      324.9      +13.3
``net18912``, ``wire18917`` to the east tap     194.2      219.9      +25.8
``smp_clk_east_tap18914``, cell                 253.3      263.8      +10.4
Tap to the sink                                 591.1      602.5      +11.4
=============================================== ========== ========== ========

Sign-off's parasitics give ``net18912`` 361.1 fF in release 1.0 and
423.5 fF in the ECO (coupling +71.8 fF, ground -9.4 fF), and ``net18914``
403.6 and 445.7 fF (coupling +46.8 fF). The coupling came from new nets on
the next track, with a few release nets that the ECO moved aside::

  net18912: total 361.10 -> 423.54 fF, route same
    net21856           0.000 -> 75.444 (+75.444)  new(round1)    Metal3 1: 0.0 -> 604.8; Metal3 2: 0.0 -> 445.0
  net18914: total 403.61 -> 445.70 fF, route same
    eco1_splitnet_24   0.000 -> 31.566 (+31.566)  new(patch)     Metal4 1: 0.0 -> 361.1; Metal4 2: 0.0 -> 186.6
    net14514           0.000 ->  6.201 (+6.201)   rerouted(round1:aside)  Metal3 1: 0.0 -> 45.1
    u_sample_fifo.u_fifo.g_gated.g_entry\[1\].u_gate.enable
                       0.000 ->  4.216 (+4.216)   rerouted(patch:aside)   Metal4 1: 0.0 -> 48.3

``net21856`` is the output of ``wire21861``, a ``sg13g2_buf_8`` that round 1
put on the patch's ``eco1_splitnet_17`` (1.96 mm of wire on to
``eco1__33931_``). It runs on Metal3 at y 118.44 um, one track below the
trunk at y 118.86 um, for 605 um (x 1,951 to 2,556 um), and two tracks below
for another 445 um. ``eco1_splitnet_24`` is the output of the patch's split
buffer ``eco1_split_24`` (1.52 mm). Round 1 put the repeater ``wire21855`` on
it and routed it again, on Metal4 at x 373.44 um, one track west of the trunk
at x 373.92 um, for 360 um and two tracks west for 187 um. Over every smp_clk
net, the coupling to new nets rose by 254.1 fF (164.1 fF patch, 90.1 fF
round 1) and the coupling to release nets that the ECO rerouted by 14.5 fF. By layer,
141.8 fF of the rise is on Metal3 and 115.6 fF on Metal4.

Per step, with the flow's extraction, the insertion went from 2.462 ns to
2.475 ns in the patch, 2.642 ns in round 1 and 2.553 ns in round 2. Round 1
also put the patch's ``eco1_splitnet_20`` beside ``net18914`` (+68.7 fF,
Metal3, 544 um at one track) and ``net16113``, a release net that it
touched, beside ``net18912`` (+35.0 fF, Metal4, 400 um). Round 2 routed
both again and took them away, and the insertion fell by 89 ps::

  net18914: total 485.60 -> 445.70 fF, route same
    eco1_splitnet_20   68.663 ->  0.000 (-68.663)  rerouted       Metal3 1: 543.8 -> 0.0
  net18912: total 450.75 -> 423.54 fF, route same
    net16113           34.987 ->  0.000 (-34.987)  rerouted(patch:aside,round1:touched,round2:touched)

5.2 host_clk
~~~~~~~~~~~~

The latest sink (``u_cmd_decoder`` FIFO entry 4, ``entry_word[32]_reg``) is
the same on both layouts and 8.6 ps later. Of the 402 sinks, 369 arrive more
than 5 ps later and 41 more than 20 ps, and none earlier. The root's trunk
``clock_split_net18923`` kept its route and gained 14.4 fF of coupling, which
adds 3.5 ps in ``clock_split18928`` and, through the slew, 3.8 ps in the
balance cell ``host_clk_balance19031``::

  clock_split_net18923: total 201.64 -> 215.29 fF, route same
    eco1_tapnet_133    0.000 -> 14.412 (+14.412)  new(patch)   Metal4 1: 0.0 -> 157.9

``eco1_tapnet_133`` is a tap buffer's net of the patch (1.06 mm). It runs on
Metal4 one track west of the trunk at x 3,031.20 um for 158 um. The same
trunk feeds ``clkbuf_0_host_root``, and the branch below it moved further:
the wire to that buffer by 6.8 ps and the buffer by 6.0 ps. The release's
earliest sink ``res_tdata[2]_reg`` moved 23.3 ps later and the ECO's
earliest, ``g_rd_sync[1].u_sync.stage[0]_reg``, 17.4 ps, so the skew fell by
13 ps. In that branch ``clknet_2_0_0_host_root`` (moved aside by the patch)
gained 9.6 fF from the patch's ``eco1__13400_`` and ``eco1__13284_`` and a
touched release net, and ``clknet_5_1_0_host_root`` 15.8 fF from
``net21849``, the output of round 1's repeater ``wire21854``, one track away
on Metal4 for 187 um. The patch made the whole change (1.742 / 0.181 ns with
the flow's extraction), and round 1 took 2 ps off the insertion. Over the
tree, new nets added 42.4 fF of coupling and the removed hold cells' nets
took away 15.9 fF, 38.9 fF of the change on Metal4.

5.3 core_clk
~~~~~~~~~~~~

The stage trimmed this tree itself, and the trim sets most of both changes.
Of the 4,376 sinks of both layouts (a slice counted at its clock pin),
3,722 arrive more than 5 ps earlier and 340 more than 5 ps later.

* Release 1.0's latest sink ``sts_rd_data[14]_reg`` (east column) moved
  93.7 ps earlier, 88.0 ps of it in ``core_clk_east_delay21797``, now a
  ``sg13g2_buf_4``.
* The ECO's latest sink is ``u_sample_spine.first_s1_reg``, 98.1 ps later
  than in release 1.0 (4.430 ns). Its leaf branch carries the patch's new
  registers. ``clknet_3_3__leaf_spine_clk`` (touched by the patch, +44.1 fF)
  adds 15.7 ps in ``clkbuf_3_3__f_spine_clk`` and 36.9 ps of wire, and
  ``clknet_leaf_35_spine_clk`` (touched by the patch and round 1, +31.9 fF,
  nine loads with its diode) 39.6 ps in the leaf buffer.
* Slice 3's clock pin moved 179.1 ps later, 138.9 ps of it in the trim's
  ``eco_skew_slice321827`` and 46.0 ps below the slice's gate, where
  ``clock_block_net18918`` (moved aside by the patch) gained 39.0 fF, mostly
  from the patch's ``eco1_splitnet_17`` (+15.0 fF, Metal4, one and two tracks
  for 173 and 266 um) and ``u_sample_spine.clipped_s2[2]`` (+8.6 fF). The
  earliest sink is now ``u_sample_fifo`` ``fetch_gray[1]_reg`` at 3.798 ns.

With the flow's extraction the patch gave 4.452 / 0.766 ns, round 1
4.431 / 0.633 ns and round 2 4.430 / 0.632 ns. Over the tree, new nets added
696.3 fF of coupling (560.0 fF patch, 136.3 fF rounds) and the removed nets
took away 135.3 fF, 554.5 fF of the change on Metal4.

6 Repair rounds
---------------

The release ran the repair stage at 8 threads. The rerun at 3 threads (run
folder ``repair_split``) logged the same rounds as the release's log::

  eco repair round 1: 90 cells new or resized
  eco repair round 1: 162 nets rerouted
  eco repair round 2: 5 cells new or resized
  eco repair round 2: 10 nets rerouted
  eco repair round 2: round 2 meets setup and hold in every scene and is passed on

Its round 2 database equals release_1_1's ``5_3_eco.odb`` exactly
(``route_changes.py`` between the two: no cell added, removed, resized or
moved, and no wire changed), so the split by round in sections 2 and 5 is
that of the release run. The stage's log counts its passes from 0, where pass
0 only extracts the patched layout, and the trim, the ``scan_in`` buffers and
the leaf fanout fix fall in round 1. The flow's extraction gives the same
clock figures as sign-off's on release 1.0 and on the ECO's final database,
and the following figures between (ns).

==================== ================= ================= =================
Database             core_clk          smp_clk           host_clk
                     insertion / skew  insertion / skew  insertion / skew
==================== ================= ================= =================
Release 1.0          4.444 / 0.784     2.462 / 0.458     1.732 / 0.194
Patch (5_2_route)    4.452 / 0.766     2.475 / 0.470     1.742 / 0.181
Round 1              4.431 / 0.633     2.642 / 0.638     1.740 / 0.181
Round 2 (5_3_eco)    4.430 / 0.632     2.553 / 0.549     1.740 / 0.181
Final                4.430 / 0.632     2.553 / 0.549     1.740 / 0.181
==================== ================= ================= =================

7 Later ECO stages
------------------

The smp_clk and host_clk moves came from new wires on the tracks beside
release clock trunks, not from the release nets that the ECO rerouted.
Those added 14.5 fF to smp_clk and took 1.5 fF off host_clk, against 254 fF
and 42 fF from new nets. The new wires were the patch's long nets
(split and tap nets of 1 to 2 mm from the clipping cones to their leaves)
and the repeaters that round 1 put on them, and they ran one or two tracks
from the trunks on Metal3 and Metal4. Single neighbours added 14 to 75 fF to
trunks of 200 to 450 fF. Round 1 also showed that a repair round can put a
neighbour beside a trunk and the next round take it away again (smp_clk
+167 ps, then -89 ps). The core_clk moves came from the trim and from the
patch's new loads on the spine_clk leaves.

A later ECO stage can therefore hold its clock figures by keeping new and
repaired wires off the one or two tracks beside every release clock net on
the layers that the trunks use, for example with routing blockages on those
tracks while its own nets are routed, and by keeping its new nets short in
placement, so that repair does not string repeaters along them. Because a
round can both add and remove such a neighbour, the check belongs after
every round. ``scripts/clock_neighbours.py`` lists the neighbours of every
changed clock net, so each round's database can be read for them before the
next round starts.

8 Not checked
-------------

* Sign-off's rerouted-net count was compared by its total only.
* The clock trace was made at slow only. The fast corner and the shift mode
  were not traced.
* The neighbour geometry counts parallel runs on the clock wire's own layer
  within two tracks. Coupling to wires on the layers above and below is in
  the totals but not placed on a track.
* The repair stage was not repeated at 8 threads. The split rests on the run
  at 3 threads, whose result equals the release's.
