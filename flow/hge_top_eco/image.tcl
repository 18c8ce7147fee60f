# Revision 2 picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(HGE_SLICE_LEF)
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Read the changed nets from the patch report
set report [open $::env(ECO_REPORT)]
set changed {}
set listing 0
foreach line [split [read $report] "\n"] {
  if {[string match "Nets with other pins:*" $line]} {
    set listing 1
  } elseif {$listing && [string trim $line] ne ""} {
    lappend changed [string trim $line]
  }
}
close $report

# Keep only the changed nets' wires and the cells on them, so that the patch shows alone
foreach net [$block getNets] {
  if {[lsearch -exact $changed [$net getName]] < 0} {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set on_changed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [lsearch -exact $changed [$net getName]] >= 0} {
      set on_changed 1
      break
    }
  }
  if {!$on_changed} {
    odb::dbInst_destroy $inst
  }
}
puts "image: [llength $changed] changed nets"
save_image -area {0 160 120 200} -resolution 0.05 $::env(ECO_IMAGE)
