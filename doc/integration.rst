=============================
bimini-cir integration notes
=============================

1 The block
===========

bimini-cir is one UWB ranging and pulse-shape analysis channel of the analysis
ASIC, which places four copies, one per test port. It is a hard block in IHP
SG13G2 of 3,051.84 x 2,468.34 um, fixed at RTL freeze, with one supply (VDD
and VSS at 1.2 V nominal). It contains four placed copies of the correlator
slice ``cir_slice`` in one column (``u_slice0`` in the north), each with three
SRAM macros, and three SRAM macros of its own, 15 in all. The ports, packets,
records and reset behaviour are specified in the bimini-cir interface and
register datasheet, and the design in the bimini-cir specification.

The block is signed off at both levels. One ``make signoff`` from a clean
checkout of 8aa1674 (``release_1_0``) gives SIGNOFF PASS for the top with 30
checks passed and for the slice with 29 checks passed, and all 14 of the
project's checks pass on its layouts. ``signoff/pending`` is empty. Section 11
lists the items that sign-off and the checks leave open.

The final layouts are those of ``release_1_0``. The top places the slices'
reset gate and its synchronizer beside the slices' reset pins, and gives that
gate its own copy of the ``test_mode`` inverter. The slice's netlist is
byte-identical to that of 3412b06.

