import re
import sys

import odb

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
NORTH_PREFIXES = ("rx_", "eg_", "tx_", "dllp_")
WEST_PREFIXES = ("clk", "pclk", "rst_n", "presetn", "scan_", "test_mode", "apb_")
TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.5
TARGET_ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
SCAN_CHAINS = 16
SCAN_TWINS = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
              "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
              "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L"}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL:", message)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise SystemExit(f"cannot read {path}")
    return database, database.getChip().getBlock()


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def pin_box(bterm):
    pins = bterm.getBPins()
    if not pins or not pins[0].getBoxes():
        return None
    return pins[0].getBoxes()[0]


# UTILISATION AND ASPECT AT FLOORPLAN
def check_core(database, block):
    core = block.getCoreArea()
    to_um = 1.0 / block.getDbUnitsPerMicron()
    width = core.dx() * to_um
    height = core.dy() * to_um
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += master.getWidth() * master.getHeight() * to_um * to_um
            continue
        twin = SCAN_TWINS.get(master.getName())
        if twin:
            master = database.findMaster(twin)
        if master.getType() == "CORE":
            cells += master.getWidth() * master.getHeight() * to_um * to_um
    utilization = 100.0 * (cells + macros) / (width * height)
    aspect = width / height
    print(f"core {width:.3f} x {height:.3f} um, utilisation {utilization:.2f}%, aspect {aspect:.4f}")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilisation at floorplan {utilization:.2f}% is not {TARGET_UTILIZATION}% +- {UTILIZATION_TOLERANCE}")
    if abs(aspect / TARGET_ASPECT - 1.0) > ASPECT_TOLERANCE:
        fail(f"aspect {aspect:.4f} is not 3:2 within 2%")


