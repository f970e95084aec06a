import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDefUnits()

macros = {inst.getName().replace("/", "."): inst for inst in block.getInsts() if inst.getMaster().isBlock()}


def macro(part):
    return next(inst for name, inst in macros.items() if part in name)


# a segment bank turned upside down
bank = macro("u_segment_bank_1")
bank.setPlacementStatus("PLACED")
bank.setOrient("R180")

# the lower key table macro moved 10 um south, off the stack
key_table = macro("u_key_table_1")
key_table.setPlacementStatus("PLACED")
x, y = key_table.getLocation()
key_table.setLocation(x, y - 10 * dbu)

# a staging register file moved 5 um north, off its span between the bump rows
staging = macro("u_staging_1")
staging.setPlacementStatus("PLACED")
x, y = staging.getLocation()
staging.setLocation(x, y + 5 * dbu)

# segment bank 2 pushed back against bank 1
bank = macro("u_segment_bank_2")
bank.setPlacementStatus("PLACED")
x, y = bank.getLocation()
bank.setLocation(x - 2 * dbu, y)

# a command data pin moved to the west edge on M4
bterm = block.findBTerm("cmd_data[5]")
for bpin in list(bterm.getBPins()):
    odb.dbBPin.destroy(bpin)
bpin = odb.dbBPin.create(bterm)
odb.dbBox.create(bpin, db.getTech().findLayer("M4"), 0, 60 * dbu, 100, 60 * dbu + 24)
bpin.setPlacementStatus("FIRM")

# a standard cell pushed against the task context, and another inside it
task_context = macro("u_task_context").getBBox()
cells = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("NAND2")]
cells[0].setLocation(task_context.xMax() + dbu // 2, task_context.yMin() + 5 * dbu)
cells[1].setLocation(task_context.xMin() + 5 * dbu, task_context.yMin() + 10 * dbu)

# the VDD straps moved 3 um east, so each VDD bump covers one and the feed points miss them
for swire in block.findNet("VDD").getSWires():
    for sbox in list(swire.getWires()):
        if not sbox.isVia() and sbox.getTechLayer().getName() == "M7":
            layer = sbox.getTechLayer()
            box = (sbox.xMin() + 3 * dbu, sbox.yMin(), sbox.xMax() + 3 * dbu, sbox.yMax())
            odb.dbSBox.destroy(sbox)
            odb.dbSBox.create(swire, layer, *box, "STRIPE")

odb.write_db(db, target)
