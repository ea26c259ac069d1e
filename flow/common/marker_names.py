#!/usr/bin/env python3
# ===========================================================================
# marker_names.py    Names for the markers of a layout check
# ===========================================================================
#
# Usage: marker_names.py TOP_BOXES.tsv [BLOCK=BLOCK_BOXES.tsv ...] > NAMES.tsv
#
# Reads the tables of instance_boxes.tcl and writes "cell x0 y0 x1 y1 name"
# rows in um for lyrdb_report.py. The deck reports a marker in the cell
# that holds it: in the top's coordinates (cell "*", any cell without rows
# of its own) or, when every placement of a block shows it alike, once in
# the block's own coordinates. So each block's cells are written twice:
# placed in the top by each block instance's orientation, and in the
# block's coordinates under the block's name. A cell's name lists its
# input nets; a net that is a block port also gives the top's net on that
# port, in the top's rows. A table row that cannot be read stops the
# script.

import sys


def fail(message):
    print(f"marker_names: {message}", file=sys.stderr)
    sys.exit(1)


def read_boxes(path):
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9 or fields[0] != "inst":
                fail(f"{path}:{number}: unreadable row {line.strip()!r}")
            name, master, orient = fields[1:4]
            try:
                box = tuple(float(value) for value in fields[4:8])
            except ValueError:
                fail(f"{path}:{number}: unreadable box")
            pins = {}
            if fields[8]:
                for pair in fields[8].split(","):
                    pin, _, net = pair.partition("=")
                    if not net:
                        fail(f"{path}:{number}: unreadable pin {pair!r}")
                    pins[pin] = net
            rows.append((name, master, orient, box, pins))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def transform(orient, outline, width, height):
    """Block coordinates to top coordinates; the block's outline is its
    instance box, since R0, MY, MX and R180 keep width and height."""
    x0, y0, _, _ = outline
    if orient == "R0":
        return lambda x, y: (x0 + x, y0 + y)
    if orient == "MY":
        return lambda x, y: (x0 + width - x, y0 + y)
    if orient == "MX":
        return lambda x, y: (x0 + x, y0 + height - y)
    if orient == "R180":
        return lambda x, y: (x0 + width - x, y0 + height - y)
    fail(f"orientation {orient} is not handled")


def main():
    if len(sys.argv) < 2:
        fail("usage: marker_names.py TOP_BOXES.tsv [BLOCK=BLOCK_BOXES.tsv ...]")
    top = read_boxes(sys.argv[1])
    blocks = {}
    for argument in sys.argv[2:]:
        master, _, path = argument.partition("=")
        if not path:
            fail(f"expected BLOCK=TABLE, read {argument!r}")
        blocks[master] = read_boxes(path)

    out = sys.stdout
    for master, cells in blocks.items():
        for cell, _, _, cell_box, cell_pins in cells:
            nets = " ".join(f"{pin}={net}" for pin, net in sorted(cell_pins.items()))
            out.write(f"{master}\t{cell_box[0]}\t{cell_box[1]}\t{cell_box[2]}\t{cell_box[3]}\t"
                      f"{master}/{cell} {nets}\n")
    for name, master, orient, box, pins in top:
        if master in blocks:
            cells = blocks[master]
            place = transform(orient, box, box[2] - box[0], box[3] - box[1])
            ports = pins
            for cell, _, _, cell_box, cell_pins in cells:
                ax, ay = place(cell_box[0], cell_box[1])
                bx, by = place(cell_box[2], cell_box[3])
                nets = []
                for pin, net in sorted(cell_pins.items()):
                    text = f"{pin}={net}"
                    if net in ports:
                        text += f" (top net {ports[net]})"
                    nets.append(text)
                out.write(f"*\t{min(ax, bx)}\t{min(ay, by)}\t{max(ax, bx)}\t{max(ay, by)}\t"
                          f"{name}/{cell} {' '.join(nets)}\n")
        elif master in {"", None}:
            fail(f"instance {name} has no master")
        else:
            nets = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            out.write(f"*\t{box[0]}\t{box[1]}\t{box[2]}\t{box[3]}\t{name} {nets}\n")


if __name__ == "__main__":
    main()
