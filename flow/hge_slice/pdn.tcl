# Slice power grid

source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the rows of the logic channels between neighbouring bank columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set column_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} {
        set box [$inst getBBox]
        lappend column_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set columns [lsort -unique -real -index 0 $column_edges]
set channels {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    set channel_left [expr {[lindex $left 1] + $::env(MACRO_ROWS_HALO_X)}]
    set channel_right [expr {[lindex $right 0] - $::env(MACRO_ROWS_HALO_X)}]
    if {$channel_right > $channel_left} {
        lappend channels [list $channel_left $channel_right]
    }
}
if {[llength $channels] == 0} {
    error "pdn: no channel between the bank columns"
}

# Standard cell grid, with the block's supply pins on the M6 straps
set m5_offset $::env(PDN_M5_OFFSET)
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513

# Add M5 straps over the channels only, halfway between the core straps. The clock buffers of a channel draw
# more current than the thin followpin rails carry to straps 5.4 um apart, and denser straps everywhere cost
# setup and hold buffers.
if {$::env(PDN_CHANNEL_STRAPS)} {
    set pitch $::env(PDN_M5_PITCH)
    set pair_width [expr {2 * $::env(PDN_M5_WIDTH) + 0.072}]
    foreach channel $channels {
        lassign $channel channel_left channel_right
        set channel_offset ""
        set channel_straps 0
        set first [expr {$core_left + $m5_offset + $pitch / 2}]
        for {set x $first} {$x + $pair_width <= $channel_right} {set x [expr {$x + $pitch}]} {
            if {$x >= $channel_left} {
                if {$channel_offset eq ""} {
                    set channel_offset [expr {$x - $core_left}]
                }
                incr channel_straps
            }
        }
        if {$channel_straps == 0} {
            error "pdn: the channel from $channel_left to $channel_right um has no room for a strap pair"
        }
        puts [format "pdn: channel rows from %.3f to %.3f um, %d more M5 strap pairs from %.3f um" $channel_left \
            $channel_right $channel_straps [expr {$core_left + $channel_offset}]]
        add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch $pitch \
            -offset $channel_offset -number_of_straps $channel_straps
    }
}

# Add M5 straps over the bank columns only, halfway between the core straps. Over a bank they land on its M4
# rails, and between the bank rows they feed the logic there without vias in the channels, whose vertical tracks the
# banks' read data need.
if {$::env(PDN_BANK_STRAPS)} {
    set pitch $::env(PDN_M5_PITCH)
    set pair_width [expr {2 * $::env(PDN_M5_WIDTH) + 0.072}]
    foreach column $columns {
        lassign $column column_left column_right
        set first [expr {$core_left + $m5_offset + $pitch / 2}]
        set first [expr {$first + $pitch * ceil(($column_left - $first) / $pitch)}]
        set column_straps [expr {int(floor(($column_right - $pair_width - $first) / $pitch)) + 1}]
        puts [format "pdn: bank column from %.3f to %.3f um, %d more M5 strap pairs from %.3f um" $column_left \
            $column_right $column_straps $first]
        add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch $pitch \
            -offset [expr {$first - $core_left}] -number_of_straps $column_straps
    }
}

# Add an M5 strap pair in the middle of each bank halo beside a channel. The halos have no rows beside the banks,
# so the pairs take vias only in the band between the bank rows, whose clock buffers sat midway between core straps.
if {$::env(PDN_HALO_STRAPS)} {
    set pair_width [expr {2 * $::env(PDN_M5_WIDTH) + 0.072}]
    set halo $::env(MACRO_ROWS_HALO_X)
    foreach channel $channels {
        lassign $channel channel_left channel_right
        foreach halo_left [list [expr {$channel_left - $halo}] $channel_right] {
            set x [expr {round(($halo_left + ($halo - $pair_width) / 2) * 1000) / 1000.0}]
            puts [format "pdn: halo strap pair at %.3f um" $x]
            add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch $::env(PDN_M5_PITCH) \
                -offset [expr {$x - $core_left}] -number_of_straps 1
        }
    }
}

# Add a VDD strap along the north edge of the core, where the last strap pair of the pitch is VSS
if {$::env(PDN_NORTH_VDD)} {
    set core_height [expr {([[$block getCoreArea] yMax] - [[$block getCoreArea] yMin]) / double($dbu)}]
    set offset [expr {$core_height - 0.513 - $::env(PDN_M6_WIDTH)}]
    puts [format "pdn: north VDD strap at %.3f um above the core's south edge" $offset]
    add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -pitch $::env(PDN_M6_PITCH) -nets VDD -offset $offset \
        -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Bank grid, M5 straps onto the banks' M4 rails
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(BANK_MACRO) -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Every supply pin on its net
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_pdn.odb
