# Detailed route

set ::clock_tree_built 1
source flow/scripts/load.tcl
load_checkpoint 5_1_global_route

set_routing_layers -signal [join $place(routing_layers) -] -clock [join $place(clock_layers) -]
detailed_route \
  -droute_end_iter $route(end_iteration) \
  -output_drc $out/reports/5_route_drc.rpt \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
save_checkpoint 5_route
