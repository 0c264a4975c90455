==========================================
Reset and test-mode mends, patched layout
==========================================

Release 1.1's sources (release 1.0 with the clipping-count patch) broke four
rules of the interface datasheet. Two show in a simulation of the ports, and
two are reset-domain races that no two-state simulation shows. The released
sources stay as the lock holds them. The mends are ``eco/rtl_resets.patch``
and the new cases ``eco/tests_resets.patch``, applied after the clipping
count's patches to a copy in ``build/patched`` (``make patched-copy``), and
the top is laid out anew from that copy by the release's flow
(``make patched-layout``, ``signoff/bimini_cir_patched.toml``). The slice is
release 1.0's.

1 Defects and mends
-------------------

=== ============================================= ==========================================================
No. Defect                                        Mend
=== ============================================= ==========================================================
1   host_rst_n left a cut CODE, TEMPLATE or SIGNS  The host side keeps the target of a packet whose header
    target valid when its header was still in the  was taken and whose cmd_tlast was not, outside
    command buffer                                 host_rst_n, and sends it with the command buffer's flush
                                                   token. The core marks it invalid.
2   In test mode a one-beat record left with       tag1_last loads only with a ring read, so the flag stays
    res_tlast 0                                    with its word.
3   host_rst_n cleared core_clk registers          smp_rst_n and host_rst_n enter every domain through a
    asynchronously that core_rst_n registers       port_reset_sync and assert on a clock edge. Only
    sample (cfg, cfg_valid, arm_left, sign and     core_rst_n clears asynchronously.
    ring writes, the settings clock gate)
4   smp_rst_n cleared the sample FIFO head under   As 3. The FIFO pointers stay on core_rst_n, and a port
    the sequencer's state register                 reset empties a FIFO with a flush token, up to which the
                                                   read side drops words. marker_ts and marker_refused
                                                   change only at an accepted marker.
=== ============================================= ==========================================================

cmd_tready and res_tvalid are the flops' outputs gated by the host_rst_n pin,
since the datasheet has them low while host_rst_n is low and the flops now
clear on a clock edge. ``constraints/bimini_cir_resets.sdc`` makes the path
from the pin to the two outputs false: the sdc limit allows no maximum delay
over 5 ns, which the outputs' 4.5 ns external delay would leave at 0.5 ns.
The locked bench checks both outputs low at every host_clk edge while
host_rst_n is low.

2 Checks before and after the mends
-----------------------------------

The reset-domain check (``checks/reset_domains.py``) lists every register
that loads from a register or logic that another reset clears
asynchronously. The bench runs are sign-off's (``--only lock,design,bench``)
with the new cases, on release 1.1's sources and on the patched copy.

======================= ===================================== =====================================
Run                     Release 1.1's sources                 Patched copy
======================= ===================================== =====================================
reset domains           FAIL, 136 registers (rd_release11)    PASS, 0 registers (rd_patched)
bench, 12 runs          FAIL in reset_mid and review_commands PASS, 18 of 18 items (pbench1)
                        (bench_before)
reset_x (Icarus)        not run                               PASS, no unknown control sample
                                                              (chk_reset)
mutants, coverage       not run                               PASS both (pfunction)
======================= ===================================== =====================================

The failing lines on release 1.1's sources::

  fail run/test=review_commands: BENCH FAIL: case test_mode_status_last at 156367.006 ns:
       record 0 beat 0 field tlast: expected 5a07000100000000 (mask ffffffffffffffff, tlast 1),
       got 5a07000100000000 (tlast 0)
  fail run/test=reset_mid: BENCH FAIL: case host_reset_cut_code at 81232.459 ns:
       record 1 beat 0 field CODE_OK: expected 5a0d000000000001 (mask ffffffffffffffff, tlast 1),
       got 5a0f000000000001 (tlast 1)

The bench stops at its first failure. Run one at a time on release 1.1's
sources, host_reset_cut_template, host_reset_cut_signs and
host_reset_cut_code_idle fail on TPL_OK, SIGN_OK and CODE_OK, and
host_reset_cut_code_parsed (header already at the parser) passes, as it
should. The reset-domain list on release 1.1 names, among others, every
register of defects 3 and 4; its self-test fails a two-register design with
two resets on every call.

Mutants: two control mutants survive, ``u_pulse_check.done`` never reset and
the inverted ``FLAG`` case match in ``u_first_path.fp_out``. Both survived on
release 1.0 too, and no port shows either (``runs/bimini_cir_mutants.rst``).

3 Layout
--------

``patched_dev`` is ``make patched-layout THREADS=8`` at 4a262d3 on the
development build, with the slice of the killed clean-clone run ``r12rel2``
(its stages through views, at 703ff33, copied into the build). Worst slack
at slow and hold after each step, from the stage logs
(``build/bimini_cir_patched/logs``):

============================ ========================== ==========================
Step                         Setup, slow                Hold, worst scene
============================ ========================== ==========================
place                        -1.498 ns, TNS -10.3 ns    not timed
cts                          -1.689 ns, TNS -53.0 ns    +0.057 ns (fast)
grt                          -1.418 ns, TNS -28.1 ns    +0.091 ns (fast)
eco, round 0 (extracted)     -1.223 ns, TNS -55.7 ns    -2.165 ns (shift, slow)
eco, round 1                 -1.389 ns, TNS -15.8 ns    -1.025 ns (shift, slow)
eco, round 2                 -1.398 ns, TNS -14.4 ns    +0.050 ns (fast)
eco, round 3 (final)         -1.482 ns, TNS -16.8 ns    +0.050 ns (fast)
============================ ========================== ==========================

The stage ended with 19 electrical violations (``reports/eco_electrical.rpt``):
16 slew misses of up to 7.16 ns against 2.51 ns on the loads of
``_23130_``, an inverter of the test_mode tree that drives 15 loads, and one
clock buffer of a sample FIFO entry tree with a fanout of 16 against 8.

