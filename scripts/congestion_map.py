"""Congestion map of a global route, from the GCell usage and capacity that
scripts/global_route_probe.tcl writes to gcells.txt, as a PNG with the macros and
fences drawn on it, and a list of the hottest tiles outside the macros. Usage counts
the tracks that blockages and the layer adjustment remove as well as those that
wires take, so 100 % is where overflow begins.

Usage: congestion_map.py GCELLS PNG [--tile N] [--hottest N] [--scale PIXELS]"""
import argparse
import struct
import sys
import zlib

import numpy as np


class InputError(Exception):
    pass


def read_gcells(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    dbu = die = layers = None
    macros = []
    fences = []
    boxes = []
    values = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        where = f"{path}:{number}"
        kind = words[0]
        try:
            if kind == "dbu":
                dbu = int(words[1])
            elif kind == "die":
                die = [int(word) for word in words[1:5]]
            elif kind == "layers":
                layers = words[1:]
            elif kind in ("macro", "fence"):
                box = [int(word) for word in words[2:]]
                if len(box) != 4:
                    raise ValueError
                (macros if kind == "macro" else fences).append((words[1], box))
            elif kind == "gcell":
                if layers is None:
                    raise InputError(f"{where}: gcell line before the layers line")
                numbers = [int(word) for word in words[1:]]
                if len(numbers) != 4 + 2 * len(layers):
                    raise InputError(f"{where}: {len(numbers) - 4} values for {len(layers)} layers")
                boxes.append(numbers[:4])
                values.append(numbers[4:])
            else:
                raise InputError(f"{where}: unknown line kind {kind!r}")
        except (ValueError, IndexError):
            raise InputError(f"{where}: cannot read {line.strip()!r}")

    for name, value in (("dbu", dbu), ("die", die), ("layers", layers)):
        if not value:
            raise InputError(f"{path}: no {name} line")
    if len(die) != 4:
        raise InputError(f"{path}: die needs four coordinates")
    if not boxes:
        raise InputError(f"{path}: no gcell lines")

    boxes = np.array(boxes)
    values = np.array(values).reshape(len(boxes), len(layers), 2)
    xs = np.unique(boxes[:, 0])
    ys = np.unique(boxes[:, 1])
    if len(xs) * len(ys) != len(boxes):
        raise InputError(f"{path}: {len(boxes)} GCells do not fill a {len(xs)} x {len(ys)} grid")
    column = np.searchsorted(xs, boxes[:, 0])
    row = np.searchsorted(ys, boxes[:, 1])
    capacity = np.zeros((len(ys), len(xs), len(layers)), dtype=np.int64)
    usage = np.zeros_like(capacity)
    capacity[row, column] = values[:, :, 0]
    usage[row, column] = values[:, :, 1]
    if capacity.sum() == 0:
        raise InputError(f"{path}: every GCell has zero capacity, so the route was not read back")
    x_edges = np.append(xs, boxes[:, 2].max())
    y_edges = np.append(ys, boxes[:, 3].max())
    return dict(dbu=dbu, die=die, layers=layers, macros=macros, fences=fences,
                capacity=capacity, usage=usage, x_edges=x_edges, y_edges=y_edges)


def tile_sums(array, tile):
    rows = -(-array.shape[0] // tile) * tile
    columns = -(-array.shape[1] // tile) * tile
    padded = np.zeros((rows, columns) + array.shape[2:], dtype=array.dtype)
    padded[:array.shape[0], :array.shape[1]] = array
    return padded.reshape(rows // tile, tile, columns // tile, tile, *array.shape[2:]).sum(axis=(1, 3))


def ratio(usage, capacity):
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.where(capacity > 0, usage / np.maximum(capacity, 1), np.where(usage > 0, np.inf, 0.0))


# colour scale
# Ten steps of 10 % up to full capacity, one for overflow and one for no capacity.
SCALE = [
    (255, 255, 229), (255, 247, 188), (254, 227, 145), (254, 196, 79), (254, 153, 41),
    (236, 112, 20), (204, 76, 2), (178, 24, 43), (140, 10, 30), (103, 0, 13),
]
OVERFLOW = (200, 0, 200)
EMPTY = (190, 190, 190)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
MACRO = (30, 80, 220)
FENCE = (0, 150, 60)
PALETTE = SCALE + [OVERFLOW, EMPTY, WHITE, BLACK, MACRO, FENCE]
INDEX = {colour: index for index, colour in enumerate(PALETTE)}


def colour_index(values):
    index = np.clip(np.floor(values * 10), 0, 9).astype(np.uint8)
    index[values > 1.0] = INDEX[OVERFLOW]
    return index


GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "%": "101001010100101", ">": "100010001010100",
}


def draw_text(image, text, x, y, size, colour):
    for character in text:
        bits = np.array([int(bit) for bit in GLYPHS[character]], dtype=bool).reshape(5, 3)
        block = np.kron(bits, np.ones((size, size), dtype=bool))
        view = image[y:y + block.shape[0], x:x + block.shape[1]]
        view[block[:view.shape[0], :view.shape[1]]] = INDEX[colour]
        x += 4 * size


def draw_box(image, box, colour, width):
    x0, y0, x1, y1 = box
    image[y0:y0 + width, x0:x1] = INDEX[colour]
    image[y1 - width:y1, x0:x1] = INDEX[colour]
    image[y0:y1, x0:x0 + width] = INDEX[colour]
    image[y0:y1, x1 - width:x1] = INDEX[colour]


def write_png(path, image):
    height, width = image.shape
    raw = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"PLTE", bytes(value for colour in PALETTE for value in colour)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def where(box, fences, macros, dbu):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    notes = []
    for name, (x0, y0, x1, y1) in fences:
        dx = max(x0 - x, 0, x - x1) / dbu
        dy = max(y0 - y, 0, y - y1) / dbu
        if dx == 0 and dy == 0:
            edge = min(x - x0, x1 - x, y - y0, y1 - y) / dbu
            notes.append(f"inside fence {name}, {edge:.1f} um from its edge")
        else:
            side = ("S" if y < y0 else "N" if y > y1 else "") + ("W" if x < x0 else "E" if x > x1 else "")
            notes.append(f"{(dx * dx + dy * dy) ** 0.5:.1f} um {side} of fence {name}")
    distances = []
    for name, (x0, y0, x1, y1) in macros:
        dx = max(x0 - x, 0, x - x1) / dbu
        dy = max(y0 - y, 0, y - y1) / dbu
        distances.append(((dx * dx + dy * dy) ** 0.5, name))
    distances.sort()
    for distance, name in distances[:2]:
        notes.append(f"{distance:.1f} um from {name}")
    return "; ".join(notes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gcells")
    parser.add_argument("png")
    parser.add_argument("--tile", type=int, default=4, help="GCells on a side of a tile in the hottest list")
    parser.add_argument("--hottest", type=int, default=12)
    parser.add_argument("--scale", type=int, default=3, help="pixels on a side of a GCell")
    arguments = parser.parse_args()

    try:
        grid = read_gcells(arguments.gcells)
    except InputError as error:
        sys.exit(f"congestion_map: {error}")
    dbu = grid["dbu"]
    capacity = grid["capacity"]
    usage = grid["usage"]
    layers = grid["layers"]
    rows, columns = capacity.shape[:2]
    x_edges = grid["x_edges"]
    y_edges = grid["y_edges"]

    # totals by layer
    print(f"{columns} x {rows} GCells of {np.median(np.diff(x_edges)) / dbu:.3f} um, layers {' '.join(layers)}")
    print(f"{'layer':6} {'usage':>9} {'capacity':>9} {'pct':>7} {'over':>6}")
    for index, layer in enumerate(layers):
        used = usage[:, :, index].sum()
        total = capacity[:, :, index].sum()
        over = int((usage[:, :, index] > capacity[:, :, index]).sum())
        print(f"{layer:6} {used:9d} {total:9d} {100 * used / max(total, 1):6.1f}% {over:6d}")
    summed = ratio(usage.sum(axis=2), capacity.sum(axis=2))
    print(f"GCells above capacity summed over {layers[0]}-{layers[-1]}: {int((summed > 1).sum())}, "
          f"highest {100 * summed[np.isfinite(summed)].max():.1f}%")

    # picture
    scale = arguments.scale
    legend = 120
    height = rows * scale
    image = np.full((height + 2 * scale, columns * scale + legend), INDEX[WHITE], dtype=np.uint8)
    cells = colour_index(summed)
    cells[(capacity.sum(axis=2) == 0) & (usage.sum(axis=2) == 0)] = INDEX[EMPTY]
    heat = np.kron(cells[::-1], np.ones((scale, scale), dtype=np.uint8))
    image[scale:scale + height, :columns * scale] = heat

    def pixels(box):
        x0 = int(np.searchsorted(x_edges, box[0], side="right") - 1) * scale
        x1 = int(np.searchsorted(x_edges, box[2], side="left")) * scale
        y0 = int(np.searchsorted(y_edges, box[1], side="right") - 1)
        y1 = int(np.searchsorted(y_edges, box[3], side="left"))
        return (max(x0, 0), scale + (rows - y1) * scale, min(x1, columns * scale), scale + (rows - y0) * scale)

    for _, box in grid["macros"]:
        draw_box(image, pixels(box), MACRO, max(2, scale))
    for _, box in grid["fences"]:
        draw_box(image, pixels(box), FENCE, max(2, scale))
    draw_box(image, (0, scale, columns * scale, scale + height), BLACK, 1)

    # legend, from 0 % at the foot to overflow at the head
    step = max(16, height // 14)
    x = columns * scale + 16
    steps = list(range(10)) + [INDEX[OVERFLOW]]
    for position, index in enumerate(steps):
        y1 = scale + height - position * step
        image[y1 - step:y1, x:x + 24] = index
        if position < 10 and position % 2 == 0:
            draw_text(image, f"{10 * position}%", x + 30, y1 - 5, 2, BLACK)
    draw_text(image, "100%", x + 30, scale + height - 10 * step - 5, 2, BLACK)
    draw_text(image, ">100%", x + 30, scale + height - 11 * step + step // 2 - 5, 2, BLACK)
    write_png(arguments.png, image)
    print(f"wrote {arguments.png}, {image.shape[1]} x {image.shape[0]} pixels")

    # hottest tiles outside the macros
    tile = arguments.tile
    tile_usage = tile_sums(usage.sum(axis=2), tile)
    tile_capacity = tile_sums(capacity.sum(axis=2), tile)
    layer_usage = tile_sums(usage, tile)
    layer_capacity = tile_sums(capacity, tile)
    tile_ratio = ratio(tile_usage, tile_capacity)
    covered = np.zeros((rows, columns), dtype=bool)
    centres_x = (x_edges[:-1] + x_edges[1:]) / 2
    centres_y = (y_edges[:-1] + y_edges[1:]) / 2
    for _, (x0, y0, x1, y1) in grid["macros"]:
        covered |= np.outer((centres_y > y0) & (centres_y < y1), (centres_x > x0) & (centres_x < x1))
    tile_covered = tile_sums(covered.astype(np.int64), tile) > 0
    order = np.argsort(np.where(tile_covered, -1, tile_ratio), axis=None)[::-1]
    print(f"\nhottest tiles of {tile} x {tile} GCells outside the macros, usage against capacity")
    print(f"{'x um':>13} {'y um':>13} {'pct':>6}  " + " ".join(f"{layer:>4}" for layer in layers) + "  place")
    for flat in order[:arguments.hottest]:
        tile_row, tile_column = np.unravel_index(flat, tile_ratio.shape)
        box = (x_edges[tile_column * tile], y_edges[tile_row * tile],
               x_edges[min((tile_column + 1) * tile, columns)], y_edges[min((tile_row + 1) * tile, rows)])
        by_layer = ratio(layer_usage[tile_row, tile_column], layer_capacity[tile_row, tile_column])
        print(f"{box[0] / dbu:6.1f}-{box[2] / dbu:6.1f} {box[1] / dbu:6.1f}-{box[3] / dbu:6.1f} "
              f"{100 * tile_ratio[tile_row, tile_column]:5.1f}%  "
              + " ".join(f"{100 * value:4.0f}" for value in by_layer)
              + "  " + where(box, grid["fences"], grid["macros"], dbu))


if __name__ == "__main__":
    main()
