..
   ===========================================================================
   cir_slice_mutants.rst : surviving mutants of the slice bench
   ===========================================================================

Surviving mutants of the slice bench
====================================

1 Run
-----

The slice is tested in place by the top's testbench, so sign-off plants each
mutant in all four slices and compares only the ports of bimini_cir. Its
mutant check on the slice RTL at commit d8f6cd0 passed its bars with the same
ten survivors as the release run::

    signoff run signoff/cir_slice.toml --only lock,design,bench,mutants --out OUT/base -j 4

    PASS  mutants      2 of 2 items passed, 137 s
            note: survivor 7 (all): rtl/rotate_network.sv:70: u_rotate.sts_s2 stuck at 0
            note: survivor 23 (all): rtl/cir_slice.sv:80: ctrl_rd_en_q is never reset
            note: survivor 26 (all): rtl/acc_pipeline.sv:223: u_acc.res_sat is never reset
            note: survivor 27 (all): rtl/cir_slice.sv:131: spine_sts_q stuck at 1 in
            'spine_valid_q && spine_sts_q', in the logic of u_rotate.sts_valid
            note: survivor 92 (control): rtl/lane_array.sv:93: 'save || save_delay' stuck
            at 0 in 'save || save_delay || save_beat', in the logic of u_lanes.busy
            note: survivor 93 (control): rtl/cir_slice.sv:80: ctrl_clear_q is never reset
            note: survivor 99 (control): rtl/rotate_network.sv:151: u_rotate.sts_s1 stuck
            at 0 in 'sts_valid || sts_s1', in the logic of u_rotate.busy
            note: survivor 100 (control): rtl/cir_slice.sv:261: 'rotate_busy || lane_busy'
            inverted, in the logic of res_busy
            note: survivor 103 (control): rtl/acc_pipeline.sv:100: u_acc.corr stuck at 0
            in '!corr', in the logic of u_acc.read_s1
            note: survivor 106 (control): rtl/cir_slice.sv:261: 'rotate_busy || lane_busy
            || acc_busy' stuck at 0, in the logic of res_busy

OUT stands for the build folder of this work. Each survivor was planted by
hand in its own copy of rtl/ outside the repository, and the twelve runs were
repeated on every copy from all ones, and on all but the copy with survivor
27 also from zeros and from a random start (Verilator's rand reset 1, 0 and
2). All 336 runs passed, as in sign-off, and the copy with survivor 27 then
failed the new case of section 2 from all three starts. A never-reset mutant
was planted as a flop of its own without the reset, as in sign-off's mutated
netlist. A further copy of the unchanged RTL carried each survivor's changed
signal beside the real one, with counters at the slice ports and at the
readers of those ports in the top, over the twelve runs from the three starts
(36 runs, section 3).

2 STS words outside the spans
-----------------------------

Survivor 27 takes every spine word as an STS word, so the lanes also add the
ACC words of a frame, weighted by the sign window. The window is empty during
ACC whenever the previous frame's last span ran past its last pulse, and every
case so far chose SPAN_WORDS that way. The interface datasheet (section 4.2)
allows spans from 16 words with up to 4,096 pulses, and section 5.2 sets
samples beyond a span to 0, so a span may end with pulses still due.

The run sizes_a now ends with the case spans_shorter_than_pulses. It sends
two frames at N_SYM 16 with two segments of 32 pulses in spans of 16 words
(128 samples) and a gap of 8 words, so each span ends with about 24 pulses
unused. The second frame's ACC then meets the signs left at the end of the
first frame's last span. With the mutant planted the second record is wrong::

    BENCH FAIL: case spans_shorter_than_pulses at 162512.459 ns: record 1 beat 1
    field FP_STS: expected 00090108010dda00 (mask ffffffffffffffff, tlast 0),
    got 000901080113da00 (tlast 0)

