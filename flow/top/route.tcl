# Top detailed routing

source flow/top/libraries.tcl
read_db $out/5_grt.odb

set route_threads [expr {[info exists ::env(FLOW_ROUTE_THREADS)] ? $::env(FLOW_ROUTE_THREADS) : $design(threads)}]

# Route in detail
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]
set_thread_count $route_threads
puts "route: detailed routing on $route_threads threads"
detailed_route -output_drc $out/reports/6_route_drc.rpt -output_maze $out/maze.log \
  -droute_end_iter $route(end_iteration) -verbose 1
set_thread_count $design(threads)

# Count what the router left
set violations 0
if {[file exists $out/reports/6_route_drc.rpt]} {
  set channel [open $out/reports/6_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "route: $violations violations after detailed routing"
if {![design_is_routed]} {
  error "route: some nets are not routed"
}

write_db $out/6_route.odb
puts "route: wrote $out/6_route.odb"
