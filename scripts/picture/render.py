"""Layout picture of a placed block, drawn from dump.tcl's boxes."""

import struct
import sys
import zlib

COLOURS = {
    "blockage": (250, 225, 225),
    "macro": (110, 120, 190),
    "tap": (225, 225, 225),
    "cell": (70, 150, 80),
    "flop": (215, 130, 30),
    "pin": (0, 0, 0),
}


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main():
    source, target = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    boxes = [line.split() for line in open(source)]
    die = [float(v) for v in boxes[0][1:5]]
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    # draw kinds in layer order
    for kind in COLOURS:
        colour = bytes(COLOURS[kind])
        for fields in boxes[1:]:
            if fields[0] != kind:
                continue
            x1, y1, x2, y2 = (float(v) for v in fields[1:5])
            left = int((x1 - die[0]) * scale)
            right = max(left + 1, int((x2 - die[0]) * scale))
            top = int((die[3] - y2) * scale)
            bottom = max(top + 1, int((die[3] - y1) * scale))
            for row in range(max(0, top), min(height, bottom)):
                line = image[row]
                for column in range(max(0, left), min(width, right)):
                    line[3 * column:3 * column + 3] = colour

    raw = b"".join(b"\x00" + bytes(line) for line in image)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(target, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print("picture: %s, %d x %d pixels" % (target, width, height))


if __name__ == "__main__":
    main()
