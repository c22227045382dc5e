# Design rules over the SRAMs: the kit's KLayout deck on windows cut out of the block's GDS
#
# Sign-off's drc reads the kit's SRAMs as black boxes: it checks spacing and shorts of the block's metal
# against the macro's metal, but not the block's cuts against the macro's cuts, nor the union of a cut
# of the block with one of the macro. This check cuts a window round each SRAM instance out of the GDS
# (the macro's outline and `margin` um on every side), counts pin (datatype 16) and fill (datatype 28)
# shapes of li1 and met1 to met5 as drawn metal, and runs the kit's sky130A_mr.drc on each window with
# its front-end, back-end and grid rules. The kit's SRAM alone gives no marker with those rules. A
# marker counts when it lies within the SRAM's outline widened by `margin - edge` um; the outer `edge`
# um of each window are left out, since cutting the layout there makes shapes that the deck flags, and
# that band lies in the part of the die that sign-off's drc reads in full.
#
#   $PYTHON_EXE scripts/macro_drc.py --gds GDS --macro CELL --count N --out DIR [--threads T]
#     [--margin 10] [--edge 2] [--fault FAULTY.gds]
#
# --fault writes a copy of the GDS with two via1 cuts 0.10 um apart and two overlapping via3 cuts over
# each SRAM's outline, in the top cell, and stops; on that copy every window must gain a via.2 and a
# via3.1 marker. The report (DIR/macro_drc.rpt) lists each window's markers by rule and their first places in
# die coordinates; the last line is MACRO DRC PASS or MACRO DRC FAIL. A window whose deck run leaves no
# report, or a marker whose place cannot be read, fails the check.

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

DECK = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "sky130A", "libs.tech", "klayout", "drc",
                    "sky130A_mr.drc")
# li1 and met1 to met5: drawing, pin and fill datatypes
METALS = (67, 68, 69, 70, 71, 72)
DRAWING, PIN, FILL = 20, 16, 28
VIA1, VIA3 = (68, 44), (70, 44)


def fail(message):
    print(f"macro_drc: {message}")
    print("MACRO DRC FAIL")
    sys.exit(1)


def macro_instances(layout, top, macro, count):
    cell = layout.cell(macro)
    if cell is None:
        fail(f"no cell {macro} in the GDS")
    boxes = []
    for inst in top.each_inst():
        if inst.cell_index == cell.cell_index():
            boxes.append(inst.bbox())
    if len(boxes) != count:
        fail(f"{len(boxes)} instances of {macro} in {top.name}, expected {count}")
    return sorted(boxes, key=lambda b: (b.bottom, b.left))


