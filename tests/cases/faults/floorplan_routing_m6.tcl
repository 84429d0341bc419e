# deliberate test bug: slice settings that route up to M6
# level: slice
# damages: config
# expect: FAIL routing layers

source flow/opa_slice.cfg.tcl
set place(routing_layers) {M2 M6}