Release 1.1 changes the top by an ECO on release 1.0's final layout
(``release_1_1``, ``runs/release_1_1.rst``): the frame record gains CLIPPED
and the CLIP flag (interface datasheet, section 5.4), and the review findings
on release 1.0 are folded in. Sign-off's ``[frozen]`` check finds the ports,
pins, pin order and outline unchanged, so the block's placement, pin access,
supply straps and slice are those of release 1.0. Its hand-off views are
those of the ECO layout; the ECO's sign-off gives SIGNOFF OPEN (29 passed,
setup +0.013 ns at slow, hold +0.050 ns at fast), open only the RTL check
(the tool's row) and the ECO's goals of cells removed and nets rerouted
(signoff/pending), and all 14 of the project's checks pass on it. The
figures of the sections below are release 1.0's unless they name
``release_1_1``; the release notes, section 6, list the ECO layout's.

Every measured figure below names the run it comes from. The runs are listed
in the table below, and a run on a new layout replaces them.

======================== =============================== ==============================================
Run                      Commit                          Content
======================== =============================== ==============================================
release_1_0              8aa1674                         ``make signoff`` from a clean checkout: both
                                                         levels built to GDS, sign-off of the top
                                                         (SIGNOFF PASS, 30 passed) and of the slice
                                                         (SIGNOFF PASS, 29 passed), ``make checks``
                                                         (14 of 14 pass), then ``make handoff``
final DEF                8aa1674, from ``release_1_0``   Pin and strap geometry of the routed levels
checks of e74f64a        e74f64a (top), 3412b06 (slice)  ``make checks`` on an earlier layout, for the
                                                         unit power not measured again (section 10.2)
======================== =============================== ==============================================

2 Hand-off views
================

``make handoff`` collects the views below from the final databases of both
levels into ``build/handoff/``, with ``manifest.txt``, which gives the size
and SHA-256 of every file and the commit that the files were checked against,
with whether its tree was clean. It builds no layout, so both levels must
first be taken through their final stage, which ``make signoff`` does. The
block's GDS contains the four slices and the SRAMs, so the slice's own views
serve reference and flat analysis only.

The files are listed below. The last hand-off build is that of
``release_1_0``, on the final layouts of both levels at commit 8aa1674. Its
manifest names that commit and lists each file of the checkout that differs
from it. The manifest is kept as ``runs/handoff_manifest.txt``.

============================================ ============================================ ===========================
File under ``build/handoff/``                Content                                      Last build
============================================ ============================================ ===========================
``gds/bimini_cir.gds``                       Block layout, slices and SRAMs merged        8aa1674
``lef/bimini_cir.lef``                       Abstract with pins, TopMetal2 straps and     8aa1674
                                             obstructions on every routing layer
``lib/bimini_cir_{slow,typ,fast}.lib``       Timing model a corner (section 9)            8aa1674
``netlist/bimini_cir.v``                     Routed netlist without fill cells            8aa1674
``spef/bimini_cir_{slow,typ,fast}.spef``     Parasitics of the block's own nets           8aa1674
``sdc/bimini_cir.sdc``                       Functional constraints, reset false path     current
                                             appended (8.1)
``sdc/bimini_cir_shift.sdc``                 Scan shift constraints                       current
``gds/cir_slice.gds``, ``lef/cir_slice.lef`` Slice layout and abstract                    8aa1674, signed-off
                                                                                          layout
``lib/cir_slice_{slow,typ,fast}.lib``        Slice timing model a corner                  8aa1674, from each
                                                                                          corner's extraction
``netlist/cir_slice.v``                      Routed slice netlist without fill cells      8aa1674, signed-off
                                                                                          layout
``spef/cir_slice_{slow,typ,fast}.spef``      Slice parasitics                             8aa1674, capacitance
                                                                                          scaled as sign-off's
``sdc/cir_slice.sdc``                        Slice functional constraints                 current
``sdc/cir_slice_shift.sdc``                  Slice scan shift constraints                 current
``offsets.txt``                              Offset record, slices included (10.1)        8aa1674
``offset_record.txt``                        Offset record by branch, slow and fast       8aa1674
``manifest.txt``                             Size and SHA-256 of each file, commit        8aa1674
============================================ ============================================ ===========================

The block's SPEF holds only its own nets, and each slice instance takes the
slice's SPEF. Chip-level timing that reads the netlists and SPEF needs the
offset record as well. In ``release_1_0`` the record holds no offset.

3 Pins
======

3.1 Block pins
--------------

Signal pins are placed by interface on three edges, and the north edge has
none. West and east pins are Metal3 rectangles of 0.72 um into the die by
0.20 um at a pitch of 2.52 um. South pins are Metal2 rectangles of 0.20 um by
0.72 um into the die at a pitch of 4.80 um. The pins are listed below in order
from south to north, or from west to east on the south edge, with the
positions of their centres (final DEF, 8aa1674).

======= ======= ============================================== ==================
Edge    Layer   Ports                                          Centre (um)
======= ======= ============================================== ==================
West    Metal3  ``sample_data[0]`` to ``sample_data[63]``      y 1,065.12 to
                                                               1,223.88
West    Metal3  ``sample_valid``, ``smp_clk``, ``smp_rst_n``   y 1,226.40 to
                                                               1,231.44
West    Metal3  ``core_clk``                                   y 1,233.96
West    Metal3  ``core_rst_n``, ``scan_clk``, ``sample_frame`` y 1,236.48 to
                                                               1,241.52
West    Metal3  ``sample_data[64]`` to ``sample_data[127]``    y 1,244.04 to
                                                               1,402.80
East    Metal3  ``res_tdata[63]`` to ``res_tdata[0]``          y 652.68 to 811.44
East    Metal3  ``res_tvalid``, ``res_tlast``, ``res_tready``  y 813.96 to 819.00
East    Metal3  ``host_clk``, ``host_rst_n``, ``cmd_tready``,  y 1,643.46 to
                ``cmd_tlast``, ``cmd_tvalid``                  1,653.54
East    Metal3  ``cmd_tdata[0]`` to ``cmd_tdata[31]``          y 1,656.06 to
                                                               1,734.18
South   Metal2  ``test_mode``, ``scan_en``                     x 444.48, 449.28
South   Metal2  ``scan_in[0]`` to ``scan_in[7]``               x 454.08 to 487.68
South   Metal2  ``scan_out[0]`` to ``scan_out[7]``             x 492.48 to 526.08
======= ======= ============================================== ==================

The block has 257 signal pins. VDD and VSS are its TopMetal2 straps (section
4). Signals inside the block use every layer up to TopMetal1, and the
abstract obstructs every routing layer over the block, so chip signals do not
cross it.

3.2 Slice pins
--------------

The slice is placed inside the block only, and the chip connects to none of
its pins. Its pins are given for flat analysis. They are Metal3 rectangles of
1.00 um into the die by 0.20 um on the west and east edges of the 2,190.72 x
532.98 um slice, listed below from south to north (final DEF, 8aa1674).

======= ======= ======================================================== ====================
Edge    Layer   Ports                                                    Centre (um)
======= ======= ======================================================== ====================
West    Metal3  ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``,   y 14.70 to 84.84
                ``rst_n``, ``slice_index``, ``ctrl_*``
West    Metal3  ``spine_acc``, ``spine_data[0]`` to ``spine_data[56]``   y 86.52 to 186.90
West    Metal3  ``core_clk``                                             y 190.26
West    Metal3  ``spine_data[57]`` to ``spine_data[127]``, the other     y 192.36 to 366.24
                ``spine_*``, ``sign_*``
East    Metal3  ``res_busy``, ``res_data[0]`` to ``res_data[95]``,       y 15.54 to 365.40
                ``res_sat``, ``res_valid``
======= ======= ======================================================== ====================

The slice's supply pins are 29 VDD and 29 VSS TopMetal1 stripes of 2.20 um,
running north to south over its whole height at a pitch of 75.60 um. The
slices are placed R0 with their west edges at x 430.56 um and their south
edges at y 1,806.84, 1,247.40, 687.96 and 128.52 um for ``u_slice0`` to
``u_slice3`` (final DEF, 8aa1674).

4 Power
=======

4.1 Grid connection
-------------------

The block's supply pins are its TopMetal2 straps, which run east to west over
the whole core, slices included. TopMetal2 is the kit's top metal, so the chip
grid reaches the straps at their ends on the west and east edges, where its
own TopMetal2 lines continue them. The straps are listed below (final DEF,
8aa1674).

=================================== ===============================================
Item                                Value
=================================== ===============================================
Layer                               TopMetal2, east to west
Width                               4.80 um
Pitch of each net                   50.86 um, an eleventh of the slice pitch
VDD to VSS, centre to centre        25.43 um
Straps                              47 VDD, centres y 62.55 to 2,402.11 um,
                                    and 48 VSS, centres y 37.12 to 2,427.54 um
Ring lines on TopMetal2             VDD at y 13.54 and 2,454.80 um, VSS at y 23.34
                                    and 2,445.00 um
Ends                                x 11.14 um and x 3,040.70 um, 11.14 um inside
                                    the west and east die edges
=================================== ===============================================

Below the straps, TopMetal1 stripes of 2.20 um at a pitch of 75.60 um join the
top's Metal1 rails, and TopMetal1 stripes at 20.00 um join the macros' Metal4
pins (VDD!, VDDARRAY! and VSS!). VDDARRAY! is tied to VDD. The straps join the
slices' TopMetal1 stripes through vias alone.

No TopMetal2 line of the block is wider than 5 um (final DEF and
``release_1_0``). Where a chip TopMetal2 line wider than 5 um runs beside a
block strap for more than 50 um, the two must be kept 5 um apart (the kit's
rule TM2.bR).

4.2 Static IR drop
------------------

The requirements allow 3% static drop per rail from the supply to the cells.
The drops of the levels add: the slice's grid from its TopMetal1 pins, the
top's grid from the strap ends to the slice pins and the top's cells, and the
chip's grid up to the strap ends. The project's IR check feeds the top at the
strap ends within 50 um of the die edge, at the typical corner (1.2 V) with
the workload's activity, and loads each slice with the power of its own
session. The table below gives the block's own drop and the share left to the
chip, 3% less the sum of both levels (``release_1_0``).

====== ======================= ======================= ======================= =======================
Rail   Top, strap ends to      Slice, worst of four,   Block, top and slice    Left to the chip
       cells and slice pins    from its pins           added
====== ======================= ======================= ======================= =======================
VDD    11.50 mV, 0.958%        11.40 mV, 0.950%        22.90 mV, 1.908%        1.092%, 13.10 mV
VSS    15.80 mV, 1.317%        2.54 mV, 0.212%         18.34 mV, 1.528%        1.472%, 17.66 mV
====== ======================= ======================= ======================= =======================

The sum takes each level's worst point, which need not lie over the other's,
so the block's drop is at most this figure. The top's grid carried about
183 mW in that session, of which 36.56 mW is the top's own and 36.51 to
36.63 mW each slice's (``release_1_0``). Sign-off's own IR check feeds the
whole length of every strap and reads lower, 0.232% (2.78 mV) on the worse
rail of the top, VSS (``release_1_0``). Both checks find the top's worst VSS
drop at the same place, which section 11 describes.

The table above was solved with the flow's estimation resistances (Metal1
1.367 ohm per square, Via1 to Via4 2 ohm). The project's IR check now takes
every layer's sheet resistance and every cut's resistance from the
technology LEF that routing reads (Metal1 0.135 ohm per square, Metal2 to
Metal5 0.103, Via1 to Via4 20 ohm), and judges the sum of both levels
against 3% of 1.2 V and of 1.08 V. On release 1.0's layouts it gives the
figures below (run ``r10_after``, ``runs/ir_kit_resistances.rst``).