# Every signal pin of a macro is an M4 square that the router reaches only along
# an M4 track, so its centre must lie on one.
def check_pin_tracks(block, inst, label):
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer("M4"))
    origin, _, pitch = grid.getGridPatternY(0)
    off_track = 0
    pins = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        box = iterm.getBBox()
        pins += 1
        if ((box.yMin() + box.yMax()) // 2 - origin) % pitch != 0:
            off_track += 1
    if pins == 0:
        fail(f"{label} has no signal pins")
    elif off_track:
        fail(f"{label}: {off_track} of {pins} signal pins lie between M4 tracks")


# MACROS
def check_macros(block, settings):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    channel = float(settings["MIN_CHANNEL_WIDTH"]) * dbu
    data = {}
    side = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName().replace("\\", "")
        if master == "fakeram_256x64":
            match = re.search(r"gen_bank\[(\d+)\]\.gen_column\[(\d+)\]", name)
            if not match:
                fail(f"data macro {name} has no bank and column")
                continue
            data[(int(match.group(1)), int(match.group(2)))] = inst
        elif master == "fakeram7_256x34":
            side[name.split(".")[0]] = inst
        elif master.startswith("fakeram"):
            fail(f"unplanned macro {name} of {master}")
    if len(data) != 16 or len(side) != 2:
        fail(f"found {len(data)} data macros and {len(side)} link and descriptor macros, planned 16 and 2")
        return

    for (bank, column), inst in sorted(data.items()):
        box = inst.getBBox()
        label = f"bank {bank} column {column}"
        orientation = inst.getOrient()
        planned = ("MY", "R180") if column % 2 == 0 else ("R0", "MX")
        if orientation not in planned:
            fail(f"{label} is {orientation}, planned {' or '.join(planned)}")
        check_pin_tracks(block, inst, label)
        if bank == 0 and box.yMin() != core.yMin():
            fail(f"{label} is not on the core's south edge")
        if bank == 1:
            below = data[(0, column)].getBBox()
            if not (below.yMax() <= box.yMin() < below.yMax() + 270) or box.xMin() != below.xMin():
                fail(f"{label} does not stand directly above bank 0")
        if column % 2 == 1:
            partner = data[(bank, column - 1)].getBBox()
            gap = box.xMin() - partner.xMax()
            if gap < channel - 54:
                fail(f"{label}: channel to column {column - 1} is {gap / dbu:.2f} um")
        if column > 0 and box.xMin() < data[(bank, column - 1)].getBBox().xMax():
            fail(f"{label} is not east of column {column - 1}")

    # Column J must lie under the pins of bytes 8J to 8J+7
    for column in range(8):
        xs = []
        for bit in range(64 * column, 64 * column + 64):
            for bus in ("rx_data", "eg_data"):
                bterm = block.findBTerm(f"{bus}[{bit}]")
                box = pin_box(bterm) if bterm else None
                if box:
                    xs.append((box.xMin() + box.xMax()) / 2)
        box = data[(0, column)].getBBox()
        if not xs:
            fail(f"no data pins found for column {column}")
            continue
        centre = sum(xs) / len(xs)
        if not box.xMin() - channel / 2 <= centre <= box.xMax() + channel / 2:
            fail(f"column {column} at {box.xMin() / dbu:.1f} um is not under its pins at {centre / dbu:.1f} um")

    link = side.get("u_link_ram")
    desc = side.get("u_desc_ram")
    if link is None or desc is None:
        fail("link or descriptor macro missing")
        return
    for name, inst in (("link", link), ("descriptor", desc)):
        box = inst.getBBox()
        if core.xMax() - box.xMax() >= 54 or inst.getOrient() not in ("R0", "MX"):
            fail(f"{name} macro is not at the east edge facing west")
        check_pin_tracks(block, inst, f"{name} macro")
    if link.getBBox().yMin() != core.yMin() or desc.getBBox().yMin() < link.getBBox().yMax():
        fail("link and descriptor macros are not stacked at the south-east corner")


# KEEP-OUTS
def check_keepouts(block, settings, legalised):
    halo = int(round(float(settings["MACRO_HALO"]) * block.getDbUnitsPerMicron()))
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((inst.getName(), box.xMin() - halo + 1, box.yMin() - halo + 1,
                          box.xMax() + halo - 1, box.yMax() + halo - 1))

    def inside(x0, y0, x1, y1):
        for name, bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1:
                return name
        return None

    for row in block.getRows():
        box = row.getBBox()
        hit = inside(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if hit:
            fail(f"row {row.getName()} lies in the keep-out of {hit}")
            break
    if not legalised:
        print("cells are not legalised yet: keep-out occupancy left out")
        return
    crowded = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if inside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            crowded += 1
    if crowded:
        fail(f"{crowded} cells lie in macro keep-outs")


# PORTS AND LAYERS
def check_ports(block, settings):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = pin_box(bterm)
        if box is None:
            fail(f"port {name} is not placed")
            continue
        layer = box.getTechLayer().getName()
        if layer not in SIGNAL_LAYERS:
            fail(f"port {name} is on {layer}")
        if name.startswith(NORTH_PREFIXES):
            if box.yMax() != die.yMax():
                fail(f"port {name} is not on the north edge")
        elif name.startswith(WEST_PREFIXES):
            if box.xMin() != die.xMin():
                fail(f"port {name} is not on the west edge")
        else:
            fail(f"port {name} has no planned side")

    # North order: byte k of rx_data, then byte k of eg_data, k = 0 to 63
    previous = None
    for byte in range(64):
        for bus in ("rx_data", "eg_data"):
            xs = [pin_box(block.findBTerm(f"{bus}[{bit}]")).xMin() for bit in range(8 * byte, 8 * byte + 8)]
            if previous is not None and min(xs) <= previous:
                fail(f"{bus} byte {byte} breaks the north pin order")
                return
            previous = max(xs)

    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings.get(key) not in SIGNAL_LAYERS:
            fail(f"{key} = {settings.get(key)} is outside M1 to M7")
    for key in ("NORTH_PIN_LAYERS", "WEST_PIN_LAYERS"):
        for layer in settings.get(key, "").split():
            if layer not in SIGNAL_LAYERS:
                fail(f"{key} names {layer}")


# SCAN CHAINS
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(30):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inputs = [i for i in source.getInst().getITerms()
                  if i.isInputSignal() and i.getNet() is not None
                  and i.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


# The next scan flop or the scan output behind a net, through any buffers
# that repair put on the way.
def next_in_chain(net, port):
    frontier = [net]
    visited = set()
    while frontier:
        following = []
        for current in frontier:
            if current.getName() in visited:
                continue
            visited.add(current.getName())
            if any(bterm.getName() == port for bterm in current.getBTerms()):
                return "out", None
            for iterm in current.getITerms():
                master = iterm.getInst().getMaster().getName()
                if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                    return "flop", iterm.getInst()
                if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", master):
                    for output in iterm.getInst().getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            following.append(output.getNet())
        frontier = following
    return None, None


def check_chains(block):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    if not flops:
        fail("no scan flops in the database")
        return

    # Before the stitch every SI sits on one tie net, so each net's driver is looked up once
    sources = {}
    linked = 0
    for flop in flops:
        net = flop.findITerm("SI").getNet()
        if net is None:
            continue
        if net.getName() not in sources:
            source = driver(net)
            sources[net.getName()] = source.getInst().getMaster().getName() if source else ""
        if sources[net.getName()].startswith("SDFH"):
            linked += 1
    if linked == 0:
        fail(f"scan chains are not stitched: none of the {len(flops)} scan flops takes SI from "
             "another scan flop, so the chains cannot be checked on this database")
        return

    seen = set()
    for chain in range(SCAN_CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            fail(f"chain {chain} has no scan ports")
            continue
        members = []
        ended = False
        net = scan_in.getNet()
        while net is not None and len(members) <= len(flops):
            kind, found = next_in_chain(net, f"scan_out[{chain}]")
            if kind == "out":
                ended = True
                break
            if kind != "flop":
                break
            members.append(found)
            net = found.findITerm("QN").getNet()
        if not ended:
            fail(f"chain {chain} does not reach scan_out[{chain}]")
            continue
        clocks = {clock_root(flop) for flop in members}
        seen.update(flop.getName() for flop in members)
        print(f"chain {chain}: {len(members)} flops on {sorted(c or 'none' for c in clocks)}")
        if len(clocks) != 1:
            fail(f"chain {chain} mixes clocks {sorted(c or 'none' for c in clocks)}")
        elif chain == SCAN_CHAINS - 1 and clocks != {"pclk"}:
            fail(f"chain {chain} holds flops that are not on pclk")
        elif chain < SCAN_CHAINS - 1 and clocks != {"clk"}:
            fail(f"chain {chain} holds flops that are not on clk")
        if members and "meta_q" in members[-1].getName():
            fail(f"chain {chain} ends on synchroniser stage {members[-1].getName()}")
    missing = [f.getName() for f in flops if f.getName() not in seen]
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")


# OUTLINE AND VT SHARE
def check_vt_and_outline(block, settings):
    to_um = 1.0 / block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    die_width = die.dx() * to_um
    die_height = die.dy() * to_um
    print(f"die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.1f} um2), "
          f"core {core.dx() * to_um:.3f} x {core.dy() * to_um:.3f} um")
    aspect = die_width / die_height
    if abs(aspect / TARGET_ASPECT - 1.0) > ASPECT_TOLERANCE:
        fail(f"die aspect {aspect:.4f} is not 3:2 within 2%")

    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    if cells == 0:
        fail("no logic cells found")
        return
    share = 100.0 * slvt / cells
    limit = float(settings["SLVT_LIMIT_PCT"])
    print(f"SLVT {slvt} of {cells} logic cells, {share:.1f}% against at most {limit:g}%")
    if share > limit:
        fail(f"SLVT share {share:.1f}% is over {limit:g}%")


def main():
    args = [arg for arg in sys.argv[1:] if arg != "--global"]
    legalised = "--global" not in sys.argv[1:]
    if len(args) < 2:
        raise SystemExit("usage: check_floorplan.py FLOORPLAN.odb PLACED.odb [config.mk] [--global]")
    sys.argv = [sys.argv[0]] + args
    settings = read_settings(sys.argv[3] if len(sys.argv) > 3 else "flow/config.mk")
    floorplan_db, floorplan = load(sys.argv[1])
    check_core(floorplan_db, floorplan)
    _, placed = load(sys.argv[2])
    check_macros(placed, settings)
    check_keepouts(placed, settings, legalised)
    check_ports(placed, settings)
    check_chains(placed)
    check_vt_and_outline(placed, settings)
    if failures:
        print(f"check_floorplan: FAIL ({len(failures)})")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
