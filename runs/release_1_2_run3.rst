===============================================
Clean-checkout run of the patched top (r12rel3)
===============================================

``r12rel3`` is ``SIGNOFF_ARGS=--record make signoff THREADS=8`` and then
``make handoff THREADS=8`` in a clean clone of commit 1b28241, with
``build/`` empty at the start, on a machine whose development build was
empty as well. It started at 22:32 UTC on 2026-12-30. ``make signoff``
stopped at its ``signoff-checks`` step (exit 2 at 02:08 UTC), because the
block model check missed its limit at one port (section 3). ``make
handoff`` then ran (exit 0, 02:11 UTC), and so did the step after
``signoff-checks``, ``make patched-rtl-netlist`` (exit 0, 02:09 to 02:11
UTC), by hand in the same clone, since ``make signoff`` stops at its first
failure. The run is therefore not a release: release 1.1 stays current.

Times are the files' times in the clone (UTC). The verdict lines of each
step are in ``runs/r12rel3.txt``.

1 Steps
=======

=================================== ================================================
Step                                Result
=================================== ================================================
Slice stages, synth to views        final 22:41, views 22:48
``signoff-slice+patched-layout``    SIGNOFF PASS cir_slice: 28 passed (22:56); the
                                    patched top's routed database at 23:23, eco
                                    stage 23:23 to 23:57, final database 23:58
``signoff-patched+layout-checks``   SIGNOFF OPEN bimini_cir_patched-final: 28
                                    passed, open: rtl, on its 'tool:' row (00:34;
                                    DRC 2,031 s); ``make layout-checks``: RESET
                                    DOMAINS PASS and CHECKS PASS (00:21)
``signoff-checks``                  CHECKS FAIL: block-model. Flat timing (00:38),
                                    model boundary (00:51), clock tree and offsets
                                    (00:36) pass; block model fails at 02:08, after
                                    the top's views (00:56) and both levels' shift
                                    views (02:03)
``patched-rtl-netlist``             by hand after the stop: PASS rtl, 6 of 6 items
                                    (103 s)
``make handoff``                    30 views and records with their manifest
                                    (``runs/release_1_2_run3_handoff_manifest.txt``)
=================================== ================================================

The four groups of ``signoff-checks`` ran side by side (1b28241). The
block model group wrote the top's views first (three corners, 00:34 to
00:56) and then the slice's and the top's shift views, one corner at a time
(00:56 to 02:03), so it took 90 minutes; the other groups ended within 17.

Sign-off's lock check reads the locked limits beside the checkout, which a
clone elsewhere does not have, so in this run it was "not applicable".
``signoff run signoff/cir_slice.toml --only lock`` and the same for
``signoff/bimini_cir_patched.toml`` in the development checkout at 1b28241,
beside the locked limits, pass (3 of 3 and 2 of 2 items).

2 Figures
=========

The patched top's sign-off gives the same 19 record figures as the
development run ``patched_dev5`` (``psign5``): ``--record`` rewrote
runs/signoff.csv and the file stayed byte for byte the committed one. The
eco stage's last round read the same slacks as ``patched_dev5``'s (setup
+0.069 ns at slow, hold +0.077 ns at fast, shift hold +0.185 ns at slow and
+0.077 ns at fast), and the final stage's picture is byte for byte
``runs/bimini_cir_patched_routed.png``.

Slice (``signoff/cir_slice.toml``): setup +0.211 ns at slow, hold +0.067 ns
at fast, 13,197 logic cells, 2,399 registers, 51.74% utilization. Its hand-off
netlist, LEF and six Liberty files have the SHA-256 of release 1.1's
hand-off (``runs/release_1_1_handoff_manifest.txt``); its GDS and SPEF files
differ in bytes from release 1.1's, as files written on another day do.
Neither was compared further.

Patched top (``signoff/bimini_cir_patched.toml``): setup +0.069 ns at slow,
hold +0.077 ns at fast (slack 39 of 39 items); worst slew 0.456 ns at
``A_DIN[56]`` of the result buffer's SRAM against 0.5952 ns; 28,366 logic
cells and 7,214 registers besides the four slices (81,154 logic cells in
all); standard-cell area 839,820 um2; 169.82 mW on the workload. DRC 3 of 3,
LVS 12 of 12, antenna, electrical, equiv, bench (18 of 18), gatesim (24 of
24), mutants, coverage, crossings, clocks, power, IR, routing and levels
pass. rtl: 5 of 6 items; the registers item reports 3,498 of 7,230
registers as different, with 34 RTL and 22 netlist registers without a
partner, as on ``patched_dev5``, under its 'tool:' row of signoff/pending.

Project checks (``make layout-checks``, ``make signoff-checks``):