====== ======================= ======================= ======================= =======================
Rail   Top, strap ends to      Slice, worst of four,   Block, top and slice    Left to the chip
       cells and slice pins    from its pins           added
====== ======================= ======================= ======================= =======================
VDD    3.84 mV, 0.320%         1.65 mV, 0.138%         5.49 mV, 0.458%         2.542%, 30.51 mV
VSS    3.83 mV, 0.319%         1.17 mV, 0.098%         5.00 mV, 0.417%         2.583%, 31.00 mV
====== ======================= ======================= ======================= =======================

5 Clocks
========

5.1 Clock ports
---------------

The block takes four clocks, and the clock muxes for scan are inside it. The
three functional clocks are asynchronous to each other and need no phase
relation at chip level. The clock ports are listed below.

=========== ============ =================== ================== ====================================
Clock       Frequency    Source              Pin                Registers
=========== ============ =================== ================== ====================================
core_clk    140 MHz      ASIC PLL            west, y 1,233.96   Everything but the two below, all
                                                                four slices
smp_clk     124.8 MHz    capture front end   west, y 1,228.92   Sample port, FIFO write side,
                                                                marker logic, timestamp
host_clk    100 MHz      host bridge         east, y 1,643.46   Command slave, result master
scan_clk    25 MHz       test pin            west, y 1,239.00   All flops and macros, shift only
=========== ============ =================== ================== ====================================

5.2 Insertion delay, skew and offsets
-------------------------------------

The clock tree check measures every sink of both levels on sign-off's
netlists and parasitics, slice registers included. Skew is the spread of a
clock's main group, the 0.8 ns window of late arrival at the slow corner that
holds most of its sinks, and every sink outside it is a scheduled offset from
the group's mean. Insertion is the latest arrival at slow, which must stay
within 5.1 ns for core_clk and 2.7 ns for smp_clk and host_clk. The main
groups at slow and fast are listed below (clock tree check and offset table,
``release_1_0``).

=========== ====== ======== ========== ========== ========== ============
Clock       Corner Sinks    Earliest   Latest     Mean       Skew
                                                             (limit 0.8)
=========== ====== ======== ========== ========== ========== ============
core_clk    slow   13,992   3.659 ns   4.444 ns   4.038 ns   0.784 ns
core_clk    fast   13,992   1.525 ns   2.042 ns   1.724 ns   0.518 ns
smp_clk     slow   2,344    2.003 ns   2.462 ns   2.107 ns   0.458 ns
smp_clk     fast   2,344    0.813 ns   1.172 ns   0.875 ns   0.358 ns
host_clk    slow   402      1.538 ns   1.732 ns   1.653 ns   0.194 ns
host_clk    fast   402      0.648 ns   0.720 ns   0.684 ns   0.072 ns
=========== ====== ======== ========== ========== ========== ============

