import argparse
import re
import sys

import odb


def boxes_of_bterm(bterm):
    shapes = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def boxes_of_mterm(mterm):
    shapes = set()
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            shapes.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def verilog_ports(path, module):
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        return None
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--obstructed", nargs="+", required=True, help="layers that the abstract must block")
    args = parser.parse_args()
    faults = []

    design_db = odb.dbDatabase.create()
    odb.read_db(design_db, args.odb)
    block = design_db.getChip().getBlock()
    die = block.getDieArea()

    abstract_db = odb.dbDatabase.create()
    odb.read_lef(abstract_db, args.tech_lef)
    odb.read_lef(abstract_db, args.lef)
    master = abstract_db.findMaster(args.design)
    if master is None:
        sys.exit(f"handoff abstract: FAIL, no macro {args.design} in {args.lef}")

    # outline and class
    if master.getType() != "BLOCK":
        faults.append(f"class is {master.getType()}, not BLOCK")
    if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
        faults.append(f"size {master.getWidth()} x {master.getHeight()} differs from the die {die.dx()} x {die.dy()}")

    # pins against the database's ports
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
    mterms = {mterm.getName(): mterm for mterm in master.getMTerms()}
    for name in sorted(set(bterms) - set(mterms)):
        faults.append(f"port {name} has no pin in the abstract")
    for name in sorted(set(mterms) - set(bterms)):
        faults.append(f"pin {name} is no port of the database")
    off_edge = []
    for name in sorted(set(bterms) & set(mterms)):
        bterm, mterm = bterms[name], mterms[name]
        if bterm.getIoType() != mterm.getIoType() or bterm.getSigType() != mterm.getSigType():
            faults.append(f"pin {name} is {mterm.getIoType()} {mterm.getSigType()}, "
                          f"the port {bterm.getIoType()} {bterm.getSigType()}")
        shapes = boxes_of_mterm(mterm)
        if shapes != boxes_of_bterm(bterm):
            faults.append(f"pin {name} has {len(shapes)} shapes that differ from the port's {len(boxes_of_bterm(bterm))}")
        if bterm.getSigType() == "SIGNAL":
            if not any(x0 == 0 or y0 == 0 or x1 == die.dx() or y1 == die.dy() for _, x0, y0, x1, y1 in shapes):
                off_edge.append(name)
    if off_edge:
        faults.append(f"{len(off_edge)} signal pins do not reach the outline: {off_edge[:5]}")

    # obstructions over the outline
    covered = set()
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer and (box.xMin(), box.yMin(), box.xMax(), box.yMax()) == (0, 0, die.dx(), die.dy()):
            covered.add(layer.getName())
    missing = [layer for layer in args.obstructed if layer not in covered]
    if missing:
        faults.append(f"no obstruction over the whole outline on {', '.join(missing)}")

    # netlist ports
    ports = verilog_ports(args.verilog, args.design)
    if ports is None:
        faults.append(f"no module {args.design} in {args.verilog}")
    else:
        signals = {name: bterm.getIoType() for name, bterm in bterms.items() if bterm.getSigType() == "SIGNAL"}
        if ports != signals:
            differ = sorted(set(ports.items()) ^ set(signals.items()))
            faults.append(f"netlist ports differ from the database's in {len(differ)} entries: {differ[:5]}")

    supplies = sorted(name for name, mterm in mterms.items() if mterm.getSigType() in ("POWER", "GROUND"))
    print(f"handoff abstract: {master.getWidth() / 1000} x {master.getHeight() / 1000} um, {len(mterms)} pins "
          f"({', '.join(supplies)} among them), obstructions on {', '.join(sorted(covered))}, "
          f"{len(ports or {})} netlist ports")
    for fault in faults:
        print(f"handoff abstract: {fault}")
    if faults:
        print("handoff abstract: FAIL")
        sys.exit(1)
    print("handoff abstract: PASS")


if __name__ == "__main__":
    main()
