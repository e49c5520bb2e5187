set block [ord::get_db_block]

# FENCES
# The fences are dissolved once the placement is legal. Clock and hold buffers join no group, so an
# exclusive region would turn away those that the channel and corridor registers need (DPL-0036).
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SRAM CLOCK PINS
# The macros come off clk while the tree is built, since the tree builder would give them a macro tree
# of their own. cts_post.tcl hangs them on the register tree, ahead of their registers.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm A_CLK] disconnect
  }
}
