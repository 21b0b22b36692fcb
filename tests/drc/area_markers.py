#!/usr/bin/env python3
# Minimum-area markers measured again on the real GDS

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def markers(report, rule):
    """The marker boxes and the limit of one area rule in a KLayout report."""
    root = ElementTree.parse(report).getroot()
    limit = None
    for category in root.iter("category"):
        name = category.findtext("name")
        if name == rule:
            found = re.search(r"=\s*([0-9.]+)", category.findtext("description") or "")
            if found:
                limit = float(found.group(1))
    if limit is None:
        raise ValueError(f"{report}: no limit for rule {rule}")
    boxes = []
    for item in root.iter("item"):
        if item.findtext("category").strip("'") != rule:
            continue
        for value in item.iter("value"):
            text = value.text or ""
            if not text.startswith("polygon: "):
                raise ValueError(f"{report}: unread marker '{text}'")
            boxes.append(db.DPolygon.from_s(text[len("polygon: "):]).bbox())
    return limit, boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS to measure, with every cell drawn")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--report", required=True, help="report with the markers")
    parser.add_argument("--rule", required=True, help="for example M4.d")
    parser.add_argument("--layer", required=True, help="layer/datatype of the metal, for example 50/0")
    arguments = parser.parse_args()

    try:
        limit, boxes = markers(arguments.report, arguments.rule)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"area: ERROR {error}")
        return 2
    print(f"area: {len(boxes)} markers of {arguments.rule}, limit {limit} um2, in {arguments.report}")
    if not boxes:
        print("area: ERROR the report has no marker of this rule")
        return 2

    # Merge the layer around each marker, through the whole hierarchy
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.cell)
    layer_number, datatype = (int(part) for part in arguments.layer.split("/"))
    layer = layout.find_layer(layer_number, datatype)
    if top is None or layer is None:
        print(f"area: ERROR no cell {arguments.cell} or no layer {arguments.layer} in {arguments.gds}")
        return 2
    failed = 0
    for box in boxes:
        region = db.Region(top.begin_shapes_rec_touching(layer, box.enlarged(2.0, 2.0)))
        region.merge()
        touching = region.interacting(db.Region(box.to_itype(layout.dbu)))
        areas = [polygon.area() * layout.dbu ** 2 for polygon in touching.each()]
        area = max(areas) if areas else 0.0
        verdict = "pass" if area >= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"area: {verdict} marker at ({box.left:.3f}, {box.bottom:.3f}): merged polygon {area:.4f} um2")
    print(f"area: {len(boxes) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
