# ===========================================================================
# eco_compare.py    Layout differences of a metal-only ECO
# ===========================================================================
#
# Usage: python3 eco_compare.py START.def ECO.def TECH.lef

import re
import sys
from collections import Counter

HELD_LAYERS = {"TopVia1", "TopMetal1"}


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
        if match is None:
            sys.exit(f"eco_compare: {path} has no {name} section")
        found[name] = match.group(1)
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\b", text, re.S | re.M)
    found["VIAS"] = match.group(1) if match else ""
    match = re.search(r"^DIEAREA (.*?);", text, re.M)
    if match is None:
        sys.exit(f"eco_compare: {path} has no DIEAREA")
    found["DIEAREA"] = match.group(1)
    return found


def records(body):
    entries = {}
    for record in re.split(r";\s*\n", body):
        record = " ".join(record.split())
        if not record.startswith("- "):
            continue
        entries[record.split()[1]] = record
    return entries


def components(body):
    cells = {}
    for name, record in records(body).items():
        master = record.split()[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\s*(\( [-\d]+ [-\d]+ \) \w+)?", record)
        cells[name] = (master, place.group(0) if place else "")
    return cells


def via_layers(tech_lef, vias_section):
    layers = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", open(tech_lef).read(), re.S | re.M):
        layers[name] = set(re.findall(r"LAYER (\S+) ;", body))
    for record in records(vias_section).values():
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", record)
        if match:
            layers[record.split()[1]] = set(match.groups())
    return layers


def pieces(record):
    # One routed segment a piece: its layer first, then points and vias.
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", record)[1:]
    attributes = r"\+ (?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY) \S+"
    return Counter(" ".join(re.sub(attributes, "", piece).split()) for piece in routing)


def piece_layers(piece, vias):
    tokens = piece.split()
    layers = {tokens[0]} if tokens else set()
    for token in tokens[1:]:
        layers |= vias.get(token, set())
    return layers


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_compare.py START.def ECO.def TECH.lef")
    start, eco = sections(sys.argv[1]), sections(sys.argv[2])
    vias = via_layers(sys.argv[3], start["VIAS"])
    vias.update(via_layers(sys.argv[3], eco["VIAS"]))
    failures = []

    # Cells
    before, after = components(start["COMPONENTS"]), components(eco["COMPONENTS"])
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1] != after[name][1])
    print()
    print("cells in the start layout      %d" % len(before))
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print("cells %-24s %d" % (label, len(names)))
        for name in names[:20]:
            print("    " + name)
        if names:
            failures.append(f"{len(names)} cells {label}")

    # Outline and pins
    if " ".join(start["DIEAREA"].split()) != " ".join(eco["DIEAREA"].split()):
        failures.append("the die area changed")
    changed_pins = [name for name, record in records(start["PINS"]).items()
                    if records(eco["PINS"]).get(name) != record]
    print("pins changed                   %d" % len(changed_pins))
    if changed_pins or len(records(start["PINS"])) != len(records(eco["PINS"])):
        failures.append(f"{len(changed_pins)} pins changed")

    # Wires
    layer_changes = Counter()
    for section, label in (("NETS", "signal"), ("SPECIALNETS", "supply")):
        old, new = records(start[section]), records(eco[section])
        rerouted = []
        for name in sorted(set(old) | set(new)):
            old_pieces = pieces(old.get(name, ""))
            new_pieces = pieces(new.get(name, ""))
            if old_pieces == new_pieces:
                continue
            rerouted.append(name)
            for piece in (old_pieces - new_pieces) + (new_pieces - old_pieces):
                for layer in piece_layers(piece, vias):
                    layer_changes[layer] += 1
        print("%s nets rerouted %s %d" % (label, " " * (14 - len(label)), len(rerouted)))
        for name in rerouted:
            print("    " + name)
    print("layers with changed wires      %s" % (", ".join(
        f"{layer} ({count})" for layer, count in sorted(layer_changes.items())) or "none"))
    held = sorted(HELD_LAYERS & set(layer_changes))
    if held:
        failures.append("wires changed on " + ", ".join(held))

    if failures:
        print("ECO COMPARE FAIL: " + "; ".join(failures))
        sys.exit(1)
    print("ECO COMPARE PASS")


if __name__ == "__main__":
    main()