Every sink lies in its clock's main group, so no offset is scheduled, and the
latest arrival of each group at slow is the clock's insertion delay. The check
does not measure scan_clk.

5.3 Balance at chip level
-------------------------

The port budgets of the constraints count from the clock pin of the register
nearest the mean clock arrival at the block's registers (section 8), so a chip
register that talks to the block must see its clock edge when the block's
registers do. The mean arrivals of the functional clocks at slow and fast are
the means of section 5.2, since every sink lies in its main group. Each
timing model gives the block's latency at its clock pins as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and its port setup,
hold and clock-to-output arcs are referred to the clock pin, so they include
the latency. The models, once built from this layout, give the typical corner
and scan_clk as well.

Sign-off holds the port registers of every clock, scan_clk in shift
included, to the clock's mean arrival at every corner, within 0.5 ns for the
functional clocks and 1.2 ns for scan_clk. The farthest stands 0.269 ns from
its mean, a scan_clk port register at slow, and the farthest of a functional
clock 0.109 ns, a host_clk port register at slow (``release_1_0``).

The chip's clock tree should therefore take each block clock pin as a sink
with the latency of the block's timing model, and balance the capture front
end's registers against smp_clk, the host bridge's registers against host_clk
and the tester's scan registers against scan_clk. core_clk carries no
synchronous data port. Only ``core_rst_n`` and, in operation, the static scan
ports are timed against it, and those are bounded without a clock relation,
so the chip need not balance core_clk against its own registers.

6 Resets
========

The block has one active-low reset port for each functional domain.
``core_rst_n`` is asserted asynchronously in every domain and released
through a two-stage ``reset_sync`` in each. ``smp_rst_n`` and ``host_rst_n``
are sampled by a two-stage ``port_reset_sync`` in every domain that they
reach, so they are asserted and released on a clock edge of that domain, two
to three edges after the pin changes. Only ``core_rst_n`` clears the stages
of a ``port_reset_sync`` asynchronously. The timestamp reset comes from
``smp_rst_n`` alone, through a ``port_reset_sync`` with no asynchronous
clear.

A port reset leaves the FIFO pointers alone and empties each FIFO that it
reaches with a flush token (bimini-cir specification, section 5.3). Each
reset must be held low for at least 40 ns, four periods of host_clk, with all
three functional clocks running. The length is needed because the port
resets are sampled. It lets every domain that a port reset reaches sample it,
and lets the read side of each FIFO enter its own reset before the write
side's token arrives. The logic that each reset reaches in each domain is
listed below.

============= =============================== =============================== ===============================
Port          core_clk domain                 smp_clk domain                  host_clk domain
============= =============================== =============================== ===============================
core_rst_n    All core logic and the four     Sample FIFO write side, marker  Command slave and result master
              slices. Sample FIFO read side.  logic, refused count. The       with their FIFO sides
              Command FIFO read side, packet  timestamp keeps running.
              state and output ring.
smp_rst_n     Sample FIFO read-side flush,    Port registers, marker logic,   none
              frame length terms and          refused count, sample FIFO
              ``armed_ack``. The sequencer    write-side flush. The
              sees the sample side in reset.  timestamp counter, through its
                                              own ``port_reset_sync``.
host_rst_n    Command FIFO read-side flush    none                            Command slave, result master,
              and packet state, output ring,                                  command FIFO write-side flush,
              result FIFO write-side flush                                    result FIFO read-side flush.
                                                                              The pin gates ``cmd_tready``
                                                                              and ``res_tvalid``.
============= =============================== =============================== ===============================

``cmd_tready`` and ``res_tvalid`` are the outputs of their flops gated by the
``host_rst_n`` pin itself. Both fall as soon as ``host_rst_n`` falls, before
the host_clk domain has sampled it, and as soon as ``core_rst_n`` falls,
through the flops' asynchronous clear. The hand-off constraints make the path
from ``host_rst_n`` to the two outputs false, because the gate has no clock
relation (section 8.1). The chip's own constraints need the same exception.

The chip may drive and release the three resets in any order. Inside the
block the core reset is released in steps, because it spans the die. Its
synchronizer releases two core_clk edges after ``core_rst_n`` rises, the west
column and the slices two edges later, and the east column two edges after
that. What each reset does to a frame, to the buffers and to the records, and
the port behaviour during reset, are given in the interface datasheet,
section 6. No port accepts a transfer while the logic behind it is in reset.

With ``test_mode`` at 1 every ``reset_sync`` and ``port_reset_sync`` holds
its reset inactive, but a low ``host_rst_n`` still holds ``cmd_tready`` and
``res_tvalid`` low. After scan the flops hold shift data, so all three
resets are asserted before functional use.

7 Test mode and scan chains
===========================

