..
   ===========================================================================
   ir_kit_resistances.rst : IR check on the kit's LEF resistances
   ===========================================================================

IR check on the kit's LEF resistances
=====================================

The IR check (``make check-ir-drop``) solves each level's grid with
OpenROAD's ``analyze_power_grid`` under the workload's activity. Its OpenROAD
script loads the level as the other checks do, platform ``setRC.tcl``
included, and the solver takes a layer's resistance from those wire estimates
before it looks at the database. Up to this change the check therefore solved
the grid with the flow's estimates. It now takes every grid resistance from
the technology LEF that the routing reads, which is the platform's copy
(``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef``, read by
``flow/floorplan.tcl``).

1 Cause
-------

``setRC.tcl`` gives Metal1 to Metal5 a resistance per length, fitted on
minimum-width signal wires, and each via layer a resistance per cut. The
solver turns a length figure into a sheet resistance with the layer's
minimum width, which gave Metal1 1.37 ohm per square against the kit's
0.135, and every Via1 to Via4 cut 2 ohm against the kit's 20 ohm. TopMetal1
and TopMetal2 have no line in ``setRC.tcl``, so the database's figures stood
for them.

``set_layer_rc`` writes its figures into the database's technology as well,
and the flow saves its databases after it has run. The final databases
therefore hold the estimates too. Read alone, ``build/cir_slice/6_final.odb``
gives Metal1 1.367 ohm per square and Via1 2 ohm, so the kit's figures cannot
be taken from the database.

The kit's own copy beside the standard cells
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef``)
differs from the platform's in the TopMetal1 pitch, a TopMetal2 spacing table,
the Metal1 wire extension and the enclosures of the two TopVia generate rules.
It gives the same resistance for every layer.

2 Change
--------

``checks/ir_drop.py`` reads each ROUTING and CUT layer of the LEF with its
``RESISTANCE RPERSQ`` or ``RESISTANCE`` statement, and prints the file and
the figures at the head of its report. ``checks/ir_drop.tcl`` collects the
layers of every supply shape that the solver builds its grid from (special
wires and their vias, the supply pins of the instances and the block's own
supply pins). It fails when one of them has no resistance in the LEF, and
the Python part fails when the LEF cannot be read. Once the workload's power
is measured, every routing and cut layer is set to the LEF's figure with
``set_layer_rc`` and keeps its capacitance. After each solve the check reads
the solver's own list of resistances (debug group ``PSM resistance``) and
fails when a supply layer's figure is not the LEF's. Power and timing are
set up as before.

The report now gives each level's worst drop per rail against 1.2 V, the
typical supply at which the grid is solved, and against the slow corner's
1.08 V. The bar of each level stays 1.5% of 1.2 V. The sum of the slice's
and the top's worst drop on each rail is a new bar of 3% of both supplies
(36.0 mV and 32.4 mV).

The solver used the resistances below. The earlier figures are its own list
from run ``setrc_figures``, a scratch copy of the check's setup on the final
databases of release 1.0, and the new ones are from the list of run
``r10_after``.

============ ==================== ==================== ============
Layer        Before (setRC.tcl)   After (LEF)          Unit
============ ==================== ==================== ============
Metal1       1.367                0.135                ohm/sq
Metal2       0.507                0.103                ohm/sq
Metal3       0.309                0.103                ohm/sq
Metal4       0.126                0.103                ohm/sq
Metal5       0.137                0.103                ohm/sq
TopMetal1    0.021                0.021                ohm/sq
TopMetal2    0.0145               0.0145               ohm/sq
Via1 to 4    2                    20                   ohm per cut
TopVia1      0.4                  4                    ohm per cut
TopVia2      0.22                 2.2                  ohm per cut
============ ==================== ==================== ============

The solver's list in the new check reads::

    Metal1: 0.135 Ohm per square
    Via1: 20 Ohm per cut
    TopVia1: 4 Ohm per cut
    TopMetal1: 0.020999999804687496 Ohm per square

3 Runs
------

Every run wrote to its own folder under the build folder ``r12ir``, named
after the run, and the paths quoted here start at that folder. The databases
were read in place and none was written. ``make -n`` showed no layout stage
for either layout. Each run ran ``check-idle-power`` and then
``check-ir-drop`` with ``CHECK_THREADS=2``, for example::

    make check-idle-power check-ir-drop CHECKS_OUT=r12ir/r10_after CHECK_THREADS=2

The ECO runs added the ``TOP_*`` variables of ``ECO_CHECKS`` in
``eco/eco.mk``, pointing at release 1.1's ``build/eco1/bimini_cir``. The ECO's
testbench reads its cases at ``build/eco1/tests/cases``, relative to the
working folder, so every run was made from an exported copy of the checkout
whose ``build`` holds links to release 1.0's levels and to release 1.1's
``build/eco1``.

The runs are listed below.

============== ============================== ====================== ===========
Run            Layout                         Check                  Verdict
============== ============================== ====================== ===========
r10_before     release 1.0                    7b32c52, setRC.tcl     PASS
r10_after      release 1.0                    this change, LEF       PASS
eco_before     release 1.1, ECO top layout    7b32c52, setRC.tcl     PASS
eco_after      release 1.1, ECO top layout    this change, LEF       PASS
============== ============================== ====================== ===========

