"""Verdict of the strict antenna check from its KLayout report (scripts/antenna_strict.sh).

Every category of the kit's antenna deck must be in the report, every item must name a known category and carry its
ratios, and the verdict is the last line. An item of Ant.b (cumulative metal, no diode joined) with a ratio up to
ALLOWED stands and is listed; every other item fails. Each item is named by its gate's place and the top-level
instance's cell that holds the gate.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Ant.b's limit, and the ratio up to which an Ant.b item stands
LIMIT = 200.0
ALLOWED = 220.0

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
SHORT = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1",
         "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1",
         "TopVia2": "tv2"}


def expected_categories():
    names = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
    for metal in METALS:
        names += ["Ant.b_" + metal, "Ant.e_" + metal]
    for via in VIAS:
        names += ["Ant.d_" + via, "Ant.f_" + via]
    return set(names)


def ratio_key(category):
    """The value that an Ant.b or Ant.d category compares, or None for the others."""
    match = re.fullmatch(r"Ant\.[be]_(\w+)", category)
    if match:
        metal = match.group(1)
        return "m1_ratio" if metal == "Metal1" else "sum_m1_" + SHORT[metal]
    match = re.fullmatch(r"Ant\.[df]_(\w+)", category)
    if match:
        via = match.group(1)
        return "sum_v1" if via == "Via1" else "sum_v1_" + SHORT[via]
    return None


def fail(message):
    print("ANTENNA STRICT FAIL: " + message)
    sys.exit(1)


def read_items(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("can't read %s: %s" % (path, error))
    categories = {element.findtext("name") for element in root.iter("category") if element.find("name") is not None}
    missing = expected_categories() - categories
    if missing:
        fail("the report lacks categories %s, so the deck did not run to its end" % ", ".join(sorted(missing)))
    items = []
    items_element = root.find("items")
    if items_element is None:
        fail("the report has no items section")
    for item in items_element.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in categories:
            fail("an item names an unknown category '%s'" % category)
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: ([-0-9.eE+]+|inf|nan)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                points = re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", text)
                if not points:
                    fail("unparsed shape in an item of %s: %s" % (category, text))
                polygon = [(float(x), float(y)) for x, y in points]
            else:
                fail("unparsed value in an item of %s: %s" % (category, text))
        if polygon is None:
            fail("an item of %s has no shape" % category)
        items.append((category, polygon, values))
    return items


def holders(gds, top, items):
    """The cell of the top-level instance that holds each item's gate, or '-' for none."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        fail("no cell %s in %s" % (top, gds))
    names = []
    for _, polygon, _ in items:
        xs = [x for x, _ in polygon]
        ys = [y for _, y in polygon]
        centre = db.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        found = "-"
        for instance in cell.each_inst():
            if instance.dbbox().contains(centre):
                found = instance.cell.name
                break
        names.append(found)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    items = read_items(args.report)
    names = holders(args.gds, args.top, items) if items else []
    failed = 0
    standing = 0
    print("category,gate_x_um,gate_y_um,ratio,cell,verdict")
    for (category, polygon, values), name in zip(items, names):
        key = ratio_key(category)
        if key is not None and key not in values:
            fail("an item of %s lacks %s" % (category, key))
        ratio = values[key] if key is not None else float("nan")
        stands = category.startswith("Ant.b_") and ratio <= ALLOWED
        if stands:
            standing += 1
        else:
            failed += 1
        xs = [x for x, _ in polygon]
        ys = [y for _, y in polygon]
        print("%s,%.3f,%.3f,%.1f,%s,%s" % (category, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, ratio, name,
                                           "stands" if stands else "fails"))
    summary = "%d items: %d over the allowance, %d from %.0f to %.0f" % (len(items), failed, standing, LIMIT, ALLOWED)
    if failed:
        print("ANTENNA STRICT FAIL: " + summary)
        return 1
    print("ANTENNA STRICT PASS: " + summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
