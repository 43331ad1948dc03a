# Picture of a global route's use of one layer, from the routing guides that a database holds.
#
#   openroad -python -exit scripts/guide_heat.py --database DB --layer M5 --limit 10 --picture OUT.png
#
# For every gcell, the number of guides that cross its edge in the layer's direction (vertical layers: the edge to
# the gcell above; horizontal layers: the edge to the gcell on the right). Grey levels run from 0 to the limit, red
# marks a count above it, and the macros are outlined in blue. The count is of guides, not of the router's own
# capacity and usage, so the limit is the reader's estimate of an edge's tracks. It prints the largest count and
# the gcell columns or rows with the most edges above the limit.
import argparse
import struct
import sys
import zlib

import numpy as np
import odb

HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--layer", required=True, choices=sorted(HORIZONTAL | VERTICAL))
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("guide_heat: the database has no gcell grid (no global route)")
    xs = list(grid.getGridX())
    ys = list(grid.getGridY())
    if len(xs) < 2 or len(ys) < 2:
        sys.exit("guide_heat: the gcell grid is empty")
    step_x = xs[1] - xs[0]
    step_y = ys[1] - ys[0]
    die = block.getDieArea()
    columns = (die.xMax() - xs[0] + step_x - 1) // step_x
    rows = (die.yMax() - ys[0] + step_y - 1) // step_y
    use = np.zeros((rows, columns), np.int32)

    guides = 0
    for net in block.getNets():
        for guide in net.getGuides():
            if guide.getLayer().getName() != args.layer:
                continue
            guides += 1
            box = guide.getBox()
            x0 = (box.xMin() - xs[0]) // step_x
            x1 = (box.xMax() - 1 - xs[0]) // step_x
            y0 = (box.yMin() - ys[0]) // step_y
            y1 = (box.yMax() - 1 - ys[0]) // step_y
            if args.layer in VERTICAL and y1 > y0:
                use[y0:y1, x0:x1 + 1] += 1
            elif args.layer in HORIZONTAL and x1 > x0:
                use[y0:y1 + 1, x0:x1] += 1
    if guides == 0:
        sys.exit(f"guide_heat: the database holds no guides on {args.layer}")

    level = np.clip(use * 200 // max(1, args.limit), 0, 200).astype(np.uint8)
    rgb = np.stack([level, level, level], axis=-1)
    over = use > args.limit
    rgb[over] = (255, 0, 0)
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        bbox = inst.getBBox()
        c0 = (bbox.xMin() - xs[0]) // step_x
        c1 = min(columns - 1, (bbox.xMax() - 1 - xs[0]) // step_x)
        r0 = (bbox.yMin() - ys[0]) // step_y
        r1 = min(rows - 1, (bbox.yMax() - 1 - ys[0]) // step_y)
        for c in (c0, c1):
            rgb[r0:r1 + 1, c] = np.where(over[r0:r1 + 1, c, None], rgb[r0:r1 + 1, c], (40, 90, 255))
        for r in (r0, r1):
            rgb[r, c0:c1 + 1] = np.where(over[r, c0:c1 + 1, None], rgb[r, c0:c1 + 1], (40, 90, 255))
    picture = np.repeat(np.repeat(rgb[::-1], args.scale, axis=0), args.scale, axis=1)
    write_png(args.picture, np.ascontiguousarray(picture))

    units = block.getDbUnitsPerMicron()
    print(f"{args.layer}: {guides} guides, largest count {use.max()}, {int(over.sum())} edges above {args.limit}")
    axis = 0 if args.layer in VERTICAL else 1
    counts = over.sum(axis=axis)
    for index in np.argsort(counts)[::-1][:5]:
        if counts[index] == 0:
            break
        if axis == 0:
            where = f"column x {(xs[0] + index * step_x) / units:.2f} um"
        else:
            where = f"row y {(ys[0] + index * step_y) / units:.2f} um"
        print(f"  {where}: {counts[index]} edges above {args.limit}")


if __name__ == "__main__":
    main()
