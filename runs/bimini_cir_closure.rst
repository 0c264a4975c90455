..
   ===========================================================================
   bimini_cir_closure.rst : top closure by shared and measured clock delay
   ===========================================================================

Top closure by shared and measured clock delay
==============================================

1 Runs
------

The layout of e597322 (``bimini_cir_signoff_4`` and ``_5``) missed core_clk
setup by 0.074 ns, and the project's checks failed flat timing and the offset
record. The runs below took the top again from the clock tree stage, with the
RTL of 17a40b5 and the slice of 3412b06 unchanged. Every run is at eight
threads.

=========================== ======== ======================================================
Run                         Commit   Content
=========================== ======== ======================================================
clean_signoff_1             5a636ff  ``make signoff`` from a clean checkout of the flow of
                                     e597322: both levels rebuilt and signed off
bimini_cir_closure_1        f639878  Tree stage with shared delay, ECO with the measured
                                     east line, sign-off ``bimini_cir_signoff_6`` (not
                                     recorded), ``make checks`` up to hold share
bimini_cir_closure_2        e74f64a  ECO again with measured scan_clk lines, sign-off
                                     ``bimini_cir_signoff_8`` (recorded), ``make checks``
bimini_cir_closure_3        ea2b3c2  ECO again with the slices' checks derated for
                                     repair, sign-off ``bimini_cir_signoff_9``
                                     (recorded), ``make checks``
clean_signoff_2             d5bc9e6  ``make signoff`` from a clean checkout, stopped in
                                     the top's ECO (section 6)
=========================== ======== ======================================================

The clean checkout gave the recorded figures of ``bimini_cir_signoff_5`` again
to the last digit (setup -0.073859 ns, hold +0.016503 ns, 829,840 um2 of
cells), SIGNOFF PASS for the slice and SIGNOFF OPEN for the top, so the flow
of that commit rebuilds its layout from committed files alone.

The ECOs of ``bimini_cir_closure_2`` and ``_3`` ran as the make stage's
command, with the stage's environment and thread count, in a folder of their
own while sign-off still read the build. Each database and its reports were
then put in place and the stage's stamp written, so that make took the stage
as built. The ECO stage gave a byte-identical database when run again at
ea4d9e6. The top's settings file is an input of the tree and route stages
too, so adding the derate to it made make run those stages again for
``bimini_cir_closure_3``, and their route came out byte-identical to the one
that the ECO had read. Section 6 shows that the placer does not always
repeat.

2 Sample FIFO read path
-----------------------

The three failing endpoints were the sample FIFO head register, launched from
``fetch_bin[0]_reg`` on the west column's root tree and captured on the head
register's gated tree. The tree stage had balanced every branch below the west
tap with a delay chain of its own, because the slices set the latest arrival.
The launch branch had three ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_buf_4``
(2.2 ns at slow), the capture branch two delay cells and four buffers
(1.9 ns). The common path ended at ``clock_split18719``, so the 5% derates
applied to about 4 ns of unshared clock path. The capture clock arrived
0.32 ns before the launch clock on that path, with 0.116 ns of reconvergence
credit (``bimini_cir_signoff_4``, slow setup report)::

    3.4083 ^ core_clk_balance18800/X (sg13g2_buf_4)
    3.9046 ^ u_sample_fifo.u_fifo.g_head_register.fetch_bin[0]_reg/CLK (sg13g2_sdfrbpq_1)
    ...
    9.9196 ^ core_clk_balance18826/X (sg13g2_buf_4)
    10.7223 ^ fifo_marker_reg/CLK (sg13g2_sdfrbpq_1)
    0.1159   10.6239   clock reconvergence pessimism
    -0.0739   slack (VIOLATED)

The tree stage now puts the delay that every branch below a buffer needs in
front of that buffer, once, and the fanout split keeps the gates in front of
blocks apart from the other branches of a net. The west column's five
branches (1,180 sinks) share two delay cells and two buffers, 1.48 ns in the
tree stage's estimate, ahead of ``clock_split18721``. On the same path the
reconvergence credit rose to 0.296 ns::

    1.9883 ^ shared_delay18742/X (sg13g2_dlygate4sd3_1)
    2.6161 ^ shared_delay18743/X (sg13g2_dlygate4sd3_1)
    ...
    0.2961   10.8974   clock reconvergence pessimism
    0.0613   slack (MET)

The read multiplexer and its select buffers were not changed. On the layout of
e74f64a the worst setup path at slow runs from the result FIFO's entries to
``res_tdata`` at +0.040 ns (``bimini_cir_signoff_8``).

