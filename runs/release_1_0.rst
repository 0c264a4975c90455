=====================================
Release 1.0 run
=====================================

Release 1.0 comes from one run of commit 8aa1674 in a clean checkout, with
``build/`` empty at the start: ``SIGNOFF_ARGS=--record make signoff THREADS=8``
from 06:54 UTC, then ``make handoff THREADS=8``. Every stage of both levels,
both sign-off runs, the 14 checks of ``make checks`` and the hand-off views
came from that run. Sign-off wrote its figures to ``runs/signoff.csv``, and
``runs/release_1_0_figures.txt`` lists every figure of the run
(``scripts/collect_figures.py``).

1 Changes since rebuild_3d17682
-------------------------------

The top of 3d17682 met timing but failed sign-off's electrical check at ten
pins (``runs/rebuild_3d17682.rst``). Two changes of the flow mend it.

Nine pins were on the inverse of ``test_mode``, which feeds the test bypass
input of all eight reset gates. Its driver, ``_30651_`` (``sg13g2_inv_1``),
stood in the east column with seven of the gates, and the placement stage of
3d17682 had moved the eighth, the slices' reset gate ``_30653_``, beside the
slices' reset pins 2.5 mm away. The net is held constant by case analysis, so
the flow's repair never buffers it, and its slew reached 5.37 ns against
2.507 ns. The stitching script now gives the moved gate its own copy of the
inverter, which moves with it. Placement reports::

    core_west_reset_n: sg13g2_inv_1 _30651_ copied as _30651___30653_ for _30653_/B, 7 loads stay on the original
    core_west_reset_n: 4 cells to (410.56, 999.60) beside 4 block pins, 1310 pins on the net

The copy's input joins the ``test_mode`` tree that the ECO builds from
groups of neighbouring loads (52 loads behind 13 buffers in its first round).
On the final layout the copy stands 12 um from the gate.

The tenth pin was ``A_DIN[51]`` of the result buffer's SRAM, driven by a hold
delay cell at 0.621 ns against the macro's 0.595 ns. ``repair_design`` only
resizes the driver of so short a net, and a delay cell has no larger size.
Each ECO round now puts a buffer beside such a load, taken from the electrical
report of the round's extracted layout. In this run no delay cell drove a
load over its limit when the step ran, so it inserted nothing. On the layout
of 3d17682 it put a ``sg13g2_buf_2`` before ``A_DIN[51]``, whose slew then
read 0.06 ns on placement parasitics (a session on that database, not a flow
run).

The first run of the new ECO stopped on its own error check, because the
database escapes the brackets of generated instance names
(``g_entry\[0\]``). The step now looks pins up by OpenSTA's names. A second
release attempt was stopped before the top's sign-off, because its commit
still held the pending row of the electrical miss, which sign-off fails once
nothing fails under it.

2 Stages of the top
-------------------

=========================== ======================== ========================
Stage, worst slack          3d17682                  8aa1674 (this run)
=========================== ======================== ========================
Tree, slow setup            +0.041 ns                +0.034 ns
Tree, hold buffers          1,371                    1,371
Global route, slow setup    -0.017 ns                -0.005 ns
Global route, fast hold     +0.097 ns                +0.058 ns
ECO round 0, slow setup     -0.684 ns                -0.443 ns
ECO round 1, slow setup     -0.550 ns                -0.431 ns
ECO round 2, slow setup     +0.023 ns                +0.059 ns
ECO round 2, hold           -0.277 ns shift slow     +0.039 ns fast,
                                                     +0.066 ns shift slow
ECO round 3                 +0.037 ns setup          not needed
=========================== ======================== ========================

The ECO ended after two rounds with no violation left (``eco end: 0
violations``). The first round changed 1,086 cells and rerouted 2,035 nets,
the second 105 cells and 199 nets.

3 Sign-off
----------

Both levels passed::

    SIGNOFF PASS cir_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bimini_cir: 30 passed; not applicable: frozen, rebuilt, faults, record

The slice's netlist is byte for byte that of 3412b06, and its figures are
those of ``rebuild_3c3e9da``: setup +0.211 ns, hold +0.067 ns, 303,676 um2.
The top's figures are below, against the layout of 3d17682.

=========================== ======================== ========================
Top figure                  3d17682                  8aa1674 (this run)
=========================== ======================== ========================
Verdict                     FAIL, electrical         PASS, 30 passed
Setup, func, slow           +0.037 ns                +0.059 ns
Hold, func, slow / fast     +0.240 / +0.067 ns       +0.201 / +0.039 ns
Setup, shift, slow          +0.687 ns                +0.850 ns
Hold, shift, slow / fast    +0.102 / +0.067 ns       +0.066 / +0.039 ns
Recovery / removal          +0.744 / +0.218 ns       +0.819 / +0.164 ns
Worst slew against limit    5.365 ns for 2.507 ns    0.584 ns for 0.595 ns
Standard-cell area          828,506 um2              828,709 um2
Power, typical              169.5 mW                 169.6 mW
Excepted endpoints          1,390                    1,380
=========================== ======================== ========================

