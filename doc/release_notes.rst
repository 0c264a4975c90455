============================
bimini-cir 1.0 release notes
============================

Release 1.0 is not yet tagged, and these notes are its draft. Their figures
come from the top's sign-off run ``bimini_cir_signoff_5`` (commit 26d5873, on
the layout of e597322), the slice's sign-off run ``cir_slice_signoff_6``
(commit 3412b06), and ``make checks`` on the final databases of e597322 (top)
and 3412b06 (slice). The block is not signed off, and section 4 lists what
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

LEVEL is ``cir_slice`` or ``bimini_cir``, which makes 22 files. Two more
complete the set: ``offsets.txt``, the offset record of the clock trees of
both levels, and ``manifest.txt``, which gives the size and SHA-256 of every
file. The block's views have not yet been built from the layout of e597322,
and the offset record is not written while its check fails.

3 Figures
=========

The measured figures of this draft are listed below, each with its run and
commit. "checks" is ``make checks`` on the final databases of e597322 (top)
and 3412b06 (slice).

=================================== ================== ================================ ================================
Figure                              Limit              Measured                         Run, commit
=================================== ================== ================================ ================================
Top setup, func, slow               >= 0               -0.074 ns, 3 of 15,180           bimini_cir_signoff_5, 26d5873
                                                       endpoints, TNS -0.154 ns
Top hold, func, slow / fast         >= 0               +0.113 / +0.017 ns               bimini_cir_signoff_5, 26d5873
Top setup, shift, slow              >= 0               +0.763 ns                        bimini_cir_signoff_5, 26d5873
Top hold, shift, slow / fast        >= 0               +0.045 / +0.017 ns               bimini_cir_signoff_5, 26d5873
Slice setup, func, slow             >= 0               +0.211 ns                        cir_slice_signoff_6, 3412b06
Slice hold, func, fast              >= 0               +0.067 ns                        cir_slice_signoff_6, 3412b06
Flat setup, func, slow              >= 0               +0.068 ns                        checks
Flat hold, func and shift, fast     >= 0               -0.035 ns                        checks
core_clk insertion, slice sink      5.1 ns             4.952 ns                         checks
smp_clk, host_clk insertion         2.7 ns             2.047 ns, 1.688 ns               checks
Skew, core_clk, smp_clk, host_clk   0.8 ns             0.493, 0.189, 0.230 ns           checks
Scheduled offsets                   1.5 ns, recorded   2,971 sinks, largest +1.063 ns,  checks
                                                       24 Gray pointer flops among them
Hold-buffer share, top / slice      under 10%          4.77% / 1.51%                    checks
Armed-idle standard-cell power      15% of full load   8.86%, 14.173 of 159.895 mW      checks
Static IR drop, top, VDD / VSS      1.5%               0.742% / 0.678%                  checks
Static IR drop, slice, VDD / VSS    1.5%               0.950% / 0.212%                  checks
IR share left to the chip,          3% less the        1.308% / 2.110%                  checks
VDD / VSS                           block's drop
Block power, sustained workload     none               169.7 mW at typical, 135.4 mW    bimini_cir_signoff_5, 26d5873
                                                       in macros
Input rate, sustained workload      100%               100%                             bimini_cir_signoff_5, 26d5873
Line and branch coverage            none               99.66% and 98.70%                bimini_cir_signoff_5, 26d5873
Cells, four slices and top          about 82,000       80,445                           bimini_cir_signoff_5, 26d5873
Slice utilization                   52%                51.74%                           checks
Channels between slices             30 um              26.46 um                         checks
TopMetal2 lines wider than 5 um     TM2.bR spacing     none                             checks
DRC, LVS, antenna, routing          clean              clean at both levels             bimini_cir_signoff_5, 26d5873,
                                                                                        cir_slice_signoff_6, 3412b06
=================================== ================== ================================ ================================

The fast-corner figures rest on the kit's SRAM view at -55 C in place of
-40 C, so they are estimates. The flat timing and clock tree figures of the
checks were read on the nominal extraction, where sign-off reads its own
scaled one.

4 Known misses
==============

The items below keep the block from sign-off or from a complete hand-off.

* Top setup misses by 0.074 ns at slow on three endpoints of the sample FIFO
  head's read path, after two ECO rounds (``bimini_cir_signoff_5``, 26d5873).
* Flat hold misses by 0.035 ns at fast at ``pair_a[36]_reg/D`` in both modes,
  where the top alone reads hold met (checks).
* The offset record fails. The east core_clk tap's delay came out at about
  1.65 ns where 0.89 ns was planned, so the east column's 2,971 sinks stand
  about +0.8 ns apart, with 24 Gray pointer flops of the command and result
  FIFOs among them (checks). ``make handoff`` stops before the record and the
  manifest.
* The block's GDS, LEF, Liberty, netlist and SPEF were last built from the
  layout of 17a40b5, not from e597322.
* The timing models are written from each corner's extraction since commit
  f639878. Every model built so far, the slice models that
  ``bimini_cir_signoff_5`` read included, came from the nominal extraction.
* The hand-off SPEF scales resistance as well as capacitance at slow and
  fast, where sign-off scales capacitance only.
* Sign-off did not check the antenna at the slice inputs, for want of
  ``ANTENNAGATEAREA`` in the slice's LEF, nor metal density at either level.
* ``make signoff`` was last run whole from a clean checkout of af321bb, before
  the ECO stage.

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
                                offset record and the manifest. It builds no layout.
``make checks``                 The project's own checks on the final databases, again, for instance
                                after a change to a check.
=============================== =========================================================================

Only SIGNOFF PASS at both levels, with every project check passing, signs the
block off. ``signoff`` exits with status 0 on SIGNOFF OPEN as well, so ``make
signoff`` goes on past an open level and prints each level's last line at the
end. While the offset record fails, ``make handoff-slice handoff-top`` builds
the views of both levels without it.
