#!/usr/bin/env python3
# ============================================================
# check_ndr_spacing.py  New wires of a change against the spacing
#                       of the nets with a non-default rule
# ============================================================
#
# The change after release 1.1 routes its nets with every other net
# held as special wiring, so the router sees the held clock trunks as
# plain shapes and not as nets with a wider spacing rule. This check
# reads both routed DEFs, takes the wire segments of each rerouted net
# that the base does not hold, and measures them against the wire
# segments of every net with a NONDEFAULTRULE on the same layer. A new
# segment nearer than that rule's spacing fails. Vias are left out:
# only wire segments are compared.

import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_masks import entries, read_pair, section  # noqa: E402

# Default wire widths of the routing layers (um), from the kit's
# technology LEF
DEFAULT_WIDTH = {"li1": 0.17, "met1": 0.14, "met2": 0.14, "met3": 0.30, "met4": 0.30, "met5": 1.60}
CHECKED = ("met1", "met2", "met3")


def units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        sys.exit("check_ndr_spacing: no UNITS line")
    return float(match.group(1))


def rules(text, scale):
    found = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if not match:
        return found
    name = None
    for line in match.group(1).splitlines():
        head = re.match(r"\s*- (\S+)", line)
        if head:
            name = head.group(1)
            found[name] = {}
            continue
        layer = re.match(r"\s*\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", line)
        if layer and name:
            found[name][layer.group(1)] = (int(layer.group(2)) / scale, int(layer.group(3)) / scale)
    return found


def segments(entry, scale, widths):
    """Wire segments of one net as rectangles (layer, x1, y1, x2, y2) in um."""
    routed = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
    shapes = set()
    for statement in re.split(r"\+ ROUTED|\bNEW\b", routed)[1:]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)", statement.split("RECT")[0])
        last = None
        for x_text, y_text, ext_text in points:
            x = last[0] if x_text == "*" else int(x_text) / scale
            y = last[1] if y_text == "*" else int(y_text) / scale
            point = (x, y, int(ext_text) / scale if ext_text else None)
            if last is not None and (point[0], point[1]) != (last[0], last[1]):
                width = widths.get(layer, DEFAULT_WIDTH.get(layer, 0.0))
                half = width / 2
                start_ext = half if last[2] is None else last[2]
                end_ext = half if point[2] is None else point[2]
                x1, y1, x2, y2 = last[0], last[1], point[0], point[1]
                if x1 == x2:
                    low, high = sorted((y1, y2))
                    ext_low, ext_high = (start_ext, end_ext) if y1 <= y2 else (end_ext, start_ext)
                    shapes.add((layer, x1 - half, low - ext_low, x1 + half, high + ext_high))
                else:
                    low, high = sorted((x1, x2))
                    ext_low, ext_high = (start_ext, end_ext) if x1 <= x2 else (end_ext, start_ext)
                    shapes.add((layer, low - ext_low, y1 - half, high + ext_high, y1 + half))
            last = point
    return shapes


def distance(a, b):
    dx = max(0.0, a[1] - b[3], b[1] - a[3])
    dy = max(0.0, a[2] - b[4], b[2] - a[4])
    return math.hypot(dx, dy)


def main():
    args, texts = read_pair()
    scale = units(texts[1])
    ndr = rules(texts[1], scale)
    if not ndr:
        print("FAIL no NONDEFAULTRULES section in %s" % args.changed)
        sys.exit(1)

    base_nets = entries(section(texts[0], "NETS"))
    new_nets = entries(section(texts[1], "NETS"))

    # Held nets with a rule, and the new segments of the rerouted nets
    ruled = []
    for name, entry in new_nets.items():
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        if match:
            rule = match.group(1)
            if rule not in ndr:
                print("FAIL %s names rule %s, which the DEF does not define" % (name, rule))
                sys.exit(1)
            widths = {layer: width for layer, (width, _) in ndr[rule].items()}
            for shape in segments(entry, scale, widths):
                if shape[0] in CHECKED:
                    ruled.append((name, rule, shape))
    new_shapes = []
    rerouted = 0
    for name, entry in new_nets.items():
        old = base_nets.get(name, "")
        old_route = old[old.find("+ ROUTED"):] if "+ ROUTED" in old else ""
        new_route = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        if old_route == new_route:
            continue
        rerouted += 1
        added = segments(entry, scale, {}) - segments(old, scale, {})
        new_shapes += [(name, shape) for shape in added if shape[0] in CHECKED]
    if not ruled:
        print("FAIL no wire of a net with a non-default rule on %s" % " ".join(CHECKED))
        sys.exit(1)
    print("nets with a non-default rule: %d (%d segments on %s)"
          % (len({name for name, _, _ in ruled}), len(ruled), " ".join(CHECKED)))
    print("rerouted nets: %d, new segments on %s: %d" % (rerouted, " ".join(CHECKED), len(new_shapes)))

    failures = 0
    nearest = None
    for name, shape in new_shapes:
        for ruled_name, rule, ruled_shape in ruled:
            if ruled_shape[0] != shape[0] or ruled_name == name:
                continue
            gap = distance(shape, ruled_shape)
            spacing = ndr[rule][shape[0]][1]
            margin = gap - spacing
            if nearest is None or margin < nearest[0]:
                nearest = (margin, gap, spacing, name, ruled_name, shape)
            if gap < spacing - 1e-6:
                failures += 1
                if failures <= 10:
                    print("FAIL %s on %s at (%.2f, %.2f): %.3f um from %s, rule %s asks %.3f"
                          % (name, shape[0], shape[1], shape[2], gap, ruled_name, rule, spacing))
    if nearest is not None:
        margin, gap, spacing, name, ruled_name, shape = nearest
        print("nearest: %s on %s, %.3f um from %s (rule spacing %.3f)" % (name, shape[0], gap, ruled_name, spacing))
    else:
        print("nearest: no new segment shares a layer with a ruled net")
    print("check_ndr_spacing: %s, %d new segments nearer than the rule" % ("FAIL" if failures else "PASS", failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