In operation ``test_mode`` and ``scan_en`` are held at 0. With ``test_mode``
at 1 a ``clock_mux`` at each functional clock root passes ``scan_clk`` to
every flop and macro in place of core_clk, smp_clk and host_clk, and the
resets are held inactive. With ``scan_en`` at 1 as well, the chains shift from
``scan_in`` to ``scan_out`` on the south edge. The clock gates placed in the
top take ``scan_en`` as their test enable, and the gates inside the units
take ``test_mode``. The muxes are plain mux cells, because ``test_mode`` is
static within a mode, so ``test_mode`` must change only while the clocks that
it switches are stopped, to avoid a clock glitch.

Every flop is on a chain. The chains are listed below (``release_1_0``, whose
scan check shifted a pattern through every chain).

========= ======================= ============================================== =============
Chain     Ports                   Flops                                          Length
========= ======================= ============================================== =============
0         scan_in[0], scan_out[0] Slice chain 0 of ``u_slice0`` to ``u_slice3``  2,400
                                  in series, 600 each
1         scan_in[1], scan_out[1] Slice chain 1, 600 each                        2,400
2         scan_in[2], scan_out[2] Slice chain 2, 600 each                        2,400
3         scan_in[3], scan_out[3] Slice chain 3, 599 each                        2,396
4         scan_in[4], scan_out[4] Top flops on core_clk                          2,185
5         scan_in[5], scan_out[5] Top flops on core_clk                          2,184
6         scan_in[6], scan_out[6] Top flops on host_clk                          402
7         scan_in[7], scan_out[7] Top flops on smp_clk                           2,344
========= ======================= ============================================== =============

The chains hold 16,711 flops, of which 2,399 are in each slice. Each of
chains 4 to 7 holds one functional clock domain, so no shift path crosses
between the functional clocks. At 25 MHz the longest chain shifts in 96 us
(2,400 cycles).

With ``test_mode`` at 1 and ``scan_en`` at 0 every clock gate inside the units
is open, so capture clocks every flop. Every FIFO entry then loads on each
``scan_clk`` edge, and functional traffic in test mode is limited to
one-word packets and records (interface datasheet, section 7).

8 Constraints
=============

8.1 Functional mode
-------------------

The hand-off ``sdc/bimini_cir.sdc`` is ``constraints/bimini_cir.sdc``
followed by ``constraints/bimini_cir_resets.sdc``, which adds one false path
from ``host_rst_n`` to ``cmd_tready`` and ``res_tvalid``. It holds
``test_mode``, ``scan_en`` and ``scan_clk`` at 0. It drives every input from
``sg13g2_buf_4`` (pin X), loads every output with 10 fF, and derates every
cell and net delay by 0.95 early and 1.05 late (5% OCV). The clocks are
listed below.

=========== ============ ==================== ==================
Clock       Period       Setup uncertainty    Hold uncertainty
=========== ============ ==================== ==================
core_clk    7.1428 ns    0.2143 ns (3%)       0.05 ns
smp_clk     8.0128 ns    0.2404 ns (3%)       0.05 ns
host_clk    10.0 ns      0.3 ns (3%)          0.05 ns
=========== ============ ==================== ==================

The port budgets count from the clock pin of the register nearest the mean
arrival of all the block's registers on the clock named (section 5.3). The
minimum input and output delays are 0 ns. The budgets are listed below.

=============== ====== ========== ============ ============= =====================================
Interface       Edge   Clock      Input delay  Output delay  Ports
=============== ====== ========== ============ ============= =====================================
Samples         west   smp_clk    3.2 ns       none          ``sample_data``, ``sample_valid``,
                                                             ``sample_frame``
Commands        east   host_clk   5.0 ns       4.5 ns        ``cmd_tdata``, ``cmd_tvalid``,
                                                             ``cmd_tlast`` in, ``cmd_tready`` out
Results         east   host_clk   5.0 ns       4.5 ns        ``res_tdata``, ``res_tvalid``,
                                                             ``res_tlast`` out, ``res_tready`` in
=============== ====== ========== ============ ============= =====================================

Each port register sits beside its pin, with one exception. ``res_tready``
drives the load enable of the result output register through one gate level
and a buffer tree, because AXI4-Stream needs the ready to act in the cycle it
arrives. Its path inside the block takes what the budget leaves after the
input delay and the uncertainty, so the chip must keep this pin within its
5.0 ns input delay.

The paths without a clock relation are listed below. Those with a bound are
bounded by ``set_max_delay -ignore_clock_latency`` and have no hold check.

==================================================== ========== ===================================================
Paths                                                Bound      Reason
==================================================== ========== ===================================================
core_clk to and from smp_clk, core_clk to and from   5.0 ns     A Gray pointer with 0.8 ns of launch skew settles
host_clk                                                        within the 7.14 ns core_clk period, one bit at a
                                                                time
``core_rst_n``, ``smp_rst_n``, ``host_rst_n``        5.0 ns     Each reaches the synchronizers of several domains,
                                                                a ``reset_sync`` or a ``port_reset_sync``
``scan_in`` in, ``scan_out`` out                     5.0 ns     Static in operation
``host_rst_n`` to ``cmd_tready`` and ``res_tvalid``  false      The pin gates both outputs with no clock relation
==================================================== ========== ===================================================

No crossing joins smp_clk and host_clk directly (specification, section
5.2). The functional and shift files hold 20 exceptions, which cover 1,380
endpoints (``release_1_0``). The flow also reads the
file with ``FLOW_SCAN_FREE`` set, which frees ``scan_en`` for buffering and
bounds it to 35 ns. Sign-off and the chip read the file without it.