4 First-path magnitude stage
----------------------------

The worst setup path at every step of ``patched_dev`` runs through
``u_first_path``, from ``big_a_s1`` to ``mag_a_s2`` (the magnitude add of
the first-path search, ``larger + lesser / 2`` in ``rtl/first_path.sv``), a
unit that no patch touches. Section 6 traces most of that miss to buffer
chains of setup repair. The add itself is slow too: at synthesis, with ideal
clocks and no wires, the path arrives at 4.63 ns in the patched netlist and
at 3.53 ns in release 1.0's netlist synthesized on the same machine
(``r12rel2``, ``make top-synth``). Both netlists make it a carry chain.

Yosys turns the four-operand add into a ``$macc`` cell, whose final adder
does take the Han-Carlson map of ``flow/synth.tcl``: a probe module with the
same add has 15 gate levels after the fine synthesis without its ABC call,
and 37 with it. The chain comes from ABC, in that call (``abc -fast`` to
generic gates) and in the mapping with ``flow/abc_speed.script``, whose area
recovery works to the netlist's longest path. The script names no delay
target, so ``ABC_CLOCK_PERIOD_PS`` of 6,000, 4,000 and 3,000 ps gave the
same netlist, and so did ``map -D`` of 3,500, 4,500 and 5,500 ps in a copy
of the script (``exp_abc3500`` and the others): ABC's own timing of its
input (``stime -p``) puts the longest path behind an inverter with 515 loads
at 29 ns, and it cannot meet the target. Without area recovery (``map -r``,
``exp_abc_norec``) the netlist grows from 28,372 to 45,248 cells.

Trial ``exp_macc``: a scratch copy of the synthesis script with
``maccmap -unmap`` ahead of the fine synthesis, so that the 11 multi-operand
adds of the top become ``$alu`` cells with the Han-Carlson map. The path
then arrives at 4.11 ns at synthesis, and the top, taken through global
route at 6 threads with the same flow, read:

============= ========================== ==========================
Step          patched_dev                exp_macc
============= ========================== ==========================
place         -1.498 ns, TNS -10.3 ns    -0.810 ns, TNS -69.8 ns
cts           -1.689 ns, TNS -53.0 ns    -0.600 ns, TNS -75.3 ns
grt           -1.418 ns, TNS -28.1 ns    -0.599 ns, TNS -36.3 ns
============= ========================== ==========================

At global route the trial's worst path moves to the first-path unit's first
stage (``pair_a`` to ``u_first_path.half_a_s1``). The trial was stopped
there. It is not part of the flow. Trial ``exp_noabc`` (section 8) leaves out
the fine synthesis's ABC call instead.

5 Sign-off of patched_dev
-------------------------

``patched_signoff`` is ``make signoff-patched THREADS=8`` (``signoff run
signoff/bimini_cir_patched.toml``) on that layout, from 21:11 UTC, beside
``make layout-checks`` and the slice's sign-off on this machine
(``make signoff-slice THREADS=6``: SIGNOFF PASS cir_slice: 30 passed, setup
+0.211 ns, hold +0.067 ns). The failing items, each a row of
signoff/pending::

  FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: clknet_5_14_0_u_sample_fifo.u_fifo.g_gated.g_entry[8].entry_clk
        on Metal2 at u_sample_fifo.u_fifo.g_gated.g_entry[8].entry_word[24]_reg/CLK (ratio 298.82, at most 200.00)
  FAIL  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 16 pins over; worst _25331_/A1 7.156 ns (at most 2.507)
  FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -1.4821 ns (at least 0), u_first_path.big_a_s1[0]_reg/Q to
        u_first_path.mag_a_s2[14]_reg/D; 23 of 15384 endpoints miss, by 16.8 ns in all
  FAIL  rtl          5 of 6 items passed
        fail registers: 3354 of 7231 registers' next states differ from the RTL
        note: 34 registers of the RTL have no partner: u_sample_fifo.u_fifo.wr_bin[0], u_cmd_decoder.last_index[1], ...
        note: 22 registers of the final netlist have no partner: _46601_, _46604_, _46651_, _46653_, _46656_ and 17 more

Passed: lock, design, size, bench (18 of 18), placement, structure,
crossings (11 of 11, with the port resets as synchronisers), grid,
parasitics, corners, equiv, clocks, constrained, exceptions, sdc, coverage,
power, macros, gatesim (24 of 24), routing, ir and mutants. DRC passed after
10,613 s (862 rules, no marker). LVS passed every item but one: the top
compared 145,874 instances, 41,736 nets and 259 ports with no fault, and
``inside/cir_slice`` was an error, since no run of the slice's own had yet
said PASS on its GDS; levels failed for the same reason. Both read the
slice's run under ``build/signoff/cir_slice``, which was still running beside
this one; a run of levels alone afterwards passed (``levels_try``). record
was an error: ``runs/signoff.csv`` has no row for the patched top until a run
with ``--record``.

