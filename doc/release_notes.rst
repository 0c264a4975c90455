=========================
bimini-cir release notes
=========================

Sections 1 to 5 are the notes of release 1.0, and section 6 those of release
1.1, which changes the top by an ECO on release 1.0's layout.

Release 1.0 is commit 0ee69d3, whose message begins "Release 1.0". Its figures
come from one run in a clean checkout of 8aa1674 (``release_1_0``): ``make
signoff`` with sign-off's record, then ``make handoff``. The release commit
adds only that run's records and documents to 8aa1674. Both levels give
SIGNOFF PASS, and every check of the project passes on the same layouts.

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
extraction does. The release's hand-off build is kept as
``runs/handoff_manifest.txt``, which names 8aa1674 and lists the one file of
the checkout that the run itself changed, the sign-off record
``runs/signoff.csv``. Each timing model carries input checks measured with its
level's derates over the input's and the clock's slew. The project's model
checks find the slice's models within 0.008 ns and the block's within
0.002 ns of the flat layout, the block's in functional mode.

3 Figures
=========

The figures of the release are listed below, all from ``release_1_0``.
"checks" is ``make checks`` in that run. ``runs/release_1_0_figures.txt``
lists every figure of the run.

=================================== ================== ================================ ================
Figure                              Limit              Measured                         Source
=================================== ================== ================================ ================
Top setup, func, slow               >= 0               +0.059 ns                        sign-off
Top hold, func, slow / fast         >= 0               +0.201 / +0.039 ns               sign-off
Top setup, shift, slow              >= 0               +0.850 ns                        sign-off
Top hold, shift, slow / fast        >= 0               +0.066 / +0.039 ns               sign-off
Top recovery / removal, func        >= 0               +0.819 / +0.164 ns               sign-off
Top slew, worst pin                 0.595 ns           0.584 ns at an SRAM's A_DIN[20]  sign-off
Slice setup, func, slow             >= 0               +0.211 ns                        sign-off
Slice hold, worst corner            >= 0               +0.067 ns                        sign-off
Flat setup, func, slow              >= 0               +0.059 ns                        checks
Flat hold, func and shift, fast     >= 0               +0.038 ns                        checks
Slice models against flat           0.010 ns           +0.008 ns at most                checks
Block models against flat           0.010 ns           +0.002 ns at most                checks
core_clk insertion                  5.1 ns             4.444 ns                         checks
smp_clk, host_clk insertion         2.7 ns             2.462 ns, 1.732 ns               checks
Skew, core_clk, smp_clk, host_clk   0.8 ns             0.784, 0.458, 0.194 ns           checks
Scheduled offsets                   1.5 ns, recorded   none                             checks
Hold buffers, top / slice / block   under 10%          4.64% / 1.51% / 2.78%            checks
Armed-idle standard-cell power      15% of full load   8.81%, 14.084 of 159.807 mW      checks
Static IR drop, top, VDD / VSS      1.5%               0.958% / 1.317%                  checks
Static IR drop, slice, VDD / VSS    1.5%               0.950% / 0.212%                  checks
IR left to the chip, VDD / VSS      3% less the        1.092% / 1.472%                  checks
                                    block's drop
Slice utilization                   52%                51.74%                           checks
Channels between slices             30 um              26.46 um                         checks
TopMetal2 lines wider than 5 um     TM2.bR spacing     none                             checks
Block power, sustained workload     none               169.6 mW at typical              sign-off
Input rate, sustained workload      100%               100%                             sign-off
Standard-cell area, top / slice     none               828,709 / 303,676 um2            sign-off
DRC, LVS, antenna, routing          clean              clean at both levels             sign-off
=================================== ================== ================================ ================

The fast-corner figures rest on the kit's SRAM view at -55 C in place of
-40 C, so they are estimates. The flat timing, model and clock tree figures
of the checks read sign-off's own netlists and parasitics.

4 Known misses
==============

No target of the requirements is missed, and ``signoff/pending`` is empty.
These items are open or unchecked:

* core_clk's skew, 0.784 ns against 0.8 ns, is the release's tightest margin
  to a target.
* The top's worst static drop on VSS, 15.8 mV (1.317%), is at one row
  segment of the west column beside the slices' west edge, whose rail is fed
  from a distance. It is within the level's 1.5%.
* Sign-off did not check the antenna rule at the slice inputs, for want of
  ``ANTENNAGATEAREA`` in the slice's LEF, nor metal density at either level.
* The block model check compares functional mode only, and lists without
  comparing the 19 ports whose worst path is a max delay.
* The slice's mutant check passes its bars with ten survivors that no record
  of this release covers: 7, 23, 26 and 27 of the mutants drawn from all
  modules, and 92, 93, 99, 100, 103 and 106 of those drawn from control
  logic. The top's survivors 90 and 110 are shown to reach no port
  (``runs/bimini_cir_mutants.rst``).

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

