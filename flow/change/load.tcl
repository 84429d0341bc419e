# Change stage setup

set level $::env(CHANGE_LEVEL)
set out $::env(FLOW_OUT)
file mkdir $out/reports

# Read the level's cells and views at both corners
if {$level eq "opa_slice"} {
  source $::env(FLOW_CONFIG)
  set stage_corners $cts(corners)
  set ::clock_tree_built 1
  source flow/scripts/load.tcl
  set change(corners) $stage_corners
  set change(signal_layers) $place(routing_layers)
  set change(clock_layers) $place(clock_layers)
  set change(adjustment) {}
  set change(fill_cells) {}
} else {
  # Silence the kit's arcs that one corner's Liberty has and another's lacks
  suppress_message STA 1111
  source flow/top/libraries.tcl
  set change(corners) $timing(corners)
  set change(signal_layers) $route(layers)
  set change(clock_layers) $route(clock_layers)
  set change(adjustment) $route(adjustment)
  set change(fill_cells) $final(fill_cells)
}
set change(slow) [lindex $change(corners) 0]
set change(fast) [lindex $change(corners) end]
set change(rc_rules) [kit_rc_rules]

read_db $change_db
puts "change: read $change_db"
set block [ord::get_db_block]

# Route as the level's own flow does
set_routing_layers -signal [join $change(signal_layers) -] -clock [join $change(clock_layers) -]
if {$change(adjustment) ne ""} {
  set_global_routing_layer_adjustment [join $change(signal_layers) -] $change(adjustment)
}
foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