The electrical misses sit behind ``_23130_``, an inverter of the test_mode
tree driving 15 loads, which the flow's repair skips because test_mode is
under case analysis. The antenna miss is on the clock net of one sample FIFO
entry: ``entry_word[24]_reg`` of entry 8 lies 344 um from its leaf buffer,
and the 12 diodes that the repair rounds put beside it on that net left the
ratio where it was (the flow's electrical report also counted them as loads
of the buffer, 16 against 8; sign-off's fanout item passed). The RTL
check's unmatched registers include the new FIFO pointers, tokens and the
cut-packet registers, which the netlist has under the same names; equivalence
of the final netlist with its synthesis, the bench and gate simulation pass,
and the cause of the mismatch was not traced.

The project's checks on the layout (``make layout-checks``): reset domains,
scan shift, reset_x, slice utilization, channels, hold share, idle power, IR
drop, TopMetal2 spacing and clock slew pass. Flat timing (``flat2``, with the
patched constraints) fails on the same setup miss, -1.482 ns at
``u_first_path.mag_a_s2[14]``; its first run read the release's constraints
and also reported host_clk -0.407 ns at res_tvalid, the gated path that the
patched constraints make false. The model boundary check passes. The block
model, clock tree and offset checks had not ended.

6 Causes traced on patched_dev, and the flow settings for them
---------------------------------------------------------------

Setup. The worst path of ``patched_dev``'s final layout (-1.482 ns) runs
through 20 ``sg13g2_buf_16`` in series between two gates of the magnitude
add, each with a single load, scattered over 60 by 210 um: 2.2 ns of
buffers on a net whose ends lie 20 um apart. Setup repair at placement
(``flow/resize.tcl``) put them there. A probe that lists series chains of
``rebuffer`` cells (each driving one other) found 293 of that repair's 334
buffers in 11 such chains, of 2 to 46 buffers, in ``3_place.odb``. The repair
had read -0.314 ns before legalization and the stage -1.498 ns after it.
With each chain cut to its first buffer and no other change, the same
placed database reads -0.398 ns at slow on placement parasitics.

``BUFFER_CHAIN_LIMIT=2`` (patched.mk) cuts every series chain of more than
two such buffers to its first buffer, after setup repair at placement and
after the tree, and a second repair then only sizes and swaps
(``cut_buffer_chains`` in ``flow/common.tcl``). It stops the stage if
``remove_buffers`` takes other than the named buffers or a longer chain is
left.

Electrical. repair_design skips nets that case analysis holds constant.
``ECO_CASE_FREE_PORTS=test_mode`` frees test_mode during each routed round's
functional electrical repair (``flow/eco.tcl``). Trial ``casefree`` on
``patched_dev``'s final database, on placement parasitics: 22 slew violators
before, among them the 15 loads of ``_23130_``, and 1 after
(``scan_clk_buffer21876/A``, 3.07 ns against 2.51), with 90 buffers added on
85 nets.

Antenna. ``ECO_ANTENNA_BUFFERS=1`` gives every input that the last antenna
check still lists an ``sg13g2_buf_8`` beside it in the next round
(``flow/eco.tcl``): its input has 0.7254 um2 of gate against 0.2418 um2 for a
register's clock pin, so the same wire would read about a third of 298.82.

The slice's stages run the same code as before: the three settings are
given only on the patched top's command line. A rerun of the slice's stages
with the new flow files at 8 threads (``slice_check``) wrote the same
synthesized netlist and the same databases at every stage, final included,
byte for byte; its GDS and SPEF differ only in their time stamps.

Flop names. 57 flops of the patched top's netlist have no name, the mends'
``token_due``, ``dropping`` and ``port_start`` flops among them (each resets
to 1 and is mapped inverted), and the RTL check pairs registers more easily
by name. A copy of the synthesis script that names each flop after its
register before mapping gave the same netlist apart from those 57 names and
two flops that took another of their wires' names. At the
floorplan of each netlist, ``signoff --only rtl`` (runs ``rtl_old`` and
``rtl_new``) left 154 RTL and 152 netlist registers without a partner
without the names, and 17 and 4 with them; both runs also report about 7,000
registers as different, so the floorplan netlist stands in for the final one
only as far as the pairing goes. The 17 are the FIFO pointers' top bits
(equal to their Gray code's), ``last_index``, ``taps_last`` and the four
``cut_signs`` of the command decoder, which the netlist has under the same
names. A probe that evaluates the synthesized netlist's cone of
``cut_signs`` (outside the project's checks) gave the RTL's next state for
each of the four segment numbers in every combination of token, port reset,
port start, in_ready and in_tvalid; the check's reason for not pairing them
was not found.

The renamed netlist was then laid out (``layout5``, 8 threads): repair at
placement read +0.005 ns before legalization and -1.027 ns (TNS -25.5 ns)
after it, with a gate of the cmd_decoder to pulse_template path in the west
column between two ends in the east column, so that the path crossed the
slices twice. The same logic without the names reads -0.124 ns there
(section 7). The naming was taken out of the flow again.

7 Second layout: patched_dev2
-----------------------------

``patched_dev2`` is ``make patched-layout THREADS=8 SLICE_VIEWS=given`` at
a2df7d4 on the development build (run logs ``layout6``, ``layout6b`` and
``layout6c``; the eco stage's last run at dc610d9), with
the three settings of section 6; ``SLICE_VIEWS=given`` only keeps the
slice's stages out of the run, and the slice is the same as for
``patched_dev``. The synthesized netlist is byte for byte ``patched_dev``'s.
Worst slack at slow and hold after each step, from the stage logs:

============================ ========================== ==========================
Step                         Setup, slow                Hold, worst scene
============================ ========================== ==========================
place                        -0.124 ns, TNS -0.22 ns    not timed
cts                          -0.863 ns, TNS -31.7 ns    +0.053 ns (fast)
grt                          -0.924 ns, TNS -12.4 ns    +0.096 ns (fast)
eco, round 0 (extracted)     -0.718 ns, TNS -15.8 ns    -2.009 ns (shift, slow)
eco, round 1                 -0.560 ns, TNS -8.49 ns    -0.898 ns (shift, slow)
eco, round 2                 -0.568 ns, TNS -1.97 ns    -0.112 ns (shift, slow)
eco, round 3 (final)         -0.575 ns, TNS -1.99 ns    +0.055 ns (shift, fast)
============================ ========================== ==========================

The eco stage ran twice from the same routed database. In the first run
(``layout6b``), round 1's setup repair, which could still buffer, strung 25
``sg13g2_buf_1`` in series on the first-path add and read -1.988 ns (TNS
-22.2 ns) after it; that run was stopped in round 2, and the rounds above are
the second run's (``layout6c``, at dc610d9), whose setup repair only sizes
and swaps. It ended with no electrical violation and no antenna violation in
the flow's reports (``eco_electrical.rpt``, ``eco_antennas.rpt``), 5,711,862
um2 of cells at 79% utilization.

At placement the buffer chains were cut twice (10 chains, 281 buffers, after
setup repair at placement; 3 chains, 61 buffers, after the tree). Global
route ended with no overflow, and detailed route with no violation and no
antenna violation after one repair round. At global route, on placement
parasitics of its database, three groups of paths miss setup: the
first-path magnitude add (the carry chain of section 4, 7.3 ns of logic and
wire from ``big_a_s1`` to ``mag_a_s2``), 71 ``pulse_template`` registers,
whose write path from the command decoder in the east column passes a gate
in the west column (``u_cmd_decoder.opcode[5]`` to ``pulse_template[35]``
crosses the slice column twice), and two sample FIFO entry clock gates,
whose enable runs from ``u_sample_fifo.armed_s`` across the slice column
and ends behind an ``sg13g2_nor2_1`` at a slew of 2.4 ns.

8 Trial without the fine synthesis's ABC call
---------------------------------------------

Trial ``exp_noabc``: a scratch copy of the synthesis script with ``-noabc``
on the fine synthesis, so that only the mapping with
``flow/abc_speed.script`` runs ABC, then the flow's floorplan, placement,
tree and global route at 6 threads with ``BUFFER_CHAIN_LIMIT=2``.

================================ ========================== ==========================
Figure                           section 7's layout         exp_noabc
================================ ========================== ==========================
magnitude path at synthesis      4.63 ns                    2.74 ns
cells without ABC buffers        28,372                     29,285
place                            -0.124 ns, TNS -0.22 ns    -0.696 ns, TNS -3.23 ns
cts                              -0.863 ns, TNS -31.7 ns    -1.443 ns, TNS -13.7 ns
grt                              -0.924 ns, TNS -12.4 ns    -1.234 ns, TNS -6.93 ns
================================ ========================== ==========================

The magnitude add is no longer among the worst paths of the trial. Its
worst path at placement runs from ``u_cmd_decoder.word_index[6]`` to
``u_cmd_decoder.cfg_stage[99]`` across the slice column three times, and at
global route the worst is the core_clk reset tree's recovery at
``u_first_path.mag_b_s2[2]``. The trial was stopped at global route, and is
not part of the flow.

Trial ``exp_gpl``: a checkout of 4755d9f whose global placement adds
``-timing_driven_net_weight_max 4``, with the same netlist as section 7's
layout, taken through global route at 6 threads in a build of its own. It
read -0.033 ns (TNS -0.08 ns) at placement, -0.483 ns (TNS -39.9 ns) after
the tree and -0.770 ns (TNS -15.1 ns) at global route, against section 7's
-0.124, -0.863 and -0.924 ns. It was stopped there, and is not part of the
flow.

9 Sign-off of patched_dev2
--------------------------

``psign2`` is ``signoff run signoff/bimini_cir_patched.toml`` on
``patched_dev2`` with every check but drc and record (``--only``, 8 cores,
from 06:18 UTC); drc runs on its own (``pdrc2``, 3 cores), and record needs
a whole run with ``--record``. Its verdict is SIGNOFF FAIL with 25 checks
passed: lock, design, size, bench (18 of 18), structure, placement, grid,
crossings (11 of 11), equiv, parasitics, corners, coverage, clocks,
constrained, exceptions, sdc, macros, gatesim, power (169.94 mW), ir,
routing, mutants, lvs (12 of 12, the slice's own run PASS), levels and
goals. Hold meets in every scene, +0.0545 ns at fast in shift.

* antenna and electrical failed only on signoff/pending's rows of
  ``patched_dev``, which nothing failed under any more. With the rows
  removed, ``--only antenna,electrical`` passes both (``psign2_ae``: antenna
  1 of 1, electrical 19 of 19).
* slack is open on its row: setup -0.575 ns at slow, ``u_first_path.big_a_s1[0]``
  to ``u_first_path.mag_a_s2[23]``, 8 of 15,380 endpoints, TNS -1.99 ns; the
  five that the timing report lists are ``mag_a_s2[21]`` to ``[23]`` and
  ``mag_b_s2[22]`` and ``[23]``, the outputs of the first-path magnitude adds.
  Setup at typ and fast meets (+1.980 and +3.017 ns).
* rtl is open on its row, with the same counts as on ``patched_dev``: 3,354
  of 7,231 registers, 34 RTL and 22 netlist registers without a partner.

10 DRC, views and the project's checks of patched_dev2
------------------------------------------------------

``pdrc2`` is ``signoff run signoff/bimini_cir_patched.toml --only drc``
(3 cores) on ``patched_dev2``: drc PASS, 3 of 3 items, 4,445 s, with the
slice and the two SRAM macros as black boxes (the slice passed in its own
run) and density not checked, as the command notes.

``make layout-checks`` (``pchecks3``) gives CHECKS PASS: scan shift through
every chain of both levels, no register in the reset-domain check, the
four-state reset, slice utilization (51.74%) and channels, hold-buffer share
(4.81% of the top, 2.86% of the block), idle power (14.154 mW, 8.85% of the
workload's 159.951 mW), IR drop (0.485% on VDD across both levels at
1.08 V), TopMetal2 spacing and clock slew.

The views stage of the patched top first stopped in flow/model_checks.py
(``pschecks3``): the host_rst_n gate on ``cmd_tready`` and ``res_tvalid``
gives the model a combinational arc from host_rst_n, whose spread between
the latest and earliest arrival flow/model_checks.tcl did not measure. It
now measures every path from a data input to an output, and it removes the
data inputs' delays first: write_model_checks leaves them set against its
last clock, unset_input_delay without ``-clock`` does not remove them, and
they had made the earliest host_clk arrival at ``cmd_tready`` 1.167 ns in
place of 2.114 ns at slow. On ``patched_dev2``'s slow views every other row
of the table stayed within 0.1 ps, and the slice's slow table comes out byte
for byte as its views stage wrote it (``slice_spreads``,
``runs/slice_spreads.tcl``). The spreads of the new arcs are 0.0 to
9.5 ps in the three corners' tables. ``make patched-views THREADS=8 VIEW_THREADS=3 SLICE_VIEWS=given``
(``pviews4``, at 35f91de's flow) then wrote the three models. An earlier
attempt of the previous session's (``pviews3``) had failed on a table that a
concurrent views run of ``pschecks3`` was writing at the same time.

``make signoff-checks`` (``pschecks4``) on sign-off's netlists and
parasitics of ``patched_dev2``:

============== ======= =========================================================
Check          Verdict Figures
============== ======= =========================================================
flat timing    FAIL    setup -0.575 ns at slow on ``u_first_path.mag_a_s2[23]``,
                       the path of sign-off's slack check, and no other miss;
                       worst hold +0.054 ns (shift, fast); host_clk setup
                       +0.110 ns and smp_clk +0.269 ns at slow
model boundary PASS    1,148 slice pins in function and 1,152 in shift, the
                       slice's model at most 0.008 ns optimistic
block model    FAIL    the top's functional models pass (232 ports, at most
                       0.009 ns optimistic); the shift models miss on two
                       ports against 0.010 ns: hold at ``scan_in[3]``, 0.032 ns
                       optimistic at slow and 0.017 ns at fast, and the bound
                       on ``host_rst_n``, 0.025 ns at slow
clock tree     FAIL    core_clk insertion 5.473 ns against 5.1 ns, skew 0.689 ns
                       in a main group of 14,004 of 14,053 sinks (mean
                       4.863 ns), 49 offsets; smp_clk 2.536 / 0.324 ns, host_clk
                       1.641 / 0.292 ns
offsets        PASS    49 scheduled offsets, at most 0.610 ns
============== ======= =========================================================

The three slice shift models that the block model's dependencies wrote again
with 35f91de's script have the SHA-256 that release 1.1's hand-off manifest
records for them. The functional models, which the host_rst_n arcs are part
of, pass. Of the two shift misses:

* ``scan_in[3]`` is off by about 0.03 ns in both directions (setup 0.032 ns
  pessimistic, hold 0.032 ns optimistic at slow, and 0.025 ns pessimistic
  in the functional bound), which points at the port's net: its first cell, the
  repeater ``wire4778`` (``sg13g2_buf_8``), stands at (406.56, 816.48) um,
  816 um from the pin at (468.38, 0) um, and the model gives the pin
  0.1476 pF, where ``scan_in[0]`` to ``[2]`` have their repeaters within
  80 um of their pins and 0.014 to 0.018 pF. The model lumps that net's
  load at the port, while the flat timing sees its resistance. This was
  read from the final database and the model; no timing run isolated it.
* the ``host_rst_n`` bound differs only in shift mode, whose constraints
  (``constraints/bimini_cir_shift.sdc``) lack the functional constraints'
  false path from host_rst_n to ``cmd_tready`` and ``res_tvalid``, so the
  new combinational arc is bounded there. The bounded path is host_rst_n
  to ``res_tvalid`` through the gate: 0.839 ns in the model against
  0.864 ns flat at slow (``report_checks`` in both sessions of the check,
  with its constraints that count clock latency). The arc's model rows do
  not vary with the input's slew (write_timing_model writes the arc at one
  input slew, and flow/model_checks.py repeats it at each clock slew), while
  the flat session drives the port from the constraints' driving cell; that
  is the likely cause, and no run has isolated it.

The clock tree check holds every core_clk sink, top registers included, to
5.1 ns; the specification's limit reads "from the port to any slice sink".
The slice sinks reach 4.97 ns (2.99 ns to ``u_slice2``'s clock pin and
1.98 ns inside the slice). The late top sinks are registers of the west copy
of the command decoder's settings gate, at (410, 1,557) um: its 531 sinks
arrive at 5.03 to 5.47 ns. The 49 after 5.2 ns, 24 ``code`` and 25
``pulse_template`` registers, hang below two buffers of the gate's tree.
One (``clkbuf_4_14__f``) drives a repeater (``wire19612``) that feeds two
leaves at the north edge (x 616 and 681 um, y 2,375 um) and three beside
the gate, about 1,000 um apart; the other (``clkbuf_4_15__f``) feeds leaves
along the north edge from x 738 to 1,522 um. The whole
tree is later than release 1.0's (main-group mean 4.863 ns against
4.038 ns): at the tree stage the latest branch below the east tap is the
settings gate's east copy, 206 sinks over the east column's whole height
(y 38 to 2,412 um) with a mean of 4.711 ns and no delay cell, and every
other branch is delayed to it (``4_cts.log``: "latest mean arrival
4.711 ns after the shared delay"; the balance record of the first tree gave
3.858 ns). The trials ``exp_noabc`` and ``exp_gpl`` had the same branch
latest, at 4.639 and 4.549 ns.

The routed rounds then add to it. In eco round 1 the east column measured
0.959 ns early against the west (``5_3_eco.log``), and the eco stage's
column balance, which adjusts the east tap's line alone, put 0.94 ns of
cells there (``core_clk_east_delay``: a ``sg13g2_dlygate4sd3_1``, a
``sg13g2_buf_4`` after round 2's trim, and the ``sg13g2_buf_16`` at the
loads). On the west side the tree stage's delay stands in front of the
slices and the top's branches alike (``core_clk_balance19655`` to ``57`` and
``shared_delay19650`` to ``51``, 1.26 ns) and, below the west tap, in front
of the top's branches alone (``shared_delay19652`` to ``54``, 1.30 ns). A
probe in OpenSTA on sign-off's netlist and slow extraction (``clk_probe``,
``runs/clk_probe.tcl``, output in ``runs/clk_probe.txt``; cell swaps only,
the parasitics unchanged) read the latest top register,
``pulse_template[125]``, at 5.473 ns as the check does; with the east line's
delay gate and the two delay gates below the west tap swapped for
``sg13g2_buf_4``, it read 4.512 ns, an east analysis register 4.460 ns
against 5.053 ns, and the slice clock pins unchanged at 2.94 to 3.00 ns (slice
sinks 4.97 ns). The routed tree therefore carries about 0.9 ns that it does
not need. Taking it out needs the slices' branch in step, since the slices
would otherwise arrive about 0.9 ns after the top's registers; the probe
is not a layout, and it changes no file of the project.

The cause of the east column's 0.96 ns is the tree stage's wire estimate.
The tree stage balances on placement parasitics, with the platform's clock
wire resistance of 2.49 ohm/um, close to Metal2's, while the routed trunk
across the slice column runs on upper layers. The probe
``clock_estimate_probe`` (``runs/clock_estimate_probe.tcl``, output in
``runs/clock_estimate_probe.txt``) reads core_clk at the east tap's output
at 2.918 ns on ``patched_dev2``'s global-route database with placement
parasitics, 2.015 ns with global-route parasitics and 1.909 ns with clock
wires estimated on Metal4 (``set_wire_rc -clock -layer Metal4``), against
1.920 ns in sign-off's extraction of the final layout (``clk_probe``'s
report). At global route, with global-route parasitics, the west column's
registers averaged 4.804 ns and the east column's 3.803 ns.

