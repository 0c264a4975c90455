# =============================================================================
# top_stitch_scan.py : top scan chains by clock domain and location
# =============================================================================

import os
import sys

import odb
from openroad import Design, Tech

CLOCK_PORTS = ("core_clk", "smp_clk", "host_clk")
GATE_MASTERS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
PASS_MASTERS = ("sg13g2_mux2_1", "sg13g2_mux2_2")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
chains = int(os.environ["SCAN_CHAINS"])

# Column width of the serpentine inside each band
column = int(40 * dbu)


def fail(message):
    sys.exit(f"top_stitch_scan: {message}")


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"port {name} is missing")
    if bterm.getNet() is None:
        bterm.connect(odb.dbNet_create(block, name))
    return bterm, bterm.getNet()


def output_net(inst):
    iterm = inst.findITerm("Q")
    if iterm.getNet() is None:
        iterm.connect(odb.dbNet_create(block, f"{inst.getName()}_scan_q"))
    return iterm.getNet()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def driver(net):
    for iterm in net.getITerms() if net else []:
        if iterm.isOutputSignal():
            return iterm
    return None


def is_flop(inst):
    return inst.getMaster().getName().startswith(("sg13g2_sdf", "sg13g2_df"))


# -----------------------------------------------------------------------------
# Slice reset beside the slices
# -----------------------------------------------------------------------------

# The slices' reset comes from a synchronizer and a test bypass gate that
# global placement put in the east column, with the gate's other loads. The
# release then left on the east tap's clock and crossed the die to the
# slices' reset pins on the west edge of their column, where the slices' own
# clock is early, and missed their recovery check by 0.47 ns (rebuild of
# 3c3e9da). The gate and the synchronizer go beside those pins, so that the
# tree stage puts them on the west tap, and the buffers that placement had
# given the net are taken out, for repair to buffer it again from there.
def buffer_tree(net, buffers):
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf"):
            output = inst.findITerm("X").getNet()
            buffers.append((inst, output))
            if output is not None:
                buffer_tree(output, buffers)
    return buffers


def strip_buffers(net):
    for inst, output in buffer_tree(net, []):
        if output is not None:
            for iterm in list(output.getITerms()):
                if iterm.getInst() != inst:
                    iterm.disconnect()
                    iterm.connect(net)
        odb.dbInst_destroy(inst)
        if output is not None:
            odb.dbNet_destroy(output)


