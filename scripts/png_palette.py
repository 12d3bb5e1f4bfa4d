#!/usr/bin/env python3
"""Waitara-RME picture palette."""

import argparse
import collections
import os
import struct
import sys
import zlib

PNG_SIGNATURE = b"\x89PNG\r\n\x1a\n"
PALETTE_SIZE = 256


def read_png(path):
    """Return the width, height and RGB bytes of an 8-bit RGB or RGBA PNG."""
    with open(path, "rb") as stream:
        data = stream.read()
    if not data.startswith(PNG_SIGNATURE):
        raise ValueError(f"{path} is not a PNG file")

    header = None
    compressed = bytearray()
    offset = len(PNG_SIGNATURE)
    while offset < len(data):
        (length,) = struct.unpack(">I", data[offset:offset + 4])
        kind = data[offset + 4:offset + 8]
        body = data[offset + 8:offset + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        offset += 12 + length
    if header is None:
        raise ValueError(f"{path} has no IHDR chunk")

    width, height, depth, colour_type, _, _, interlace = header
    if depth != 8 or colour_type not in (2, 6) or interlace != 0:
        raise ValueError(f"{path}: depth {depth}, colour type {colour_type}, interlace {interlace} is not handled")
    channels = 3 if colour_type == 2 else 4
    stride = width * channels
    raw = zlib.decompress(bytes(compressed))
    if len(raw) != height * (stride + 1):
        raise ValueError(f"{path}: image data has {len(raw)} bytes, {height * (stride + 1)} expected")

    # Undo the row filters
    pixels = bytearray(height * stride)
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        if kind == 1:
            for x in range(channels, stride):
                line[x] = (line[x] + line[x - channels]) & 255
        elif kind == 2:
            for x in range(stride):
                line[x] = (line[x] + previous[x]) & 255
        elif kind == 3:
            for x in range(stride):
                left = line[x - channels] if x >= channels else 0
                line[x] = (line[x] + (left + previous[x]) // 2) & 255
        elif kind == 4:
            for x in range(stride):
                left = line[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                estimate = left + up - corner
                to_left, to_up, to_corner = abs(estimate - left), abs(estimate - up), abs(estimate - corner)
                if to_left <= to_up and to_left <= to_corner:
                    predictor = left
                elif to_up <= to_corner:
                    predictor = up
                else:
                    predictor = corner
                line[x] = (line[x] + predictor) & 255
        elif kind != 0:
            raise ValueError(f"{path}: unknown filter {kind} on row {row}")
        pixels[row * stride:(row + 1) * stride] = line
        previous = line

    if channels == 3:
        return width, height, bytes(pixels)
    rgb = bytearray(width * height * 3)
    for channel in range(3):
        rgb[channel::3] = pixels[channel::4]
    return width, height, bytes(rgb)


def distance(first, second):
    return sum((a - b) * (a - b) for a, b in zip(first, second))


def choose_palette(counts):
    """Pick up to 256 colours: exact when there are few, else the most used bins kept apart from each other."""
    if len(counts) <= PALETTE_SIZE:
        return [tuple(colour) for colour in counts]

    # Group the colours into bins of 8 levels a channel, each with its mean colour
    bins = collections.defaultdict(lambda: [0, 0, 0, 0])
    for colour, count in counts.items():
        entry = bins[(colour[0] >> 3, colour[1] >> 3, colour[2] >> 3)]
        entry[0] += count
        for channel in range(3):
            entry[channel + 1] += colour[channel] * count
    ranked = sorted(bins.values(), key=lambda entry: -entry[0])
    means = [tuple(round(entry[channel] / entry[0]) for channel in (1, 2, 3)) for entry in ranked]

    # Keep well separated colours first, so that a rare colour of a legend is not lost among shades
    palette = []
    for spacing in (48 * 48, 24 * 24, 0):
        for mean in means:
            if len(palette) == PALETTE_SIZE:
                return palette
            if mean in palette:
                continue
            if all(distance(mean, chosen) > spacing for chosen in palette):
                palette.append(mean)
    return palette


def write_palette_png(path, width, height, rgb, comment):
    """Rewrite the picture as an indexed PNG and return its colour count."""
    counts = collections.Counter(rgb[index:index + 3] for index in range(0, len(rgb), 3))
    palette = choose_palette(counts)

    # Map every colour to its nearest palette entry, one lookup a bin
    nearest = {}
    by_colour = {}
    for colour in counts:
        key = (colour[0] >> 3, colour[1] >> 3, colour[2] >> 3) if len(counts) > PALETTE_SIZE else colour
        if key not in nearest:
            nearest[key] = min(range(len(palette)), key=lambda entry: distance(colour, palette[entry]))
        by_colour[colour] = nearest[key]
    indices = bytes(by_colour[rgb[index:index + 3]] for index in range(0, len(rgb), 3))

    rows = b"".join(b"\x00" + indices[row * width:(row + 1) * width] for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as stream:
        stream.write(PNG_SIGNATURE)
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        if comment:
            stream.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))
    return len(palette)


def main():
    parser = argparse.ArgumentParser(description="Rewrite PNG pictures with a palette of at most 256 colours.")
    parser.add_argument("pictures", nargs="+")
    parser.add_argument("--limit", type=int, default=400_000, help="largest size allowed, in bytes")
    parser.add_argument("--comment", default="", help="text stored in the picture's Comment chunk")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.pictures:
        if not os.path.isfile(path):
            print(f"png_palette: {path} is missing")
            failed += 1
            continue
        before = os.path.getsize(path)
        try:
            width, height, rgb = read_png(path)
        except (ValueError, zlib.error) as error:
            print(f"png_palette: {error}")
            failed += 1
            continue
        colours = write_palette_png(path, width, height, rgb, arguments.comment)
        after = os.path.getsize(path)
        print(f"png_palette: {path} {width}x{height}, {before:,} to {after:,} bytes, {colours} colours")
        if after > arguments.limit:
            print(f"png_palette: {path} is over the limit of {arguments.limit:,} bytes")
            failed += 1
    if failed:
        sys.exit(f"png_palette: {failed} of {len(arguments.pictures)} pictures failed")


if __name__ == "__main__":
    main()
