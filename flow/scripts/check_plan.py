#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan plan."""
import argparse
import fnmatch
import pathlib
import re
import sys

import odb

# plan figures (doc/plan.rst, Floorplan and Test)
SLICE_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX_UM = 12.0
EDGE_TOLERANCE_UM = 0.5
SLICE_ASPECT_MAX = 1.2
TOP_LAYER = {"mxq_slice": "M6", "mxq": "M7"}
CHAINS = {"mxq_slice": 4, "mxq": 5}
SLICE_MACROS = 4
TOP_MACROS = 3

failures = []
passes = []


def check(condition, what):
    (passes if condition else failures).append(what)
    print(("pass  " if condition else "FAIL  ") + what)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def config_value(path, key, project=None):
    """The last value make would see for KEY, following the config's includes."""
    project = project or str(pathlib.Path(__file__).resolve().parents[2])
    pattern = re.compile(r"^\s*export\s+" + key + r"\s*[:?]?=\s*(.*?)\s*$")
    value = None
    with open(path) as text:
        for line in text:
            included = re.match(r"^\s*-?include\s+(\S+)", line)
            if included:
                name = included.group(1).replace("$(PROJECT_DIR)", project)
                if pathlib.Path(name).is_file():
                    value = config_value(name, key, project) or value
                continue
            found = pattern.match(line)
            if found:
                value = found.group(1)
    return value


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"check_plan: {path} holds no block")
    return db, block


def utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_TIEHIGH_FILL") or master.isFiller():
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return 100.0 * used / core_area


def pin_boxes(block, name_pattern):
    boxes = []
    for bterm in block.getBTerms():
        if not fnmatch.fnmatchcase(bterm.getName(), name_pattern):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((bterm.getName(), box))
    return boxes


def edge_of(block, box):
    die = block.getDieArea()
    tolerance = int(EDGE_TOLERANCE_UM * block.getDbUnitsPerMicron())
    if box.yMax() >= die.yMax() - tolerance:
        return "north"
    if box.yMin() <= die.yMin() + tolerance:
        return "south"
    if box.xMin() <= die.xMin() + tolerance:
        return "west"
    if box.xMax() >= die.xMax() - tolerance:
        return "east"
    return "inside"


def check_pins(block, rules):
    for pattern, edge in rules:
        boxes = pin_boxes(block, pattern)
        wrong = sorted({name for name, box in boxes if edge_of(block, box) != edge})
        check(bool(boxes) and not wrong,
              f"pins {pattern} on the {edge} edge ({len(boxes)} shapes, {len(wrong)} elsewhere{': ' + ' '.join(wrong[:4]) if wrong else ''})")


def check_layers(block, config, level):
    layer = config_value(config, "MAX_ROUTING_LAYER")
    check(layer == TOP_LAYER[level], f"MAX_ROUTING_LAYER is {layer}, the plan gives {TOP_LAYER[level]}")
    tech = block.getDb().getTech()
    limit = tech.findLayer(TOP_LAYER[level]).getRoutingLevel()
    high = sorted({bpin_box.getTechLayer().getName()
                   for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                   for bpin in bterm.getBPins() for bpin_box in bpin.getBoxes()
                   if bpin_box.getTechLayer().getRoutingLevel() > limit})
    check(not high, f"signal pins at or below {TOP_LAYER[level]} (above: {' '.join(high) or 'none'})")


def pins_face_centre(block, inst, centre_x):
    box = inst.getBBox()
    middle = (box.xMin() + box.xMax()) / 2
    pin_x = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        pin_x.append((shape.xMin() + shape.xMax()) / 2)
    if not pin_x:
        return False
    mean = sum(pin_x) / len(pin_x)
    return (mean - middle) * (centre_x - middle) > 0


def check_macros(block, master_name, count):
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    check(len(macros) == count, f"{count} {master_name} macros (found {len(macros)})")
    core = block.getCoreArea()
    for inst in macros:
        box = inst.getBBox()
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        check(inside and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"{inst.getName()} inside the core and fixed ({inst.getPlacementStatus()})")
    return macros


REPEATER = re.compile(r"(BUF|HB)")


def through_repeaters(net, depth=0):
    """The net and the nets behind any buffers that repair put on it, in order."""
    nets = [net]
    if depth < 16:
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT" or not REPEATER.match(iterm.getInst().getMaster().getName()):
                continue
            for other in iterm.getInst().getITerms():
                if other.getIoType() == "OUTPUT" and other.getNet() is not None:
                    nets += through_repeaters(other.getNet(), depth + 1)
    return nets


