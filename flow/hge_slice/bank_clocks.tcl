# Table bank clock arrivals

# Each bank's gate stands at its macro's clock pin, and the bank reads launch from that pin, so the pin must not
# come later against the registers than in release 2.0 by more than BANK_CLOCK_LATE ps at SS. The tree balances
# the macro behind its gate only to within its skew limit. A pin that comes later than that moves its gate's
# clock input one level up the tree, which gives it about one clock buffer's delay back.
source [file join [file dirname $::env(FLOW_DIR)] common clock_mean.tcl]

proc bank_clock_offset {macro} {
    set pin [get_pins -of_objects $macro -filter "is_clock == 1"]
    return [expr {[get_property $pin arrival_max_rise] - [lindex [register_clock_mean] 0]}]
}

estimate_parasitics -placement
set block [ord::get_db_block]
set moved 0
foreach {bank target} $::env(BANK_CLOCK_TARGETS) {
    set macro [get_cells -quiet -filter "ref_name == $::env(BANK_MACRO)" "g_bank\\\[$bank\\\].*"]
    if {[llength $macro] != 1} {
        error "bank_clocks: bank $bank has [llength $macro] macros"
    }
    set offset [bank_clock_offset $macro]

    # Find the gate behind the tree's buffers, and the clock net above the gate's driver
    set gate [$block findInst [get_full_name $macro]]
    set input clk
    for {set level 0} {$level < 4} {incr level} {
        set gate [[[$gate findITerm $input] getNet] getFirstOutput]
        set gate [$gate getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} break
        set input A
    }
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "bank_clocks: no clock gate within four cells of bank $bank's macro"
    }
    set gate_clock [$gate findITerm CLK]
    set buffer [[[$gate_clock getNet] getFirstOutput] getInst]
    set upper_net [[lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]

    # Move the gate up where its macro is late
    if {$offset - $target > $::env(BANK_CLOCK_LATE)} {
        $gate_clock disconnect
        $gate_clock connect $upper_net
        estimate_parasitics -placement
        puts [format "bank_clocks: bank %d at %+.1f ps from the registers against %+.1f, gate moved above %s, now %+.1f ps" \
            $bank $offset $target [$buffer getName] [bank_clock_offset $macro]]
        incr moved
    } else {
        puts [format "bank_clocks: bank %d at %+.1f ps from the registers against %+.1f, gate stays" $bank $offset $target]
    }
}
puts "bank_clocks: $moved gates moved up the tree"