3 Column balance
----------------

The east core_clk column was early by 0.85 ns on the extracted layout of
e597322, after the tree stage had put it level with the west. Its trunk to
the east tap, ``net18694``, is 2,560 um long, 2,246 um of it on Metal3. The
tree stage's estimate gave it 0.48 pF, and the extraction 0.28 pF at slow.
Arrival means per column were taken on four databases of that layout at slow,
with the estimate of each stage or the extraction:

=========================== ============ ============ ===========
Database and parasitics     West (ns)    East (ns)    East early
=========================== ============ ============ ===========
4_cts, placement estimate   3.838        3.834        +0.004
5_1_grt, global route       3.877        3.783        +0.094
5_2_route, extracted        3.988        3.139        +0.849
5_3_eco, extracted          3.978        5.037        -1.059
=========================== ============ ============ ===========

Global route's estimate did not see the difference either, so the columns are
balanced where the wires are extracted, in the ECO. The old ECO had put a
``sg13g2_dlygate4sd3_1`` at the loads of the east tap's 0.25 pF net, where it
took 1.15 ns, and sized the line from fixed delays. The line now ends in a
``sg13g2_buf_16`` at the loads, and each round measures the columns' mean
arrival and adds cells at the tap's end, or swaps one for a shorter one, until
the difference is within 0.05 ns. Round 1 added a buffer and one delay cell
(0.821 ns early, then 0.044 ns). Round 2 read the extracted result of round 1
at 0.049 ns late and left it.

4 Scan clock delay lines
------------------------

In shift mode the smp_clk and host_clk trees take scan_clk through their
muxes and are shorter than core_clk's. The ECO put 0.61 ns delay cells at the
muxes' scan_clk inputs for the measured difference. In
``bimini_cir_closure_1`` the second round measured host_clk 0.997 ns early and
added two, which left host_clk 0.54 ns behind the east column at slow and
0.45 ns at fast. Shift hold then failed by 0.098 ns at fast on six paths from
the result FIFO entries to ``res_tdata``. The scan_clk lines are now trimmed
by measurement as the east line is. Round 2 of ``bimini_cir_closure_2``
measured 1.056 ns and ended at 0.047 ns, with three cells. The round-1 lines
are sized on estimated scan_clk wires, which ``buffer_port`` has just rebuilt,
and come out about 1 ns short once extracted. The second round makes that up.

5 Models and flat timing
------------------------

The flat check read sign-off's parasitics under file names that sign-off does
not write (``slow.spef`` for ``slow_1p08V_125C.spef``), and fell back to the
flow's nominal extraction at both corners. Its hold miss of -0.035 ns at
``pair_a[36]_reg`` was partly that. The slice's timing models were written
from the same nominal file at every corner, so the slow model was faster and
the fast model slower than the layout that sign-off times. On the layout of
e597322 the slice's recovery arc at ``rst_n`` read 2.005 ns in the model,
where the flat path needs 2.58 ns, and ``u_slice3`` went from +0.211 ns
hierarchically to -0.281 ns flat.

The flat check and the clock sink tables now read sign-off's own netlists and
parasitics and refuse another layout's. The views are written from each
corner's extraction with sign-off's scaling (capacitance 1.12 at slow,
0.88 at fast, resistance unscaled). The ECO's extraction scaled resistance
too, and now does as sign-off does.

