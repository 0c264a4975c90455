===============================================
Clean-checkout run of the patched top (r12rel4)
===============================================

``r12rel4`` is ``SIGNOFF_ARGS=--record make signoff THREADS=8`` and then
``make handoff THREADS=8`` in a clean clone of commit a44b29d, with
``build/`` empty at the start, from 08:38 UTC on 2026-12-31. ``make
signoff`` passed every step (exit 0, 12:03 UTC); ``make handoff`` exit 0
(12:06 UTC), manifest in ``runs/release_1_2_run4_handoff_manifest.txt``.
Commit a44b29d holds the mend of r12rel3's block model miss: the patched
top's ECO puts an sg13g2_buf_8 at ``core_clk``'s pin
(``ECO_CLOCK_PORT_BUFFERS``, flow/eco.tcl), and ``make signoff`` writes
the slice's shift views beside the top's layout.

Cause of the miss (probe ``runs/block_model_probe_ramp.tcl`` on r12rel3's
layout, output at the end of ``runs/block_model_probe.txt``): the top's
model measures ``core_clk`` from an ideal edge at the pin, 0.4696 ns to the
clock mux output, and the parent adds the driving cell's 0.1015 ns into the
lumped pin; behind the driving cell on the routed port net (0.0841 pF) the
same took 0.1066 + 0.4529 ns. The model's capture came 0.012 ns late. With
the buffer, the port net is 0.0202 pF and the same probe on the development
layout of a44b29d gives the model's check within 0.001 ns of the driven one.

Verdicts (``runs/signoff.csv`` written by ``--record``):

* ``cir_slice``: SIGNOFF PASS, 28 passed.
* ``bimini_cir_patched-final``: SIGNOFF OPEN, 28 passed; open: rtl, on its
  'tool:' row (tried again: 5 of 6 items, 3,498 of 7,230 registers, 34
  registers of the RTL without a partner, as in r12rel3). Slack 39 of 39:
  setup +0.051 ns at slow, hold +0.067 ns at fast. DRC 3 of 3 (1,896 s),
  LVS 12 of 12, antenna, electrical, equiv, bench, gatesim, mutants pass.
  Cell area 839,715 um2.
* ``make patched-rtl-netlist`` (beside ``signoff-checks``): PASS rtl.
* ``make layout-checks``: CHECKS PASS.
* ``make signoff-checks``: CHECKS PASS. Flat timing (setup +0.051 ns,
  hold +0.067 ns on core_clk), model boundary, block model (bound ports
  at most 0.004 ns optimistic at slow and 0.003 ns at fast, against 0.010
  ns; other ports at most 0.008 ns), clock tree (core_clk insertion 4.460
  ns against 5.1 ns, skew 0.690 ns; smp_clk 2.563 ns, host_clk 1.387 ns)
  and offsets (49 core_clk sinks).

Verdict lines in ``runs/r12rel4.txt``. The lock check reads "not applicable" in a clone away from the locked
limits. ``signoff run ... --only lock`` in the development checkout, beside
them, at 82fb0fe (same limits and configurations as a44b29d) passes: 3 of
3 items for the slice, 2 of 2 for the patched top.
