# Clock tree preparation

# Price the tree's wires as M5, the layer they are routed on; the platform's
# estimate is a thin layer's resistance and makes the tree too deep
set_wire_rc -clock -layer M5

# Remove the placement fences. They have placed the logic, but clock and
# repair buffers join no group and stood outside the top's control region,
# up to 40 um from the registers they drove (clock slew 124 ps).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
