# make check-floorplan-slice FLOORPLAN_CASE=tests/cases/floorplan_check_bad.tcl must fail on this case.
set block [ord::get_db_block]

# A RAM of the north row turned to face away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# The keep-outs at the north and south edges removed
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# A chain cut at one flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
