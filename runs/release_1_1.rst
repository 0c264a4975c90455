=====================================
Release 1.1 run
=====================================

Release 1.1 comes from one run in a clean checkout, with ``build/`` empty at
the start (``release_1_1``): ``SIGNOFF_ARGS=--record make signoff THREADS=8``
from 12:02 UTC, then ``make handoff THREADS=8``. The clone was made at
7d55481. At 13:07 UTC, while the slice's sign-off and the top's layout stages
ran, it was moved to 6527e00, whose changes after 7d55481 are runs/README.rst,
runs/eco1.rst and signoff/pending only (the ECO's record row removed, since
this run writes that record and sign-off fails a row under which nothing
fails, and the goals rows' figures); no layout stage reads those files, and
the run's sign-offs read signoff/pending after the move. Every stage of both
levels, release 1.0's sign-offs, the ECO layout, its sign-off, the project's
checks on it and the hand-off views come from that run. Sign-off wrote its
figures to ``runs/signoff.csv``, and ``runs/release_1_1_figures.txt`` lists
every figure of the run (``scripts/collect_figures.py``).

1 Steps
-------

=================================== ================================================
Step                                Result (UTC)
=================================== ================================================
Slice stages, synth to views        final 12:14, views 12:25
``signoff-slice+top-layout``        SIGNOFF PASS cir_slice: 29 passed (12:38); top's
                                    final database at 13:45, SHA-256
                                    1b2fab27...cb016ac, equal to eco/release_1_0.txt
``signoff-top+eco-layout``          SIGNOFF PASS bimini_cir: 30 passed (14:20), setup
                                    +0.059 ns, hold +0.039 ns, as in release_1_0,
                                    whose record rows it left unchanged; the ECO's
                                    final stage at 14:30
``eco-signoff``                     SIGNOFF OPEN bimini_cir_eco1: 29 passed; open:
                                    rtl, goals (both rows of signoff/pending); record
                                    written (19 figures)
``eco-checks``                      14 of 14 checks pass (16:53)
``make handoff``                    30 files and the manifest (16:54)
=================================== ================================================

2 The ECO stage
---------------

Worst setup at slow after each round's extraction, from the stage's log
(``build/eco1/bimini_cir/reports/eco_repair_slack_round*.rpt``):

======= ================================ ====================================
Round   Setup, slow                      Round's changes
======= ================================ ====================================
0       -2.507 ns (TNS -5.718 ns)        the patch as routed
1       -0.008 ns (TNS -0.010 ns)        90 cells new or resized, 162 nets
                                         rerouted
2       +0.013 ns                        5 cells, 10 nets; every scene met
======= ================================ ====================================

The stage ended after round 2, the first round with every scene's setup and
hold met, and passed that round on::

  eco repair round 2 meets setup and hold in every scene, kept as build/eco1/bimini_cir/5_3_eco_met.odb
  eco repair: clkbuf_leaf_35_spine_clk/X drives 9 loads with its antenna diodes and 8 without, within 8
  eco repair: round 2 meets setup and hold in every scene and is passed on

These rounds equal those of the development run ``eco1_prev8`` up to round 2
(``runs/eco1.rst``, section 8.13).

3 Sign-off of the ECO layout
----------------------------

``signoff run signoff/bimini_cir_eco1.toml`` (signoff 1.6d, with
``--record``)::

    SIGNOFF OPEN bimini_cir_eco1 (not signed off): 29 passed; open: rtl, goals; not applicable: rebuilt, faults, record
    OPEN  rtl          5 of 6 items passed, 832 s
            fail registers: 3463 of 7189 registers' next states differ from the RTL: cmd_tready, ...
            note: 14 registers of the RTL have no partner: u_cmd_decoder.last_index[1], ...
            note: 4 registers of the final netlist have no partner: _45423_, u_frame_ctrl.part[1], ...
    PASS  drc          3 of 3 items passed, 1735 s
    OPEN  goals        4 of 6 items passed, 0 s
            fail cells_removed: 683 (at most 200) [open: ...]
            fail nets_rerouted: 3293 (at most 2500) [open: ...]
    N/A   record       19 figures were written to runs/signoff.csv, not compared

Every other check passed: lock, design, size, bench (18 of 18), structure,
antenna, placement, parasitics, electrical (19 of 19), slack (39 of 39),
corners, crossings, grid, clocks, constrained, exceptions, sdc,
``[frozen]`` (4 of 4), coverage, macros, gate simulation (24 of 24), power,
routing, IR, equiv (6 of 6), LVS (12 of 12, the slice passed in the same
run), mutants and levels. Its main figures:

=================================== ==============================================
Figure                              bimini_cir_eco1
=================================== ==============================================
Setup, func, slow                   +0.013 ns, u_frame_ctrl.tap_read[0]_reg to
                                    u_pulse_check.scaled_i[6]_reg
Hold, func and shift, fast          +0.050 ns, fifo_data[21]_reg to
                                    u_sample_spine.data_s1[21]_reg
Hold, func, slow                    +0.210 ns
Setup, shift, slow                  +0.949 ns
Recovery / removal, func            +0.866 / +0.095 ns
Slew, worst pin                     0.584 ns at A_DIN[20] of the result buffer's
                                    SRAM, against 0.595 ns
Fanout, worst pin                   8 at clkbuf_leaf_35_spine_clk/X, against 8
                                    (its antenna diode counts as capacitance)
Static IR drop, VDD / VSS           0.180% / 0.191% (sign-off's own check)
Power, workload, typical            169.9 mW
Standard-cell area                  831,489 um2 (828,709 in release 1.0)
Synthesized cells                   30,217 (30,062)
``[frozen]``: cells added, removed  995, 683
``[frozen]``: resized, moved        2, 0
``[frozen]``: nets rerouted         3,293
=================================== ==============================================

The RTL check's row is the tool's (signoff/pending): in the same run equiv
proves the final netlist equal to the patched synthesis, and gate simulation
passes every bench run on the final netlist. The goals of cells removed and
nets rerouted were set before the stage took up the removal of the result
crossing's 565 hold cells; they are kept as set and stay open.

4 Project checks on the ECO layout
----------------------------------

``make eco-checks`` (``build/checks_eco1``) ran the project's 14 checks on the
ECO's top with release 1.0's slice, on sign-off's netlists and parasitics.
Every one passes:

=========================== ================================ ================================
Check                       release_1_0                      release_1_1 (ECO layout)
=========================== ================================ ================================
Scan flush                  pass                             pass: slice 4 chains, 2,399
                                                             flops; top 8 chains
Four-state reset            pass                             pass (patched RTL), 0 unknown
                                                             control samples
Flat timing                 setup +0.059, hold +0.038 ns     setup +0.013 ns (slow, core_clk),
                                                             hold +0.050 ns (fast, both modes)
Model boundary (slice)      +0.008 ns at most                0.008 ns at most, both modes
                                                             and corners
Block model                 func only, +0.002 ns at most     both modes, 0.004 ns at most at
                                                             compared ports, 0.010 ns at the
                                                             max-delay ports
core_clk insertion / skew   4.444 / 0.784 ns                 4.430 / 0.632 ns
smp_clk insertion / skew    2.462 / 0.458 ns                 2.553 / 0.549 ns
host_clk insertion / skew   1.732 / 0.194 ns                 1.740 / 0.181 ns
Scheduled offsets           none                             none
Hold-buffer share           4.64 / 1.51 / 2.78%              3.60 / 1.51 / 2.36%
(top / slice / block)
Idle power                  8.81% (14.084 of 159.807 mW)     8.83% (14.132 of 160.067 mW)
IR drop, top VDD / VSS      0.958 / 1.317%                   0.958 / 0.690%
IR drop, slice VDD / VSS    0.950 / 0.212%                   0.950 / 0.212%
Utilization, channels       51.74%, 26.46 um                 51.74%, 26.46 um
TopMetal2, clock slew       pass                             pass
=========================== ================================ ================================

core_clk's skew is 0.632 ns after the ECO's skew trim (0.784 ns in release
1.0, against 0.8 ns). smp_clk's skew rose from 0.458 to 0.549 ns and its
insertion by 0.09 ns, although the ECO builds nothing on that tree, as on
the first development layout (``runs/eco1.rst``, section 6); the cause was
not traced. The top's VSS drop fell from 1.317% to 0.690% with the metal-only
feed of the weak rail.

5 Hand-off
----------

``make handoff`` wrote the views of both levels from the slice's final
database and the ECO's top (``build/eco1/bimini_cir``, final database SHA-256
ba8a8f92fc8a0b91cfb618db21ccc57aeb25b2ea84cdaf499896b37385e9d711), with the
offset record from the ECO layout's checks. Its manifest is kept as
``runs/release_1_1_handoff_manifest.txt``; it names 6527e00 and lists the one
file of the checkout that the run changed, ``runs/signoff.csv``, whose new
rows (``bimini_cir_eco1``) the release commit carries. The layout picture
``runs/bimini_cir_eco1_routed.png`` is the ECO's final stage view from this
run.
