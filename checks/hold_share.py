# =============================================================================
# hold_share.py : hold buffer area over standard-cell area
# =============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Verdict, cannot_run, figure, need_file

# The specification's limit
SHARE_LIMIT_PCT = 10.0

FILLERS = ("sg13g2_fill_", "sg13g2_decap_")
DELAY_CELLS = "sg13g2_dlygate"
# repair_timing -hold names every buffer it inserts holdN. The clock tree's
# balance, shared and column delays and the scan clock's delay cells are clock
# cells, named by the flow.
HOLD_NAME = re.compile(r"hold\d+$")
CLOCK_DELAY = re.compile(r"(_balance|shared_delay|core_clk_east_delay|scan_clk_delay)\d*$")

# -----------------------------------------------------------------------------
# Whole block
# -----------------------------------------------------------------------------

# With --block, the areas that each level's run wrote are added up, the
# slice's once for every copy that the top places.
if sys.argv[1] == "--block":
    areas = {}
    for path in sys.argv[2:]:
        need_file(path, "hold area of a level")
        with open(path) as handle:
            fields = handle.read().split()
        if len(fields) != 4:
            cannot_run(f"{path}: unread line")
        areas[fields[0]] = [float(field) for field in fields[1:]]
    if set(areas) != {"cir_slice", "bimini_cir"}:
        cannot_run(f"hold areas of {sorted(areas)}, not of both levels")
    slice_hold, slice_cells, _ = areas["cir_slice"]
    top_hold, top_cells, copies = areas["bimini_cir"]
    hold = top_hold + copies * slice_hold
    cells = top_cells + copies * slice_cells
    share = 100.0 * hold / cells
    print(f"block with {copies:.0f} slices: {hold:,.1f} um2 of hold buffers in {cells:,.1f} um2 standard-cell area")
    figure("hold_buffer_share_pct_block", share, 2)
    verdict = Verdict("hold_share block")
    verdict.require(share < SHARE_LIMIT_PCT, f"block hold buffers {share:.2f}% of cell area, limit {SHARE_LIMIT_PCT}%")
    verdict.finish()

database, level, areas_file = sys.argv[1], sys.argv[2], sys.argv[3]
need_file(database, f"{level} database")

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None:
    cannot_run(f"{database} holds no design")
dbu = block.getDbUnitsPerMicron()
verdict = Verdict(f"hold_share {level}")

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------

# A delay cell counts unless the flow named it as a clock cell.
cell_area = 0
hold_area = 0
hold_count = 0
copies = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        copies += name == "cir_slice"
        continue
    if name.startswith(FILLERS):
        continue
    area = master.getWidth() * master.getHeight()
    cell_area += area
    clock_delay = CLOCK_DELAY.search(inst.getName())
    if HOLD_NAME.match(inst.getName()) or (name.startswith(DELAY_CELLS) and not clock_delay):
        if not re.match(r"sg13g2_(buf|dlygate)", name):
            cannot_run(f"{inst.getName()} is named as a hold buffer but is a {name}")
        hold_area += area
        hold_count += 1
if cell_area == 0:
    cannot_run(f"{database} has no standard cells")

# Before the clock tree no hold repair has run, so a share of zero would mean nothing.
if not any(inst.getName().startswith("clkbuf_") for inst in block.getInsts()):
    cannot_run(f"{database} precedes the clock tree and hold repair")

share = 100.0 * hold_area / cell_area
with open(areas_file, "w") as handle:
    handle.write(f"{level} {hold_area / dbu ** 2:.3f} {cell_area / dbu ** 2:.3f} {copies}\n")
print(f"{level}: {hold_count} hold buffers, {hold_area / dbu ** 2:,.1f} um2 "
      f"of {cell_area / dbu ** 2:,.1f} um2 standard-cell area")
figure(f"hold_buffer_share_pct_{level}", share, 2)
verdict.require(share < SHARE_LIMIT_PCT, f"{level} hold buffers {share:.2f}% of cell area, "
                f"limit {SHARE_LIMIT_PCT}%")
verdict.finish()