def write_fault(layout, top, boxes, path):
    """Over each macro's outline, two via1 cuts 0.10 um apart and two via3 cuts overlapping by half"""
    dbu = layout.dbu
    via1 = layout.layer(*VIA1)
    via3 = layout.layer(*VIA3)
    s1 = round(0.15 / dbu)
    gap = round(0.10 / dbu)
    s3 = round(0.20 / dbu)
    for box in boxes:
        cx = (box.left + box.right) // 2
        cy = (box.bottom + box.top) // 2
        top.shapes(via1).insert(kdb.Box(cx, cy, cx + s1, cy + s1))
        top.shapes(via1).insert(kdb.Box(cx + s1 + gap, cy, cx + 2 * s1 + gap, cy + s1))
        y3 = cy + round(5.0 / dbu)
        top.shapes(via3).insert(kdb.Box(cx, y3, cx + s3, y3 + s3))
        top.shapes(via3).insert(kdb.Box(cx + s3 // 2, y3 + s3 // 2, cx + s3 // 2 + s3, y3 + s3 // 2 + s3))
        print(f"macro_drc: fault at ({cx * dbu:.3f}, {cy * dbu:.3f}) um: a via1 pair, and a via3 pair 5 um above")
    layout.write(path)
    print(f"macro_drc: faults written to {path}")


def cut_window(layout, top, clip, path, name):
    """The layout inside clip, as its own GDS with pins and fill counted as metal"""
    clipped = layout.clip(top.cell_index(), clip)
    out = kdb.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(name)
    out_top.copy_tree(layout.cell(clipped))
    # The clipped cell's children that are not clip variants are the layout's own cells: remove only
    # what nothing else uses.
    layout.prune_cell(clipped, -1)
    for metal in METALS:
        drawing = out.layer(metal, DRAWING)
        for datatype in (PIN, FILL):
            source = out.find_layer(metal, datatype)
            if source is not None:
                out.copy_layer(source, drawing)
    out.write(path)
    return out


POINT = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


def placements(window, cell_name):
    """Transformations from a cell of the window into the window's top, one for each placement"""
    top = window.top_cell()
    if cell_name == top.name:
        return [kdb.ICplxTrans()]
    cell = window.cell(cell_name)
    if cell is None:
        return []
    found = []
    it = top.begin_instances_rec()
    it.targets = [cell.cell_index()]
    while not it.at_end():
        found.append(it.trans() * it.inst_trans())
        it.next()
    return found


def read_markers(report, window):
    """{rule: [(x0, y0, x1, y1) um]} from the deck's report database, in the window's top coordinates.
    The deck runs on the hierarchy, so a marker may stand in a cell's own coordinates: it counts once
    for each placement of that cell."""
    dbu = window.dbu
    root = ET.parse(report).getroot()
    markers = collections.defaultdict(list)
    items = root.find("items")
    if items is None:
        return markers
    for item in items.findall("item"):
        rule = item.find("category").text.strip().strip("'")
        values = item.find("values")
        texts = [] if values is None else [v.text or "" for v in values.findall("value")]
        points = [(float(x), float(y)) for text in texts for x, y in POINT.findall(text)]
        if not points:
            fail(f"{report}: a {rule} marker without a readable place: {texts!r}")
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        cell_name = item.find("cell").text.strip()
        places = placements(window, cell_name)
        if not places:
            fail(f"{report}: a {rule} marker in cell {cell_name}, which the window does not place")
        box = kdb.Box(round(min(xs) / dbu), round(min(ys) / dbu), round(max(xs) / dbu), round(max(ys) / dbu))
        for trans in places:
            b = trans * box
            markers[rule].append((b.left * dbu, b.bottom * dbu, b.right * dbu, b.top * dbu))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--edge", type=float, default=2.0)
    parser.add_argument("--fault")
    args = parser.parse_args()

    if not os.path.isfile(DECK):
        fail(f"no deck {DECK}")
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {args.gds}")
    top = tops[0]
    boxes = macro_instances(layout, top, args.macro, args.count)
    if args.fault:
        write_fault(layout, top, boxes, args.fault)
        return

    dbu = layout.dbu
    margin = round(args.margin / dbu)
    total = collections.Counter()
    lines = [f"Design rules over the {args.count} instances of {args.macro} in {args.gds}",
             f"deck: {DECK} (feol, beol, offgrid); pin and fill shapes counted as metal",
             f"window: outline + {args.margin:g} um; markers counted within outline + "
             f"{args.margin - args.edge:g} um", ""]
    for index, box in enumerate(boxes):
        name = f"window{index}"
        clip = box.enlarged(margin, margin)
        gds = os.path.join(args.out, f"{name}.gds")
        report = os.path.join(args.out, f"{name}.lyrdb")
        log = os.path.join(args.out, f"{name}.log")
        for stale in (gds, report):
            if os.path.exists(stale):
                os.remove(stale)
        window = cut_window(layout, top, clip, gds, name)
        with open(log, "w") as out:
            run = subprocess.run(["klayout", "-b", "-r", DECK, "-rd", f"input={os.path.abspath(gds)}",
                                  "-rd", f"topcell={name}", "-rd", f"report={os.path.abspath(report)}",
                                  "-rd", "feol=1", "-rd", "beol=1", "-rd", "offgrid=1",
                                  "-rd", f"thr={args.threads}"], stdout=out, stderr=subprocess.STDOUT)
        if run.returncode != 0 or not os.path.isfile(report):
            fail(f"{name}: the deck stopped (exit {run.returncode}) without a report; see {log}")
        keep = box.enlarged(margin - round(args.edge / dbu), margin - round(args.edge / dbu))
        x0, y0, x1, y1 = keep.left * dbu, keep.bottom * dbu, keep.right * dbu, keep.top * dbu
        counted = collections.defaultdict(list)
        for rule, places in read_markers(report, window).items():
            for place in places:
                if place[2] >= x0 and place[0] <= x1 and place[3] >= y0 and place[1] <= y1:
                    counted[rule].append(place)
        markers = sum(len(p) for p in counted.values())
        lines.append(f"{name} at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) um: {markers} markers")
        for rule in sorted(counted):
            total[rule] += len(counted[rule])
            first = "; ".join(f"({(p[0] + p[2]) / 2:.3f}, {(p[1] + p[3]) / 2:.3f})" for p in counted[rule][:3])
            lines.append(f"  {rule} {len(counted[rule])}: {first}")
        print(lines[-1 - len(counted)], flush=True)

    lines.append("")
    if total:
        lines.append("total: " + ", ".join(f"{rule} {n}" for rule, n in total.most_common()))
        lines.append("MACRO DRC FAIL")
    else:
        lines.append("MACRO DRC PASS")
    with open(os.path.join(args.out, "macro_drc.rpt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