=============================== ===============================================
Check                           Result
=============================== ===============================================
reset domains                   0 registers
scan                            slice 2,399 flops in 4 chains, top 16,810 in 8
reset                           0 unknown control samples
utilization, channels           51.74%, 26.46 um
hold-buffer share               top 3.76%, slice 1.51%, block 2.43%
armed-idle power                8.86% (14.169 of 159.841 mW)
IR drop (both levels, 1.08 V)   VDD 0.475%, VSS 0.451%
TopMetal2 spacing, clock slew   pass
flat timing                     setup +0.069 ns at slow, hold +0.067 ns at
                                fast, both modes
model boundary                  slice models at most 0.009 ns optimistic
clock tree                      insertion core_clk 4.411 ns, smp_clk 2.585 ns,
                                host_clk 1.387 ns; skew 0.696, 0.310, 0.098 ns
offsets                         49 core_clk sinks scheduled, at most 0.599 ns,
                                recorded in offset_record.txt
block model                     FAIL: 1 miss, below
=============================== ===============================================

The clock tree check passes on this layout: ``patched_dev2``'s miss
(core_clk 5.473 ns against 5.1 ns) does not recur with the tree stage's
clock wires estimated on Metal4. Its row left signoff/pending.

3 The block model miss
======================

``checks/block_model.py`` compares the top's own Liberty models with the
flat netlists of both levels, port by port. Every port passes in shift mode
at both corners (at most 0.004 ns optimistic; ``patched_dev2``'s misses at
``scan_in[3]`` and on the ``host_rst_n`` bound do not recur) and in
functional mode at fast. In functional mode at slow one port misses::

    MISS func slow scan_in[0] setup: model 6.192 ns, flat 6.179 ns, optimistic by 0.013 ns

This is the bound ``set_max_delay 5.0 -from [get_ports scan_in*]`` of the
functional constraints, timed with clock latency in both sessions; the
limit is 0.010 ns. A probe of the two sessions (``report_checks -from
scan_in[0]``, with the check's own constraints and files;
``runs/block_model_probe.tcl``, output in ``runs/block_model_probe.txt``)
shows the paths:

* flat: ``scan_in[0]``, the ECO's port buffer ``port_buffer21368``, then
  ``wire4781`` (sg13g2_buf_8) driving 0.439 pF of routed wire (0.328 ns of
  wire delay) to ``u_slice0``'s pin ``scan_in[0]``, whose first cell inside
  the slice, the hold delay cell ``hold5563``, sees 0.655 ns of slew
  (falling; 0.685 ns rising) and takes 0.916 ns, then
  ``u_slice0/ctrl_corr_q_reg/SCD``: arrival 1.695 ns, required 7.874 ns;
* model: the top's setup arc from ``scan_in[0]`` to ``core_clk``, 1.313 ns
  at the input slew of the constraints.

The model boundary check does not compare ``u_slice0/scan_in[0]``, since its
worst flat path is that bound. A third session between the two, the top's
routed netlist and sign-off's extraction with the slice's Liberty model
(``runs/block_model_probe_hier.tcl``), reads 6.183 ns. The 0.013 ns thus
splits into 0.004 ns of the slice's model at a pin reached at 0.655 ns of
slew, and 0.009 ns of the top's own model against the top's netlist with
that slice model. The second share is the larger. The views stage
extracts the level again for its models (flow/views.tcl), but the same
third session with that extraction (``bimini_cir_slow.spef`` of the views
folder) in place of sign-off's also reads 6.183 ns, so the extraction is
not the cause. The capture clocks differ at the port: ``core_clk``'s
driving cell gives 0.1066 ns of delay and 0.1549 ns of slew into the routed
port net in the third session, and 0.1015 ns and 0.1513 ns into the model's lumped
pin capacitance (0.0841 pF in both), 0.005 ns of the 0.009 ns at the
port alone; that the rest follows from the slew in the tree behind it is
a reading, not measured. By the same reading, that port difference enters
every check against ``core_clk``, and ``scan_in[0]`` misses because the
slice's share comes on top of it there; other ports were not probed.

Two mends are open: in the layout, a repeater on ``wire4781``'s net near
the slice, which shortens the long wire and lowers the slew at the slice
pin, and so the slice model's share; and in the model, the clock port's
routed net, which the model's lumped capacitance leaves out. Neither was
tried. The limit stays as it is, and the item stays open on its row of
signoff/pending.

4 What follows
==============

* The patched top is SIGNOFF OPEN (rtl's 'tool:' row) and misses the block
  model limit at one port by 0.003 ns. Its hand-off was written, but it is
  not a release, and release 1.1, with the four reset and test-mode
  defects, stays current.
* The model boundary check does not compare slice pins whose worst path
  is a max or min delay, such as ``u_slice0/scan_in[0]``; the slice model's
  0.004 ns there was found only by the probe of section 3.
* The next release run needs a mend of section 3 and then the same two
  commands in a clean checkout.
