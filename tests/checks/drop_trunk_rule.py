import sys

from openroad import Design, Tech

# A copy of a final database in which the root trunk, clk_core, has lost its
# non-default rule.
NET = "clk_core"

source, target = sys.argv[1:]
tech = Tech()
design = Design(tech)
design.readDb(source)
net = design.getBlock().findNet(NET)
if net is None or net.getNonDefaultRule() is None:
    sys.exit(f"drop_trunk_rule: {NET} is missing or has no rule")
net.setNonDefaultRule(None)
design.writeDb(target)
