import argparse
import re
import sys
from pathlib import Path

import odb

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
HALO = 1.0
# macros stand flush with the core edge to within the M4 track pitch that their pins keep
TRACK = 0.048
CHANNELS = {"hist": 12.0, "gain": 10.0, "scale": 10.0, "template": 10.0}
BANKS = {"hist": ("fakeregfile_128x64", "S"), "gain": ("fakeram7_256x32", "S"),
         "scale": ("fakeram7_256x32", "S"), "template": ("fakeram_256x128", "N")}
SOUTH_ORDER = ["hist", "gain", "scale"]
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
# rails, the memories' M5 and M6 straps, the M7 straps that take the rails to M8, and the M8 and M9 mesh
SUPPLY_LAYERS = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
CHAINS = 16

failures = []


def fail(message):
    failures.append(message)


def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"check_floorplan: no design in {path}")
    return db, block


def box(shape, block):
    unit = block.getDbUnitsPerMicron()
    return [shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit]


def settings(config):
    found = {}
    for line in Path(config).read_text().splitlines():
        matched = re.match(r"export\s+(\w+)\s*\??=\s*(.*)", line)
        if matched:
            found[matched.group(1)] = matched.group(2).strip()
    return found


def banks(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        matched = re.match(r"u_(\w+?)_bank\\?\[([01])\\?\]\.", inst.getName())
        pair = matched.group(1) if matched else None
        if pair not in BANKS or BANKS[pair][0] != master.getName():
            fail(f"macro {inst.getName()} ({master.getName()}) is in no bank pair")
            continue
        found.setdefault(pair, {})[int(matched.group(2))] = inst
    return found


def check_utilization(block, label):
    core = box(block.getCoreArea(), block)
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    unit = block.getDbUnitsPerMicron()
    utilization = 100.0 * area / unit ** 2 / ((core[2] - core[0]) * (core[3] - core[1]))
    print(f"utilization {label}: {utilization:.2f}%")
    return utilization


def check_outline(block, frozen):
    die = box(block.getDieArea(), block)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"outline: {width:.3f} x {height:.3f} um")
    if abs(width - 2 * height) > 0.54:
        fail(f"outline {width:.3f} x {height:.3f} um is not twice as wide as tall")
    if frozen and (abs(width - frozen[0]) > 0.001 or abs(height - frozen[1]) > 0.001):
        fail(f"outline {width:.3f} x {height:.3f} um is not the frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")


def check_macros(block, pairs):
    core = box(block.getCoreArea(), block)
    grid = block.getTech().getManufacturingGrid() if block.getTech().hasManufacturingGrid() else 1
    macros = []
    for pair, members in sorted(pairs.items()):
        if sorted(members) != [0, 1]:
            fail(f"the {pair} pair has banks {sorted(members)}")
            continue
        edge = BANKS[pair][1]
        for bank, inst in sorted(members.items()):
            shape = box(inst.getBBox(), block)
            macros.append((inst, shape))
            orient = inst.getOrient()
            wanted = "MY" if bank == 0 else "R0"
            if orient != wanted:
                fail(f"{inst.getName()} is {orient}, so its pins face away from the channel (wants {wanted})")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                fail(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
            if inst.getLocation()[0] % grid or inst.getLocation()[1] % grid:
                fail(f"{inst.getName()} is off the manufacturing grid")
            if shape[0] < core[0] or shape[2] > core[2] or shape[1] < core[1] or shape[3] > core[3]:
                fail(f"{inst.getName()} leaves the core")
            if edge == "S" and abs(shape[1] - core[1]) > TRACK:
                fail(f"{inst.getName()} is not flush with the south core edge")
            if edge == "N" and abs(shape[3] - core[3]) > TRACK:
                fail(f"{inst.getName()} is not flush with the north core edge")
        left, right = box(members[0].getBBox(), block), box(members[1].getBBox(), block)
        channel = right[0] - left[2]
        print(f"channel {pair}: {channel:.2f} um")
        if channel < CHANNELS[pair] - 0.001:
            fail(f"the {pair} channel is {channel:.2f} um, under {CHANNELS[pair]} um")

    for index, (inst, shape) in enumerate(macros):
        for other, other_shape in macros[index + 1:]:
            if shape[0] < other_shape[2] and other_shape[0] < shape[2] and shape[1] < other_shape[3] and other_shape[1] < shape[3]:
                fail(f"{inst.getName()} overlaps {other.getName()}")

    lefts = [min(box(pairs[pair][bank].getBBox(), block)[0] for bank in (0, 1)) for pair in SOUTH_ORDER if pair in pairs]
    if lefts != sorted(lefts):
        fail("the south bank pairs are not in the order hist, gain, scale from west to east")

    # keep-out around every memory
    halos = [[shape[0] - HALO, shape[1] - HALO, shape[2] + HALO, shape[3] + HALO] for _, shape in macros]
    crowded = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        shape = box(inst.getBBox(), block)
        if any(shape[0] < halo[2] and halo[0] < shape[2] and shape[1] < halo[3] and halo[1] < shape[3] for halo in halos):
            crowded += 1
    if crowded:
        fail(f"{crowded} cells inside the {HALO} um keep-out of a memory")


def pin_plan(path):
    plan = {}
    section = None
    for line in Path(path).read_text().splitlines():
        heading = re.match(r"#([NSEW]) ([\d.]+) ([\d.]+)$", line)
        if heading:
            section = (heading.group(1), float(heading.group(2)), float(heading.group(3)))
        elif line == "#clocks":
            section = ("S", 0.0, 1.0)
        elif line and not line.startswith("#"):
            plan[line] = section
    return plan


def check_pins(block, path):
    die = box(block.getDieArea(), block)
    width, height = die[2] - die[0], die[3] - die[1]
    plan = pin_plan(path)
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if name not in plan:
            fail(f"port {name} is not in the pin order file")
            continue
        edge, start, end = plan[name]
        pins = bterm.getBPins()
        if not pins:
            fail(f"port {name} has no pin")
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                x0, y0, x1, y1 = box(shape, block)
                side = {"W": x0 <= die[0] + 0.001, "E": x1 >= die[2] - 0.001,
                        "S": y0 <= die[1] + 0.001, "N": y1 >= die[3] - 0.001}
                position = (x0 + x1) / 2 / width if edge in "NS" else (y0 + y1) / 2 / height
                if not side[edge] or not start - 0.005 <= position <= end + 0.005:
                    fail(f"port {name} is not on the {edge} edge between {start:.3f} and {end:.3f}")
                if layer not in SIGNAL_LAYERS:
                    fail(f"port {name} is on {layer}")


def single_input_output(inst):
    inputs = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet()]
    outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
    if len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isSequential():
        return outputs[0].getNet()
    return None