The unchanged RTL passes the case from all three starts. The specification's
table of runs (section 9.1) names the case under STS segments.

3 Survivors that no port shows
------------------------------

The remaining survivors change a slice output, or a flop during reset, but
the top reads those outputs in ways that hide the change. The table below
gives each survivor, the slice port that differs and the outcome at the
ports of bimini_cir.

======== ============================ ============== ==========================================
Survivor Change                       Slice port     Outcome at the top's ports
======== ============================ ============== ==========================================
7        res_busy ends 1 cycle early  res_busy       None, the gate enable never differs
         after an STS word
99       res_busy gap after an STS    res_busy       None, the gate enable never differs
         word
92       res_busy rises 2 cycles late res_busy       None, the gate enable never differs
         at ctrl_save
100      res_busy high when idle, low res_busy       Record a few cycles earlier, slices
         while only the rotate                       clocked while idle, same data
         network or lanes are busy
106      res_busy always low          res_busy       Record a few cycles earlier, same data
26       res_sat kept through reset   res_sat        None, cleared by ctrl_clear before read
23       ctrl_rd_en_q kept until the  none           None
         first edge in reset
93       ctrl_clear_q kept until the  none           None
         first edge in reset
103      READ beats during CORR       res_valid,     None, nothing in the top takes a beat
                                      res_data       during CORR
======== ============================ ============== ==========================================

3.1 Busy flag
~~~~~~~~~~~~~

The top reads res_busy in two places only, in the slice's root gate enable
(``slice_clock_en`` or ``res_busy``, specification section 8.1) and in
S_CORR_END, which waits for all four flags to fall. The gate enable reaches
the gate two cycles after the busy term that raised it, so sts_valid alone
keeps the gate open up to the edge that adds the last STS word into the
lanes. The sts_s1 and sts_s2 terms (survivors 99 and 7) only hold it open
after that edge. ctrl_save arrives in S_SAVE, where ``slice_clock_en`` is high
anyway (survivor 92). The sequencer's seven-cycle hold after the ACC and span
parts also covers every word still in the spine. In the 36 runs the shadow
flags of survivors 7, 99 and 92 differ from res_busy at 240, 150 and 252 slice
clock edges, but the gate enable and the S_CORR_END decision agree with the
real ones in every cycle.

Survivor 106 lets S_CORR_END end at its fourth step, before the last
write-backs of the last CORR pass. The first-path scan then reads the CIR from
word 0 at one word per cycle, so it reaches the last pass's words, which are
word 8 and above, well after their write-back. N_SYM 16 gives the least
margin. A counter in the acc pipeline of the planted copy measured at least
32 slice clock edges from any write-back to a READ request of its word in
workload, sizes_a, sizes_b, full_scale, review_frames and reset_mid, against
43 in the unchanged RTL.

Survivor 100 ends S_CORR_END at the first cycle with no write-back in
flight, while the pair chain of the rotate network still runs, and its flag
stays high when the slice is idle. Survivors 100 and 106 both move the frame
record a few cycles earlier (workload FIGURE cycles 21,597 with 100 and
21,593 with 106, against 21,603), and every record still matches the model.
The interface datasheet gives no cycle-exact record latency or re-arm time,
only the minimum frame spacing, which both meet, so no case from the
specification can tell them apart. Survivor 100 also keeps the slice clocks
running in armed idle (the shadow gate enable differs in 519,087 core cycles
of the 36 runs), which shows only in idle power and not at a port.

3.2 Lost resets
~~~~~~~~~~~~~~~

Survivors 23 and 93 load ctrl_rd_en and ctrl_clear on every edge, reset or
not. Both come from flops of frame_ctrl that are reset to 0, and the slice
gates are open while core_rst is asserted. The reset_sync release also gives
at least two core_clk edges in reset after any pulse on core_rst_n, so both
flops are 0 long before the slice leaves reset, and the flops they feed are
held in reset until then. The shadow flops differ from the real ones at 84
and 24 edges in reset over the 36 runs, and at none after the release.
Test mode holds every reset inactive, so it adds nothing.

