# Slew repair after detailed placement

# Repair slews and legalize again
# Some long nets from the band to the west column only break the slew limit once the cells are
# legalized, so repair_design runs again on the legal placement.
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement
estimate_parasitics -placement
