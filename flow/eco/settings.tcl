# Functional ECO settings

# Repair of the new paths
set eco_patch_setup_margin 5
set eco_patch_hold_margin 12