8.2 Shift mode
--------------

``sdc/bimini_cir_shift.sdc`` holds ``test_mode`` and ``scan_en`` at 1 and the
three functional clocks at 0. It has the same drivers, loads and derates as
the functional mode. ``scan_clk`` has a period of 40.0 ns, a setup
uncertainty of 1.2 ns (3%) and a hold uncertainty of 0.05 ns. ``scan_in`` and
``scan_out`` take an input and an output delay of 10.0 ns and a minimum of
0 ns, against the ``scan_clk`` register nearest the mean arrival. The tester
holds the functional ports still during shift, so they, and the three resets,
are bounded at 5.0 ns with no hold check.

8.3 Slice
---------

The slice's constraints serve flat analysis of the block. The slice's inputs
come from top registers and its outputs go to top registers, and their
budgets count from the mean core_clk arrival at the slice's registers, as
listed below.

======= ================== ================== ==================== ====================
Mode    Input delay, max   Input delay, min   Output delay, max    Output delay, min
======= ================== ================== ==================== ====================
func    2.0 ns             0.1 ns             3.0 ns               0 ns
shift   8.0 ns             0.1 ns             8.0 ns               0 ns
======= ================== ================== ==================== ====================

In shift the slice's ``core_clk`` port carries ``scan_clk`` from the top's
mux, and ``rst_n`` is held at 1.

8.4 Use outside the project
---------------------------

Every SDC sources ``/opt/signoff/sdc.tcl`` of the installed sign-off command
for ``at_mean_arrival``, which picks the reference register on the routed
level. They are therefore read where that command is installed. Elsewhere the
reference must be supplied in its place, for example from the mean arrivals of
section 5.2.

9 Corners and timing models
===========================

Setup must be met at the slow corner and hold at the slow and fast corners,
with the 5% derates of section 8. Sign-off times the typical corner as well,
and takes power and clock slew there. The corners and what each reads are
listed below.

=================== ================================= ========================== ===========================
Corner              Standard cells                    SRAM view                  Extraction
=================== ================================= ========================== ===========================
slow_1p08V_125C     sg13g2_stdcell_slow_1p08V_125C    slow_1p08V_125C            nominal, capacitance x 1.12
typ_1p20V_25C       sg13g2_stdcell_typ_1p20V_25C      typ_1p20V_25C              nominal
fast_1p32V_m40C     sg13g2_stdcell_fast_1p32V_m40C    fast_1p32V_m55C            nominal, capacitance x 0.88
=================== ================================= ========================== ===========================

The kit gives the SRAMs a fast view only at -55 C, so every fast-corner
figure at a macro pin, and each fast model, is an estimate. The kit's
extraction rules are nominal only, and sign-off scales capacitance by 1.12 at
slow and 0.88 at fast.

Each timing model is written in an OpenROAD session that holds its own corner
only, because with several corners loaded the fast model took the slow
corner's clock-to-output (``flow/views.tcl``). The session extracts the
routed level again with the kit's nominal rules and scales capacitance as
sign-off does. It reads a copy of the level's functional constraints without
``set_driving_cell`` and ``set_load``, which ``write_timing_model`` would
count into every arc of the port (0.014 ns on the slice's outputs at slow for
the 10 fF load), and without port delays and path exceptions, which are the
level's own view of its surroundings: the chip's constraints give their own.
The derates stay.

``write_timing_model`` leaves the derates out (the slice's slow model was
byte-identical with and without them) and writes each input's check as one
value, at an ideal input edge. The models are therefore built in two steps
(``flow/model_checks.tcl``, ``flow/model_checks.py``):

- Each input's setup and hold check against each clock is measured in the
  same session, with the derates: the input arrives at time 0 of the clock,
  setup is the period less the worst setup slack of the paths from the input
  to that clock's registers, and hold is the negated worst hold slack. The
  clock's uncertainty is set to zero for this, since the chip adds its own.
  The checks are tables over the input's slew (0.01 to 2.00 ns, ten points)
  and the clock's slew at the clock pin (0.03, 0.12 and 0.30 ns).
- The clock-to-output arcs are ``write_timing_model``'s, written at each of
  the three clock slews and joined into tables over the clock's slew and the
  load. They carry no derate, since the chip's derates apply to them. Each
  output has a second arc from the same clock, earlier by the difference
  between the latest and the earliest arrival at that output (under 0.001 ns
  on the slice), so that the chip's hold checks take the earliest.

The block's models are written the same way, with each slice taken from the
slice's own model of the same corner. The project's model boundary check
(``make check-model-boundary``) times the top both with the slice's models
and flat, and compares the slack at every slice pin; section 11 gives its
result. A path through a slice pin that the chip bounds with ``set_max_delay
-ignore_clock_latency`` cannot be timed through a model, whose check carries
the slice's own clock latency: at the top these are the functional-mode
paths from the ``scan_in`` ports into ``u_slice0`` and from ``u_slice3`` to
the ``scan_out`` ports, which the check lists and does not compare.

