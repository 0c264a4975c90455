============================
bimini-cir 1.0 release notes
============================

Release 1.0 is not yet cut, and these notes are its draft. Their figures
come from the latest whole runs: the slice's sign-off in the clean checkout
of 3c3e9da (``rebuild_3c3e9da``), the top's sign-off on the layout of
3d17682 (``rebuild_3d17682``), and ``make checks`` and ``make handoff`` on
those layouts. The slice gives SIGNOFF PASS and the top SIGNOFF FAIL on one
electrical item, so the block is not signed off, and section 4 lists what
stands in the way.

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
extraction does. The last hand-off build was of the layouts of
``rebuild_3d17682``, at commit 3d17682 (``runs/handoff_manifest.txt``). Its
manifest marks the tree as holding uncommitted changes, which were the
figures that the top's sign-off had written to ``runs/signoff.csv``. Each
timing model carries input checks measured with its level's derates over the
input's and the clock's slew, and the project's model checks find the
slice's and the block's models within 0.010 ns of the flat layout, the block's in functional mode.

3 Figures
=========

The measured figures of this draft are listed below, each with its run.
"checks" is ``make checks`` on the layouts of ``rebuild_3d17682``: the top of
3d17682 and the slice of 3412b06.

=================================== ================== ================================ ================================
Figure                              Limit              Measured                         Run
=================================== ================== ================================ ================================
Top setup, func, slow               >= 0               +0.037 ns                        rebuild_3d17682
Top hold, func, slow / fast         >= 0               +0.240 / +0.067 ns               rebuild_3d17682
Top setup, shift, slow              >= 0               +0.687 ns                        rebuild_3d17682
Top hold, shift, slow / fast        >= 0               +0.102 / +0.067 ns               rebuild_3d17682
Top recovery / removal, func        >= 0               +0.744 / +0.218 ns               rebuild_3d17682
Top slew                            2.507 ns           5.365 ns, ten pins over          rebuild_3d17682
Slice setup, func, slow             >= 0               +0.211 ns                        rebuild_3c3e9da
Slice hold, worst corner            >= 0               +0.067 ns                        rebuild_3c3e9da
Flat setup, func, slow              >= 0               +0.037 ns                        checks
Flat hold, func and shift, fast     >= 0               +0.067 ns                        checks
Slice models against flat           0.010 ns           +0.008 ns at most                checks
Block models against flat           0.010 ns           +0.001 ns at most                checks
core_clk insertion                  5.1 ns             4.361 ns                         checks
smp_clk, host_clk insertion         2.7 ns             2.299 ns, 1.700 ns               checks
Skew, core_clk, smp_clk, host_clk   0.8 ns             0.584, 0.293, 0.207 ns           checks
Scheduled offsets                   1.5 ns, recorded   none                             checks
Hold buffers, top / slice / block   under 10%          4.63% / 1.51% / 2.77%            checks
Armed-idle standard-cell power      15% of full load   8.74%, 13.960 of 159.669 mW      checks
Static IR drop, top, VDD / VSS      1.5%               0.842% / 0.767%                  checks
Static IR drop, slice, VDD / VSS    1.5%               0.950% / 0.212%                  checks
IR left to the chip, VDD / VSS      3% less the        1.208% / 2.022%                  checks
                                    block's drop
Slice utilization                   52%                51.74%                           checks
Channels between slices             30 um              26.46 um                         checks
TopMetal2 lines wider than 5 um     TM2.bR spacing     none                             checks
Block power, sustained workload     none               169.5 mW at typical              rebuild_3d17682
Input rate, sustained workload      100%               100%                             rebuild_3d17682
DRC, LVS, antenna, routing          clean              clean at both levels             rebuild_3d17682,
                                                                                        rebuild_3c3e9da
=================================== ================== ================================ ================================

The fast-corner figures rest on the kit's SRAM view at -55 C in place of
-40 C, so they are estimates. The flat timing, model and clock tree figures
of the checks read sign-off's own netlists and parasitics.

4 Known misses
==============

The items below keep the block from sign-off or from a release.

* The top's electrical check fails on the layout of 3d17682 at ten pins. The
  inverse of ``test_mode``, which feeds the test bypass of the reset gates,
  reaches 5.37 ns of slew at slow (limit 2.507 ns) at nine, since placement
  moved the slices' reset gate beside the slices and the flow's repair did
  not buffer that constant net. ``A_DIN[51]`` of the result buffer's SRAM
  reaches 0.621 ns against the macro's 0.595 ns (``runs/rebuild_3d17682.rst``).
* Release 1.0 needs one clean-checkout ``make signoff`` and ``make handoff``
  of its commit. The clean rebuild of 3c3e9da missed the slices' reset
  recovery by 0.47 ns (``runs/rebuild_3c3e9da.rst``), which the placement
  of 3d17682 mends, and the layout of 3d17682 was built in a copy of that
  checkout, with the slice and its views taken over.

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
                                ``SIGNOFF_ARGS=--record`` in the environment has sign-off write its
                                figures to ``runs/signoff.csv``, as a release run must.
``make handoff``                The views of section 2 from the final databases of both levels, the
                                offset record and its table, and the manifest. It builds no layout.
``make checks``                 The project's own checks on the final databases, again, for instance
                                after a change to a check.
=============================== =========================================================================

The layouts repeat at a fixed thread count: the flow's results were compared
at eight threads, and the stages' hashes leave the thread count out, so a
build must keep one count throughout. Only SIGNOFF PASS at both levels, with
every project check passing, signs the block off. ``signoff`` exits with status 0 on SIGNOFF OPEN as well, so ``make
signoff`` goes on past an open level and prints each level's last line at the
end. ``make handoff-slice`` and ``make handoff-top`` build the views of one
level without the offset record.