def check_scan(block, config, chains):
    excluded = (config_value(config, "MXQ_SCAN_EXCLUDE") or "").split()
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF|DHL|DLL", inst.getMaster().getName())
             and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded)]
    check(not plain, f"every flop outside the synchronizers is a scan flop ({len(plain)} not: {' '.join(plain[:3])})")

    # walk each chain from its scan_in port
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    walked = set()
    complete = 0
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in"):
            continue
        net = bterm.getNet()
        length = 0
        clocks = set()
        ended = False
        while net is not None:
            reached = through_repeaters(net)
            following = [iterm for each in reached for iterm in each.getITerms() if iterm.getMTerm().getName() == "SI"]
            if any(out.getName().startswith("scan_out") for each in reached for out in each.getBTerms()):
                ended = True
            if len(following) != 1:
                break
            inst = following[0].getInst()
            if inst.getName() in walked:
                break
            walked.add(inst.getName())
            length += 1
            clock_net = inst.findITerm("CLK").getNet()
            clocks.add(clock_net.getName() if clock_net else "")
            net = inst.findITerm("QN").getNet()
        if length and ended:
            complete += 1
            print(f"      chain from {bterm.getName()}: {length} flops")
    check(complete == chains, f"{chains} complete scan chains (found {complete})")
    check(walked == scan_flops, f"every scan flop on a chain ({len(scan_flops - walked)} off)")


