# ============================================================================
# floorplan.py : slices, memories, clock root and pins of the top
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

SLICE_MASTER    = "cir_slice"
SIGN_MASTER     = "RM_IHPSG13_1P_256x32_c2_bm_bist"
RESULT_MASTER   = "RM_IHPSG13_1P_256x64_c2_bm_bist"
GATE_MASTERS    = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
MUX_MASTERS     = ("sg13g2_mux2_1", "sg13g2_mux2_2")

SLICES          = 4
WEST_COLUMN     = 400.32         # um, core edge to the slices' west edges
EAST_COLUMN     = 400.32         # um, the slices' east edges to the core edge
CHANNEL_LIMIT   = 30.0           # um, largest plain channel between slices
END_BAND        = 98.28          # um, rows north and south of the slice column
ROOT_GAP        = 14.0           # um, clock root cells to the slice column
HALO            = float(os.environ["MACRO_HALO"])

PIN_PITCH_SIDE  = 2.52           # um, six Metal3 tracks
PIN_PITCH_SOUTH = 4.80           # um, ten Metal2 tracks
PIN_SIZE_SIDE   = (0.72, 0.20)   # um
PIN_SIZE_SOUTH  = (0.20, 0.72)   # um
HOST_PIN_GAP    = 20.0           # um, host pin groups to the result memory


def fail(message):
    print(f"floorplan: {message}")
    sys.exit(1)


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
rows = block.getRows()
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()


def to_dbu(microns):
    return int(round(microns * dbu))


def to_um(value):
    return value / dbu


def snap(value, origin, step):
    return origin + ((value - origin) // step) * step


def snap_x(value):
    return snap(value, core.xMin(), site_width)


def snap_y(value):
    return snap(value, core.yMin(), row_height)


def instances_of(masters):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() in masters]
    return sorted(found, key=lambda inst: inst.getName())


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{inst.getName():48s} {inst.getMaster().getName():34s} {orient:5s}"
          f" ({to_um(box.xMin()):8.2f}, {to_um(box.yMin()):8.2f})"
          f" ({to_um(box.xMax()):8.2f}, {to_um(box.yMax()):8.2f})")


# ----------------------------------------------------------------------------
# Slice column
# ----------------------------------------------------------------------------

slices = instances_of([SLICE_MASTER])
if len(slices) != SLICES:
    fail(f"found {len(slices)} instances of {SLICE_MASTER}, expected {SLICES}")

slice_width = slices[0].getMaster().getWidth()
slice_height = slices[0].getMaster().getHeight()