The worst setup path is the result FIFO's crossing from core_clk to
host_clk, bounded by its 5.0 ns max delay, and the worst hold at fast ends at
``A_DIN[22]`` of the STS store's first SRAM, on the kit's -55 C view. Five
hold delay cells on the crossing take 3.5 ns of its 5.0 ns (sign-off's report
at slow, func)::

    Startpoint: u_result_path.u_fifo.g_gated.g_entry[5].entry_word[63]_reg
    Endpoint: res_tdata[63]_reg
         1    7.8376    0.0812    0.6821    1.0520 v hold21441/X (sg13g2_dlygate4sd3_1)
         1   10.6485    0.0956    0.7173    4.5839 v hold21117/X (sg13g2_dlygate4sd3_1)
                                            4.5848   data arrival time
                                  5.0000    5.0000   max_delay
                                 -0.3561    4.6439   library setup time
                                            0.0591   slack (MET) The slew report at slow
now opens with the result SRAM's pin, where it read ten violators before::

    u_result_path.u_buffer.u_macro/A_DIN[20]    0.595200    0.584023    0.011177 (MET)

The slices' reset release, which the clean rebuild of 3c3e9da had missed by
0.47 ns, has +0.819 ns of recovery slack at slow
(``u_core_west_reset.stage[1]_reg`` to ``u_frame_ctrl.stamp[12]_reg``).
Sign-off did not check metal density, nor the antenna rule at the slice's
inputs, for want of ``ANTENNAGATEAREA`` in its LEF.

4 Checks
--------

``make checks`` ran as the last step of ``make signoff`` and printed CHECKS
PASS, all 14 checks passing, against the layout of 3d17682 as below.

=========================== ================================ ================================
Check                       3d17682                          8aa1674 (this run)
=========================== ================================ ================================
Flat timing                 setup +0.037 ns, hold +0.067 ns  setup +0.059 ns, hold +0.038 ns
Model boundary              at most +0.008 ns optimistic     at most +0.008 ns optimistic
Block model                 at most +0.001 ns optimistic     at most +0.002 ns optimistic
core_clk insertion / skew   4.361 / 0.584 ns                 4.444 / 0.784 ns
smp_clk insertion / skew    2.299 / 0.293 ns                 2.462 / 0.458 ns
host_clk insertion / skew   1.700 / 0.207 ns                 1.732 / 0.194 ns
Scheduled offsets           none                             none
Hold-buffer share           4.63 / 1.51 / 2.77%              4.64 / 1.51 / 2.78%
Armed-idle power            8.74%, 13.960 of 159.669 mW      8.81%, 14.084 of 159.807 mW
IR drop, top, VDD / VSS     0.842 / 0.767%                   0.958 / 1.317%
IR drop, slice, VDD / VSS   0.950 / 0.212%                   0.950 / 0.212%
Utilization, channels       51.74%, 26.46 um                 51.74%, 26.46 um
=========================== ================================ ================================

core_clk's skew grew by 0.2 ns, to 0.784 ns against the limit of 0.8 ns.
Its cause was not traced. The ECO trims the east column's tap delay in each
round, and this run ended after two rounds where 3d17682 ran three. The top's worst drop on VSS sits
where it sat on 3d17682 (9.2 mV), at a row segment of the west column beside
the slices' west edge (about x 410 um, y 1,066 um), whose rail is fed from a
distance, and it is now 15.8 mV. Both are within their limits and are listed
in the release notes as the tightest margins.

The figures of this run equal, line for line, those of a copy of the build
of 3d17682 in which the top ran again from placement on the flow of 8aa1674
before the release run started. Its placed, routed and final databases were
byte-identical to the release run's, and only the simulators' run times and
the verdict, which there still met the old pending row, differed.

5 Hand-off
----------

``make handoff`` built the 22 views of both levels, the offset record with
its table (no offset group) and the manifest, kept as
``runs/handoff_manifest.txt``. The manifest names the commit and the one file
of the checkout that the run itself had changed, sign-off's record::

    # Commit 8aa167453b70bff4380d2dfa77c121f50a14f55a, tree with uncommitted changes:
    #    M runs/signoff.csv

``make signoff`` ran from 06:54 to 09:22 UTC (2 h 28 min at eight threads)
and ``make handoff`` took under a minute after it, since the checks had
already written the block's views and offset record.

6 Not done
----------

The slice's mutant check passed its bars with ten survivors listed, which
no record covers at 8aa1674: four of the mutants drawn from all modules (7,
23, 26 and 27) and six of those drawn from control logic (92, 93, 99, 100,
103 and 106). Release 1.0 carries the bench as it stood at 8aa1674, and the
release notes list the survivors as open. They were settled after the
release, with one new bench case and no change to the RTL or the layouts
(``runs/cir_slice_mutants.rst``). Metal density was
not checked at either level, nor the antenna rule at the slice's inputs.
