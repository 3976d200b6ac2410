#!/usr/bin/env python3
# ============================================================
# splice_def.py  Routed changed nets into the patched DEF
# ============================================================

import argparse
import re
import sys


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
        if match:
            found[name] = match
    return text, found


def net_entries(body):
    entries = {}
    order = []
    current = None
    lines = []
    for line in body.splitlines(keepends=True):
        stripped = line.strip()
        if current is None and stripped.startswith("- "):
            current = stripped.split()[1].replace("\\", "")
            lines = []
        lines.append(line)
        if current is not None and stripped.endswith(";"):
            entries[current] = "".join(lines)
            order.append(current)
            current = None
    return entries, order


def via_names(body):
    return set(re.findall(r"^\s*- (\S+)", body, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    patched_text, patched = sections(args.patched)
    routed_text, routed = sections(args.routed)

    # Cells may not move or change in the routing session
    if patched["COMPONENTS"].group(1) != routed["COMPONENTS"].group(1):
        sys.exit("splice_def: the routed DEF's components differ from the patched DEF's")

    patched_nets, order = net_entries(patched["NETS"].group(1))
    routed_nets, _ = net_entries(routed["NETS"].group(1))
    if set(patched_nets) != set(routed_nets):
        sys.exit("splice_def: the two DEFs hold different nets")

    for name in changed:
        if name not in patched_nets:
            sys.exit("splice_def: no net %s in the patched DEF" % name)
        if "+ ROUTED" in patched_nets[name]:
            sys.exit("splice_def: changed net %s still has wiring in the patched DEF" % name)
        patched_nets[name] = routed_nets[name]

    # Vias that the router made for the changed nets join the VIAS section
    text = patched_text
    if "VIAS" in routed:
        known = via_names(patched["VIAS"].group(1)) if "VIAS" in patched else set()
        extra = []
        for entry in re.findall(r"^\s*- .*?;\s*$", routed["VIAS"].group(1), re.S | re.M):
            name = entry.split()[1]
            if name not in known:
                extra.append(entry.rstrip("\n") + "\n")
        if extra:
            if "VIAS" not in patched:
                sys.exit("splice_def: new vias but no VIAS section to take them")
            body = patched["VIAS"].group(1) + "".join(extra)
            count = len(via_names(body))
            start, end = patched["VIAS"].span()
            text = text[:start] + "VIAS %d ;\n%s" % (count, body) + "END VIAS\n" + text[end:]
            print("splice_def: %d vias added" % len(extra))

    body = "".join(patched_nets[name] for name in order)
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    text = text[:match.start()] + "NETS %d ;\n%s" % (len(order), body) + "END NETS\n" + text[match.end():]

    with open(args.output, "w") as handle:
        handle.write(text)
    print("splice_def: %d nets spliced into %s" % (len(changed), args.output))


if __name__ == "__main__":
    main()