Survivor 26 keeps res_sat through a core reset, and the runs start from all
ones, so the slice port shows it until the next frame starts (116 slice clock
edges in the 36 runs). The sequencer reads res_sat only when it leaves
S_CORR_END, for IP_SAT. Every frame that reaches S_CORR_END entered S_TAKE on
the same condition that pulses ctrl_clear, and ctrl_clear clears res_sat.
IP_SAT read from the shadow flag never differed.

3.3 Reads during CORR
~~~~~~~~~~~~~~~~~~~~~

Survivor 103 turns every CORR read into a READ beat on res_valid and
res_data. The sequencer takes slice beats only in S_SAVE and while the CIR
reader has returns outstanding, and neither overlaps CORR, since S_CORR_END
waits until the last read has passed the pipeline. The shadow port differs in
102,252 slice clock edges of the 36 runs, none of them in S_SAVE or with
returns outstanding.

No port of bimini_cir shows survivors 7, 23, 26, 92, 93, 99, 100, 103 or 106,
in operation or in test mode, so no case can catch them. They stand as known
weaknesses of the slice bench. None is left open.

4 Figures
---------

After the new case the check was run again at b514358, whose RTL and bench
are those of 8540389::

    signoff run signoff/cir_slice.toml --only lock,design,bench,mutants --out OUT/span -j 4

    PASS  bench        15 of 15 items passed, 23 s
    PASS  mutants      2 of 2 items passed, 140 s
    SIGNOFF PARTIAL cir_slice (not signed off): 3 passed; not applicable: lock; ...

Survivor 27 is caught in sizes_a, and the other nine survive as in section 1.
The top's bench with the new case also passes
(``signoff run signoff/bimini_cir.toml --only lock,design,bench --out OUT/top_bench -j 4``,
``PASS  bench  18 of 18 items passed``).

The table below compares the two runs. Mutants proved equal to the RTL or set
aside by rule are replaced and not counted.

========================================= ================ ================
Item                                      d8f6cd0          b514358
========================================= ================ ================
Mutants caught over all modules           26 of 30         27 of 30
Mutants caught in control logic           14 of 20         14 of 20
Survivors                                 10               9
Bench runs passing                        12 of 12         12 of 12
Simulated time of sizes_a                 146 us           168 us
Bench run time, summed over the runs      5.3 s            6.4 s
========================================= ================ ================

5 Not checked
-------------

The runs above did not simulate the netlists, and the top's mutant check was
not part of them. Both were run afterwards at 7827ca8, on the synthesized and
final netlists of ``release_1_0`` (section 6). The shadow counters compare each survivor's signal with the real one in the
unchanged design, so for survivors 100 and 106, whose change does act on the
top, the planted runs are the evidence and the counters only locate the
cycles.

6 Netlists and the top
----------------------

At 7827ca8, sign-off's bench, gate simulation, mutant and coverage checks
were run on both levels, with the netlists of ``release_1_0``::

    signoff run signoff/cir_slice.toml --only lock,design,bench,gatesim,mutants,coverage --out OUT/slice -j 4
    signoff run signoff/bimini_cir.toml --only lock,design,bench,gatesim,mutants,coverage --out OUT/top -j 4

Every selected check passed at both levels (SIGNOFF PARTIAL, 6 passed, the
rest not run)::

    cir_slice   PASS  bench 15 of 15, gatesim 24 of 24, mutants 2 of 2, coverage 3 of 3
    bimini_cir  PASS  bench 18 of 18, gatesim 24 of 24, mutants 2 of 2, coverage 3 of 3

The slice's mutant check listed the nine survivors of section 3 and not
survivor 27. The top's listed its two known survivors, 90 and 110
(``runs/bimini_cir_mutants.rst``).
