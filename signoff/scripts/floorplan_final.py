#!/usr/bin/env python3
"""Floorplan figures that check_plan.py does not give, on the latest databases (run under openroad -python)."""
import argparse
import pathlib
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow/scripts"))
import check_plan  # noqa: E402

SUPPLY = ("POWER", "GROUND")


def is_repeater(inst):
    return bool(check_plan.REPEATER.match(inst.getMaster().getName()))


def lane_ends(bterm):
    """The pins that a port's net meets through any port and repair buffers, and those buffers; it
    stops at the second pin, which already rules the port out."""
    nets, buffers, ends = [bterm.getNet()], {}, []
    seen = set()
    while nets and len(ends) < 2:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not is_repeater(inst):
                ends.append(iterm)
            elif inst.getName() not in buffers:
                buffers[inst.getName()] = inst
                nets += [other.getNet() for other in inst.getITerms()
                         if other.getSigType() not in SUPPLY and other.getNet() is not None]
    return ends, list(buffers.values())


def south_pins(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in SUPPLY and iterm.getBBox().yMin() == inst.getBBox().yMin()]


def pin_layer(iterm):
    return iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer().getName()


def check_lane_ports(block, slices):
    """Each lane port on the die's south edge, straight under its slice pin, with its layer and width."""
    die = block.getDieArea()
    bottom = min(inst.getBBox().yMin() for inst in slices)
    expected = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for inst in slices for iterm in south_pins(inst)}
    found = set()
    misplaced = []
    buffered = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY or bterm.getNet() is None:
            continue
        ends, buffers = lane_ends(bterm)
        if len(ends) != 1 or ends[0].getInst().getMaster().getName() != "mxq_slice":
            continue
        pin = ends[0]
        key = (pin.getInst().getName(), pin.getMTerm().getName())
        if key not in expected:
            continue
        found.add(key)
        if buffers and all(buffer.getBBox().yMax() <= bottom for buffer in buffers):
            buffered += 1
        target = pin.getBBox()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            misplaced.append(f"{bterm.getName()} ({len(boxes)} shapes)")
            continue
        box = boxes[0]
        faults = []
        if (box.xMin(), box.xMax()) != (target.xMin(), target.xMax()):
            faults.append(f"x {check_plan.microns(block, box.xMin()):.3f}-{check_plan.microns(block, box.xMax()):.3f} "
                          f"against {check_plan.microns(block, target.xMin()):.3f}-{check_plan.microns(block, target.xMax()):.3f}")
        if box.yMin() != die.yMin():
            faults.append(f"y {check_plan.microns(block, box.yMin()):.3f}, off the south edge")
        if box.yMax() > target.yMin():
            faults.append("on the slice pin")
        if box.getTechLayer().getName() != pin_layer(pin):
            faults.append(f"{box.getTechLayer().getName()} against {pin_layer(pin)}")
        if faults:
            misplaced.append(f"{bterm.getName()} ({', '.join(faults)})")
    missing = sorted(f"{inst}/{name}" for inst, name in expected - found)
    print(f"      {len(found)} lane ports for {len(expected)} slice pins on the slices' south edges, "
          f"{buffered} through buffers under the slices")
    check_plan.check(bool(expected) and not missing and not misplaced,
                     f"lane ports on the south edge at their slice pin's x ({len(found)} ports, "
                     f"{len(misplaced)} misplaced, {len(missing)} slice pins without a port"
                     f"{': ' + '; '.join((misplaced + missing)[:3]) if misplaced or missing else ''})")


def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


def overlaps(one, other):
    return one.xMin() <= other.xMax() and other.xMin() <= one.xMax() and one.yMin() <= other.yMax() and other.yMin() <= one.yMax()


