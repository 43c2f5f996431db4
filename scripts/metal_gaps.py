#!/usr/bin/env python3
"""Measure every gap under the minimum M1, M2 and M3 spacing in a GDS, over the whole die.

The kit's rules allow no two M1, M2 or M3 edges closer than 18 nm, whatever their lengths (the rules for
shorter edges ask for more). The flow's KLayout deck drops each such marker that touches an edge of 36 nm
or less, and sign-off runs that deck on a sample of windows, so this check reads every shape of the die.
"""

import argparse
import sys
import time
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "metal_gaps_cases.txt"

# drawn metal and pin shapes, by the platform's layer map
LAYERS = {"M1": (19, (0, 251)), "M2": (20, (0, 251)), "M3": (30, (0, 251))}
SPACING_NM = 18.0
SHORT_EDGE_NM = 36.0
BLOCK_CELL = "ppb_slice"


class CheckError(Exception):
    pass


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path} has no cell {top_name}")
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells; name one with --top")
        top = layout.cell(tops[0])
    return layout, top


def block_boxes(layout, top):
    block = layout.cell(BLOCK_CELL)
    if block is None:
        return []
    boxes = []
    iterator = top.begin_instances_rec()
    iterator.targets = [block.cell_index()]
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == block.cell_index():
            boxes.append(block.bbox().transformed(iterator.trans() * iterator.inst_trans()))
        iterator.next()
    return boxes


def point_to_edge(point, edge):
    ax, ay, bx, by = edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y
    dx, dy = bx - ax, by - ay
    length = dx * dx + dy * dy
    share = 0.0 if length == 0 else max(0.0, min(1.0, ((point.x - ax) * dx + (point.y - ay) * dy) / length))
    return ((point.x - ax - share * dx) ** 2 + (point.y - ay - share * dy) ** 2) ** 0.5


# the pair's own distance reads 0 where an edge has shrunk to a point
def gap(pair):
    first, second = pair.first, pair.second
    return min(point_to_edge(first.p1, second), point_to_edge(first.p2, second),
               point_to_edge(second.p1, first), point_to_edge(second.p2, first))


def measure(layout, top, threads):
    store = db.DeepShapeStore()
    store.threads = threads
    dbu = layout.dbu
    limit = int(round(SPACING_NM / 1000.0 / dbu))
    short = int(round(SHORT_EDGE_NM / 1000.0 / dbu))
    boxes = block_boxes(layout, top)
    found = {}
    for name, (number, datatypes) in LAYERS.items():
        indices = [layout.find_layer(number, datatype) for datatype in datatypes]
        indices = [index for index in indices if index is not None]
        if not indices:
            raise CheckError(f"no {name} layer ({number}/{datatypes[0]}) in the layout")
        metal = db.Region()
        for index in indices:
            metal += db.Region(top.begin_shapes_rec(index), store)
        if metal.is_empty():
            raise CheckError(f"the {name} layer is empty")
        metal.merge()
        gaps = metal.space_check(limit, False, db.Metrics.Euclidian).flatten()
        markers = gaps.polygons()
        markers.merged_semantics = False
        short_edges = metal.edges().with_length(0, short + 1, False)
        at_short = {polygon.bbox() for polygon in markers.interacting(short_edges).flatten().each()}
        rows = []
        for pair in gaps.each():
            center = pair.bbox().center()
            near_short = pair.polygon(0).bbox() in at_short
            inside = any(block.contains(center) for block in boxes)
            rows.append({
                "layer": name,
                "x": center.x * dbu,
                "y": center.y * dbu,
                "gap_nm": gap(pair) * dbu * 1000.0,
                "edges": "short" if near_short else "long",
                "place": BLOCK_CELL if inside else "top",
            })
        found[name] = rows
    return found


def write_report(found, path):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as stream:
        stream.write("layer x_um y_um gap_nm edges place\n")
        for name in LAYERS:
            for row in sorted(found[name], key=lambda row: (row["y"], row["x"])):
                stream.write(f"{name} {row['x']:.4f} {row['y']:.4f} {row['gap_nm']:.2f} {row['edges']} {row['place']}\n")


