..
   ===========================================================================
   eco1_rtl_names.rst : register names behind the ECO layout's RTL check
   ===========================================================================

===========================================
Register names behind the ECO's RTL check
===========================================

The ECO layout is release 1.0's top layout with the clipping count's cones
copied in from the patched synthesis. Equiv proves its final netlist equal to
that synthesis, yet sign-off's RTL check fails it in run ``release_1_1``::

    fail registers: 3463 of 7189 registers' next states differ from the RTL: cmd_tready, ...
    note: 14 registers of the RTL have no partner: u_cmd_decoder.last_index[1], ...
    note: 4 registers of the final netlist have no partner: _45423_, u_frame_ctrl.part[1], ...

The check pairs the RTL's registers with the netlist's by instance and output
net names first and by behaviour after that. Names made up by a tool
(``_45423_``, ``net17150``) are never paired.

1 Trace
-------

The release synthesis and final netlist of release 1.0 and the patched
synthesis and ECO final netlist of ``release_1_1`` were read, and every
register's next-state function was compared between them by random
simulation of the gate netlists. With the 50 numbered registers paired by
function, the ECO final netlist and the patched synthesis have the same
7,163 registers with the same next-state functions. They differ in two kinds
of name. The 50 numbered registers keep release 1.0's numbers
(``_45421_`` to ``_45470_``), which the patched synthesis gives as
``_45613_`` to ``_45662_``. Of the nets that carry a register's output or its
inverse, only ``u_frame_ctrl.part[0]`` is named in the patched synthesis and
missing in the ECO layout.

The RTL holds the frame part counter as a two-bit state (``PART_ACC`` at
reset, ``PART_SKIP``, ``PART_SPAN``, ``PART_GAP``). Synthesis recodes it one
hot and keeps the reset bit inverted in a reset flip-flop, since the kit has
no set flip-flop, so that bit is a numbered register and only its inverse
carries the name. Release 1.0's floorplan step drops every buffer that
synthesis put in (``remove_buffers``), and the buffer ``_43589_`` whose
output was ``u_frame_ctrl.part[0]`` went with them. The inverse survives as
``_03327_``, the output of ``_43587_``. The ECO starts from that layout and
keeps it.

The trace of each register is given in the following table. A name with
``_reg`` is an instance, and "same" repeats the column to the left.

=============================================== ============================= ============================= ============================= ============================= ====================================================
Register without a partner                      Release synthesis             Release final                 Patched synthesis             ECO final                     Finding
=============================================== ============================= ============================= ============================= ============================= ====================================================
``_45423_`` (netlist)                           ``_45423_``, inverse named    ``_45423_``, inverse          ``_45615_``, inverse named    ``_45423_``, inverse          The one-hot ``PART_ACC`` bit. The ECO keeps the
                                                ``u_frame_ctrl.part[0]``      ``_03327_``                   ``u_frame_ctrl.part[0]``      ``_03327_``                   release number and the lost name
``u_frame_ctrl.part[1]`` (netlist)              ``part[1]_reg``               same                          same                          same                          Names match, one-hot bit of the recoded counter
``u_frame_ctrl.part[2]_reg`` (netlist)          ``part[2]_reg``               same                          same                          same                          Names match, one-hot bit of the recoded counter
``u_frame_ctrl.part[3]_reg`` (netlist)          ``part[3]_reg``               same                          same                          same                          Names match, one-hot bit of the recoded counter
``u_frame_ctrl.part[0]``, ``part[1]`` (RTL)     one hot in ``_45423_`` and    same, bit 0 unnamed           one hot in ``_45615_`` and    same as release final         The two-bit state, paired through the one-hot
                                                ``part[1:3]_reg``                                           ``part[1:3]_reg``                                           bits, which need the name of bit 0
``u_cmd_decoder.last_index[1]`` (RTL)           ``last_index[0]_reg``         same                          same                          same                          Bits 0 and 1 of ``head_expect - 1`` are equal for
                                                                                                                                                                        every opcode. Names match
``u_cmd_decoder.last_index[4:6]`` (RTL)         ``last_index[3]_reg``         same                          same                          same                          Bits 3 to 6 are set only for 127. Names match
``u_frame_ctrl.taps_last[1:2]`` (RTL)           ``taps_last[0]_reg``          same                          same                          same                          The low three bits of ``8 * n_sym - 1`` are all
                                                                                                                                                                        1. Names match
