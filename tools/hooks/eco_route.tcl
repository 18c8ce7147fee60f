# Router ECO on the changed nets

# Keep the changed nets on the given metal, so that the change touches as few masks as it can
if {$::env(ECO_LAYERS) ne ""} {
    set_net_routing -layers $::env(ECO_LAYERS) [get_nets [lmap name [dict keys $::changed] {string map {[ \\[ ] \\]} $name}]]
}

# Place nothing new, and route only what changed, keeping the rest of each wire
set result [follow_edits -detailed]
puts "eco: router [dict get $result violations] violations, overflow [dict get $result overflow], on '$::env(ECO_LAYERS)'"
