# Top libraries and corners

source flow/scripts/platform.tcl
source flow/scripts/spares.tcl
source $::env(FLOW_CONFIG)
set out $::env(FLOW_OUT)
# A stage may run on fewer threads than the level's own (FLOW_THREADS)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $design(threads)}]

# Read the layouts
foreach path [kit_lef_files $design(vt) {}] {
  read_lef $path
}
read_lef $slice(lef)

# Read the timing views by corner
# The kit's SIMPLE libraries time some output pins as inputs, so that warning is muted.
suppress_message STA 1212
define_corners {*}$timing(corners)
foreach corner $timing(corners) {
  foreach path [kit_lib_files $design(vt) $corner {}] {
    read_liberty -corner $corner $path
  }
  read_liberty -corner $corner $slice(lib,$corner)
}
