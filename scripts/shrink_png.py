#!/usr/bin/env python3
# Small layout picture

import argparse
import struct
import sys
import zlib


def read_png(path):
    """Return width, height and rows of RGB tuples of an 8-bit RGB or RGBA PNG."""
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"shrink: {path} is no PNG")
    position = 8
    chunks = b""
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks += body
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"shrink: {path} is not 8-bit RGB or RGBA without interlace")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(chunks)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                distances = (abs(guess - left), abs(guess - up), abs(guess - corner))
                line[index] = (line[index] + (left, up, corner)[distances.index(min(distances))]) & 255
        rows.append([tuple(line[x * channels:x * channels + 3]) for x in range(width)])
        previous = line
    return width, height, rows


def write_png(path, width, height, indices, palette):
    """Write an 8-bit palette PNG."""
    raw = b"".join(b"\x00" + bytes(row) for row in indices)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Shrink a layout picture to a small palette PNG.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--width", type=int, default=600, help="largest width in pixels")
    args = parser.parse_args()

    width, height, rows = read_png(args.source)
    factor = max(1, -(-width // args.width))
    small_width, small_height = width // factor, height // factor

    # Average each block of pixels, then map it to a 3-3-2 bit palette
    palette = [((r * 255) // 7, (g * 255) // 7, (b * 255) // 3) for r in range(8) for g in range(8) for b in range(4)]
    indices = []
    for y in range(small_height):
        line = []
        for x in range(small_width):
            block = [rows[y * factor + dy][x * factor + dx] for dy in range(factor) for dx in range(factor)]
            red, green, blue = (sum(pixel[k] for pixel in block) // len(block) for k in range(3))
            line.append((red >> 5) << 5 | (green >> 5) << 2 | blue >> 6)
        indices.append(line)
    write_png(args.target, small_width, small_height, indices, palette)
    print(f"shrink: {args.source} {width}x{height} to {args.target} {small_width}x{small_height}")


if __name__ == "__main__":
    main()