11 Trial with both changes of section 8
---------------------------------------

Trial ``exp_comb``: a checkout of 1cb9acd whose global placement adds
``-timing_driven_net_weight_max 4`` (as ``exp_gpl``), with ``exp_noabc``'s
synthesized netlist, taken through global route at 6 threads in a build of
its own with ``BUFFER_CHAIN_LIMIT=2``. It met setup after repair at
placement (0.000 ns), and read -0.675 ns (TNS -9.23 ns) after the tree and
-1.496 ns (TNS -14.1 ns) at global route, with no overflow. The worst paths
after the tree and at global route end in the command decoder
(``u_cmd_decoder.cfg_stage[119]`` and ``u_cmd_decoder.span_ok``), as in
``exp_noabc``; the settings gate's east copy was again the latest branch
(251 sinks, 4.542 ns). The trial was stopped at global route and is not part
of the flow.

Trial ``exp_late``: a checkout of 35f91de whose tree stage leaves the
branches of the settings gate's two copies out of the balance (they neither
set the latest mean nor get delay cells), with ``patched_dev2``'s
synthesized netlist, taken through global route at 8 threads in a build of
its own. The latest mean below the taps fell from 4.711 to 4.532 ns (now
the analysis gate's, 978 sinks), and the latest core_clk register at the
tree stage, on placement parasitics, from 5.712 to 5.429 ns; it is still a
``pulse_template`` register of the settings gate's west copy, whose own
tree is that late. Setup read -0.863 ns (TNS -24.6 ns) after the tree and
-0.878 ns (TNS -9.77 ns) at global route, with no overflow, against
``patched_dev2``'s -0.863 and -0.924 ns; its placement was not byte for
byte ``patched_dev2``'s (-0.047 against -0.124 ns after repair). Leaving the
settings branches out of the balance therefore does not bring core_clk
under 5.1 ns by itself; the west copy's registers, spread from the gate to
the north edge, need a tree of their own nearer them. The trial was stopped
at global route and is not part of the flow.

Trial ``exp_wire``: the same checkout and netlist as ``exp_late``, without
its setting, whose tree stage estimates clock wires on Metal4's RC
(``set_wire_rc -clock -layer Metal4`` after the design is loaded, set by a
trial variable), taken through global route at 8 threads. The latest mean
below the taps fell from 4.711 to 3.631 ns. Setup read -0.242 ns (TNS
-0.67 ns) after the tree and -0.913 ns (TNS -7.57 ns) at global route, with
no overflow and the first-path add worst, against ``patched_dev2``'s
-0.863 ns (TNS -31.7 ns) and -0.924 ns (TNS -12.4 ns); hold +0.035 ns at
fast. At global route, with global-route parasitics (``column_probe``,
``runs/column_probe.tcl``, output in ``runs/column_probe.txt``; registers
between the slices are not counted), the west column's
registers averaged 3.711 ns (latest 4.228 ns), the east column's 3.274 ns
(latest 3.417 ns), and the slice clock pins stood at 1.79 to 1.87 ns, about
3.85 ns to a slice sink with the slice's 1.98 ns; on ``patched_dev2``'s
global-route database the same measure gave 4.804, 3.803 and 2.61 to
2.86 ns. The columns still differ by 0.44 ns there, which the eco stage's
east line would take up. The trial was stopped at global route and is not
part of the flow; the layout that takes the setting up is the next step.

12 Third layout: patched_dev3
-----------------------------

``patched_dev3`` is ``make patched-layout THREADS=8 SLICE_VIEWS=given`` at
718acfa on the development build, the flow of section 7 with the tree
stage's clock wires estimated on Metal4 (``CLOCK_WIRE_LAYER``, section 11).
Synthesis wrote ``patched_dev2``'s netlist byte for byte; placement, which
reran, read -0.047 ns after repair as in the trials ``exp_late`` and
``exp_wire``, not ``patched_dev2``'s -0.124 ns, and
the tree and global route repeated ``exp_wire``'s figures: latest mean
3.631 ns below the taps, setup -0.242 ns (TNS -0.67 ns) after the tree and
-0.913 ns (TNS -7.57 ns) at global route with no overflow, hold +0.035 ns at
fast.

Detailed route ended with no violation and no antenna violation. In the
eco stage's round 0, on the extracted routed layout, setup read -0.730 ns
(TNS -21.1 ns) at slow against ``patched_dev2``'s -0.718 ns (TNS
-15.8 ns), and round 1's column balance found the east core_clk column
0.125 ns early, against 0.959 ns on ``patched_dev2``; it began the east
line with one ``sg13g2_buf_16`` at the loads, with 0.084 ns left to make
up. After round 1 setup read -0.638 ns (TNS -6.05 ns) at slow, hold
+0.074 ns at fast and -0.858 ns in shift at slow (patched_dev2: -0.560 ns,
TNS -8.49 ns, and -0.898 ns in shift), and round 2 found the east column
0.039 ns early. The stage ended after round 3 with setup -0.652 ns (TNS
-4.23 ns) at slow, on the first-path add as before, and hold met in every
scene (+0.072 ns at fast, +0.221 ns in shift at slow), 5,702,427 um2 of
cells at 79%, no antenna violation and an empty electrical report, while
its last line counts 1 violation, which was not read further. The final
database and GDS were written (the run ended at 20:02 UTC, exit 0). Its
sign-off and DRC are section 13; its views and the project's checks were
not run.