def clock_of(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") if inst.getMaster().getName().startswith("ICG") else None
        if source is None:
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet()]
            source = inputs[0] if len(inputs) == 1 else None
        if source is None:
            return None
        net = source.getNet()
    return None


def scan_reach(net):
    """SI pins and scan output ports that a net reaches through buffers and inverters."""
    pins, ports, seen, todo = [], [], set(), [net]
    while todo:
        net = todo.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for pin in net.getITerms():
            if not pin.isInputSignal():
                continue
            if pin.getMTerm().getName() == "SI":
                pins.append(pin)
            elif pin.getInst().getMaster().getName().startswith(("BUF", "INV", "HB")):
                todo.append(single_input_output(pin.getInst()))
    return pins, [port for port in ports if port.startswith("scan_out")]


def check_scan(block, cfg_chains):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
    if plain:
        fail(f"{len(plain)} registers are not scan flops, first {plain[0]}")
    scan_enable = block.findBTerm("scan_en").getNet()
    loose = [inst.getName() for inst in flops if not enabled_by(inst.findITerm("SE").getNet(), scan_enable)]
    if loose:
        fail(f"{len(loose)} scan flops take SE from elsewhere than scan_en, first {loose[0]}")

    chained = {}
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"scan_in[{chain}] is not connected")
            continue
        clocks, length, net = set(), 0, port.getNet()
        for _ in range(len(flops) + 1):
            pins, ports = scan_reach(net)
            if ports and not pins:
                if ports != [f"scan_out[{chain}]"]:
                    fail(f"chain {chain} ends at {' '.join(ports)}")
                break
            if len(pins) != 1 or ports:
                fail(f"chain {chain} forks after {length} flops")
                break
            inst = pins[0].getInst()
            if inst.getName() in chained:
                fail(f"{inst.getName()} is in chains {chained[inst.getName()]} and {chain}")
                break
            chained[inst.getName()] = chain
            clocks.add(clock_of(inst.findITerm("CLK")))
            length += 1
            net = inst.findITerm("QN").getNet()
        wanted = {"cfg_clk"} if chain in cfg_chains else {"clk"}
        print(f"chain {chain}: {length} flops on {' '.join(sorted(str(clock) for clock in clocks))}")
        if clocks != wanted:
            fail(f"chain {chain} is clocked by {' '.join(sorted(str(clock) for clock in clocks))}, not {' '.join(wanted)}")
    missed = len(flops) - len(chained)
    if missed:
        fail(f"{missed} scan flops are in no chain")


def enabled_by(net, source):
    for _ in range(32):
        if net is None:
            return False
        if net.getName() == source.getName():
            return True
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        net = single_input_output(drivers[0].getInst()) and drivers[0].getInst().findITerm("A").getNet()
    return False


def check_layers(block, config):
    if config.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS or config.get("MAX_ROUTING_LAYER") != "M7":
        fail(f"routing layers are {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, not up to M7")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            # straps, not the landing pads of via stacks
            layers = {wire.getTechLayer().getName() for swire in net.getSWires() for wire in swire.getWires()
                      if not wire.isVia() and max(wire.getDX(), wire.getDY()) > 2 * block.getDbUnitsPerMicron()}
            if layers - SUPPLY_LAYERS:
                fail(f"supply {net.getName()} has straps on {' '.join(sorted(layers - SUPPLY_LAYERS))}")
            if "M9" not in layers:
                fail(f"supply {net.getName()} has no M9 straps")
        elif net.getWire():
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                kind = decoder.next()
                if kind == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                    fail(f"net {net.getName()} is routed on {layer.getName()}")
                    break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database, or a DEF with --lef")
    parser.add_argument("--floorplan", help="database at the start of placement, for utilization")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pins", default="flow/pin_order.cfg")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="frozen die size in um")
    args = parser.parse_args()

    config = settings(args.config)
    cfg_chains = {int(chain) for chain in config.get("SCAN_CFG_CLK_CHAINS", "").split()}
    if int(config.get("SCAN_CHAINS", "0")) != CHAINS:
        fail(f"SCAN_CHAINS is {config.get('SCAN_CHAINS')}, not {CHAINS}")

    if args.floorplan:
        _, start = load(args.floorplan, args.lef)
        utilization = check_utilization(start, "at the start of placement")
        if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
            fail(f"utilization at the start of placement is {utilization:.2f}%, not {UTILIZATION}%")

    _, block = load(args.odb, args.lef)
    check_utilization(block, "placed")
    check_outline(block, args.die)
    check_macros(block, banks(block))
    check_pins(block, args.pins)
    check_scan(block, cfg_chains)
    check_layers(block, config)

    for message in failures:
        print(f"FAIL {message}")
    print(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
