#!/usr/bin/env python3
"""Verdict on a report of the strict antenna deck: every marker over the ratio limit fails.

usage: python3 checks/antenna_report.py REPORT.lyrdb --top CELL --limit RATIO
"""

import argparse
import math
import re
import sys
import xml.etree.ElementTree as ElementTree

# The deck keeps every ratio of a gate as a value of its marker. A marker's
# verdict takes the cumulative value of its own step.
METAL_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
RATIO_CATEGORIES = {"Ant.b_" + name: value for name, value in METAL_SUMS.items()}
RATIO_CATEGORIES.update({"Ant.d_" + name: value for name, value in VIA_SUMS.items()})
# Rules without a ratio value, and the diode rules that the strict deck never
# applies: any marker of these fails
PLAIN_CATEGORIES = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
PLAIN_CATEGORIES.update("Ant.e_" + name for name in METAL_SUMS)
PLAIN_CATEGORIES.update("Ant.f_" + name for name in VIA_SUMS)

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
FLOAT_VALUE = re.compile(r"^\[#(\w+)\] float: (%s)$" % NUMBER)
SHAPE_VALUE = re.compile(r"^(polygon|box): \((.*)\)$")
POINT = re.compile(r"^(%s),(%s)$" % (NUMBER, NUMBER))
RULE_LIMIT = re.compile(r"= (%s)\.$" % NUMBER)
TRANS = re.compile(r"^(?:([rm])(\d+) )?(?:\*(%s) )?(%s),(%s)$" % (NUMBER, NUMBER, NUMBER))


class Failure(Exception):
    pass


def text(element, tag):
    child = element.find(tag)
    if child is None:
        raise Failure("an element <%s> has no <%s>" % (element.tag, tag))
    return (child.text or "").strip()


def unquote(name):
    if len(name) > 1 and name[0] == name[-1] == "'":
        return name[1:-1]
    return name


def shape_centre(value):
    match = SHAPE_VALUE.match(value)
    points = []
    for point in match.group(2).split("/")[0].split(";"):
        coordinates = POINT.match(point.strip())
        if not coordinates:
            raise Failure("marker shape not understood: %s" % value)
        points.append((float(coordinates.group(1)), float(coordinates.group(2))))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def transform(trans, point):
    match = TRANS.match(trans)
    if not match:
        raise Failure("cell placement not understood: %s" % trans)
    kind, angle, magnification, dx, dy = match.groups()
    x, y = point
    if kind == "m":
        # mirror at the axis through the origin at the given angle (m90 mirrors x)
        phi = math.radians(2 * int(angle))
        x, y = x * math.cos(phi) + y * math.sin(phi), x * math.sin(phi) - y * math.cos(phi)
    elif kind == "r":
        phi = math.radians(int(angle))
        x, y = x * math.cos(phi) - y * math.sin(phi), x * math.sin(phi) + y * math.cos(phi)
    scale = float(magnification) if magnification else 1.0
    return x * scale + float(dx), y * scale + float(dy)