for entry in os.environ.get("SLICE_RESET", "").split():
    net_name, prefix = entry.split(":")
    net = block.findNet(net_name)
    if net is None or driver(net) is None:
        fail(f"reset net {net_name} or its driver is missing")
    moved = [driver(net).getInst()] + [inst for inst in block.getInsts() if inst.getName().startswith(prefix + ".")]
    if len(moved) < 2:
        fail(f"no cell of {prefix} in the netlist")
    for inst in moved:
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                strip_buffers(iterm.getNet())

    # The gate's test bypass input comes from an inverter of test_mode that
    # also serves the other domains' reset gates in the east column. Moved
    # alone, the gate took that net across the die, where repair never
    # buffers it (it is held constant by case analysis), and its slew read
    # 5.37 ns against 2.51 ns at sign-off (rebuild of 3d17682). A one-input
    # cell that drives the gate and other loads gets a copy that moves with
    # the gate; the ECO's test_mode buffering then serves the copy's input
    # with the gate's neighbours.
    gate = moved[0]
    moved_names = {inst.getName() for inst in moved}
    for iterm in gate.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        source = driver(iterm.getNet())
        if source is None:
            continue
        cell = source.getInst()
        inputs = [pin for pin in cell.getITerms() if pin.isInputSignal()]
        others = [pin for pin in iterm.getNet().getITerms()
                  if pin.isInputSignal() and pin.getInst().getName() not in moved_names]
        if cell.getName() in moved_names or len(inputs) != 1 or not others or is_flop(cell) \
                or not cell.getMaster().isCore():
            continue
        copy = odb.dbInst_create(block, cell.getMaster(), f"{cell.getName()}_{gate.getName()}")
        copy.setPlacementStatus("PLACED")
        copy_net = odb.dbNet_create(block, f"{iterm.getNet().getName()}_{gate.getName()}")
        copy.findITerm(inputs[0].getMTerm().getName()).connect(inputs[0].getNet())
        copy.findITerm(source.getMTerm().getName()).connect(copy_net)
        iterm.disconnect()
        iterm.connect(copy_net)
        moved.append(copy)
        moved_names.add(copy.getName())
        print(f"{net_name}: {cell.getMaster().getName()} {cell.getName()} copied as {copy.getName()} "
              f"for {gate.getName()}/{iterm.getMTerm().getName()}, {len(others)} loads stay on the original")

    pins = [iterm for iterm in net.getITerms() if iterm.getInst().getMaster().isBlock()]
    if not pins:
        fail(f"reset net {net_name} reaches no block pin")
    boxes = [iterm.getBBox() for iterm in pins]
    x = min(box.xMin() for box in boxes) - int(20 * dbu)
    y = sum((box.yMin() + box.yMax()) // 2 for box in boxes) // len(boxes)
    for inst in moved:
        inst.setLocation(x - inst.getMaster().getWidth(), y)
    print(f"{net_name}: {len(moved)} cells to ({x / dbu:.2f}, {y / dbu:.2f}) beside {len(pins)} block pins, "
          f"{len(net.getITerms())} pins on the net")


# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------

# A flop's domain is the functional clock port behind its clock pin, traced
# back through clock gates and the clock_mux, which passes A0 in operation.
def domain_of(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(16):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        master = cell.getMaster().getName()
        if master in GATE_MASTERS:
            net = cell.findITerm("CLK").getNet()
        elif master in PASS_MASTERS:
            net = cell.findITerm("A0").getNet()
        elif len([iterm for iterm in cell.getITerms() if iterm.isInputSignal()]) == 1:
            net = next(iterm for iterm in cell.getITerms() if iterm.isInputSignal()).getNet()
        else:
            return None
    return None


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
plain = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().getName().startswith(("sg13g2_df", "sg13g2_dl"))]
if plain:
    fail(f"{len(plain)} flops or latches are not scan flops, the first: {plain[0]}")

domains = {}
for inst in flops:
    clock = domain_of(inst)
    if clock not in CLOCK_PORTS:
        fail(f"{inst.getName()} has no functional clock behind its clock pin")
    domains.setdefault(clock, []).append(inst)

# -----------------------------------------------------------------------------
# Chains per domain
# -----------------------------------------------------------------------------

# Each domain gets its own chains, so that no shift path crosses between the
# functional clocks. Chains go to the domains by flop count, at least one each.
if len(domains) > chains:
    fail(f"{len(domains)} clock domains for {chains} chains")
share = {clock: 1 for clock in domains}
while sum(share.values()) < chains:
    longest = max(domains, key=lambda clock: (len(domains[clock]) / share[clock], clock))
    share[longest] += 1

scan_ports = [bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")]
first_chain = len(scan_ports) - chains


# A chain must not end on a synchronizer's first stage, whose D comes straight
# from another domain's flop or from a tie cell.
def first_stage(inst, clock):
    source = driver(inst.findITerm("D").getNet())
    if source is None:
        return False
    cell = source.getInst()
    if cell.getMaster().getName().startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return True
    return is_flop(cell) and domain_of(cell) != clock


def serpentine(inst):
    x, y = centre(inst)
    lane = x // column
    return (lane, y if lane % 2 == 0 else -y, x)


bands = []
for clock in sorted(domains):
    members = sorted(domains[clock], key=lambda inst: (centre(inst)[1], centre(inst)[0], inst.getName()))
    size, extra = divmod(len(members), share[clock])
    start = 0
    for part in range(share[clock]):
        end = start + size + (1 if part < extra else 0)
        band = sorted(members[start:end], key=serpentine)
        last = len(band) - 1
        while last > 0 and first_stage(band[last], clock):
            last -= 1
        band.append(band.pop(last))
        bands.append((clock, band))
        start = end

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

_, scan_enable = port_net("scan_en")
for offset, (clock, band) in enumerate(bands):
    index = first_chain + offset
    _, previous = port_net(f"scan_in[{index}]")
    for inst in band:
        inst.findITerm("SCE").connect(scan_enable)
        inst.findITerm("SCD").connect(previous)
        previous = output_net(inst)

    # The RTL ties the top's scan outputs low. That tie is cut here, and a
    # tie cell goes too once it drives nothing else.
    scan_out, tied = port_net(f"scan_out[{index}]")
    scan_out.disconnect()
    if not tied.getBTerms() and not any(iterm.isInputSignal() for iterm in tied.getITerms()):
        for iterm in list(tied.getITerms()):
            cell = iterm.getInst()
            if cell.getMaster().getName().startswith(("sg13g2_tiehi", "sg13g2_tielo")):
                iterm.disconnect()
                if all(other.getNet() is None for other in cell.getITerms() if other.isOutputSignal()):
                    odb.dbInst_destroy(cell)
        if not tied.getITerms():
            odb.dbNet_destroy(tied)
    scan_out.connect(previous)

# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------

with open(os.path.join(os.environ["REPORTS_DIR"], "scan_chains.txt"), "w") as handle:
    for offset, (clock, band) in enumerate(bands):
        index = first_chain + offset
        handle.write(f"chain {index} {clock} scan_in[{index}] scan_out[{index}] {len(band)} flops\n")
        for inst in band:
            handle.write(f"  {inst.getName()}\n")
for offset, (clock, band) in enumerate(bands):
    print(f"chain {first_chain + offset}: {clock}, {len(band)} flops")

design.writeDb(sys.argv[2])
