# Setup repair after detailed placement

# Repair setup alone, since hold waits for the clock tree. The detailed
# placement step sets no cells aside, so give the flow's list again.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
