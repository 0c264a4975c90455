===========================
bimini-cir design documents
===========================

bimini-cir is one UWB 802.15.4z HRP ranging and pulse-shape analysis channel
of the tester's analysis ASIC, built in IHP SG13G2. Its documents are listed
below.

1. `bimini-cir interface and register datasheet <interface.rst>`_, the ports,
   command packets, result records and resets as seen from outside.
2. `bimini-cir specification <specification.rst>`_, the units, frame
   sequence, clocks, timing plan, floorplan, power and verification.
3. `bimini-cir design review <design_review.rst>`_, the faults found in the
   plan and where each is fixed and tested.
4. `bimini-cir integration notes <integration.rst>`_, the hand-off views and
   what the chip needs to place, clock, reset and power the block.
5. `bimini-cir release notes <release_notes.rst>`_, the notes of releases
   1.0 and 1.1, with their views, figures, known misses and the commands
   that rebuild them.
