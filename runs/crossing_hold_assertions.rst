..
   ===========================================================================
   crossing_hold_assertions.rst : hold checks on the unsynchronized crossings
   ===========================================================================

Hold checks on the unsynchronized crossings
===========================================

1 Checks
--------

Two crossings of the top carry data with no synchronizer. The sign-off
configuration lists them with scheme ``other``, because the writer holds the
data while the other clock reads it. Two checkers in
``tests/crossing/crossing_hold_tb.sv`` hold the RTL to that. They are bound
into ``frame_ctrl`` and ``sample_fifo``, and the whole top testbench runs
under them. Each compares the held registers at every edge of the reading
clock inside its window with their value at the previous edge, and stops the
run with a failed assertion on any change. The windows are given in the table
below.

================ ================================ ========= ===============================================
Assertion        Held data                        Reader    Window
================ ================================ ========= ===============================================
marker_hold      ``marker_ts``,                   core_clk  From the edge that loads the marker word into
                 ``marker_refused``                         the sample FIFO head (``fifo_valid`` and
                                                            ``fifo_marker`` rise) to the edge at which
                                                            ``frame_ctrl`` takes them (``accept``)
frame_terms_hold ``u_sample_fifo.frame_rest``,    smp_clk   From the edge at which ``armed_s`` rises to
                 ``u_sample_fifo.frame_more``               the last edge at which it is high
================ ================================ ========= ===============================================

No check is made while either side's reset is asserted. A marker window is
counted at ``accept``, so one that ends without it (the word popped untaken, or
a reset) is not counted. An ``armed_s`` window is counted at its first checked
edge. The marker word stays at the head after ``accept`` until ``frame_ctrl``
pops it, and those cycles are not checked, because the sequencer has its own
copy by then. The write side reads the frame length terms only at the edge that
accepts a marker, which is at least two smp_clk edges after ``armed_s`` rises
(IDLE to READY, then the marker). The window covers the whole high level of
``armed_s``, as the configuration's reason states.

In the RTL the last term of ``frame_words`` reaches ``frame_rest`` one core_clk
cycle after ``armed`` rises, and ``armed_s`` rises more than one smp_clk period
after ``armed``. The terms therefore settle more than 0.87 ns (8.0128 less
7.1428 ns) before the window opens. This follows from the RTL and was not
measured.

2 Runs that carry the checks
----------------------------

``make test-crossing`` (``tests/crossing/run_crossing_hold.py``) builds the RTL
of design.json with ``tb/bimini_cir_tb.sv`` and the checkers in Verilator, with
the warning and start-value flags of sign-off's bench build, the project's cell
models and the kit's SRAM models. It then runs the twelve runs of design.json.
A run fails on a failed assertion, a missing ``BENCH PASS``, or fewer marker
windows or frame length reads than the records that the bench accepted. The
command also fails if a window kind was checked in no run. It runs in
``make test``.

The sign-off bench carries no checker. A first version bound the checkers from
``tb/bimini_cir_tb.sv``, and sign-off's design check refused it on commit
5a636ff with the bench so edited::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 2 places where the bench reaches inside the
            design: tb/bimini_cir_tb.sv:102 bind frame_ctrl,
            tb/bimini_cir_tb.sv:103 bind sample_fifo

The table below lists the simulations and whether they carry the checks.

================================================ ================================================
Simulation                                       Hold checks
================================================ ================================================
``make test-crossing``, RTL                      Carried
Sign-off bench, RTL                              Not carried, the bench sees only the ports
Sign-off gatesim, synthesized and final netlist  Not carried, the netlist is flattened and has no
                                                 ``frame_ctrl`` or ``sample_fifo``
Sign-off mutants                                 Not carried, the mutated top is flattened
================================================ ================================================

3 Results
---------

``make test-crossing`` on commit 50ae291 passed all twelve runs. The counts
per run are given below. Records are the frame records that the bench
accepted, marker the marker windows closed by ``accept``, armed_s the
``armed_s`` windows, and reads the markers accepted on the write side inside
them.