def strip_rails(block, net, bottom):
    """The net's M1 and M2 rails under the slices, each with the via stacks that take it to an M5 strap
    on the grid."""
    vias = {}
    straps = []
    rails = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                vias.setdefault(via_layers(box), []).append(box)
            elif box.getTechLayer().getName() == "M5" and box.getWireShapeType() == "STRIPE":
                straps.append(box)
            elif (box.getTechLayer().getName() in ("M1", "M2") and box.getWireShapeType() == "FOLLOWPIN"
                  and box.yMin() + box.yMax() < 2 * bottom):
                rails.append(box)

    # a stack: V2, V3 and V4 at one place, the V4 on an M5 strap that has a V5 up to the M6 straps
    straps = [strap for strap in straps if any(overlaps(via, strap) for via in vias.get(("M5", "M6"), []))]
    upper = [{tuple(box.getViaXY()) for box in vias.get(layers, [])} for layers in (("M3", "M4"), ("M4", "M5"))]
    stacks = [box for box in vias.get(("M2", "M3"), [])
              if all(tuple(box.getViaXY()) in places for places in upper)
              and any(overlaps(box, strap) for strap in straps)]
    count = {}
    for rail in rails:
        if rail.getTechLayer().getName() == "M2":
            count[rail] = sum(1 for box in stacks if overlaps(box, rail))
    # An M1 rail reaches the grid through its V1 array onto an M2 rail that has stacks.
    for rail in rails:
        if rail.getTechLayer().getName() == "M1":
            joins = [box for box in vias.get(("M1", "M2"), []) if overlaps(box, rail)]
            count[rail] = sum(count[other] for other in rails if other.getTechLayer().getName() == "M2"
                              and any(overlaps(join, other) for join in joins))
    return [(net.getName(), rail, count[rail]) for rail in rails]


def check_strip_rails(block, slices):
    """Each M1 and M2 rail under the slices reaches the M5 straps (flow/mxq/pdn.tcl connects M2 to M5)."""
    bottom = min(inst.getBBox().yMin() for inst in slices)
    rails = [rail for net in block.getNets() if net.getSigType() in SUPPLY for rail in strip_rails(block, net, bottom)]
    rails.sort(key=lambda rail: (rail[1].getTechLayer().getName(), rail[1].yMin(), rail[1].xMin()))

    def where(name, box):
        return f"{name} {box.getTechLayer().getName()} y {check_plan.microns(block, (box.yMin() + box.yMax()) / 2):.3f}"

    for name, box, count in rails:
        print(f"      rail {where(name, box)} x {check_plan.microns(block, box.xMin()):.3f} to "
              f"{check_plan.microns(block, box.xMax()):.3f}: {count} stacks to M5")
    bare = [where(name, box) for name, box, count in rails if count == 0]
    counts = [count for _, _, count in rails]
    figures = f"{min(counts)} to {max(counts)} stacks to M5 each, {len(bare)} with none" if rails else "no strip"
    check_plan.check(bool(rails) and not bare,
                     f"strip rails on the grid ({len(rails)} M1 and M2 rails under the slices, {figures}"
                     f"{': ' + ', '.join(bare[:4]) if bare else ''})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="the slice's final or placed database")
    parser.add_argument("--floorplan", required=True, help="the slice's floorplan database")
    parser.add_argument("--top", required=True, help="the top's final or placed database")
    args = parser.parse_args()

    for path in (args.slice, args.floorplan, args.top):
        if not pathlib.Path(path).is_file():
            print(f"FAIL  missing {path}")
            print("check-floorplan-final: FAIL")
            sys.exit(1)
    _, slice_block = check_plan.load(args.slice)
    _, floorplan_block = check_plan.load(args.floorplan)
    _, top_block = check_plan.load(args.top)

    # The specification sets the slice's starting utilization only, which check_plan.py holds; the
    # figure as built is reported beside it.
    start = check_plan.utilization(floorplan_block)
    final = check_plan.utilization(slice_block)
    print(f"      slice utilization {final:.1f}% in {pathlib.Path(args.slice).name} "
          f"(cells and macros over the core), {start:.1f}% at the floorplan")

    # The top sees each slice through its abstract, so the channels it measures are real only if
    # the abstract has the slice's outline.
    die = slice_block.getDieArea()
    width = check_plan.microns(slice_block, die.dx())
    height = check_plan.microns(slice_block, die.dy())
    slices = sorted((inst for inst in top_block.getInsts() if inst.getMaster().getName() == "mxq_slice"),
                    key=lambda inst: inst.getBBox().xMin())
    check_plan.check(len(slices) == 4, f"four mxq_slice instances at the top (found {len(slices)})")
    for inst in slices:
        box = inst.getBBox()
        seen = (check_plan.microns(top_block, box.xMax() - box.xMin()),
                check_plan.microns(top_block, box.yMax() - box.yMin()))
        check_plan.check(abs(seen[0] - width) < 0.01 and abs(seen[1] - height) < 0.01,
                         f"{inst.getName()} outline {seen[0]:.2f} x {seen[1]:.2f} um is the slice's "
                         f"{width:.2f} x {height:.2f} um")

    if slices:
        check_lane_ports(top_block, slices)
        check_strip_rails(top_block, slices)

    failed = len(check_plan.failures)
    print(f"check-floorplan-final: {len(check_plan.passes)} passed, {failed} failed")
    print(f"check-floorplan-final: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