The hand-off SPEF comes from a separate extraction with the kit's nominal
rules (``scripts/handoff_spef.tcl``). Its slow and fast files scale
capacitance by 1.12 and 0.88 and keep the resistance, as sign-off's own
extraction does, so the chip times the block on the parasitics that it was
signed off with. The hand-off build of ``release_1_0`` wrote its SPEF this
way.

10 Measured results
===================

10.1 Offset record
------------------

The offset record lists every sink outside its clock's main group, one line
each, with the clock, the kind of sink, the offset in ns from the group's mean
(slow corner, late arrival), the pin, and the clock tree cells from the port
to the pin. Its table (``offset_record.txt``, from ``make offset-table``)
groups the offsets by the tap where their branch leaves the main group, with
each group's offset at slow and fast and the worst slack of the flat paths
into and out of it. The figures are listed below (``release_1_0``).

=================================== ================== ===========================================
Figure                              Limit              Measured
=================================== ================== ===========================================
Offset sinks                        each recorded      none
Largest offset                      1.5 ns             none
Gray pointer flops on offsets       none               none
=================================== ================== ===========================================

The record passes its check. It holds no offset, because every sink lies in
its clock's main group (section 5.2).

10.2 Hold buffers and power
---------------------------

The hold-buffer share and the power figures are listed below. The block's
share counts the slice once for each of its four copies. Standard-cell power
is measured on the routed netlists at the typical corner, with the activity of
the sustained and the armed-idle testbench runs.

=================================== ================== ================================ ==================================
Figure                              Limit              Measured                         Source
=================================== ================== ================================ ==================================
Hold buffers, top                   under 10%          4.64%, 2,394 buffers,            release_1_0
                                                       38,485.2 of 828,709.1 um2
Hold buffers, slice                 under 10%          1.51%, 280 buffers,              release_1_0
                                                       4,572.3 of 303,676.1 um2
Hold buffers, block                 under 10%          2.78%, 56,774.4 of               release_1_0
                                                       2,043,413.6 um2
Armed-idle standard-cell power      15% of full load   8.81%, 14.084 of 159.807 mW      release_1_0
Block power, sustained workload     none               169.6 mW, of which 135.4 mW      release_1_0
                                                       in macros
Slice power, sustained workload     none               33.26 mW                         release_1_0
=================================== ================== ================================ ==================================

In ``release_1_0`` clock power makes up 8.126 mW of the 14.084 mW that the
standard cells draw while armed. That run measures the block as a whole only,
so the power of each unit comes from the earlier netlists of e74f64a and
3412b06, on which the standard cells drew 13.971 mW while armed. The armed
and sustained standard-cell power of each unit are listed below
(``scripts/idle_power_units.py`` on the netlists of e74f64a and 3412b06,
typical corner).

====================================== ============ ============ ====================
Unit                                   Armed idle   Clock, idle  Sustained workload
====================================== ============ ============ ====================
Top, outside the units                 8.169 mW     6.784 mW     17.999 mW
``u_sample_fifo``                      3.209 mW     1.169 mW     3.329 mW
``u_cmd_decoder``                      1.102 mW     0.019 mW     1.112 mW
``u_frame_ctrl``                       1.011 mW     0.000 mW     4.710 mW
``u_result_path``                      0.462 mW     0.021 mW     4.503 mW
``u_slice0`` to ``u_slice3``, each     0.004 mW     0.001 mW     31.226 to 31.498 mW
``u_sts_store``                        0.000 mW     0.000 mW     1.196 mW
``u_first_path``                       0.000 mW     0.000 mW     0.567 mW
``u_sample_spine``                     0.000 mW     0.000 mW     0.554 mW
``u_pulse_check``                      0.000 mW     0.000 mW     0.349 mW
====================================== ============ ============ ====================

The top's own cells outside the units draw most of the idle power, nearly all
of it in the clock. The sample FIFO and the command decoder draw about as much
while armed as under the workload, and the four gated slices draw 0.004 mW
each.

10.3 Timing
-----------

The worst slacks are listed below, all with 5% OCV. Sign-off and the flat
check both read sign-off's netlists and scaled extraction. The fast figures
rest on the SRAMs' -55 C view and are estimates.

=============================== ====================== ===================================
Check                           Slack                  Source
=============================== ====================== ===================================
Top setup, func, slow           +0.059 ns              release_1_0
Top hold, func, slow / fast     +0.201 / +0.039 ns     release_1_0
Top setup, shift, slow          +0.850 ns              release_1_0
Top hold, shift, slow / fast    +0.066 / +0.039 ns     release_1_0
Slice setup, func, slow         +0.211 ns              release_1_0
Slice hold, worst corner        +0.067 ns              release_1_0
Flat setup, func, slow          +0.059 ns (host_clk),  release_1_0
                                +0.070 ns (core_clk),
                                +0.869 ns (smp_clk)
Flat setup, shift, slow         +0.851 ns              release_1_0
Flat hold, func / shift, slow   +0.201 / +0.066 ns     release_1_0
Flat hold, func / shift, fast   +0.038 / +0.038 ns     release_1_0
=============================== ====================== ===================================