=================== ======== ======== ======== ========
Run                 Records  Marker   armed_s  Reads
=================== ======== ======== ======== ========
workload            3        3        4        3
idle                0        0        1        0
sizes_a             8        8        14       8
sizes_b             4        4        7        4
full_scale          2        2        4        2
review_commands     14       14       22       14
review_frames       14       14       22       14
reset_mid           5        6        8        6
reset_random        7        15       31       15
sweep_beat          84       84       120      84
sweep_command       42       42       140      42
sweep_marker        58       62       140      74
Total                        254      513      266
=================== ======== ======== ======== ========

The idle run accepts no marker, so it checks one ``armed_s`` window and no
marker window. Where the counts exceed the records, a reset discarded frames
that had already been taken or accepted.

4 Planted violations
--------------------

Each checker was shown to fail by a force added to a working copy of
``crossing_hold_tb.sv``, which was then removed. The first plant flipped bit 0
of ``u_sample_fifo.marker_ts`` as soon as the first marker word reached the
FIFO head. The workload run stopped at the next core_clk edge::

    PLANT marker_ts forced from 00000002df to 00000002de at 6036.979 ns
    [6044000] %Error: crossing_hold_tb.sv:47: Assertion failed in
    crossing_hold_tb.bench.dut.u_frame_ctrl.u_marker_hold.marker_hold:
    marker_ts, marker_refused moved from 00000002df, 0 to 00000002de, 0 with
    the marker word at the FIFO head

The second plant added 1 to ``u_sample_fifo.frame_rest`` 1 ns after the third
smp_clk edge that followed the rise of ``armed_s``, and released it two edges
later::

    PLANT frame_rest forced from 1091 to 1092 at 5783.000 ns
    [5790000] %Error: crossing_hold_tb.sv:89: Assertion failed in
    crossing_hold_tb.bench.dut.u_sample_fifo.u_terms_hold.frame_terms_hold:
    frame_rest, frame_more moved from 1091, 1 to 1092, 1 with armed_s high

A third plant removed the ``bind`` of the marker checker, so that no marker
window was counted. The summary of each plant's run is given below.

========================== ================ ==============================================
Plant                      Runs failed      First failing line of a run
========================== ================ ==============================================
``marker_ts`` flipped      11 of 12         ``Assertion failed ... marker_hold``
``frame_rest`` moved       11 of 12         ``Assertion failed ... frame_terms_hold``
Marker checker not bound   11 of 12         ``HOLD FAIL fewer checked windows than
                                            accepted records``
========================== ================ ==============================================

The run that passed was idle in the first and third plants, which accepts no
marker. In the second plant it was reset_random. There the first ``armed_s``
window lasted two smp_clk edges and had closed before the force at
2393.585 ns, and no window opened until the force was released, so the
checker stayed silent as it should.

5 Sign-off bench
----------------

The sign-off bench and design checks were run on commit 50ae291, whose
testbench is unchanged::

    signoff run signoff/bimini_cir.toml --only lock,design,bench --out build/signoff/assert_bench -j 3

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        18 of 18 items passed, 12 s
    SIGNOFF PARTIAL bimini_cir (not signed off): 3 passed; not run: ...

6 What was not checked
----------------------

No netlist simulation carries the checks, so they say nothing about the
synthesized or routed top. The plants are forces on the held registers and not
faults of the design's own logic. The runs start from zeros only, not from the
random starts of gatesim. Coverage, mutants and gatesim were not run, since
the sign-off bench and the RTL are unchanged. The checkers sample at clock
edges, so a change that starts and ends between two edges of the reader would
pass unseen. ``marker_ts`` and ``marker_refused`` are smp_clk flops, and an
smp_clk period is longer than a core_clk period, so every change of theirs
lasts until a core_clk edge. ``frame_rest`` is a core_clk flop and could
change twice between two smp_clk edges, which the frame length check would
miss if the second change restored the first value.
