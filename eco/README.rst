..
   ===========================================================================
   README.rst : patches and ECO scripts
   ===========================================================================

Patches and ECO scripts
=======================

1 Patches of the current layout
-------------------------------

The released sources (``rtl/``, ``tb/``, ``tests/cases``) stay as release 1.0
locked them. Every later change is a patch, which ``eco/make_copy.py`` applies
to a copy in ``build/patched``, and the top is laid out anew from that copy by
the release's flow (``patched.mk``). The patches apply in the order below.

========================= ===========================================================
Patch                     Change
========================= ===========================================================
``rtl.patch``             clipping count (CLIPPED and the CLIP flag of the frame
                          record)
``rtl_resets.patch``      port resets asserted on a clock edge, FIFO flush tokens,
                          target of a packet cut by host_rst_n, last flag of a ring
                          read kept with its word
``model.patch``           clipping count in the reference model
``tests.patch``           clipping count cases and bench fields
``tests_resets.patch``    cases of the cut packet and of the one-beat record in test
                          mode, and the copy's case folder
========================= ===========================================================

2 ECO scripts of release 1.1 and 1.2 development
------------------------------------------------

The remaining scripts built release 1.1 and the development of release 1.2 as
ECOs on release 1.0's routed top database. Fix 1 is the stage of ``stage.mk``
with ``ECO_NAME=fix1``, signed off with ``signoff/bimini_cir_fix1.toml``, and
ECO 1 patches the clipping count into fix 1's final database, signed off with
``signoff/bimini_cir_eco1.toml``. They run at commit 703ff33, whose ``make
signoff`` rebuilds release 1.0's top, then fix 1 and ECO 1, and runs the
project's checks on ECO 1's layout. They are not part of the current build,
and continuous integration does not run them. The Makefile includes neither
``eco.mk`` nor ``views.mk``.

Two files of this folder are still read by the current build.

==================== ===========================================================
File                 Read by
==================== ===========================================================
``make_copy.py``     ``patched.mk``, which writes the patched copy
``slice_antenna.py`` ``scripts/lef_antenna.py``, which writes the antenna
                     abstracts of the hand-off (``make antenna-views``)
==================== ===========================================================
