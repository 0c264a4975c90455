..
   ===========================================================================
   lanes24_sts.rst : the top bench at LANES 24
   ===========================================================================

Top bench at LANES 24
=====================

1 Run
-----

The top was simulated at ``LANES`` 24 to check that the output buffer reserves
``4 * LANES`` STS words (96) and gives the ring the other 160, so that the
taps above lag 63 reach the host and no record beat overwrites them. The
sign-off bench cannot override ``LANES``, which is a parameter of ``cir_pkg``,
so the run is separate from it.

The RTL of commit 08c22ba was built with Verilator 5.046 (``-DFUNCTIONAL``,
the kit's functional SRAM models and ``tb/cell_models.sv``). Only the
``LANES`` line of ``cir_pkg`` was changed, in a copy under build/lanes24, so
all four slices hold 24 lanes. The testbench ``tb/bimini_cir_tb.sv`` was used
unchanged. Its case files were written by the twelve runs of
``tests/gen_cases.py`` with the script's ``LANES`` and ``WINDOW`` set to 24 and
96, so every expected beat comes from the reference model at 24 lanes. The
run is ``make test-lanes24``, which is part of ``make test``::

    LANES 24: 96 reserved STS words, 160 ring words, built in 12.4 s
    workload: PASS, 1 of 1 cases passed, 1 with taps above lag 63, 0.2 s
      input_rate_pct 100.00
    full_scale: PASS, 2 of 2 cases passed, 1 with taps above lag 63, 1.2 s
      four_full_segments_full_scale      passed     32 taps above lag 63   1 records, 1125 beats, 307.1 us
    LANES 24: 12 runs passed, 0 failed, 17.4 s in all

The whole target took 17.7 s of wall time from a clean build folder.

2 Results
---------

Every run passed. The table below gives each run's cases, the cases whose
records carry STS taps, and the tap beats above lag 63 that the bench
compared in full against the model.

================ ======= ============= ============= ========= ========
Run              Cases   Cases with    Taps above    Result    Time (s)
                         STS taps      lag 63
================ ======= ============= ============= ========= ========
workload         1       1             96            pass      0.2
idle             1       0             0             pass      0.1
sizes_a          6       5             192           pass      0.2
sizes_b          3       2             96            pass      0.3
full_scale       2       1             32            pass      1.2
review_frames    8       2             128           pass      0.2
review_commands  14      4             256           pass      0.2
reset_mid        3       3             160           pass      0.1
sweep_marker     56      0             0             pass      0.8
sweep_command    56      0             0             pass      0.5
sweep_beat       48      0             0             pass      0.9
reset_random     7       7             224           pass      0.3
================ ======= ============= ============= ========= ========

In all, 25 cases sent 37 STS records, and 1,184 taps above lag 63 matched
the model. Four full segments ran in workload, ``nsym128_four_segments`` and
``four_full_segments_full_scale``, the last at full scale (STS peak part
2,089,040, no STS_SAT). A frame record at N_SYM 128 with STS is 1,125 beats
long, against 1,093 at 16 lanes. The sustained workload kept an input rate of
100.00% with 24 lanes.

3 Checks of the bench
---------------------

Three further runs were made by hand on the same sources, outside the make
target. They show that the bench sees the fault of the review row and that
the pass does not depend on the start state.

* The ring was moved back to word 64 in a copy of ``result_path`` (buffer
  address ``64 + ring index``, as before the fix), with LANES 24. Every STS
  run that was tried failed at the first tap above lag 63, for example::

      BENCH FAIL: case four_full_segments_full_scale at 306532.459 ns: record 0
      beat 1093 field Q: expected 2040ffd7d8002788 (mask ffffffffffffffff,
      tlast 0), got 20400001f0fffdf4 (tlast 0)

  Beat 1093 follows 5 header beats, 1,024 Ipatov taps and 64 STS taps.
* The RTL at LANES 16 was run against the 24-lane case files of sizes_a,
  sizes_b, full_scale and workload. Each failed at the header field TAPS_STS
  (64 against 96).
* The LANES 24 build was run from random flop and memory values
  (``--x-initial unique``, ``+verilator+rand+reset+2``, seeds 1 to 5). All 60
  runs passed.

The table below compares the buffer layout before and after the fix, both at
LANES 24.

==================================== ==================== ====================
Run at LANES 24                      Ring from word 64    Ring from word 96
==================================== ==================== ====================
sizes_a                              fail, beat 197       pass
sizes_b                              fail, beat 1061      pass
full_scale                           fail, beat 1093      pass
workload                             fail, beat 1093      pass
Other eight runs                     not run              pass
==================================== ==================== ====================

4 What was not covered
----------------------

Only the RTL was simulated at 24 lanes. No synthesis, layout, netlist
simulation, timing or power ran at that size, and the sign-off checks
judge only the release value of 16. No
other lane count above 16 was run at the top, and the four-state Icarus
simulation was not run at 24 lanes. The SRAMs are the kit's functional models,
without their timing checks.
