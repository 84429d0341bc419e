# ASAP7 kit files

set kit_dir $::env(FLOW_HOME)/platforms/asap7

# Map a threshold flavour (LVT) to the kit's cell suffix (L)
proc vt_tag {vt} {
  return [string map {VT ""} $vt]
}

# Liberty files of every flavour in use at one corner, macros last
proc kit_lib_files {vt_list corner macros} {
  global kit_dir
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $vt_list {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib.gz
    }
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The kit ships one typical view of each SRAM, used at every corner
  foreach macro $macros {
    lappend files $kit_dir/lib/NLDM/$macro.lib
  }
  return $files
}

proc kit_lef_files {vt_list macros} {
  global kit_dir
  set files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_list {
    lappend files $kit_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  foreach macro $macros {
    lappend files $kit_dir/lef/$macro.lef
  }
  return $files
}

# Take the top, the RTL files and the macros from a design file
proc read_design_file {path} {
  global design
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach key {files macros} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> list]} {
      error "$path has no $key list"
    }
    set values($key) [lmap {quoted value} [regexp -all -inline {"([^"]+)"} $list] {set value}]
  }
  regexp {"top"\s*:\s*"([^"]+)"} $text -> design(name)
  set design(rtl) $values(files)
  set design(macros) $values(macros)
}
