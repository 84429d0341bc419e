# Lane count trial synthesis

# The override stays in this trial. The RTL keeps its default, and no
# instance of opa_slice sets LANES.
set top_parameters [list LANES $::env(FLOW_LANES)]
source flow/yosys/synth.tcl
