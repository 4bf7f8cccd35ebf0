import csv
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def outline():
    area = block.getDieArea()
    return area.xMin(), area.yMin(), area.xMax(), area.yMax()


west, south, east, north = outline()


def um(value):
    return f"{value / dbu:.3f}"


# Signal pins take the edge they lie on and their place along it, west to
# east and south to north. Supply pins (the partition's M6 straps, the
# top's bump areas on M9 and the ends of its M7 straps) follow them, south
# to north and west to east.
rows = []
for bterm in block.getBTerms():
    supply = bterm.getSigType() in ("POWER", "GROUND")
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if supply:
                edge, along = "supply", (box.yMin(), box.xMin())
            else:
                distances = {
                    "north": north - box.yMax(),
                    "south": box.yMin() - south,
                    "west": box.xMin() - west,
                    "east": east - box.xMax(),
                }
                edge = min(distances, key=distances.get)
                along = (box.xMin() + box.xMax(),) if edge in ("north", "south") else (box.yMin() + box.yMax(),)
            rows.append((edge, along, bterm.getName(), bterm.getIoType(), box.getTechLayer().getName(),
                         box.xMin(), box.yMin(), box.xMax(), box.yMax()))

edges = ["north", "south", "west", "east", "supply"]
rows.sort(key=lambda row: (edges.index(row[0]), row[1], row[2]))
with open(sys.argv[2], "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["edge", "order", "pin", "direction", "layer", "x_min_um", "y_min_um", "x_max_um", "y_max_um"])
    order = {}
    for edge, along, name, direction, layer, x_min, y_min, x_max, y_max in rows:
        order[edge] = order.get(edge, -1) + 1
        writer.writerow([edge, order[edge], name, direction.lower(), layer, um(x_min), um(y_min), um(x_max), um(y_max)])

counts = ", ".join(f"{edge} {order[edge] + 1}" for edge in edges if edge in order)
print(f"pin_order: {block.getName()} {um(east - west)} by {um(north - south)} um, {len(rows)} pin shapes ({counts}) "
      f"written to {sys.argv[2]}")