13 Sign-off of patched_dev3, and the first-path add by ECO
----------------------------------------------------------

``psign3`` is ``signoff run signoff/bimini_cir_patched.toml`` with every
check but drc and record on ``patched_dev3`` (-j 8, 1,207 s for the
longest check): SIGNOFF PARTIAL with 27 checks passed, antenna and
electrical among them, and two open:

* slack: setup -0.652 ns at slow (18 endpoints, TNS -4.23 ns), the
  first-path add to ``u_first_path.mag_a_s2`` (-0.652, -0.60 and -0.42 ns
  on its three worst endpoints) and ``u_frame_ctrl.tap_store`` (-0.333 and
  -0.313 ns), where an ``sg13g2_o21ai_1``, the only size of that cell,
  drives 0.127 pF at a slew of 1.91 ns; hold +0.072 ns;
* rtl: 5 of 6 items. The registers item reads 3,488 of 7,220 registers'
  next states as different, with 45 registers of the RTL and 33 of the
  final netlist without a partner, while the outputs item proves all 67
  outputs and the macros item all 1,382 macro inputs equal. Its list of
  points (``rtl/points.txt``) names registers "only in the RTL" and "only
  in the final netlist" under the same name: ``u_frame_ctrl.symbol[0]`` to
  ``[10]``, ``u_cmd_decoder.cut_signs[0]`` to ``[2]`` and FIFO ``wr_bin``
  bits. In the final netlist ``\u_frame_ctrl.symbol[0]_reg`` drives the
  net ``\u_frame_ctrl.symbol[0]``, as in the synthesized netlist, where the
  same check pairs it. Two registers differ outright,
  ``u_result_path.ring_count`` and ``u_result_path.g_record_gate.ring_busy``.

