#!/usr/bin/env python3
# ============================================================
# compare_masks.py  Layers changed between two routed DEFs
# ============================================================

import argparse
import re
import sys

VIA_LAYERS = {
    "L1M1": ("li1", "mcon", "met1"),
    "M1M2": ("met1", "via", "met2"),
    "M2M3": ("met2", "via2", "met3"),
    "M3M4": ("met3", "via3", "met4"),
    "M4M5": ("met4", "via4", "met5"),
}
HELD = {"met4", "via3", "via4", "met5"}


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("compare_masks: no %s section" % name)
    return match.group(1)


def entries(body):
    found = {}
    current = None
    lines = []
    for line in body.splitlines():
        stripped = line.strip()
        if current is None and stripped.startswith("- "):
            current = stripped.split()[1]
            lines = []
        lines.append(stripped)
        if current is not None and stripped.endswith(";"):
            found[current] = "\n".join(lines)
            current = None
    return found


def layers(entry):
    used = set()
    for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", entry):
        used.add(layer)
    for via in re.findall(r"\) (\w+)(?= |$)", entry, re.M):
        for prefix, names in VIA_LAYERS.items():
            if via.startswith(prefix):
                used.update(names)
    for via in re.findall(r"\) (via\d_\d+_\S+)", entry):
        rule = {"via2": "M1M2", "via3": "M2M3", "via4": "M3M4", "via5": "M4M5"}[via[:4]]
        used.update(VIA_LAYERS[rule])
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()

    texts = []
    for path in (args.base, args.changed):
        with open(path) as handle:
            texts.append(handle.read())

    status = 0
    for name in ("SPECIALNETS", "PINS", "DIEAREA"):
        if name == "DIEAREA":
            same = re.findall(r"^DIEAREA.*$", texts[0], re.M) == re.findall(r"^DIEAREA.*$", texts[1], re.M)
        else:
            same = section(texts[0], name) == section(texts[1], name)
        print("%-12s %s" % (name, "unchanged" if same else "CHANGED"))
        status |= not same

    base_nets = entries(section(texts[0], "NETS"))
    new_nets = entries(section(texts[1], "NETS"))
    removed = sorted(set(base_nets) - set(new_nets))
    if removed:
        print("FAIL nets removed: %s" % " ".join(removed))
        status = 1

    changed = set()
    rerouted = 0
    for name, entry in new_nets.items():
        old = base_nets.get(name)
        old_route = old[old.find("+ ROUTED"):] if old and "+ ROUTED" in old else ""
        new_route = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        if old_route == new_route:
            continue
        rerouted += 1
        touched = layers(old_route) | layers(new_route)
        changed |= touched
        if touched & HELD:
            print("FAIL %s: wiring changed on %s" % (name, " ".join(sorted(touched & HELD))))
            status = 1

    print("nets rerouted %d" % rerouted)
    order = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
    print("layers changed %s" % " ".join(layer for layer in order if layer in changed))
    print("compare_masks: %s" % ("FAIL" if status else "PASS"))
    sys.exit(status)


if __name__ == "__main__":
    main()
