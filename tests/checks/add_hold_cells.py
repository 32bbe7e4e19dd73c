import sys

import odb
from openroad import Design, Tech

# A copy of a final database with 1,600 more hold delay cells (about 26,000
# um2), as an over-eager hold repair would leave, which takes the channel
# past 8%.
EXTRA = 1600
CELL = "sg13g2_dlygate4sd3_1"

source, target = sys.argv[1:]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
master = design.getDb().findMaster(CELL)
for index in range(EXTRA):
    odb.dbInst_create(block, master, f"hold_extra_{index}")
design.writeDb(target)
