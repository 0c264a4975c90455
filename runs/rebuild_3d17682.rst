=====================================
Top rebuilt at 3d17682
=====================================

Commit 3d17682 moves the slices' reset gate and its synchronizer beside the
slices' reset pins after global placement, and lets the ECO run a third
round, after the clean rebuild of 3c3e9da missed the slices' reset recovery
by 0.47 ns and left hold misses in shift (``runs/rebuild_3c3e9da.rst``).

The run is a copy of that clean checkout, moved to 3d17682 with ``git pull``
(a clean tree), and its build: the slice and its views were taken over as
they were, and the top's stages ran again from synthesis, since its settings
had changed. The top's stages, ``make signoff-top`` with ``--record``, the
top's views, ``make checks`` and ``make handoff`` ran at eight threads from
02:28 UTC. It is not a clean-checkout run of the whole block.

1 The reset release
-------------------

Placement now reports::

    core_west_reset_n: 3 cells to (410.56, 999.60) beside 4 block pins, 1310 pins on the net

The gate and the two synchronizer flops stand 20 um west of the slices' reset
pins, at the mean height of the four pins, with the buffers of global
placement's repair taken off their nets. The tree stage put the synchronizer
on the west tap. The slices' reset release read -0.017 ns at global route,
where the rebuild of 3c3e9da ended its ECO at -0.470 ns on that path. The
synchronizer's clock now arrives behind the west column's shared balance
delay (3.76 ns at global route), while the slices' clock pins arrive at
1.79 ns, so the path keeps little margin; section 3 gives its final slack.

2 Stages
--------

The stages' own reports read as below.

=========================== ======================== ========================
Stage, worst slack          3c3e9da (clean)          3d17682
=========================== ======================== ========================
Tree, slow setup            -0.365 ns                +0.041 ns
Tree, hold buffers          1,372                    1,371
Global route, slow setup    +0.005 ns                -0.017 ns
Global route, fast hold     -0.012 ns                +0.097 ns
ECO round 0, slow setup     -0.495 ns                -0.684 ns
ECO round 1, slow setup     -0.351 ns                -0.550 ns
ECO round 2, slow setup     -0.470 ns                +0.023 ns
ECO round 2, shift hold     -0.114 ns                -0.277 ns
ECO round 3, slow setup     not run                  +0.037 ns
ECO round 3, hold           not run                  +0.067 ns fast,
                                                     +0.102 ns shift slow
=========================== ======================== ========================

The third round changed 11 cells and rerouted 19 nets, after 1,132 cells and
2,132 nets in the first round and 132 and 246 in the second.

3 Sign-off
----------

``signoff run signoff/bimini_cir.toml --record`` gave SIGNOFF FAIL, 29
passed, failed ``electrical``, with setup +0.037 ns at slow and hold
+0.067 ns at fast in both modes, at a standard-cell area of 828,506 um2 and
169.5 mW. Its first attempt stopped in ``lvs``, because the copy of the build
lacked the slice's sign-off folder, which the top's LVS and levels checks
read; the folder of the clean checkout of 3c3e9da, on the same GDS, was
copied in and the run started again. The electrical miss::

    fail slew/func/slow_1p08V_125C: 10 pins over; worst _30653_/B 5.365 ns (at most 2.507), _30652_/B 5.226 ns (at most 2.507)
    fail slew/func/typ_1p20V_25C: 9 pins over; worst _30653_/B 3.23 ns (at most 2.507), _30652_/B 3.034 ns (at most 2.507)

The report's full list at slow holds nine pins of one net and the result
buffer's SRAM::

    _30653_/B                               2.507400    5.365433   -2.858033 (VIOLATED)
    _30651_/Y                               2.507400    5.209995   -2.702595 (VIOLATED)
    u_result_path.u_buffer.u_macro/A_DIN[51]    0.595200    0.620579   -0.025379 (VIOLATED)

``_30653_`` is the slices' reset gate that placement moved. Its input B and
those of the other seven reset bypass gates are one net, driven by
``_30651_`` (``sg13g2_inv_1``) in the east column, which now runs 2.5 mm to
the moved gate. The net is the inverse of ``test_mode`` (from the
``test_mode`` buffer tree), constant in both modes. The flow's repair did not
buffer it, most likely because the constant leaves the timing graph no slew
to repair on that net, while sign-off measures its slew all the same. The moved gate needs a driver
of its own beside it, or repair must treat constant nets, and the top then
needs its later stages and sign-off again. The SRAM pin misses the macro's
own limit by 0.025 ns, which the ECO's repair did not reach.


4 Checks and hand-off
---------------------

The top's views stage wrote the block's models with measured checks
(366 checks replaced, 75 outputs with arcs over three clock slews, at each
corner). The checks of ``make checks`` then ran on the layouts, the top of
3d17682 and the slice of 3412b06: scan, reset and flat timing in ``make
checks`` itself, which was then stopped, and the rest as their own targets,
four side by side (``make -j4``) and the others in a row, to finish within
the session. ``check-ir-drop`` reads the workload activity that
``check-idle-power`` writes, so it could not run beside it (CANNOT RUN), and
ran again on its own afterwards. ``make handoff`` then built every view and
the manifest; the manifest reads "tree with uncommitted changes", because
sign-off's ``--record`` had rewritten ``runs/signoff.csv`` in that checkout.

=========================== ================================================ ========
Check                       Figure                                           Verdict
=========================== ================================================ ========
Flat timing                 setup +0.037 ns at slow, hold +0.067 ns at fast  PASS
Model boundary              at most +0.008 ns optimistic at any slice pin,   PASS
                            both modes and corners
Block model                 at most +0.001 ns optimistic at 232 ports,       PASS
                            slow and fast, functional mode
Clock tree                  insertion 4.361 / 2.299 / 1.700 ns, skew 0.584 / PASS
                            0.293 / 0.207 ns (core / smp / host), no offset
Hold-buffer share           top 4.63%, slice 1.51%, block 2.77%              PASS
Armed-idle power            8.74%, 13.960 of 159.669 mW                      PASS
Static IR drop              top 0.842% VDD / 0.767% VSS, slice 0.950% /      PASS
                            0.212%
Scan, reset, utilization,   as before; utilization 51.74%, channels 26.46 um PASS
channels, TopMetal2, clock
slew
=========================== ================================================ ========

