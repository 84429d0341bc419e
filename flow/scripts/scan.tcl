# Scan stitching

source flow/scripts/load.tcl
load_checkpoint 3_1_global_place

if {$scan(swap)} {
  source scripts/scan_stitch.tcl
}

save_checkpoint 3_2_scan
