# Read one flow setting

set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source [lindex $argv 0]
puts [join [set [lindex $argv 1]] " "]
