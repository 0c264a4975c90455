..
   ===========================================================================
   bimini_cir_measured.rst : offsets, hold buffers and idle power, measured
   ===========================================================================

Offsets, hold buffers and idle power on the final layouts
=========================================================

1 Inputs
--------

Every figure below was read from the final databases of the top of ea2b3c2
and the slice of 3412b06, the layouts that ``bimini_cir_signoff_9`` and
``cir_slice_signoff_7`` signed off. The commands were ``make checks
CHECK_THREADS=4`` (log ``build/checks_run7.log``), ``make offset-table``, and
the unit breakdown of idle power below. The layout of e74f64a gave the same
figures to within 0.004 ns and 0.01 mW.

2 Clock offsets
---------------

The offset record is read from both levels' clock sinks at slow and at fast,
on sign-off's netlists and parasitics (``checks/clock_sinks.tcl``,
``checks/offset_table.py``). Its hand-off file is
``build/checks/offset_record.txt``, which ``make handoff`` copies. No sink
lies outside its clock's main group, so no offset is scheduled. The main
groups are given in the table below, in ns, with the slice sinks included.

========= ======= ======= ======= ======= ======= =======
Clock     Corner  Sinks   Min     Max     Mean    Skew
========= ======= ======= ======= ======= ======= =======
core_clk  slow    13,992  3.663   4.346   4.049   0.684
core_clk  fast    13,992  1.488   1.925   1.703   0.437
host_clk  slow    402     1.421   1.704   1.579   0.284
host_clk  fast    402     0.616   0.679   0.656   0.063
smp_clk   slow    2,344   1.914   2.095   1.994   0.181
smp_clk   fast    2,344   0.801   0.938   0.847   0.136
========= ======= ======= ======= ======= ======= =======

The check's own lines were::

    FIGURE scheduled_offsets 0
    FIGURE scheduled_offset_max_ns 0.000
    CHECK offset_record PASS

3 Hold buffers
--------------

Hold buffers are the cells that hold repair inserted (named ``holdN``) and
the delay cells that the flow does not name as clock cells
(``checks/hold_share.py``). The block counts the slice once for each of its
four copies. The limit is under 10%.

=========== ======= ================= ======================= =======
Level       Cells   Hold area (um2)   Standard cells (um2)    Share
=========== ======= ================= ======================= =======
cir_slice   280     4,572.3           303,676.1               1.51%
bimini_cir  2,348   37,980.8          828,329.8               4.59%
Block       3,468   56,270.0          2,043,034.4             2.75%
=========== ======= ================= ======================= =======

4 Armed-idle power
------------------

The project's idle power check (``checks/idle_power.py``) runs the testbench
on both final netlists, linked with Verilator, once for ``+test=idle``
(armed with no frame) and once for ``+test=workload`` (the sustained
workload at 100% input rate), and cuts each run's activity between the
bench's own marks. OpenSTA then reports standard-cell power at the typical
corner (typ_1p20V_25C) with the extracted parasitics of both levels. The
limit is 15% of the workload's power.

========== ================================= ===============================
Run        Window (ns of the bench)          Standard-cell power (mW)
========== ================================= ===============================
idle       8,002.5 to 48,002.5               13.971
workload   6,002.5 to 152,302.5              159.697
Share                                        8.75%
========== ================================= ===============================

The cell powers of both runs were then summed by unit
(``scripts/idle_power_report.tcl``, ``scripts/idle_power_tree.tcl`` and
``scripts/idle_power_units.py``, with ``IDLE_POWER_DIR`` holding links to
the final netlists, sign-off's typical parasitics and the check's activity).
In idle, 8.0 of the 14.0 mW are clock network. The trees that still switch
are smp_clk's below its mux (1.54 mW), the sample FIFO's port gate
(1.22 mW), host_clk's below its mux (1.05 mW) and core_clk's root (0.29 mW).
The units that draw most idle power are listed below, in mW.

================= ======= ============ ============== =======
Unit              Clock   Sequential   Combinational  Total
================= ======= ============ ============== =======
top's own cells   6.785   0.802        0.582          8.169
u_sample_fifo     1.169   2.040        0.000          3.209
u_cmd_decoder     0.019   1.083        0.000          1.102
u_frame_ctrl      0.000   1.011        0.000          1.011
u_result_path     0.021   0.441        0.000          0.462
each slice        0.001   0.002        0.002          0.004
================= ======= ============ ============== =======

The check's own lines were::

    FIGURE standard_cell_power_idle_mw 13.971
    FIGURE standard_cell_power_workload_mw 159.697
    FIGURE idle_power_share_pct 8.75
    CHECK idle_power PASS

The share is of standard-cell power, as the check computes it, with the
macros left out. The activity of the unit breakdown is that of the check,
not a run of its own.