The flat check on the layout of e74f64a then read one miss: setup -0.063 ns
at slow on the reset release from ``u_core_west_reset.stage[1]_reg`` to a
register of ``u_slice0`` (recovery). Timed with the slice's model, the same
path reads +0.235 ns at ``u_slice0/rst_n``. A slow model written without the
slice's 5% derates is byte-identical to the one written with them, so
write_timing_model leaves the derates out, and the model's recovery arc is
0.30 ns short of the flat path, 14% of the 2.143 ns check. In an OpenSTA
session with the model, a check derate of 1.15 on the slice instances takes
that check to 2.464 ns and its slack from +0.235 to -0.087 ns. The ECO now
applies that derate to the slices' setup and recovery checks for repair
(``ECO_BLOCK_CHECK_DERATE`` in the top's settings), while sign-off reads the
models as they are. In ``bimini_cir_closure_3`` (commit ea2b3c2) the second
round took ``u_slice0/rst_n`` from -0.100 ns, derated and estimated, to a
final +0.053 ns worst setup on the extracted layout, derate included. The
flat check then passes: setup +0.070 ns on core_clk at slow, hold +0.050 ns
at fast. Sign-off gives SIGNOFF PASS, 30 passed, setup +0.053 ns and hold
+0.050 ns (``bimini_cir_signoff_9``, recorded).

The model boundary check (``make check-model-boundary``) compares the top
timed with the slice's model against the flat layout at every slice pin. On
the layout of e74f64a it fails: setup at slow reads more slack in the model
than flat on 1,152 of 1,156 pins in func mode (up to +0.52 ns in shift
mode), hold at fast on 198 of 1,148 pins (up to +0.05 ns). The scan inputs
read up to +1.93 ns in func mode, where the top bounds them by a maximum
delay that ignores clock latency, which a model cannot represent.

6 Clean checkout of d5bc9e6
---------------------------

``make signoff`` was started from a clean checkout of d5bc9e6
(``clean_signoff_2``), whose flow is that of e74f64a. The slice came out
equal to the build's (DEF and views byte for byte) and signed off again. The
top's floorplan and synthesis were equal too, but its global placement was
not: the timing-driven step inserted 1,828 buffers in its first repair, where
the build and the first clean checkout had 1,827::

    <      8400 |     +0.3% |     516 |     1827 |     19753
    >      8400 |     +0.3% |     516 |     1828 |     19753

This record took that for a placer that does not repeat exactly at a fixed
thread count. It was not: the build's top had been placed before f639878
rewrote the slice's views, and the top's stages did not hash those views, so
make never placed it again (``runs/slice_models.rst``, section 5). The clean
checkout placed the top against the new views. In that layout the ECO's
second round found the smp_clk scan line 0.179 ns long and stopped on the
first swap (``STA-0124 instance type 'odb__dbInst' is not an instance``):
the trimming procedure passed a database instance to ``replace_cell``. It
now passes the timing instance. The layouts of this record never took that
branch, since every lag they measured was positive or within 0.05 ns, so
their ECO databases stand. The run ended there, and no other figure of it is
used.

7 Results
---------

The table below compares the layout of e597322 with those of e74f64a and
ea2b3c2.

=========================== ====================== ====================== ======================
Figure                      e597322                e74f64a                ea2b3c2
=========================== ====================== ====================== ======================
Sign-off verdict, top       OPEN, 29 passed        PASS, 30 passed        PASS, 30 passed
                            (bimini_cir_signoff_5) (bimini_cir_signoff_8) (bimini_cir_signoff_9)
Setup, slow, func           -0.074 ns              +0.040 ns              +0.053 ns
Hold, fast, func / shift    +0.017 / +0.017 ns     +0.049 / +0.049 ns     +0.050 / +0.050 ns
Standard-cell area          829,840 um2            828,301 um2            828,330 um2
East column to the west     0.85 ns early routed,  within 0.05 ns         within 0.05 ns
                            1.06 ns late after ECO
core_clk insertion, skew    4.952 ns, 2,971        4.350 ns, 0.685 ns,    4.346 ns, 0.684 ns,
                            offsets (nominal RC)   no offset              no offset
Offset record               fail                   pass                   pass
Flat setup / hold           +0.068 / -0.035 ns     -0.063 / +0.049 ns     +0.053 / +0.050 ns
                            (nominal RC)
Model boundary              not run                fail                   fail, 4,752 checks
Hold-buffer share, top      4.77%                  4.59%                  4.59% (block 2.75%)
Armed-idle power            8.86%                  8.75%                  8.75%
IR drop, top VDD / VSS      0.74 / 0.68%           0.87 / 0.67%           0.87 / 0.68%
=========================== ====================== ====================== ======================

8 Not done
----------

The model boundary check stays open (``signoff/pending``). The slice's models
need the derates folded into their checks, and the top's drivers into the
slices need a slew bound that the models assume. The ECO's 15% derate of the
slices' checks is a margin for repair only: the models that the hand-off gives
are unchanged. No clean checkout has rebuilt the layout of ea2b3c2, and the
placer was seen not to repeat (section 6). The tree stage's fanout split
counts the SRAM macros as blocks too, so the sign store's gate went with the
slices' gates (``u_sign_gate`` kept a chain of its own). Its comment names
only the slices.

9 Afterwards
------------

The items of section 8 were taken up after this record; ``runs/slice_models.rst``
gives the third attempt at the model boundary check (measured input checks
with the derates, over the input's and the clock's slew), the stale slice
views behind section 6, and the stages' new hashes. The ECO's derate of the
slices' checks was dropped with it, and the tree stage's fanout split now
counts only the level's hardened blocks. The rebuild from a clean checkout
that followed is the release record (``runs/release_1_0.rst``).