6 Release 1.1
=============

Release 1.1 is the commit whose message begins "Release 1.1" (tag
``release-1.1``). Its figures come from one run in a clean checkout,
``release_1_1`` (``runs/release_1_1.rst``): ``make signoff`` with sign-off's
record, then ``make handoff``. The run made both levels of release 1.0 again
from their sources (SIGNOFF PASS for both, the top's final database with
release 1.0's checksum), applied the ECO to that database, and signed off
and checked the ECO layout.

6.1 Changes
-----------

* The frame record carries CLIPPED, the count of the frame's samples at
  full scale, and the CLIP flag (interface datasheet, section 5.4). The RTL,
  model and test changes are patches in ``eco/`` that the flow applies to a
  copy; release 1.0's sources are unchanged.
* The top's layout is release 1.0's with an ECO: 995 cells added, 683
  removed (565 of them hold cells of the result crossing, which the review of
  release 1.0 found were not needed), 2 release cells resized, none moved,
  ports, pins, pin order and outline unchanged (sign-off's ``[frozen]``
  check). The slice is unchanged.
* The review findings on release 1.0 are folded into the ECO: core_clk's
  skew trim, a metal-only feed of the weak VSS rail, antenna figures in both
  abstracts, and shift-mode timing models with the block model check in both
  modes (``runs/eco1.rst``, section 4).

6.2 Sign-off
------------

The ECO layout gives SIGNOFF OPEN with 29 checks passed and two open, both
listed in signoff/pending, so release 1.1 is released with them and is not
SIGNOFF PASS:

* the RTL check of the ECO's final netlist, a row of the tool's: it finds
  3,463 registers different from the patched RTL, while in the same run
  equiv proves the netlist equal to the patched synthesis, the RTL check
  passes on that synthesis, and gate simulation passes every bench run on
  the final netlist;
* the ECO's goals of cells removed (683 against at most 200) and nets
  rerouted (3,293 against at most 2,500), which were set before the ECO took
  up the removal of the 565 hold cells.

=================================== ================== ================================ ================
Figure                              Limit              Measured, release_1_1            Source
=================================== ================== ================================ ================
Top setup, func, slow               >= 0               +0.013 ns                        sign-off
Top hold, func, slow / fast         >= 0               +0.210 / +0.050 ns               sign-off
Top setup, shift, slow              >= 0               +0.949 ns                        sign-off
Top hold, shift, slow / fast        >= 0               +0.182 / +0.050 ns               sign-off
Top recovery / removal, func        >= 0               +0.866 / +0.095 ns               sign-off
Top slew, worst pin                 0.595 ns           0.584 ns at an SRAM's A_DIN[20]  sign-off
Top fanout, worst pin               8                  8                                sign-off
Flat setup / hold                   >= 0               +0.013 / +0.050 ns               checks
Block power, sustained workload     none               169.9 mW at typical              sign-off
Standard-cell area, top             none               831,489 um2                      sign-off
DRC, LVS, antenna, routing          clean              clean                            sign-off
=================================== ================== ================================ ================

All 14 of the project's checks pass on the ECO layout (``make eco-checks``
in ``release_1_1``): flat timing as above; slice models within 0.008 ns and
block models within 0.010 ns of the flat layout, now in both modes; core_clk
insertion 4.430 ns and skew 0.632 ns (0.784 ns in release 1.0), smp_clk
2.553 / 0.549 ns, host_clk 1.740 / 0.181 ns, no scheduled offset; hold
buffers 3.60% of the top's cells; armed-idle power 8.83% of the workload's;
static IR drop on the top 0.958% VDD and 0.690% VSS (1.317% in release 1.0);
slice utilization, channels, TopMetal2 spacing and clock slew as in release
1.0. ``runs/release_1_1_figures.txt`` lists every figure of the run.

6.3 Views
---------

``make handoff`` writes the same 22 views and three files as for release 1.0
(section 2), the top's from the ECO layout, and, new in this release,
shift-mode timing models of both levels (``lib/LEVEL_shift_CORNER.lib``)
and antenna figures in both abstracts: 31 files with the manifest. The
release's manifest is kept as ``runs/release_1_1_handoff_manifest.txt``.

6.4 Known misses
----------------

* The two open sign-off items of section 6.2.
* smp_clk's skew rose from 0.458 to 0.549 ns, though the ECO builds nothing
  on that tree; the cause was not traced. It is within 0.8 ns.
* The project's IR check solves the grid with the platform's wire
  resistances (Metal1 1.37 ohm per square, Via1 to Via4 2 ohm) where the kit
  gives 0.135 ohm and 20 ohm.
* The ECO's repair rounds met a stale global route (``RSZ-0074``) in earlier
  development runs; it was not seen again since 6d42112 and 0751422, which
  does not show that it cannot recur (``runs/eco1.rst``, section 9).
* The items of section 4 that the ECO does not change stay as listed there.
