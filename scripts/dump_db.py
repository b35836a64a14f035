# ---------------------------------------------------------------------------
# dump_db.py : canonical text dump of a stage database
# ---------------------------------------------------------------------------
# Run as: openroad -no_init -python -exit scripts/dump_db.py [--damage] DATABASE DUMP
#
# Every record is written in name order and every wire as its decoded
# shapes in coordinate order, so that two dumps of one layout are equal
# byte for byte whatever order the tool stored them in. With --damage the
# first placed standard cell by name is moved one site east before the
# dump, for the comparison's own fault test.
import sys

import odb

database_path, dump_path = sys.argv[-2], sys.argv[-1]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"dump_db: {database_path} holds no block")
block = chip.getBlock()

# Damage
if "--damage" in sys.argv[1:-2]:
    movable = [inst for inst in block.getInsts()
               if inst.getPlacementStatus() == "PLACED" and not inst.getMaster().isBlock()]
    if not movable:
        sys.exit(f"dump_db: {database_path} has no placed standard cell to move")
    victim = min(movable, key=lambda item: item.getName())
    x, y = victim.getLocation()
    site = victim.getMaster().getSite()
    victim.setLocation(x + site.getWidth(), y)
    print(f"dump_db: moved {victim.getName()} from {x} {y} to {x + site.getWidth()} {y}")


def box_text(box):
    return f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"


def layer_name(layer):
    return layer.getName() if layer is not None else "-"


# ---------------------------------------------------------------------------
# Wire decoding
# ---------------------------------------------------------------------------
# Raw opcodes of the wire encoding, used only for the patch rectangles,
# whose offsets the decoder does not hand to Python
WOP_MASK    = 0x1F
WOP_RECT    = 14
WOP_OPERAND = 11


def patch_offsets(wire):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WOP_MASK != WOP_RECT:
            continue
        if any(wire.getOpcode(index + k) & WOP_MASK != WOP_OPERAND for k in (1, 2, 3)):
            raise RuntimeError(f"dump_db: patch at {index} of {wire.getNet().getName()} has no operands")
        offsets.append([wire.getData(index + k) for k in range(4)])
    return offsets


def wire_records(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    patches = iter(patch_offsets(wire))
    records = []
    layer = None
    kind = "-"
    rule = "-"
    point = None
    extension = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            kind = decoder.getWireType()
            point = None
            extension = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()
            if point is not None:
                ends = sorted([(point[0], point[1], extension), (x, y, ext)], key=lambda end: end[:2])
                text = " ".join(f"{a} {b} {'-' if e is None else e}" for a, b, e in ends)
                records.append(f"  seg {layer_name(layer)} {text} {kind} {rule}")
            point = (x, y)
            extension = ext
        elif opcode == odb.dbWireDecoder.VIA:
            records.append(f"  via {decoder.getVia().getName()} {point[0]} {point[1]} {kind}")
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            records.append(f"  via {decoder.getTechVia().getName()} {point[0]} {point[1]} {kind}")
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = next(patches)
            records.append(f"  patch {layer_name(layer)} {point[0] + x1} {point[1] + y1} {point[0] + x2} {point[1] + y2}")
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule().getName()
        elif opcode == odb.dbWireDecoder.ITERM:
            term = decoder.getITerm()
            records.append(f"  wire_pin {term.getInst().getName()}/{term.getMTerm().getName()} {point[0]} {point[1]}")
        elif opcode == odb.dbWireDecoder.BTERM:
            records.append(f"  wire_pin {decoder.getBTerm().getName()} {point[0]} {point[1]}")
    return records


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------
with open(dump_path, "w") as out:
    out.write(f"block {block.getName()} dbu {block.getDbUnitsPerMicron()}\n")
    out.write(f"die {box_text(block.getDieArea())}\n")
    out.write(f"core {box_text(block.getCoreArea())}\n")

    # Regions and groups
    for region in sorted(block.getRegions(), key=lambda item: item.getName()):
        boxes = sorted(box_text(box) for box in region.getBoundaries())
        out.write(f"region {region.getName()} {region.getRegionType()} {' | '.join(boxes)}\n")

    # Instances
    for inst in sorted(block.getInsts(), key=lambda item: item.getName()):
        x, y = inst.getLocation()
        group = inst.getGroup()
        out.write(f"inst {inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()} "
                  f"{inst.getPlacementStatus()} {group.getName() if group is not None else '-'}\n")

    # Ports
    for bterm in sorted(block.getBTerms(), key=lambda item: item.getName()):
        net = bterm.getNet()
        out.write(f"port {bterm.getName()} {bterm.getIoType()} {net.getName() if net is not None else '-'}\n")
        pins = []
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                pins.append(f"  pin {layer_name(box.getTechLayer())} {box_text(box)} {pin.getPlacementStatus()}")
        out.writelines(line + "\n" for line in sorted(pins))

    # Nets, wires and vias
    for net in sorted(block.getNets(), key=lambda item: item.getName()):
        out.write(f"net {net.getName()} {net.getSigType()} {net.getWireType()} "
                  f"{'special' if net.isSpecial() else 'signal'}\n")
        records = [f"  conn {term.getInst().getName()}/{term.getMTerm().getName()}" for term in net.getITerms()]
        records += [f"  conn {bterm.getName()}" for bterm in net.getBTerms()]
        wire = net.getWire()
        if wire is not None:
            records += wire_records(wire)
        for guide in net.getGuides():
            records.append(f"  guide {layer_name(guide.getLayer())} {box_text(guide.getBox())}")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    records.append(f"  svia {via.getName()} {x} {y} {swire.getWireType()} {sbox.getWireShapeType()}")
                else:
                    records.append(f"  sbox {layer_name(sbox.getTechLayer())} {box_text(sbox)} "
                                   f"{swire.getWireType()} {sbox.getWireShapeType()}")
        out.writelines(line + "\n" for line in sorted(records))

print(f"dump_db: {database_path} -> {dump_path}, {len(block.getInsts())} instances, {len(block.getNets())} nets")
