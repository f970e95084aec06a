import argparse

import odb

parser = argparse.ArgumentParser(description="print the [power] sources of signoff/iwe.toml for a database's grid")
parser.add_argument("database")
parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch, um")
parser.add_argument("--pad", type=float, default=12.0, help="bump pad width, um")
parser.add_argument("--step", type=float, default=0.5, help="spacing of the feed points along a strap, um")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()
centre_x = (die.xMin() + die.xMax()) / 2 / dbu
centre_y = (die.yMin() + die.yMax()) / 2 / dbu

straps = {}
for net_name in ("VDD", "VSS"):
    straps[net_name] = [
        (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        for swire in block.findNet(net_name).getSWires()
        for box in swire.getWires()
        if not box.isVia() and box.getTechLayer().getName() == "M7"
    ]

# The bump grid is centred on the outline, VDD at the centre and the nets alternating in a
# checkerboard. Each site feeds every strap of its net that lies under its pad, along the whole
# length that the pad covers, so the points stand in a column on each strap.
points = {"VDD": [], "VSS": []}
steps = range(-10, 11)
for i in steps:
    x = centre_x + i * arguments.pitch
    if not die.xMin() / dbu <= x <= die.xMax() / dbu:
        continue
    for j in steps:
        y = centre_y + j * arguments.pitch
        if not die.yMin() / dbu <= y <= die.yMax() / dbu:
            continue
        net_name = "VDD" if (i + j) % 2 == 0 else "VSS"
        for strap in straps[net_name]:
            if strap[0] < x - arguments.pad / 2 or strap[2] > x + arguments.pad / 2:
                continue
            low = max(strap[1], y - arguments.pad / 2)
            high = min(strap[3], y + arguments.pad / 2)
            count = int((high - low) / arguments.step)
            for k in range(count + 1):
                points[net_name].append((round((strap[0] + strap[2]) / 2, 3), round(low + k * arguments.step, 3)))

for net_name, net_points in points.items():
    rows = ",\n".join(f'    ["M7", {x:.3f}, {y:.3f}]' for x, y in sorted(net_points))
    print(f"sources.{net_name} = [\n{rows},\n]")
