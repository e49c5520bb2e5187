# FENCES
# Each soft blockage of the floorplan that holds pre-placed cells (the corridor and the SRAM pin channels)
# becomes an exclusive region for exactly those cells, which are then released to the detailed placer. The
# global placer diverges on regions here (GPL-0304), so they are made only after it has run.
set block [ord::get_db_block]
set fence 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    continue
  }
  set region [odb::dbRegion_create $block fence_$fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set group [odb::dbGroup_create $region fence_$fence]
  foreach inst $members {
    $group addInst $inst
    $inst setPlacementStatus PLACED
  }
  puts "fence_$fence: [llength $members] cells"
  incr fence
}
