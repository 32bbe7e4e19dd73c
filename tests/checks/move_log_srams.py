import sys

from openroad import Design, Tech

# A copy of the top's placed database with the trigger log SRAMs 15 um further
# south widens the plain channel under u_ch1 from 30.24 um to 45.24 um.
SHIFT_UM = 15.0

source, target = sys.argv[1:]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
moved = 0
for inst in block.getInsts():
    if inst.getName().startswith("u_log/") and inst.getMaster().isBlock():
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        x, y = inst.getLocation()
        inst.setLocation(x, y - round(SHIFT_UM * block.getDbUnitsPerMicron()))
        inst.setPlacementStatus(status)
        moved += 1
if moved != 2:
    sys.exit(f"move_log_srams: found {moved} log SRAMs, not 2")
design.writeDb(target)
