"""Picture of a placed block with each unit's cells in its own colour.

Flat synthesis names only the registers after their unit, so a logic cell is
drawn in the colour of the register that a breadth-first search through the
logic reaches first. Nets of more than 40 pins (resets, enables, scan) are not
followed.
"""
import collections
import struct
import sys
import zlib

COLOURS = {
    "g_lane[0]": (230, 40, 40), "g_lane[1]": (40, 160, 40), "g_lane[2]": (40, 80, 230),
    "u_selector": (230, 160, 0), "u_report": (250, 230, 0), "u_ingress": (150, 0, 150),
    "u_tone_buffer": (0, 170, 170), "u_config": (120, 120, 0), "u_sweep_ctrl": (255, 110, 180),
    "u_diff_former": (110, 60, 0), "u_hop_gen": (0, 0, 0),
}
SCALE = 0.5


def unit(name):
    head = name.replace("\\", "").split(".")[0]
    return head if head in COLOURS else None


def read_dump(path):
    cells, nets = {}, []
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if fields[0] == "I":
                if len(fields) != 9:
                    sys.exit(f"lane_picture: unparsed line: {line.strip()}")
                cells[fields[1]] = (fields[2], *map(int, fields[3:7]), fields[7] == "1", fields[8])
            elif fields[0] == "N":
                nets.append(fields[2:])
            else:
                sys.exit(f"lane_picture: unparsed line: {line.strip()}")
    if not cells:
        sys.exit("lane_picture: no cells in the dump")
    return cells, nets


def label_cells(cells, nets):
    labels = {name: unit(name) for name, cell in cells.items() if cell[5] and unit(name)}
    neighbours = collections.defaultdict(list)
    for names in nets:
        if len(names) > 40:
            continue
        for name in names:
            neighbours[name].extend(other for other in names if other != name)
    queue = collections.deque(labels)
    while queue:
        name = queue.popleft()
        for other in neighbours[name]:
            cell = cells.get(other)
            if other in labels or cell is None or cell[5] or cell[6] != "CORE":
                continue
            labels[other] = labels[name]
            queue.append(other)
    return labels


def draw(cells, labels, out):
    x_max = max(cell[3] for cell in cells.values())
    y_max = max(cell[4] for cell in cells.values())
    width, height = int(x_max / 1000 * SCALE) + 2, int(y_max / 1000 * SCALE) + 2
    image = [bytearray(b"\xff" * 3 * width) for _ in range(height)]

    def fill(box, colour, outline=False):
        x0, y0, x1, y1 = (int(value / 1000 * SCALE) for value in box)
        for y in range(y0, y1 + 1):
            row = image[height - 1 - y]
            for x in range(x0, x1 + 1):
                if not outline or y in (y0, y1) or x in (x0, x1):
                    row[3 * x:3 * x + 3] = bytes(colour)

    for cell in cells.values():
        if cell[6] == "BLOCK":
            fill(cell[1:5], (200, 200, 200))
            fill(cell[1:5], (0, 0, 0), outline=True)
    counts = collections.Counter()
    for name, cell in cells.items():
        if cell[6] == "BLOCK":
            continue
        label = labels.get(name)
        counts[label] += 1
        if label:
            fill(cell[1:5], COLOURS[label])
    raw = b"".join(b"\0" + bytes(row) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(out, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))
    for label, count in counts.most_common():
        colour = COLOURS.get(label)
        print(f"{label or 'unreached'}: {count} cells" + (f", colour {colour}" if colour else ""))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: lane_picture.py DUMP OUT.png")
    cells, nets = read_dump(sys.argv[1])
    draw(cells, label_cells(cells, nets), sys.argv[2])
