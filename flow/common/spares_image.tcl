# Spare-cell picture

# Keep only the macros and the spares of the placed layout in this session, and drop the supply wires and pins,
# so that the clusters show at full size.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
save_image -resolution $::env(SPARES_RESOLUTION) $::env(SPARES_IMAGE)
