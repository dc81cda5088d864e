import argparse
import struct
import sys
import zlib

import numpy


def read_ppm(path):
    with open(path, "rb") as file:
        data = file.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position)
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or fields[3] != b"255":
        sys.exit(f"{path}: not an 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, numpy.uint8, width * height * 3, position + 1)
    return pixels.reshape(height, width, 3)


def join(panels, columns, gap):
    rows = [panels[start:start + columns] for start in range(0, len(panels), columns)]
    heights = [max(panel.shape[0] for panel in row) for row in rows]
    widths = [max(row[column].shape[1] for row in rows if column < len(row)) for column in range(columns)]
    picture = numpy.full((sum(heights) + gap * (len(rows) - 1), sum(widths) + gap * (columns - 1), 3), 255, numpy.uint8)
    top = 0
    for row, height in zip(rows, heights):
        left = 0
        for panel, width in zip(row, widths):
            picture[top:top + panel.shape[0], left:left + panel.shape[1]] = panel
            left += width + gap
        top += height + gap
    return picture


# COLOUR REDUCTION
# Median cut over the picture's colours, weighted by their pixel counts, then
# every colour takes the nearest entry of the palette.
def median_cut(colours, weights, count):
    boxes = [numpy.arange(len(colours))]
    while len(boxes) < count:
        spans = [numpy.ptp(colours[box], axis=0).max() if len(box) > 1 else -1 for box in boxes]
        widest = int(numpy.argmax(spans))
        if spans[widest] <= 0:
            break
        box = boxes.pop(widest)
        channel = int(numpy.argmax(numpy.ptp(colours[box], axis=0)))
        box = box[numpy.argsort(colours[box, channel], kind="stable")]
        cumulative = numpy.cumsum(weights[box])
        split = int(numpy.searchsorted(cumulative, cumulative[-1] / 2))
        split = min(max(split, 1), len(box) - 1)
        boxes += [box[:split], box[split:]]
    return numpy.array([numpy.average(colours[box], axis=0, weights=weights[box]) for box in boxes]).round()


def reduce_colours(picture, count):
    packed = (picture[..., 0].astype(numpy.uint32) << 16) | (picture[..., 1].astype(numpy.uint32) << 8) | picture[..., 2]
    codes, inverse, weights = numpy.unique(packed.ravel(), return_inverse=True, return_counts=True)
    colours = numpy.stack([(codes >> 16) & 255, (codes >> 8) & 255, codes & 255], axis=-1).astype(numpy.int32)
    palette = median_cut(colours, weights, count).astype(numpy.int32)
    nearest = numpy.empty(len(colours), numpy.uint8)
    for start in range(0, len(colours), 4096):
        chunk = colours[start:start + 4096]
        nearest[start:start + 4096] = ((chunk[:, None, :] - palette[None, :, :]) ** 2).sum(axis=-1).argmin(axis=1)
    return palette.astype(numpy.uint8), nearest[inverse.ravel()].reshape(picture.shape[:2])


def write_png(path, palette, indices):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)
    height, width = indices.shape
    rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), indices]).tobytes()
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"PLTE", palette.tobytes()))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Join layout panels into a PNG of few colours.")
    parser.add_argument("--columns", type=int, default=1, help="panels in a row, filled left to right")
    parser.add_argument("--colours", type=int, default=48)
    parser.add_argument("--gap", type=int, default=8, help="pixels between panels")
    parser.add_argument("--out", required=True)
    parser.add_argument("panels", nargs="+")
    arguments = parser.parse_args()
    if not 2 <= arguments.colours <= 256:
        sys.exit("--colours must be 2 to 256")
    picture = join([read_ppm(path) for path in arguments.panels], arguments.columns, arguments.gap)
    palette, indices = reduce_colours(picture, arguments.colours)
    write_png(arguments.out, palette, indices)
    print(f"wrote {arguments.out}: {indices.shape[1]} x {indices.shape[0]} pixels, {len(palette)} colours")


if __name__ == "__main__":
    main()