The top's worst setup path runs on host_clk from
``u_result_path.u_fifo.g_gated.g_entry[5].entry_word[63]_reg`` to
``res_tdata[63]_reg``, and its worst functional hold path at fast ends at
``A_DIN[22]`` of the first SRAM of the STS store. The worst recovery check at
slow holds +0.819 ns, on the release of the west column's core reset
(``release_1_0``). Sign-off times the slices through their Liberty models
(section 9), and the ECO no longer derates the slices' checks. The flat
check, which links both netlists, gives the same worst slacks as sign-off
in both modes at slow and at fast, within 0.002 ns.

11 Known misses and open items
==============================

Both levels are signed off in ``release_1_0``, and ``signoff/pending`` is
empty. The items that the checks leave open, and the tightest margins, are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - State
     - Source
   * - Model boundary
     - Passes. At every compared slice pin, in both modes at slow and fast
       (1,148 pins in func, 1,152 in shift), the slice's Liberty models
       read at most 0.008 ns more slack than the flat layout and at most
       0.008 ns less, within the check's 0.010 ns. The eight ``scan_in``
       pins of ``u_slice0`` and ``scan_out`` pins of ``u_slice3``, which
       func bounds by a maximum delay, are listed and not compared (section
       9).
     - release_1_0
   * - Block model
     - Passes. At the block's 232 compared ports, at slow and fast in
       functional mode, the block's Liberty models read at most 0.002 ns
       more slack than the flat netlists and at most 0.002 ns less. The 19
       ports that the constraints bound by a maximum delay (the three
       resets, ``scan_in`` and ``scan_out``) are listed and not compared,
       and shift mode is not compared, since the models are written in
       functional mode.
     - release_1_0
   * - Fast corner SRAM view
     - The kit gives the SRAMs a fast view only at -55 C, so every fast
       figure at a macro pin, and each fast timing model, is an estimate
       (section 9). The top's worst hold path at fast ends at an SRAM data
       pin (section 10.3).
     - release_1_0
   * - Clock skew
     - The main group of core_clk spreads 0.784 ns at slow against the
       limit of 0.8 ns, the tightest margin to a target of the
       requirements (section 5.2).
     - release_1_0
   * - Slew
     - Sign-off's electrical check passes at every corner. Its worst pin is
       ``A_DIN[20]`` of the result buffer's SRAM at slow, at 0.584 ns
       against 0.595 ns.
     - release_1_0
   * - Static IR drop, top VSS
     - The top's worst VSS drop, 15.80 mV (1.317%), lies on a Metal1 row
       segment of the west column at about x 403 to 417 um, y 1,066 um,
       beside the slices' west edge at x 430.56 um. Sign-off's own IR
       check finds its worst VSS point at the same place (2.78 mV). On the
       layout of 3d17682 the project's IR check found its worst VSS drop
       at the same spot, at 9.20 mV. The block leaves the chip 1.472% of
       the VSS drop (section 4.2).
     - release_1_0, and ``make checks`` on 3d17682 for 9.20 mV

Both model checks pass on this layout, so chip timing can take the slices
and the block from their Liberty models, within the checks' 0.010 ns. Neither
check covers the paths that the constraints bound by a maximum delay (section
9).

Two checks were not made. Sign-off did not check the antenna at the slice
inputs at the top, for want of ``ANTENNAGATEAREA`` in the slice's LEF, and
the flow puts a diode beside every slice input. Sign-off's DRC did not check
metal density at either level (``release_1_0``).

12 Release 1.1
==============

Release 1.1 adds the clipping count to the frame record as an ECO on the
layout of release 1.0 (bimini-cir specification, sections 2.5 and 9.3). Its
figures come from the clean-checkout run ``release_1_1``
(``runs/release_1_1.rst``); the sections before this one describe release
1.0. The changes that the chip and the host see are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Change
   * - Host software
     - Beat 4 of every frame record carries CLIPPED in bits 62:40 and beat 0
       carries the CLIP flag in bit 54 (interface datasheet, section 5.4).
       Release 1.0 gives 0 in both, so software that ignores them reads 1.1
       as before. An aborted record gives 0 in both. No port, command,
       setting, status field or record length changes.
   * - Outline, pins, ports
     - Unchanged. The ECO's sign-off holds the die, the core, the ports and
       their pin shapes and order to release 1.0's database (``[frozen]``).
   * - Abstracts
     - Both LEFs carry ``ANTENNAGATEAREA`` on every input that reaches a gate
       and ``ANTENNADIFFAREA`` on every output, from the cells that each pin
       reaches (``scripts/lef_antenna.py``), so the chip's antenna check can
       judge the nets into the block.
   * - Timing models
     - Besides the functional models, each level gets shift-mode models at
       slow, typical and fast (``LEVEL_shift_CORNER.lib``), in which
       ``scan_clk`` has its arcs and checks. The block model check compares
       both modes, and the 19 ports bounded by a maximum delay with clock
       latency counted.
   * - Scan
     - 48 more registers on the core_clk chain that holds the spine's first
       stage. ``scan_in[1]`` to ``scan_in[3]`` get a buffer beside the pin.
   * - Clock tree
     - A buffer in front of ``u_slice3``'s clock gate and a faster cell in
       the east core_clk delay line take the main group's skew from 0.784 ns
       toward 0.55 ns (``runs/eco1_r2_skew.rst``).
   * - Power grid
     - One west-column VSS rail beside the slices gets a metal-only feed to
       its TopMetal1 stripe (``runs/eco1_r3_vss_feed.rst``).
