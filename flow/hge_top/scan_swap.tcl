# Top scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every DFFHQN outside the TAP for the SDFH of the same drive and flavour, with SE on scan_en. SDFH has
# more pins, so swapMaster refuses it and each flop is rebuilt under its own name. The TAP's flops and the RAM
# bypass synchronizer stay off the chains, because they set up the test and must keep their state through shift.
proc is_test_setup {name} {
  foreach pattern {u_control.u_tap.* u_bypass_sync.*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set name [$inst getName]
  if {[is_test_setup $name]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}__plain"
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# Check that only the test set-up flops are left
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} continue
  if {![is_test_setup [$inst getName]]} {
    utl::error FLW 10 "scan_swap: [$inst getName] is a $master outside the test set-up, with no scan twin"
  }
  incr kept
}
puts "scan_swap: $swapped flops swapped to SDFH, $kept test set-up flops kept"
