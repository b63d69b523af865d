# Cells that hold repair adds are listed by stage, so that their area can be measured on the final layout. Setup
# repair may pad hold too, so the cells added since the snapshot count where they carry the hold cells' name.
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc write_hold_cells {before earlier path {repaired {}}} {
  set handle [open $path w]
  if {$earlier ne ""} {
    set source [open $earlier r]
    puts -nonewline $handle [read $source]
    close $source
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || ($repaired ne "" && ![dict exists $repaired $name]
        && [string match $::env(HOLD_NAME_PATTERN) $name])} {
      puts $handle "[$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $handle
}