``pdrc3``, ``--only drc`` on the same layout (-j 3): DRC passes, 3 of 3
items, 3,345 s.

The RTL check was then run on the synthesized netlist, which a new script,
``flow/netlist_db.tcl``, reads into an unplaced database (the toml's
``top_odb``): ``rtl_synth`` (a scratch configuration) and ``rtl_netlist``
(``make patched-rtl-netlist``) pass 6 of 6 items. On a copy of that
netlist with one ``sg13g2_xor2_1`` of the first-path add (``_23424_``) made
an ``sg13g2_xnor2_1`` (``rtl_netlist_bad2``) the registers item fails at
the 24 registers ``u_first_path.mag_a_s2`` that it feeds. With equiv's
proof of the final netlist against the synthesized one, which passes on
every layout, this places the registers item's miss in the check's pairing
of the final netlist, not in the design: the row of signoff/pending starts
with 'tool:', covers the variant "final" of the configuration only, and
``make patched-rtl-netlist`` (variant "synth") stands in for it. Its runs
on the committed configuration are in section 14.

The first-path add was taken on without a new placement. Trial
``exp_keep``, a whole layout with ``SYNTH_KEEP_MODULES=first_path``
(synthesis maps the module on its own, so ABC's area recovery of the rest
does not reach it), read -1.446 ns after placement on a command decoder
path whose cell legalization moved 867 um, -0.933 ns after the tree and
-0.254 ns at global route, with hold -0.161 ns at fast, and was not taken
further. Without the setting the synthesized netlist is byte for byte the
same (``synth_check``). The eco stage instead takes the D cones of
``u_first_path.mag_a_s2*`` and ``mag_b_s2*`` from a second synthesis with
that setting (``make patched-cones``; ``flow/cone_netlist.tcl``,
``copy_cones`` in flow/eco.tcl) in its first round, and buffers slow nets
on failing paths (``ECO_SLOW_NET_SLEW``). ``cone_probe``
(``runs/cone_probe.tcl``, output ``runs/cone_probe.txt``) ran both on
``patched_dev3``'s eco database with ``psign3``'s slow extraction: from
-0.65 ns (TNS -4.23 ns) to -0.33 ns (TNS -2.25 ns) after the cones (48
registers, 380 gates added, 407 swept), and to +0.02 ns (TNS 0) after two
slow-net buffers, with the changed nets on placement estimates.

