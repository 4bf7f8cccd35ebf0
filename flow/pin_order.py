import csv
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# each signal pin's edge, layer and position along that edge, west to east
# and south to north; supply pins are bump areas and are left out
rows = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            distances = {
                "north": die.yMax() - box.yMax(),
                "south": box.yMin() - die.yMin(),
                "west": box.xMin() - die.xMin(),
                "east": die.xMax() - box.xMax(),
            }
            edge = min(distances, key=distances.get)
            along = x if edge in ("north", "south") else y
            rows.append((edge, along / dbu, bterm.getName(), box.getTechLayer().getName(), x / dbu, y / dbu))

rows.sort()
with open(sys.argv[2], "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["edge", "order", "pin", "layer", "x_um", "y_um"])
    order = {}
    for edge, along, name, layer, x, y in rows:
        order[edge] = order.get(edge, -1) + 1
        writer.writerow([edge, order[edge], name, layer, f"{x:.3f}", f"{y:.3f}"])
print(f"pin_order: {len(rows)} pins written to {sys.argv[2]}")