def summary(found):
    lines = []
    for name in LAYERS:
        rows = found[name]
        short = sum(row["edges"] == "short" for row in rows)
        block = sum(row["place"] == BLOCK_CELL for row in rows)
        closest = min((row["gap_nm"] for row in rows), default=None)
        lines.append(f"{name}: {len(rows)} {'marker' if len(rows) == 1 else 'markers'} under {SPACING_NM:g} nm, "
                     f"{short} of them touching an edge of {SHORT_EDGE_NM:g} nm or less, {block} inside a {BLOCK_CELL}"
                     + (f", closest {closest:.1f} nm" if closest is not None else ""))
    return lines


# self-test on rectangles from tests/cases

def read_cases(path):
    cases = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "case" and len(words) >= 3:
            phrases = [phrase.strip() for phrase in " ".join(words[3:]).split("|") if phrase.strip()]
            cases.append({"name": words[1], "expected": words[2], "words": phrases, "shapes": []})
        elif words[0] in ("rect", "block") and len(words) == 7 and cases:
            cases[-1]["shapes"].append((words[0] == "block", words[1], int(words[2]), [int(word) for word in words[3:]]))
        else:
            raise CheckError(f"{path} line {number} is not understood: {line}")
    if not cases:
        raise CheckError(f"{path} holds no case")
    return cases


def write_case(case, path):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("case_top")
    block = None
    for in_block, layer, datatype, (x0, y0, x1, y1) in case["shapes"]:
        if in_block and block is None:
            block = layout.create_cell(BLOCK_CELL)
            top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Vector(4000, 4000))))
        index = layout.layer(LAYERS[layer][0], datatype)
        target = block if in_block else top
        target.shapes(index).insert(db.DBox(x0 / 1000.0, y0 / 1000.0, x1 / 1000.0, y1 / 1000.0))
    layout.write(str(path))


def self_test(work):
    misses = 0
    work.mkdir(parents=True, exist_ok=True)
    for case in read_cases(CASES):
        path = work / f"{case['name']}.gds"
        write_case(case, path)
        try:
            layout, top = read(path, None)
            found = measure(layout, top, 1)
            count = sum(len(rows) for rows in found.values())
            outcome = "fail" if count else "pass"
            message = "; ".join(summary(found))
        except CheckError as error:
            outcome, message = "error", str(error)
        ok = outcome == case["expected"] and all(word in message for word in case["words"])
        misses += not ok
        print(f"self-test {case['name']}: {'ok' if ok else 'MISS'}, wanted {case['expected']}, got {outcome} "
              f"({message})")
    return misses == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", help="top cell; default the layout's only one")
    parser.add_argument("--report", help="every gap, one a line")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default=str(ROOT / "build" / "drc" / "metal_gaps"))
    parser.add_argument("--self-test-only", action="store_true")
    parser.add_argument("--skip-self-test", action="store_true")
    args = parser.parse_args()

    start = time.time()
    try:
        if not args.skip_self_test and not self_test(Path(args.work) / "self_test"):
            print("METAL GAPS FAIL: the self-test did not give the expected results")
            return 1
        if args.self_test_only:
            print("METAL GAPS SELF-TEST PASS")
            return 0
        if not args.gds:
            parser.error("a GDS is needed")
        layout, top = read(args.gds, args.top)
        found = measure(layout, top, args.threads)
    except CheckError as error:
        print(f"METAL GAPS FAIL: {error}")
        return 1
    if args.report:
        write_report(found, args.report)
    print("\n".join(summary(found)))
    count = sum(len(rows) for rows in found.values())
    elapsed = time.time() - start
    if count:
        print(f"METAL GAPS FAIL: {count} markers under {SPACING_NM:g} nm on M1 to M3 in {top.name} ({elapsed:.0f} s)")
        return 1
    print(f"METAL GAPS PASS: no gap under {SPACING_NM:g} nm on M1 to M3 in {top.name} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
