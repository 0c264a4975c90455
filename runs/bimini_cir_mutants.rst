..
   ===========================================================================
   bimini_cir_mutants.rst : surviving mutants of the top bench
   ===========================================================================

Surviving mutants of the top bench
==================================

1 Run
-----

Sign-off's mutant check on the top RTL at commit 16a681a
(``signoff run signoff/bimini_cir.toml --only bench,mutants -j 4``) passed its
bars with three survivors::

    PASS  mutants      2 of 2 items passed, 286 s
            note: survivor 15 (all): rtl/clock_mux.sv:13: u_core_mux.test_clk
            stuck at 1 at pin A1 of u_host_mux.u_cell
            note: survivor 90 (control): rtl/pulse_check.sv:243:
            u_pulse_check.done is never reset
            note: survivor 110 (control): rtl/first_path.sv:484: the case match
            for 'FLAG: begin' inverted, in the logic of u_first_path.fp_out

Each survivor was planted by hand in a copy of the RTL, and the twelve runs
were repeated on that copy to see whether any port shows it.

2 Scan clock of the host side
-----------------------------

Survivor 15 ties the scan clock input of the host clock mux high. In
operation test_mode selects host_clk, so the mutant changes nothing there, and
no run set test_mode. With test_mode at 1 the host side then gets no clock
edge at all. The ports show this, because the interface datasheet (section 7)
has scan_clk clock every flop in place of the three functional clocks.

The run review_commands now ends with the case test_mode_scan_clock. The bench
stops core_clk, smp_clk and host_clk while they are low, sets test_mode with
scan_en low and drives both of its sides from scan_clk. It sends 32 malformed
one-word packets, waits 4 us, leaves test mode and reads a status record,
whose CMD_ERR must be 32. A frame follows, whose timestamp must include the
smp_clk edges that scan_clk replaced. With the mutant planted the host side
never takes a word::

    BENCH FAIL: case test_mode_scan_clock at 145102.459 ns: record 0 beat 0
    field CMD_ERR: expected 5a00002000000000 (mask ffffffffffffffff, tlast 1),
    got 5a00000000000000 (tlast 1)

The same pin tied high at the core and at the sample clock mux fails the case
as well::

    BENCH FAIL: case test_mode_scan_clock at 144007.006 ns: 24 command words
    not taken within 4000 ns (915 taken so far)
    BENCH FAIL: case test_mode_scan_clock at 152982.459 ns: record 1 beat 0
    field TIMESTAMP: expected 000000453e (marker of frame 0), got 0000004464

Two earlier versions of the case, one with a frame and one with STATUS packets
in test mode, failed on the unchanged RTL. The frame's marker never reached
the sequencer, and the status record came out with tlast low::

    BENCH FAIL: case test_mode_scan_clock at 267127.006 ns: no result beat for
    127304 ns, 133 beats still expected, next f108000000000000
    BENCH FAIL: case test_mode_scan_clock at 141167.006 ns: record 0 beat 0
    field tlast: expected 5a07000000000000 (mask ffffffffffffffff, tlast 1),
    got 5a07000000000000 (tlast 0)

The clock gates inside the units take test_mode as their test enable
(specification, section 8.1). In test mode every entry of the sample, command
and result FIFOs is therefore loaded from the write data in every cycle, and
no record or packet of more than one word is kept. The interface datasheet
does not say so. The case sends the same single word again and again, since it
stays on cmd_tdata, and reads the errors after test mode.

3 Survivors that no port shows
------------------------------

Survivor 110 lets first_path load FP_OUT in every state but FLAG while it works
on the Ipatov CIR (sts_search low), where the RTL loads it in FLAG alone. The
flag is read only by the sequencer, in the first beat of the frame record,
which it sends in S_HEADER after S_FP_IP, S_FP_STS and S_PULSE. The record
of an aborted frame shows the flag as 0. The flag is
computed from STS_SEGS (sts_on), N_SYM, FP_IP and STS_W0 reduced modulo the
tap count. The settings change only between frames, FP_IP is written in
FINISH, and the reduction of STS_W0 ends during the peak search, so none of
them moves between FLAG and S_HEADER. With the mutant the flag is stale in
the FLAG cycle and the one after it. It is loaded again, from the same values
as in FLAG, in each IDLE cycle up to the one that takes the start of the STS
search, and the STS search then holds sts_search high until after the header. Without STS,
sts_on is low and both give 0. The two versions differ, for example, during
the next frame's Ipatov search, but never in S_HEADER. A shadow flop with the
mutated logic beside the real one agreed with it at all 247 headers of the
twelve runs (10 of them with FP_OUT set), while the two differed in 1,871
other cycles.

Survivor 90 leaves the done flop of pulse_check without its reset, so a done
pulse that is high when core_rst_n falls stays high through the reset. Its
only reader is the sequencer in S_PULSE, and both leave reset after the same
core_rst_n, the sequencer two cycles before pulse_check. The sequencer leaves
reset in S_DISARMED and needs a configuration, ARM, a marker and the whole
correlation before it reaches S_PULSE. Every analysis_clk edge clears done
unless a pulse check ends in that cycle, and the analysis gate opens in
S_CORR_END, so done is low long before S_PULSE. The twelve runs pass with the
mutant planted, from zeros and from three random starts each.

No port shows either survivor, in operation or in test mode, so no test can
catch them. Both stand as known weaknesses of the bench.

4 Figures
---------

The table below compares the sign-off runs before and after the new case.
Mutants proved equal to the RTL are replaced and not counted. At 929155d the
lock, design, bench, coverage and mutant checks all pass::

    PASS  bench        18 of 18 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 35 s
    PASS  mutants      2 of 2 items passed, 304 s
            note: survivor 90 (control): rtl/pulse_check.sv:243:
            u_pulse_check.done is never reset
            note: survivor 110 (control): rtl/first_path.sv:484: the case match
            for 'FLAG: begin' inverted, in the logic of u_first_path.fp_out


========================================= ================ ================
Item                                      16a681a          929155d
========================================= ================ ================
Mutants caught over all modules           29 of 30         30 of 30
Mutants caught in control logic           18 of 20         18 of 20
Survivors                                 15, 90, 110      90, 110
Bench runs passing                        12 of 12         12 of 12
Bench run time, summed over the runs      4.7 s            7.3 s
========================================= ================ ================

5 Not checked
-------------

The gate-level runs were not repeated with the new case, since no netlist of
the top was built for this work, so whether the case passes on the
synthesized and final netlists is not known. The RTL passes it from zeros,
from all ones and from four random starts.