14 Fourth and fifth layouts: the first-path cones by ECO
---------------------------------------------------------

``patched_dev4`` is ``make patched-layout THREADS=8 SLICE_VIEWS=given`` at
abc989b on the development build. Only the eco stage and those after it
reran, from ``patched_dev3``'s routed database: round 0 read -0.730 ns (TNS
-21.11 ns) as before. Round 1 copied the cones of 48 registers (380 gates
added, 407 swept), put a buffer at each ``scan_in`` pin
(``ECO_PORT_BUFFERS``: ``scan_in[3]`` drove 816 um of wire to its first
repeater, and the block model check found its shift model 0.032 ns
optimistic on hold, ``pschecks4``) and one slow-net buffer, and rerouted
2,547 nets: -0.476 ns (TNS -2.96 ns). Rounds 2 and 3 ended at -0.445 and
-0.482 ns (TNS -2.75 ns), hold +0.067 ns at fast and +0.160 ns in shift
at slow. The first-path add met; every failing path now runs from
``u_frame_ctrl.state[3]`` through ``_27280_``, an ``sg13g2_o21ai_1`` that
drives 0.144 pF of routed wire 310 um to its two loads at a slew of
2.15 ns, to ``u_frame_ctrl.tap_store`` and ``sts_wr_data``. In rounds 2
and 3 setup repair's pin swaps took that path to +0.009 and +0.058 ns on
the estimated wires of the nets that they touched, so the slow nets listed
after repair were none, and each routing gave the miss back.