def place(cells, top, cell, point, depth=0):
    """Location of a point of CELL in the top cell, by the placement that the report gives for it."""
    if cell == top:
        return point
    references = cells.get(cell)
    if not references or depth > 20:
        raise Failure("cell %s of a marker has no placement in %s" % (cell, top))
    parent, trans = references[0]
    return place(cells, top, parent, transform(trans, point), depth + 1)


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure("cannot read %s: %s" % (path, error))
    if root.tag != "report-database":
        raise Failure("%s is no report database" % path)
    if text(root, "top-cell") != top:
        raise Failure("%s reports on cell %s, not %s" % (path, text(root, "top-cell"), top))

    categories = {}
    section = root.find("categories")
    if section is None:
        raise Failure("%s has no categories" % path)
    for category in section.findall("category"):
        if category.find("categories") is not None and len(category.find("categories")):
            raise Failure("category %s has sub-categories" % text(category, "name"))
        categories[text(category, "name")] = text(category, "description")
    missing = (set(RATIO_CATEGORIES) | PLAIN_CATEGORIES) - set(categories)
    if missing:
        raise Failure("%s lacks the rules %s" % (path, " ".join(sorted(missing))))
    unknown = set(categories) - set(RATIO_CATEGORIES) - PLAIN_CATEGORIES
    if unknown:
        raise Failure("%s has rules that this check does not know: %s" % (path, " ".join(sorted(unknown))))

    cells = {}
    section = root.find("cells")
    if section is None:
        raise Failure("%s has no cells" % path)
    for cell in section.findall("cell"):
        references = cell.find("references")
        cells[text(cell, "name")] = [(text(reference, "parent"), text(reference, "trans"))
                                     for reference in (references if references is not None else [])]

    section = root.find("items")
    if section is None:
        raise Failure("%s has no items" % path)
    markers = []
    for item in section.findall("item"):
        category = unquote(text(item, "category"))
        if category not in categories:
            raise Failure("a marker names the rule %s, which the report does not list" % category)
        values = item.find("values")
        shapes = []
        ratios = {}
        for value in values if values is not None else []:
            content = (value.text or "").strip()
            number = FLOAT_VALUE.match(content)
            if number:
                ratios[number.group(1)] = float(number.group(2))
            elif SHAPE_VALUE.match(content):
                shapes.append(content)
            else:
                raise Failure("marker value not understood: %s" % content)
        if len(shapes) != 1:
            raise Failure("a marker of %s has %d shapes, not one" % (category, len(shapes)))
        centre = shape_centre(shapes[0])
        location = place(cells, top, text(item, "cell"), centre)
        ratio = None
        if category in RATIO_CATEGORIES:
            if RATIO_CATEGORIES[category] not in ratios:
                raise Failure("a marker of %s has no value %s" % (category, RATIO_CATEGORIES[category]))
            ratio = ratios[RATIO_CATEGORIES[category]]
        markers.append((category, ratio, location, text(item, "cell"), centre))
    return categories, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest cumulative metal ratio")
    arguments = parser.parse_args()

    try:
        categories, markers = read_report(arguments.report, arguments.top)
        # Via markers keep the deck's own via limit (Ant.d), read from the rule's text.
        # The deck marks only from its own limit, so a lower one would miss markers.
        limits = {}
        for category in RATIO_CATEGORIES:
            match = RULE_LIMIT.search(categories[category])
            if not match:
                raise Failure("no limit in the rule text of %s: %s" % (category, categories[category]))
            limits[category] = float(match.group(1))
            if category.startswith("Ant.b_"):
                if arguments.limit < limits[category]:
                    raise Failure("limit %g under the deck's %g for %s" % (arguments.limit, limits[category], category))
                limits[category] = arguments.limit
    except Failure as failure:
        print("strict antenna: FAIL, %s" % failure)
        return 1

    failed = 0
    notes = 0
    worst = None
    # A marker inside a cell is placed in the top by the one reference that the
    # report keeps, and also given in the cell's own coordinates.
    for category, ratio, (x, y), cell, (cell_x, cell_y) in sorted(markers, key=lambda m: (m[0], -(m[1] or 0))):
        where = "(%.3f, %.3f) um" % (x, y)
        if cell != arguments.top:
            where += " (%s at %.3f, %.3f)" % (cell, cell_x, cell_y)
        if ratio is None:
            failed += 1
            print("FAIL %s at %s" % (category, where))
            continue
        if worst is None or ratio / limits[category] > worst[0] / limits[worst[1]]:
            worst = (ratio, category, where)
        if ratio > limits[category]:
            failed += 1
            print("FAIL %s ratio %.2f over %g at %s" % (category, ratio, limits[category], where))
        else:
            notes += 1
            print("note %s ratio %.2f, at or below %g, at %s" % (category, ratio, limits[category], where))
    if notes:
        print("%d markers at or below the limit" % notes)

    verdict = "FAIL" if failed else "PASS"
    summary = "strict antenna: %s, %d markers" % (verdict, len(markers))
    if failed:
        summary += ", %d over the limit" % failed
    if worst:
        summary += ", worst ratio %.2f (%s) at %s" % worst
    print("%s, limit %g" % (summary, arguments.limit))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
