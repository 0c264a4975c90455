============================
bimini-cir 1.0 release notes
============================

Release 1.0 is not yet tagged, and these notes are its draft. Their figures
come from the top's sign-off run ``bimini_cir_signoff_9`` on the layout of
ea2b3c2, the slice's sign-off run ``cir_slice_signoff_7`` on the slice's
layout of 3412b06, and ``make checks`` on the final databases of both. Both
levels give SIGNOFF PASS, but the block is not signed off, and section 4
lists what stands in the way.

1 The design
============

bimini-cir is one UWB (IEEE 802.15.4z HRP) ranging and pulse-shape analysis
channel of the tester's analysis ASIC, in IHP SG13G2 at 140 MHz. It is a hard
block of 3,051.84 x 2,468.34 um holding four placed copies of the correlator
slice ``cir_slice`` and 15 SRAM macros, with 16 lanes per slice and an STS
window of 64 lags. Its ports, packets and records are given in the bimini-cir
interface and register datasheet, and what the chip needs to place, clock,
reset and power it in the bimini-cir integration notes.

2 Views
=======

``make handoff`` writes the files below into ``build/handoff/``, one set for
each level. The block's GDS contains the slices and the SRAMs, so the slice's
set serves reference and flat analysis.

=================================== ==================================== =================================
File                                Content                              Variants
=================================== ==================================== =================================
``gds/LEVEL.gds``                   Layout                               one
``lef/LEVEL.lef``                   Abstract                             one
``netlist/LEVEL.v``                 Routed netlist without fill cells    one
``lib/LEVEL_CORNER.lib``            Timing model                         slow, typ, fast
``spef/LEVEL_CORNER.spef``          Parasitics of the level's own nets   slow, typ, fast
``sdc/LEVEL.sdc``                   Functional constraints               one
``sdc/LEVEL_shift.sdc``             Scan shift constraints               one
=================================== ==================================== =================================

LEVEL is ``cir_slice`` or ``bimini_cir``, which makes 22 files. Three more
complete the set: ``offsets.txt``, the offset record of the clock trees of
both levels, ``offset_record.txt``, the same record grouped by branch at slow
and fast, and ``manifest.txt``, which gives the size and SHA-256 of every file
and the commit that they were checked against. The slow and fast SPEF scale
capacitance by 1.12 and 0.88 and keep the resistance, as sign-off's
extraction does. The last hand-off build was of the final layouts, at
commit 75be8ad (``runs/handoff_manifest.txt``).

3 Figures
=========

The measured figures of this draft are listed below, each with its run.
"checks" is ``make checks`` on the final databases of ea2b3c2 (top) and
3412b06 (slice).

=================================== ================== ================================ ================================
Figure                              Limit              Measured                         Run
=================================== ================== ================================ ================================
Top setup, func, slow               >= 0               +0.053 ns                        bimini_cir_signoff_9
Top hold, func, slow / fast         >= 0               +0.185 / +0.050 ns               bimini_cir_signoff_9
Top setup, shift, slow              >= 0               +1.056 ns                        bimini_cir_signoff_9
Top hold, shift, slow / fast        >= 0               +0.185 / +0.050 ns               bimini_cir_signoff_9
Slice setup, func, slow             >= 0               +0.211 ns                        cir_slice_signoff_7
Slice hold, worst corner            >= 0               +0.067 ns                        cir_slice_signoff_7
Flat setup, func, slow              >= 0               +0.053 ns                        checks
Flat hold, func and shift, fast     >= 0               +0.050 ns                        checks
Slice models against flat           0.010 ns           4,752 pin checks over,           checks
                                                       setup up to +1.927 ns
core_clk insertion                  5.1 ns             4.346 ns                         checks
smp_clk, host_clk insertion         2.7 ns             2.095 ns, 1.704 ns               checks
Skew, core_clk, smp_clk, host_clk   0.8 ns             0.684, 0.181, 0.284 ns           checks
Scheduled offsets                   1.5 ns, recorded   none                             checks
Hold buffers, top / slice / block   under 10%          4.59% / 1.51% / 2.75%            checks
Armed-idle standard-cell power      15% of full load   8.75%, 13.971 of 159.697 mW      checks
Static IR drop, top, VDD / VSS      1.5%               0.867% / 0.673%                  checks
Static IR drop, slice, VDD / VSS    1.5%               0.950% / 0.212%                  checks
IR left to the chip, VDD / VSS      3% less the        1.183% / 2.115%                  checks
                                    block's drop
Block power, sustained workload     none               169.5 mW at typical, 135.4 mW    bimini_cir_signoff_9
                                                       in macros
Input rate, sustained workload      100%               100%                             bimini_cir_signoff_9
Slice utilization                   52%                51.74%                           checks
Channels between slices             30 um              26.46 um                         checks
TopMetal2 lines wider than 5 um     TM2.bR spacing     none                             checks
DRC, LVS, antenna, routing          clean              clean at both levels             bimini_cir_signoff_9,
                                                                                        cir_slice_signoff_7
=================================== ================== ================================ ================================

The fast-corner figures rest on the kit's SRAM view at -55 C in place of
-40 C, so they are estimates. The flat timing, model boundary and clock tree
figures of the checks read sign-off's own netlists and parasitics.

4 Known misses
==============

The items below keep the block from sign-off or from a complete hand-off.

* The slice's Liberty models read more slack than the flat layout at most
  slice pins, because they carry no OCV derate and their scalar checks ignore
  the input slew (checks). Timing with the models, the block's own included,
  needs margin at the slice inputs and at block inputs whose paths end in a
  slice, or must run flat. The integration notes, section 11, give the
  figures.
* The block's own Liberty models are written as the slice's are and carry no
  OCV derate either. They have not been compared with the flat layout at the
  block's boundary.
* ``make signoff`` from a clean checkout was last run at 5a636ff
  (``clean_signoff_1``), where it gave the figures of ``bimini_cir_signoff_5``
  again exactly. A clean checkout of d5bc9e6 (``clean_signoff_2``) placed
  the top one buffer apart from the build and stopped in its ECO on a fault
  that is now mended, so the placer does not always repeat, and no clean
  checkout has yet rebuilt the layout of ea2b3c2.

Sign-off did not check the antenna at the slice inputs, for want of
``ANTENNAGATEAREA`` in the slice's LEF, nor metal density at either level.

5 Rebuilding
============

The release builds from its own checkout with the machine's installed tools:
the sign-off command ``signoff`` (version 1.6d in the runs above), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the IHP SG13G2 kit under ``$PDK_ROOT``. The commands below are run from
the top of a clean checkout, in this order.

=============================== =========================================================================
Command                         Does
=============================== =========================================================================
``make signoff THREADS=8``      Every stage of the slice, ``signoff run signoff/cir_slice.toml``, every
                                stage of the top through final, ``signoff run signoff/bimini_cir.toml``
                                and ``make checks``. It stops at the first step that fails, and shows
                                the last line of each level's sign-off from ``build/signoff/LEVEL.log``.
``make handoff``                The views of section 2 from the final databases of both levels, the
                                offset record and its table, and the manifest. It builds no layout.
``make checks``                 The project's own checks on the final databases, again, for instance
                                after a change to a check.
=============================== =========================================================================

Only SIGNOFF PASS at both levels, with every project check passing, signs the
block off. ``signoff`` exits with status 0 on SIGNOFF OPEN as well, so ``make
signoff`` goes on past an open level and prints each level's last line at the
end. ``make handoff-slice`` and ``make handoff-top`` build the views of one
level without the offset record.
