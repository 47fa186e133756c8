set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $root/build/flow/5_place.odb
}
if {[info exists ::env(CHECK_TABLE)]} {
  set table_file $::env(CHECK_TABLE)
} else {
  set table_file $root/build/flow/slice_sites.tsv
}
set failures 0
proc fail {message} {
  global failures
  if {$failures < 20} {
    puts "FAIL $message"
  }
  incr failures
}

# assignment table
set table [open $table_file r]
set header [gets $table]
if {$header ne "instance\tregister\tbit\tposition\tx\ty\torientation"} {
  error "slice: $table_file has the header '$header'"
}
set assigned {}
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 7} {
    error "slice: $table_file has the line '$line'"
  }
  lassign $fields name register bit position x y orientation
  if {![regexp {^(channel|extrinsic)_slice$} $register] || ![string is integer -strict $bit]
      || ![string is integer -strict $x] || ![string is integer -strict $y]} {
    error "slice: $table_file has the line '$line'"
  }
  if {[dict exists $assigned $name]} {
    fail "$name is assigned twice"
  }
  dict set assigned $name [list $register $bit $x $y $orientation]
}
close $table

# every register bit has one row
foreach register {channel_slice extrinsic_slice} {
  set bits [lsort -integer -unique [lmap {name entry} $assigned {expr {[lindex $entry 0] eq $register ? [lindex $entry 1] : [continue]}}]]
  if {[llength $bits] != 256 || [lindex $bits 0] != 0 || [lindex $bits end] != 255} {
    fail "the table has [llength $bits] distinct bits of $register"
  }
}
if {[dict size $assigned] != 512} {
  fail "the table has [dict size $assigned] rows"
}

read_db $database
set block [ord::get_db_block]

# every slice flop in the database is in the table
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_front[./](channel|extrinsic)_slice\\?\[} $name] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
      && ![dict exists $assigned $name]} {
    fail "$name is a slice flop without an assigned site"
  }
}

# every assigned register is a flop at its site, fixed
set placed 0
dict for {name entry} $assigned {
  lassign $entry register bit x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is not in the database"
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    fail "$name is a $master, not a flop"
  }
  lassign [$inst getLocation] actual_x actual_y
  if {$actual_x != $x || $actual_y != $y} {
    fail "$name is at ($actual_x, $actual_y), assigned ($x, $y)"
  }
  if {[$inst getOrient] ne $orientation} {
    fail "$name has orientation [$inst getOrient], assigned $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    fail "$name has placement status [$inst getPlacementStatus]"
  }
  incr placed
}

if {$failures > 0} {
  puts "SLICE FAIL: $failures faults in [file tail $database] against [file tail $table_file]"
  exit 1
}
puts "SLICE PASS: $placed slice registers of [file tail $database] at their assigned sites, fixed"
