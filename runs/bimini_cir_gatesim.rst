..
   ===========================================================================
   bimini_cir_gatesim.rst : top gate-level runs from random starts
   ===========================================================================

Top gate-level simulation from random starts
============================================

1 Run
-----

Sign-off's gate-level check ran the top bench on the synthesized netlist of
commit 766f619 (``signoff run signoff/bimini_cir.toml --only gatesim``). Each
run starts once from all ones and three times from random flop, latch and
memory values. Five runs failed from the random starts ``seed1`` and
``seed2`` and passed from the others::

    OPEN  gatesim      7 of 13 items passed, 50 s
            fail synth/test=workload: fails from seed1, seed2: BENCH FAIL: case
            workload at 38402.459 ns: record 0 beat 1 field FP_STS: expected
            000001a501a58100 (mask ffffffffffffffff, tlast 0), got
            000001a503d08100 (tlast 0)

The runs sizes_b, full_scale, review_commands and review_frames failed on
FP_STS in the same way. All twelve runs pass on the RTL in the bench check,
which starts from zeros.

2 Diagnosis
-----------

The netlist is not at fault. The same five runs fail on the RTL once Verilator
starts from random values (``--x-initial unique``, ``+verilator+rand+reset+2``),
for example::

    BENCH FAIL: case workload at 38452.459 ns: record 0 beat 1 field FP_STS:
    expected 000001a501a58100 (mask ffffffffffffffff, tlast 0), got
    000001a504928100 (tlast 0)

``first_path`` computed its figure correctly from wrong taps. The STS taps of
``u_slice3``, lanes 4 to 15, carried about 8.9e6 on top of the right sum. They
came from the rotate network's code and clear chains, which still held their
start values when the slice's clock began in the first frame, so those lanes
took random codes just after the frame's clear.

The chains have an asynchronous reset, but the slice gate's enable flop is reset
to 0, so the slice clock stops while the core reset is low. A simulator applies
an asynchronous reset only on a falling edge of its net. ``core_west_reset_n``
is driven by a ``reset_sync`` flop, which can start at 0, so the net never
falls and the slice flops keep their start values until their first clock edge.
A slice whose gate happened to pass clock edges during reset was cleared on
them. In silicon a low reset clears the flops without a clock, so this is a
simulation hazard, but sign-off judges the simulation. From two further seeds
the RTL runs hung with no result beat, and the fix below removed those failures
as well.

3 Fix
-----

The enable flops of the six root gates (four slices, the spine, the analysis
units) are now reset to 1 (commit 9404b57). They sit on the ungated root, so
they take that value on the first clock edge of the reset even when their own
reset net never falls, and every gated flop is then clocked, and cleared,
during reset. The enables follow the sequencer from the first cycle after the
release. No port, record or latency changes.

4 Figures
---------

The table below compares the two commits. The RTL runs are the twelve bench
runs from ten random starts each.

================================================ =============== ===============
Run                                              766f619         9404b57
================================================ =============== ===============
Sign-off gatesim, synthesized netlist            7 of 13 items   12 of 13 items
Runs failing from a random start, netlist        5 of 12         0 of 12
RTL runs failing from a random start             19 of 120       0 of 120
RTL bench from zeros                             12 of 12 pass   12 of 12 pass
================================================ =============== ===============

After the fix, every synthesized-netlist item passes from seed1, seed2, seed3
and all ones::

    OPEN  gatesim      12 of 13 items passed, 50 s
            error final/build: files.odb: there is no file
            build/bimini_cir/6_final.odb

5 What was not checked
----------------------

The final netlist was not simulated, since this build has no routed top, so
the item ``final/build`` still fails. The other clock gates (the FIFO entry
gates, the sample port gate and the result capture gate) are closed in reset as
before. None of the 120 random-start RTL runs failed through them.
