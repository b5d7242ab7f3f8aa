"""Congestion map of a globally routed database: overflow by area and layer, and a PNG.

Usage: openroad -python -no_init flow/congestion.py DATABASE PICTURE [SCALE]

DATABASE is a globally routed one, such as global_route.odb from flow/report_place.tcl.

The left half of the picture shows met1 and met3 (horizontal), the right half
met2 and met4 (vertical), one pixel square for each GCell. Green is free,
yellow busy, orange full (macros, which block every layer), red over capacity
and purple more than 1.5 times over.
"""

import sys

import numpy
import odb

from picture import write_png

LAYERS = ("met1", "met2", "met3", "met4")


def grid_maps(block, tech):
    grid = block.getGCellGrid()
    columns, rows = len(grid.getGridX()), len(grid.getGridY())
    capacity, usage = {}, {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        capacity[name] = numpy.zeros((columns, rows))
        usage[name] = numpy.zeros((columns, rows))
        for column in range(columns):
            for row in range(rows):
                capacity[name][column, row] = grid.getCapacity(layer, column, row)
                usage[name][column, row] = grid.getUsage(layer, column, row)
    edges_x = list(grid.getGridX()) + [block.getDieArea().xMax()]
    edges_y = list(grid.getGridY()) + [block.getDieArea().yMax()]
    return capacity, usage, edges_x, edges_y


def strip_namer(block):
    """Function naming the floorplan area (strip) under a point in database units."""
    macros = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda box: (-box.yMin(), box.xMin()))
    west = (macros[0].xMin(), macros[0].xMax())
    east = (macros[1].xMin(), macros[1].xMax())
    rows = [(macros[2 * k].yMin(), macros[2 * k].yMax()) for k in range(5)]
    channels = ["read channel 1-2", "write channel 2-3", "write channel 3-4", "read channel 4-5"]

    def name(x, y):
        for box in macros:
            if box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax():
                return "over macros"
        if x < west[0]:
            return "west margin"
        if x >= east[1]:
            return "east margin"
        if y >= rows[0][1]:
            return "north margin"
        if y < rows[4][0]:
            return "south margin"
        if west[1] <= x < east[0]:
            return "spine"
        for k in range(4):
            if rows[k + 1][1] <= y < rows[k][0]:
                return channels[k]
        return "spine"

    return name


def area_names(block, edges_x, edges_y):
    """Name of the floorplan area under each GCell centre."""
    name = strip_namer(block)
    centres_x = [(a + b) // 2 for a, b in zip(edges_x, edges_x[1:])]
    centres_y = [(a + b) // 2 for a, b in zip(edges_y, edges_y[1:])]
    return numpy.array([[name(x, y) for y in centres_y] for x in centres_x], dtype=object)


def panel(capacity, usage, layers, scale):
    total_capacity = sum(capacity[name] for name in layers)
    total_usage = sum(usage[name] for name in layers)
    ratio = numpy.where(total_capacity > 0, total_usage / numpy.maximum(total_capacity, 1), 0.0)
    colours = numpy.zeros(ratio.shape + (3,), dtype=numpy.uint8)
    colours[:] = (60, 170, 60)
    colours[ratio > 0.7] = (200, 210, 40)
    colours[ratio > 0.9] = (250, 160, 0)
    colours[ratio > 1.0] = (230, 0, 0)
    colours[ratio > 1.5] = (120, 0, 120)
    image = colours.transpose(1, 0, 2)[::-1]
    return numpy.repeat(numpy.repeat(image, scale, 0), scale, 1)


def main():
    database, picture = sys.argv[1], sys.argv[2]
    scale = int(sys.argv[3]) if len(sys.argv) > 3 else 2
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    capacity, usage, edges_x, edges_y = grid_maps(block, db.getTech())
    areas = area_names(block, edges_x, edges_y)

    print(f"{'area':20} {'GCells':>7} " + " ".join(f"{name:>7}" for name in LAYERS) + "  overflow")
    overflow = {name: numpy.maximum(usage[name] - capacity[name], 0) for name in LAYERS}
    for area in sorted(set(areas.flat)):
        inside = areas == area
        counts = [int(overflow[name][inside].sum()) for name in LAYERS]
        print(f"{area:20} {int(inside.sum()):7} " + " ".join(f"{count:7}" for count in counts)
              + f"  {sum(counts):8}")
    print(f"{'total':20} {areas.size:7} " + " ".join(f"{int(overflow[name].sum()):7}" for name in LAYERS)
          + f"  {int(sum(overflow[name].sum() for name in LAYERS)):8}")

    left = panel(capacity, usage, ("met1", "met3"), scale)
    right = panel(capacity, usage, ("met2", "met4"), scale)
    gap = numpy.full((left.shape[0], 4 * scale, 3), 255, dtype=numpy.uint8)
    write_png(picture, numpy.ascontiguousarray(numpy.concatenate([left, gap, right], 1)))


if __name__ == "__main__":
    main()
