=================================================
Slice timing models against the flat layout
=================================================

The model boundary check (``make check-model-boundary``) times the top twice
at each corner and mode, once with the slice's Liberty models and once with
both netlists linked flat, and compares the worst slack through every slice
pin. A model may read at most 0.010 ns more slack than the flat netlists.
This record gives the third attempt at that check, after the per-corner
extraction of the models and the ECO's 15% derate on the slices' checks
(``runs/bimini_cir_closure.rst``, section 5), and the cause of the clean
checkout's one-buffer difference that it brought to light.

Every run below is on the final layouts of the last sign-off: the top of
ea2b3c2 and the slice of 3412b06, with sign-off's netlists and parasitics.
Only the slice's models and the check differ between them. The models were
written in scratch folders from the slice's final database by the views
stage's own scripts at the commit named.

1 What the models lacked
------------------------

Three causes were read from the paths of the failing pins.

- ``write_timing_model`` leaves the derates out. The flat path derates the
  data inside the slice by 1.05 and its clock by 0.95 for setup. At
  ``ctrl_bank`` the measured setup check at slow is -1.195 ns against the
  model's -1.273 ns, and the hold check 1.464 ns against 1.351 ns.
- Its checks are single values at an ideal input edge. The top's drivers
  deliver slow edges to the slice pins: ``place14366`` (``sg13g2_buf_1``)
  drives ``u_slice3/spine_data[22]`` with 1.25 ns, into a hold buffer of the
  slice whose delay then grows to 0.99 ns. Its clock-to-output arcs were
  written at an ideal clock edge; at 0.30 ns of clock slew they are 0.14 ns
  longer.
- It counts the constraints' ``set_load`` into every output arc. With the
  slice's 10 fF, the arc at each load index was 0.014 to 0.016 ns longer than
  the arrival that OpenSTA gives at that load, which made the top's hold at
  the slice outputs optimistic by up to 0.014 ns.

2 What the views stage does now
-------------------------------

``flow/views.tcl`` writes the model from a copy of the constraints without
``set_driving_cell``, ``set_load``, port delays and path exceptions, at each
of three clock slews. ``flow/model_checks.tcl`` then measures, in the same
session and with the derates, every input's setup and hold check against
each clock over a grid of input slews and the three clock slews, and the
latest and earliest clock-to-output arrival of every output without
derates. ``flow/model_checks.py`` writes the model: the checks as tables
over the input's and the clock's slew, the output arcs as tables over the
clock's slew and the load, and a second, earlier arc beside each output arc.

The first grid of input slews (0.02, 0.30, 0.80 and 1.60 ns) left the fast
setup checks up to 0.015 ns short between 0.02 and 0.30 ns, since the checks
are concave in the input's slew: at ``spine_word[4]`` the check at 0.08 ns
lies 0.009 ns above the line between its neighbours. Seven points from 0.01
to 1.60 ns still left 0.013 ns at slow at ``u_slice3/spine_data[22]``, whose
1.25 ns edge lies between 0.80 and 1.60 ns. The grid is now ten points from
0.01 to 2.00 ns.

3 What the check does now
-------------------------

Both sessions read a copy of each mode's constraints whose port delays are
given from the clock's edge. ``at_mean_arrival`` picks the register nearest
the mean arrival, and the flat session's mean counts the slices' registers:
with the constraints as they stand, the ``scan_in`` pins of ``u_slice0``,
next to the top's ``scan_in`` ports, read up to 0.045 ns apart in shift at
slow, and 0.034 ns at fast, with no error in the model; with the copy, no
``scan_in`` pin was over the limit in shift.

A pin whose worst flat path is a max or min delay is listed and not compared.
In functional mode the top bounds ``scan_in`` to the slices and the slices to
``scan_out`` with ``set_max_delay 5.0 -ignore_clock_latency``, which drops
the clock latency inside the slice in the flat session, where a model's
check carries it: ``u_slice0/scan_in[0]`` to ``[3]`` read up to 1.7 ns apart.
A copy of the constraints without ``-ignore_clock_latency`` made it worse
(2.8 ns), so the check lists these eight pins instead.

4 Runs
------

============================ =========================================== ======================= =======================
Run (scratch folder)         Models and check                            Slow, pin checks over   Fast, pin checks over
============================ =========================================== ======================= =======================
``checks`` on ea2b3c2        ``write_timing_model`` only                 2,742; setup +0.52 ns   2,010; setup +0.21 ns
                                                                         in shift                in shift
``mb2``                      measured input checks, 4 x 2 grid; output   181; hold +0.045 ns at  698; setup +0.015 ns
                             arcs over two clock slews                   scan_in in shift        at inputs
``mb3``                      7 x 3 grid; check without                   416; hold +0.014 ns at  functional mode only:
                             ``-ignore_clock_latency``                   outputs                 4, all at scan_in
``mb5``                      7 x 3 grid, without ``set_load``, earlier   17; setup +0.013 ns at  stopped
                             arcs; check lists max-delay pins            spine_data
``mb6``                      10 x 3 grid, as committed in 3c3e9da;       0; setup +0.008 ns,     0; setup +0.007 ns,
                             check as in 98f95f7                         hold +0.004 ns          hold +0.001 ns
``mb_old``                   ``write_timing_model`` only, with the       2,746; setup +0.52 ns   stopped
                             check of ``mb5`` (a bad model)              in shift
============================ =========================================== ======================= =======================

``mb6`` gives CHECK model_boundary PASS: at every compared slice pin, in
both modes and at both corners, the model reads at most 0.008 ns more slack
than the flat netlists, and at most 0.008 ns less. Its models are byte for
byte those that the release run's views stage wrote from the same slice
layout (``runs/release_1_0.rst``), whose checks tables are identical.

The first row is the last ``make checks`` on the final layouts, which the
pending row cites (4,752 misses over both corners). The worst figure of
each row leaves out the ``scan_in`` pins of ``u_slice0`` in functional mode
(1.7 to 3.0 ns), whose cause section 3 gives; they are counted among the pin
checks over the limit, except in ``mb5``, which lists them. ``mb_old`` ran the
changed check on the old models, which it still fails, at every slice pin in
setup. The counts of ``mb2`` include ``scan_in`` and ``scan_out``, since that
check did not yet list max-delay pins; in ``mb5`` the slow corner had 9 pins
over in functional setup and 8 in shift setup, all at ``spine_data``, between
0.010 and 0.013 ns, and none in hold.

5 The top's placement and the slice's views
-------------------------------------------

The clean checkout of d5bc9e6 (``clean_signoff_2``) placed the top one buffer
apart from the build, and the record took this for a placer that does not
repeat. Its log and the build's agree line for line up to the first
timing-driven repair of global placement, which then inserted 1,828 buffers
against 1,827. The build's top placement dates from 11:19 on the day of
f639878, and the slice's views from 18:23, when f639878 rewrote them from
each corner's extraction: the top's stages did not hash the slice's views,
so make never placed the top again against the new models. The clean
checkout placed it against them. The top's stages now hash the slice's
abstract and models (``BLOCK_VIEWS`` in ``flow/flow.mk``).