The idle power check of each run gave the figure of its release (8.81% on
release 1.0 and 8.83% on the ECO layout), and no pin was left without
activity. The IR check of ``r10_after`` and ``eco_after`` was run a second
time on the same activity after a fix to the reading of the solver's list,
and printed the same report. The first try of ``eco_before`` was made from a
copy without the ECO's ``build/eco1`` and stopped at the testbench::

    BENCH FAIL: case start at 0.000 ns: cannot read build/eco1/tests/cases/idle.txt

4 Results
---------

The drops of both layouts are given below. A level's figure is its worst
point, over the four slice runs for the slice. The earlier check printed
only the percentage of 1.2 V, and its 1.08 V column is taken from its
printed drops.

================= ====== ============================ ============================
Level             Rail   Before, mV / % of 1.2 V /    After, mV / % of 1.2 V /
                         % of 1.08 V                  % of 1.08 V
================= ====== ============================ ============================
**Release 1.0**          ``r10_before``               ``r10_after``
Slice             VDD    11.40 / 0.950 / 1.056        1.65 / 0.138 / 0.153
Slice             VSS    2.54 / 0.212 / 0.235         1.17 / 0.098 / 0.108
Top               VDD    11.50 / 0.958 / 1.065        3.84 / 0.320 / 0.356
Top               VSS    15.80 / 1.317 / 1.463        3.83 / 0.319 / 0.355
Both levels       VDD    22.90 / 1.908 / 2.120        5.49 / 0.458 / 0.508
Both levels       VSS    18.34 / 1.528 / 1.698        5.00 / 0.417 / 0.463
**ECO layout**           ``eco_before``               ``eco_after``
Slice             VDD    11.40 / 0.950 / 1.056        1.65 / 0.138 / 0.153
Slice             VSS    2.54 / 0.212 / 0.235         1.17 / 0.098 / 0.108
Top               VDD    11.50 / 0.958 / 1.065        3.84 / 0.320 / 0.356
Top               VSS    8.28 / 0.690 / 0.767         3.76 / 0.313 / 0.348
Both levels       VDD    22.90 / 1.908 / 2.120        5.49 / 0.458 / 0.508
Both levels       VSS    10.82 / 0.902 / 1.002        4.93 / 0.411 / 0.456
================= ====== ============================ ============================

Every figure is within its bar. The new check printed on the ECO layout::

    bimini_cir: the solver used the LEF's figures on Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
    bimini_cir VSS: 3.76 mV, 0.313% of 1.2 V, 0.348% of 1.08 V
    both levels VSS: 4.93 mV, 0.456% of 1.08 V, limit 3.0% (32.4 mV)
    CHECK ir_drop PASS

The grid's power was unchanged by the new resistances (183.00 mW solved
against 182.85 mW counted on release 1.0, as before). With the kit's figures
the top's worst VSS point of release 1.0 is still the west-column rail beside
``u_slice2`` (x 406.32 um, y 1065.96 um) that the ECO's VSS feed mends. On
the ECO layout it moves along the same row to x 2635.2 um, where the record
"Feed for the top's weakest VSS rail segment" (section 4) found it with the
kit's figures at 3.75 mV. The top's worst VDD point is at x 2637.6 um,
y 1069.74 um on both layouts.

5 Failing input
---------------

A copy of the LEF without the ``RESISTANCE 20 ;`` line of layer Via1 was
passed through ``IR_TECH_LEF``, which the check reads only for this purpose.
It ran into the folder of ``r10_after`` after that run's power check and
before its passing IR check, whose log replaced the failing one. The output
was kept::

    IR_TECH_LEF=r12ir/bad_lef/sg13g2_tech.lef make check-ir-drop CHECKS_OUT=r12ir/r10_after CHECK_THREADS=2

    CANNOT RUN Via1 carries supply shapes but has no resistance in r12ir/bad_lef/sg13g2_tech.lef
    CANNOT RUN OpenROAD stopped with status 2, log r12ir/r10_after/ir/ir_drop_cir_slice_u_slice0.log
    make: *** [checks/checks.mk:76: check-ir-drop] Error 2

A path to a missing file stopped the check with status 2 as well, before any
OpenROAD run::

    CANNOT RUN technology LEF r12ir/bad_lef/missing.lef cannot be read: [Errno 2] No such file or directory: 'r12ir/bad_lef/missing.lef'

6 Not checked
-------------

- No drop was solved at the slow corner. The 1.08 V figures divide the drop
  solved at 1.2 V, with the typical corner's power, by 1.08 V.
- The sum adds each level's worst point, and the two points need not lie
  over each other, so the block's real drop is at most that figure.
- The new sum bar was not shown to fail, because no layout comes near it.
- Sign-off's own IR check was not run again, and the resistances that it
  uses were not examined.
- The integration notes (section 4.2), the release notes and the README
  still quote the figures of the earlier check.