# Slices sit on the row grid, so the pitch is the largest whole number of
# rows that keeps the channel within its limit.
pitch = ((slice_height + to_dbu(CHANNEL_LIMIT)) // row_height) * row_height
channel = pitch - slice_height
column_height = SLICES * slice_height + (SLICES - 1) * channel

column_x = snap_x(core.xMin() + to_dbu(WEST_COLUMN))
column_y = snap_y(core.yMin() + (core.dy() - column_height) // 2)
if column_x + slice_width + to_dbu(EAST_COLUMN) > core.xMax():
    fail(f"core is {to_um(core.dx()):.2f} um wide, the columns and slices need "
         f"{to_um(column_x - core.xMin() + slice_width) + EAST_COLUMN:.2f} um")
if column_y - core.yMin() < to_dbu(END_BAND):
    fail(f"core is {to_um(core.dy()):.2f} um tall, the slice column and its end bands need "
         f"{to_um(column_height) + 2 * END_BAND:.2f} um")

print(f"slice {to_um(slice_width):.2f} x {to_um(slice_height):.2f} um, "
      f"channel {to_um(channel):.2f} um, column {to_um(column_height):.2f} um")

# u_slice0 is the northern one.
slice_y = []
for index, inst in enumerate(slices):
    y = column_y + (SLICES - 1 - index) * pitch
    place(inst, column_x, y, "R0")
    slice_y.append(y)


def channel_middle(upper):
    return slice_y[upper] - channel // 2


middle = channel_middle(SLICES // 2 - 1)

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The kit's memories have all signal pins on the south edge in R0. R90 turns
# them east, toward the sign logic; R270 turns them west, toward the result
# logic and the slices.
signs = instances_of([SIGN_MASTER])
if len(signs) != 2:
    fail(f"found {len(signs)} instances of {SIGN_MASTER}, expected 2")
for inst, upper in zip(signs, (0, SLICES - 2)):
    height = inst.getMaster().getWidth()
    place(inst, core.xMin(), snap_y(channel_middle(upper) - height // 2), "R90")

results = instances_of([RESULT_MASTER])
if len(results) != 1:
    fail(f"found {len(results)} instances of {RESULT_MASTER}, expected 1")
result = results[0]
width = result.getMaster().getHeight()
height = result.getMaster().getWidth()
place(result, snap_x(core.xMax() - width), snap_y(middle - height // 2), "R270")
result_box = result.getBBox()

# ----------------------------------------------------------------------------
# Plain channels
# ----------------------------------------------------------------------------

for upper in range(SLICES - 1):
    top = slice_y[upper]
    bottom = slice_y[upper + 1] + slice_height
    odb.dbBlockage_create(block, column_x, bottom, column_x + slice_width, top)

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------

# The core_clk mux and the four slice gates sit at the middle of the column's
# west edge, so every slice gets the same length of clock wire.
core_clock = block.findBTerm("core_clk").getNet()
muxes = [term.getInst() for term in core_clock.getITerms()
         if term.getInst().getMaster().getName() in MUX_MASTERS]
if len(muxes) != 1:
    fail(f"core_clk reaches {len(muxes)} clock muxes, expected 1")

gates = []
for inst in slices:
    net = inst.findITerm("core_clk").getNet()
    drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
    if len(drivers) != 1 or drivers[0].getMaster().getName() not in GATE_MASTERS:
        fail(f"{inst.getName()}/core_clk is not driven by one clock gate")
    gates.append(drivers[0])

# Rows are cut round the blocks first, so that the root cells sit on rows
# that stay.
design.evalTclString(f"cut_rows -halo_width_x {HALO} -halo_width_y {HALO}")
root = gates[:SLICES // 2] + muxes + gates[SLICES // 2:]
first = snap_y(middle) + (len(root) // 2) * row_height
for step, inst in enumerate(root):
    x = snap_x(column_x - to_dbu(ROOT_GAP) - inst.getMaster().getWidth())
    y = first - step * row_height
    row = next((row for row in block.getRows()
                if row.getOrigin()[1] == y and row.getBBox().xMin() <= x
                and x + inst.getMaster().getWidth() <= row.getBBox().xMax()), None)
    if row is None:
        fail(f"no row at ({to_um(x):.2f}, {to_um(y):.2f}) um for {inst.getName()}")
    place(inst, x, y, row.getOrient())

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

die = block.getDieArea()
side_track = to_dbu(0.42)
south_track = to_dbu(0.48)


def place_pins(names, edge, start, step):
    for offset, name in enumerate(names):
        where = start + offset * step
        if edge in ("west", "east"):
            where = snap(where, 0, side_track)
            x = die.xMin() if edge == "west" else die.xMax()
            layer, size, location = "Metal3", PIN_SIZE_SIDE, (x, where)
        else:
            where = snap(where, 0, south_track)
            layer, size, location = "Metal2", PIN_SIZE_SOUTH, (where, die.yMin())
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer}"
            f" -location {{{to_um(location[0])} {to_um(location[1])}}}"
            f" -pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")


side_pitch = to_dbu(PIN_PITCH_SIDE)
south_pitch = to_dbu(PIN_PITCH_SOUTH)

# West: samples around the core clock, which enters at the middle.
west_low = bus("sample_data", 128)[:64] + ["sample_valid", "smp_clk", "smp_rst_n"]
west_high = ["core_rst_n", "scan_clk", "sample_frame"] + bus("sample_data", 128)[64:]
west = west_low + ["core_clk"] + west_high
place_pins(west, "west", middle - len(west_low) * side_pitch, side_pitch)

# East: commands north of the result memory, results south of it.
commands = ["host_clk", "host_rst_n", "cmd_tready", "cmd_tlast", "cmd_tvalid"] + bus("cmd_tdata", 32)
place_pins(commands, "east", result_box.yMax() + to_dbu(HOST_PIN_GAP), side_pitch)
results_out = ["res_tready", "res_tlast", "res_tvalid"] + bus("res_tdata", 64)
place_pins(list(reversed(results_out)), "east",
           result_box.yMin() - to_dbu(HOST_PIN_GAP) - (len(results_out) - 1) * side_pitch, side_pitch)

# South: test ports under the west end of the slice column.
test = ["test_mode", "scan_en"] + bus("scan_in", 8) + bus("scan_out", 8)
place_pins(test, "south", column_x + to_dbu(ROOT_GAP), south_pitch)

assigned = set(west + commands + results_out + test)
missing = sorted(term.getName() for term in block.getBTerms() if term.getName() not in assigned)
if missing:
    fail(f"{len(missing)} ports have no interface, the first: {missing[0]}")

design.writeDb(target)
