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

# Write a SPEF whose header carries no date, so that the same layout gives
# the same bytes in every build. OpenROAD's writer has no setting for the
# date, so its *DATE line is written again with a fixed text.
proc write_spef_repeatable {path} {
  write_spef $path.dated
  set in [open $path.dated r]
  set out [open $path.new w]
  fconfigure $in -translation binary
  fconfigure $out -translation binary
  set found 0
  for {set line 0} {$line < 20 && [gets $in text] >= 0} {incr line} {
    if {!$found && [string match {\*DATE *} $text]} {
      set text {*DATE "not written, so that a rebuild repeats"}
      set found 1
    }
    puts $out $text
  }
  fcopy $in $out
  close $in
  close $out
  if {!$found} {
    file delete $path.new
    utl::error FLW 66 "no *DATE line in the header of $path.dated"
  }
  file delete $path.dated
  file rename -force $path.new $path
}

# The kit's extraction rules, by a path inside the build folder. OpenDB keeps
# in the database the path that extract_parasitics is given, so an absolute
# path would tie the database's bytes to the folder where the kit is
# installed. The link build/kit points to the kit. It is made under a name
# of its own and renamed into place, so that sessions side by side never
# meet a half-made link.
proc kit_rc_rules {} {
  set link build/kit
  if {[file type $::kit_dir] eq "link" || ![file isdirectory $::kit_dir]} {
    utl::error FLW 67 "the kit folder $::kit_dir is missing or a link"
  }
  if {[catch {file readlink $link} target] || $target ne $::kit_dir} {
    file mkdir build
    set temporary build/kit.[pid]
    file delete $temporary
    file link -symbolic $temporary $::kit_dir
    exec mv -T -f $temporary $link
  }
  set rules $link/rcx_patterns.rules
  if {![file isfile $rules]} {
    utl::error FLW 68 "no extraction rules at $rules"
  }
  return $rules
}