def check_slice(block, config, floorplan_block):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    check(max(width, height) / min(width, height) <= SLICE_ASPECT_MAX, f"slice near square ({width:.2f} x {height:.2f} um)")
    start = utilization(floorplan_block)
    check(abs(start - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"starting utilization {start:.1f}% counting macros (plan {SLICE_UTILIZATION}%)")
    macros = check_macros(block, "fakeram_256x64", SLICE_MACROS)
    centre_x = (die.xMin() + die.xMax()) / 2
    edge = int(2.0 * block.getDbUnitsPerMicron())
    core = block.getCoreArea()
    for inst in macros:
        box = inst.getBBox()
        on_edge = box.xMin() <= core.xMin() + edge or box.xMax() >= core.xMax() - edge
        check(on_edge and pins_face_centre(block, inst, centre_x),
              f"{inst.getName()} in an edge column with its pins facing the centre ({inst.getOrient()})")
    # The lane's valid, slot and ready pins are shared with the top's logic, so they face north with
    # the access side; the lane's data, write and row index face the engine.
    check_pins(block, [("acc_*", "north"), ("clk", "north"), ("rst_n", "north"), ("scan_*", "north"),
                       ("slice_index*", "north"), ("eng_row_valid", "north"), ("eng_row_slot*", "north"),
                       ("eng_row_ready*", "north"), ("eng_row_write", "south"), ("eng_row_index*", "south"),
                       ("eng_wdata*", "south"), ("eng_rdata*", "south")])


def check_top(block):
    die = block.getDieArea()
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "mxq_slice"),
                    key=lambda inst: inst.getBBox().xMin())
    check(len(slices) == 4, f"four mxq_slice partitions (found {len(slices)})")
    # The slices stand on the lane strip, rows of the top's own that hold the lane ports' buffers
    # between the die's south edge and the slices.
    bottoms = sorted({inst.getBBox().yMin() for inst in slices})
    check(len(bottoms) == 1, f"slices in one row (bottoms at {' '.join(f'{microns(block, y):.3f}' for y in bottoms)} um)")
    for index, inst in enumerate(slices):
        box = inst.getBBox()
        rows = [row for row in block.getRows() if row.getBBox().yMax() <= box.yMin()
                and row.getBBox().xMin() < box.xMax() and row.getBBox().xMax() > box.xMin()]
        check(box.yMin() > die.yMin() and rows, f"{inst.getName()} over the lane strip "
              f"(bottom at {microns(block, box.yMin()):.3f} um, {len(rows)} top rows under it)")
        check(inst.getName().endswith(str(index)), f"{inst.getName()} is slice {index} from the west")
    for west, east in zip(slices, slices[1:]):
        gap = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
        check(0 <= gap <= CHANNEL_MAX_UM, f"channel {west.getName()} to {east.getName()} {gap:.2f} um")
    queue = check_macros(block, "fakeregfile_64x64", TOP_MACROS)
    slice_top = max(inst.getBBox().yMax() for inst in slices) if slices else die.yMin()
    for inst in queue:
        check(inst.getBBox().yMin() >= slice_top, f"{inst.getName()} in the north strip")

    # pins
    middle = (die.xMin() + die.xMax()) / 2
    core_pins = pin_boxes(block, "cq_*")
    check(bool(core_pins) and all(edge_of(block, box) == "north" and box.xMax() <= middle for _, box in core_pins),
          "core queue pins in the west half of the north edge")
    check_pins(block, [("ahb_*", "west"), ("hclk", "west"), ("hresetn", "west"), ("rst_n", "west"),
                       ("scan_en", "west"), ("scan_mode", "west"), ("eng_cmd_*", "south"), ("eng_done_*", "south")])

    # clk on the west edge above the slices, where the trunk starts east along them, and each
    # slice's scan chains (bits 4k to 4k+3) above it; the top's own chains 16 to 20 on the west edge
    clock = pin_boxes(block, "clk")
    check(bool(clock) and all(edge_of(block, box) == "west" and box.yMin() >= slice_top for _, box in clock),
          f"clk on the west edge above the slices ({' '.join(f'{edge_of(block, box)} y {microns(block, box.yMin()):.3f}' for _, box in clock) or 'no pin'})")
    scan = pin_boxes(block, "scan_in*") + pin_boxes(block, "scan_out*")
    misplaced = []
    for name, box in scan:
        bit = int(re.search(r"\[(\d+)\]", name).group(1))
        if bit >= 16:
            if edge_of(block, box) != "west":
                misplaced.append(name)
        elif len(slices) != 4 or edge_of(block, box) != "north" or not (
                slices[bit // 4].getBBox().xMin() <= box.xMin() and box.xMax() <= slices[bit // 4].getBBox().xMax()):
            misplaced.append(name)
    check(bool(scan) and not misplaced, f"scan chain pins above their slice, the top's on the west edge "
          f"({len(scan)} shapes, {len(misplaced)} elsewhere{': ' + ' '.join(misplaced[:4]) if misplaced else ''})")
    for bus in ("l2_req_wdata", "l2_rsp_rdata"):
        for name, box in pin_boxes(block, bus + "*"):
            band = int(re.search(r"\[(\d+)\]", name).group(1)) // 128
            owner = slices[band].getBBox() if len(slices) == 4 else None
            if owner is None or not (owner.xMin() <= box.xMin() and box.xMax() <= owner.xMax()):
                check(False, f"{name} above slice {band}")
                break
        else:
            check(True, f"{bus} bits above the slice that owns their band")
    if len(slices) == 4:
        channels = [(west.getBBox().xMax(), east.getBBox().xMin()) for west, east in zip(slices, slices[1:])]
        command = pin_boxes(block, "eng_cmd_*") + pin_boxes(block, "eng_done_*")
        used = {index for _, box in command for index, (low, high) in enumerate(channels) if low <= box.xMin() and box.xMax() <= high}
        outside = [name for name, box in command if not any(low <= box.xMin() and box.xMax() <= high for low, high in channels)]
        check(not outside and used == {0, 1, 2}, f"engine command pins spread over the three channels ({len(outside)} outside)")

        # lane k: valid, slot and ready in the channel beside slice k (lanes 0 and 1 between slices 0
        # and 1, lanes 2 and 3 between slices 2 and 3), the rest on the south edge under slice k,
        # below the lane strip
        width = {"eng_row_valid": 1, "eng_row_slot": 5, "eng_row_ready": 2, "eng_row_write": 1,
                 "eng_row_index": 4, "eng_wdata": 128, "eng_rdata": 128, "eng_rdata_valid": 1}
        misplaced = []
        lane_pins = [pin for bus in width for pin in pin_boxes(block, bus + "[*")]
        for name, box in lane_pins:
            bus, bit = re.match(r"(\w+)\[(\d+)\]", name).groups()
            lane = int(bit) // width[bus]
            if bus in ("eng_row_valid", "eng_row_slot", "eng_row_ready"):
                low, high = channels[0] if lane < 2 else channels[2]
                under = True
            else:
                low, high = slices[lane].getBBox().xMin(), slices[lane].getBBox().xMax()
                under = box.yMax() <= slices[lane].getBBox().yMin()
            if edge_of(block, box) != "south" or not (low <= box.xMin() and box.xMax() <= high) or not under:
                misplaced.append(name)
        check(bool(lane_pins) and not misplaced, f"lane pins under their slice, valid, slot and ready in the "
              f"channel beside it ({len(lane_pins)} shapes, {len(misplaced)} elsewhere"
              f"{': ' + ' '.join(misplaced[:4]) if misplaced else ''})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["mxq_slice", "mxq"], required=True)
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--floorplan", help="floorplan database, for the starting utilization")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    args = parser.parse_args()

    _, block = load(args.placed)
    check_layers(block, args.config, args.level)
    if args.level == "mxq_slice":
        if not args.floorplan:
            sys.exit("check_plan: the slice needs --floorplan")
        _, floorplan_block = load(args.floorplan)
        check_slice(block, args.config, floorplan_block)
    else:
        check_top(block)
    check_scan(block, args.config, CHAINS[args.level])

    print(f"check_plan {args.level}: {len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
