# FLOW CONSTRAINTS
# Placement, the tree and repair use the functional constraints with
# test_mode and scan_en left free. Sign-off's func and shift modes hold both
# by case analysis.
set ::tqa_scan_free 1
source constraints/dwarka_tqa.func.sdc