``psign4``, every check but drc and record on ``patched_dev4``'s final
database (``-D top_odb=...``, -j 6, 1,317 s), at dc82bc5 with the
configuration's ``top_odb`` entry and without the variant (both committed
in 335bfff): SIGNOFF PARTIAL, 27 checks passed, open slack
(-0.482 ns, 9 endpoints, TNS -2.753 ns, the path above) and rtl (3,498 of
7,230 registers, 34 RTL and 22 netlist registers without a partner, among
them again ``u_cmd_decoder.cut_signs[0]`` to ``[3]`` and FIFO ``wr_bin``
bits on both sides); equiv proved all registers of its final netlist equal
to the synthesized one.

The eco stage now lists slow nets on each round's extraction before any
change as well as after setup repair, and counts paths within setup
repair's 0.05 ns margin (dc82bc5). A probe of the two lists'
procedures on ``patched_dev4``'s eco database with its own slow extraction
buffered ``_06987_`` (driver ``_27280_``) and ``_06929_`` (``_27213_``),
and read core_clk's worst path at +0.06 ns on estimates (from -0.48 ns).
``patched_dev5`` is the same command at dc82bc5; again only the eco stage
and those after it reran. Round 0's extraction listed 26 such nets, and
round 1 buffered 20 of them, the rest having been swept with the cones or
buffered by electrical repair, besides the cones and the ``scan_in``
buffers of ``patched_dev4`` (1,466 cells new, resized or moved, 2,578 nets
rerouted): -0.479 ns (TNS -0.831 ns) at slow, hold +0.075 ns at fast and
-0.823 ns in shift at slow before the next round. Round 2's extraction
listed no slow net; the round made 24 hold delay cells on failing setup
paths buffers and rerouted 136 nets, and its extraction met every scene:
setup +0.069 ns at slow, hold +0.077 ns at fast, +0.185 ns in shift at
slow and +0.077 ns in shift at fast. Round 3 ran for one fan-out of 9
against 8 at ``place13528`` (3 cells, 6 nets) and read the same figures,
and the stage ended with no violation (5,702,419 um2 of cells and macros
at 79%). The final database and GDS were written at 04:01 UTC, exit 0.

The RTL check of the synthesized netlist (section 13) runs as ``make
patched-rtl-netlist`` with the committed configuration (335bfff,
``runs/rtl_netlist.txt``): 6 of 6 items pass on the synthesized netlist
(``rtl_netlist3``, 248 s on one core), and the copy with one gate changed
fails at the 24 registers that it feeds (``rtl_netlist_bad3``). It is the
last step of ``make signoff``.

``psign5`` is the whole sign-off run with ``--record`` on ``patched_dev5``
(-j 6, 04:04 to 05:00 UTC, ``runs/psign5.txt``), after the slack row left
signoff/pending: SIGNOFF OPEN, 29 checks passed, slack among them (setup
+0.069 ns at slow, hold +0.077 ns at fast, 39 of 39 items), DRC (3 of 3,
2,739 s), LVS, antenna, electrical, equiv and mutants; rtl open on its
'tool:' row (3,498 of 7,230 registers, 34 and 22 without a partner, as
``psign4``). The record's 19 figures went to runs/signoff.csv as
``bimini_cir_patched-final``.

The views (``pviews6``, at 527d427) stopped in flow/model_checks.py: the
slow spread table read the earliest arrival at ``scan_out[4]`` and
``scan_out[5]`` up to 0.00015 ns after the latest, in functional mode,
against the script's bound of 1e-6 ns. The script now takes up to
0.001 ns as the delay calculator's rounding (f52a0a1); the same table
with one earliest arrival 0.00112 ns late still stops it. ``pviews7``
wrote the views. ``make layout-checks`` passes (``pchecks5``,
``runs/pchecks5.txt``), the reset-domain check with no register listed.

``make signoff-checks`` on ``patched_dev5`` (``pschecks5``, from 07:12 UTC,
CHECK_THREADS=4): flat timing passes (setup +0.069 ns at slow, hold
+0.067 ns at fast, over both levels and modes) and model boundary passes
(the slice's models at most 0.009 ns optimistic, setup and hold, both modes
and corners). The block model check rebuilt the slice's three shift models
with f52a0a1's scripts, each with the SHA-256 of release 1.1's hand-off,
and the top's; the block model, clock tree and offsets checks had not ended
when this was recorded, so the clock-tree and block-model rows of
signoff/pending keep ``patched_dev2``'s figures.

15 Clean-checkout run
---------------------

``r12rel3``, ``SIGNOFF_ARGS=--record make signoff`` and ``make handoff`` in
a clean clone of 1b28241, repeats ``patched_dev5``'s layout and sign-off and
runs the checks that ``pschecks5`` did not finish: clock tree and offsets
pass, and the block model check misses at one functional bound. Its record
is ``runs/release_1_2_run3.rst``.