``u_sample_fifo.u_fifo.wr_bin[4]`` (RTL)        ``g_wr_sync[4].u_sync.d_reg`` same                          same                          same                          The top bit of a Gray count equals the binary
                                                                                                                                                                        one. Names match
``u_sample_fifo.u_fifo.rd_bin[4]`` (RTL)        ``g_rd_sync[4].u_sync.d_reg`` same                          same                          same                          As above
``u_sample_fifo...fetch_gray[4]`` (RTL)         ``fetch_bin[4]_reg``          same                          same                          same                          As above
``u_cmd_decoder...fetch_gray[3]`` (RTL)         ``fetch_bin[3]_reg``          same                          same                          same                          As above
``u_cmd_decoder.u_fifo.rd_bin[3]`` (RTL)        ``g_rd_sync[3].u_sync.d_reg`` same                          same                          same                          As above
``u_result_path.u_fifo.rd_bin[3]`` (RTL)        ``g_rd_sync[3].u_sync.d_reg`` same                          same                          same                          As above
=============================================== ============================= ============================= ============================= ============================= ====================================================

The twelve merged RTL registers are named the same way in all four netlists,
and the check pairs them by behaviour once the one-hot group is complete
(section 2). Release 1.0's own RTL check passed although its final netlist
lacks ``u_frame_ctrl.part[0]`` too. Why the behavioural pairing recovers the
group there and not on the patched RTL was not traced.

2 Mend and test
---------------

The ECO is at fault, because its layout lacks a name that the patched
synthesis gives. The numbered registers are not the cause, since the check
ignores numbers. The mend puts the patched netlist's register output names
back in ``eco/clip_eco.py``, after the scan chain and before legalization.
It pairs the numbered registers of the two netlists by their cones (the
leaves of the D cone and the register D pins that the output reaches,
refined until the classes settle), follows every register's output of the
patched netlist through buffers and inverters, and gives each name that the
layout lacks to the layout's net that carries the same register at the same
polarity and has a name made up by a tool. It stops the stage when no such
net or register is found. The numbered registers keep the release's numbers,
because a renamed cell would count as removed and added. On the ECO's final
database it reports::

    50 of 50 numbered registers paired with the release's 50
      _03327_ renamed u_frame_ctrl.part\[0\]: ~_45423_/Q, ~_45615_/Q of the patched netlist
    1 register output names of the patched netlist put back

The pairs agree with the simulated next-state functions for all 50
registers. Run again on its own output, the step puts back no name. On a copy
without the inverter ``_43587_`` it stops with "_45615_ carries
u_frame_ctrl.part\[0\], and no numbered register of the release has its
cones" and writes nothing.

The check ran with ``--only rtl`` (and ``--only equiv`` on the mend) and four
cores, from a configuration that differs from ``signoff/bimini_cir_eco1.toml``
only in the database it reads and in leaving out ``[frozen]`` and the goals.
The runs are compared in the following table.

============== ====================================================== =================================== ================= ======
Run            Database                                               Registers                           No partner        Time
============== ====================================================== =================================== ================= ======
rtl_control    ECO final of ``release_1_1``, as built                 3,463 of 7,189 differ from the RTL  14 RTL, 4 netlist 189 s
rtl_part0      the same, ``_03327_`` renamed by hand                  7,215 of 7,215 proved               none              93 s
rtl_mended     the same, after the mend's own code                    7,215 of 7,215 proved               none              99 s
equiv_mended   as rtl_mended                                          7,169 of 7,169 proved equal to the  none              29 s
                                                                      patched synthesis
============== ====================================================== =================================== ================= ======

``rtl_control`` lists the same points as ``release_1_1``. The netlists that
sign-off wrote from the databases of ``rtl_part0`` and ``rtl_mended`` are
identical, and each differs from the control's only in the name of that one
net, on its wire and its eight pins.

3 In the ECO stage
------------------

The mend has been part of the patch step since 3b63b05. In the development
run ``eco1_dev`` (ECO 1 on fix 1's layout, ``runs/eco1_r12.rst``) the patch
step renamed the same net, and the repair rounds left the name in place.
Sign-off of that layout (``eco1_signoff``) passed the RTL check, 7,215 of
7,215 registers, with no register left without a partner, and its equiv
check passed too. Fix 1's final netlist passed the RTL check against the
released RTL in ``fix1_signoff``. The tool row of the RTL check is
therefore removed from signoff/pending. The clean-checkout release run has
not been made.
