if {[info exists ::env(TPD_ROOT)]} {
  set root $::env(TPD_ROOT)
} else {
  set root [file normalize [file join [file dirname [info script]] ..]]
}
if {[info exists ::env(TPD_BUILD)]} {
  set build $::env(TPD_BUILD)
} else {
  set build $root/build/flow
}
if {[info exists ::env(TPD_VIEWS)]} {
  set views $::env(TPD_VIEWS)
} else {
  set views $root/build/views
}
set failures 0
proc fail {message} {
  global failures
  if {$failures < 20} {
    puts "FAIL $message"
  }
  incr failures
}

# ports of the final database, their use and the layers of their pins
if {[catch {read_db $build/8_final.odb} message]} {
  puts "VIEWS FAIL: the final database does not read: $message"
  exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set ports {}
foreach bterm [$block getBTerms] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  dict set ports [$bterm getName] [list [$bterm getSigType] [lsort -unique $layers]]
}

# abstract
if {![file exists $views/tpd.lef]} {
  fail "$views has no tpd.lef"
} elseif {[catch {read_lef -library $views/tpd.lef} message]} {
  fail "tpd.lef does not read: $message"
}
set master [[ord::get_db] findMaster tpd]
if {$master eq "NULL"} {
  fail "tpd.lef has no macro tpd"
} else {
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "macro tpd is [$master getWidth] x [$master getHeight] dbu, the die [$die dx] x [$die dy]"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    dict set pins [$mterm getName] [list [$mterm getSigType] [lsort -unique $layers]]
  }
  if {[dict size $pins] != [dict size $ports]} {
    fail "macro tpd has [dict size $pins] pins, the block [dict size $ports] ports"
  }
  dict for {name port} $ports {
    if {![dict exists $pins $name]} {
      fail "macro tpd has no pin $name"
    } elseif {[dict get $pins $name] ne $port} {
      fail "pin $name is [join [dict get $pins $name] " on "] in tpd.lef, [join $port " on "] in the block"
    }
  }

  # signal routing and the supply straps reach M7, and M8 and M9 are the parent's
  set covered {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] > 7} {
      fail "tpd.lef obstructs [$layer getName], which the parent routes"
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      lappend covered [$layer getName]
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7 && [$layer getName] ni $covered} {
      fail "tpd.lef leaves part of [$layer getName] free over the block"
    }
  }
}

# clock-to-output tables {pin clock table}, earliest clock tree path of each clock and
# operating point of a Liberty file
proc read_model {file_name} {
  set model [dict create arcs {} tree {} voltage "" temperature ""]
  set timing_type ""
  set table ""
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)} $line -> name value]} {
      dict set model $name $value
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set timing_type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
    } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      set values [split [string map {" " ""} $values] ,]
      if {$timing_type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
        dict set model arcs [list $pin $clock $table] $values
      } elseif {$timing_type eq "min_clock_tree_path"} {
        set delay [lindex $values 0]
        if {[dict exists $model tree $pin]} {
          set delay [expr {min($delay, [dict get $model tree $pin])}]
        }
        dict set model tree $pin $delay
      }
    }
  }
  close $file
  return $model
}

# timing models, at the operating points of the kit's SS, TT and FF libraries
set operating_points {slow {0.63 100} typical {0.7 25} fast {0.77 0}}
foreach corner {slow typical fast} {
  set file_name $views/tpd_$corner.lib
  set model($corner) [dict create arcs {} tree {}]
  if {[catch {read_liberty $file_name} message]} {
    fail "tpd_$corner.lib does not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet tpd_$corner/tpd]
  if {$cell eq ""} {
    fail "tpd_$corner.lib has no cell tpd in library tpd_$corner"
    continue
  }
  set count 0
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        $members next
        incr count
      }
      $members finish
    } else {
      incr count
    }
  }
  $iterator finish
  if {$count != [dict size $ports]} {
    fail "tpd_$corner.lib has $count pins, the block [dict size $ports] ports"
  }
  foreach name [dict keys $ports] {
    if {[$cell find_liberty_port $name] eq "NULL"} {
      fail "tpd_$corner.lib has no pin $name"
    }
  }
  set model($corner) [read_model $file_name]
  lassign [dict get $operating_points $corner] voltage temperature
  if {[dict get $model($corner) voltage] != $voltage || [dict get $model($corner) temperature] != $temperature} {
    fail "tpd_$corner.lib is at [dict get $model($corner) voltage] V and [dict get $model($corner) temperature] C, not $voltage V and $temperature C"
  }
  if {![dict size [dict get $model($corner) arcs]]} {
    fail "tpd_$corner.lib has no clock-to-output arc"
  }
}

# every clock-to-output arc runs through its clock's tree, so the fast arc must be shorter
# by at least the difference of the two models' earliest tree paths. A fast model written
# with several corners loaded keeps the slow tree in these arcs and fails here.
set arcs(slow) [dict get $model(slow) arcs]
set arcs(fast) [dict get $model(fast) arcs]
set shortest {}
set excess {}
dict for {key slow_values} $arcs(slow) {
  lassign $key pin clock table
  if {![dict exists $arcs(fast) $key]} {
    if {[dict size $arcs(fast)]} {
      fail "tpd_fast.lib has no $table arc from $clock to $pin"
    }
    continue
  }
  set fast_values [dict get $arcs(fast) $key]
  if {[llength $fast_values] != [llength $slow_values]} {
    fail "$table from $clock to $pin has [llength $fast_values] loads in tpd_fast.lib, [llength $slow_values] in tpd_slow.lib"
    continue
  }
  if {![dict exists $model(slow) tree $clock] || ![dict exists $model(fast) tree $clock]} {
    fail "a model has no clock tree path for $clock"
    continue
  }
  set tree_difference [expr {[dict get $model(slow) tree $clock] - [dict get $model(fast) tree $clock]}]
  foreach slow $slow_values fast $fast_values {
    if {$slow - $fast < $tree_difference} {
      fail [format "%s from %s to %s is %.1f ps in tpd_fast.lib and %.1f ps in tpd_slow.lib, less than the %.1f ps by which the tree of %s is faster" \
        $table $clock $pin $fast $slow $tree_difference $clock]
      break
    }
    if {![dict exists $excess $clock] || $slow - $fast - $tree_difference < [dict get $excess $clock]} {
      dict set excess $clock [expr {$slow - $fast - $tree_difference}]
    }
  }
  foreach corner {slow fast} values [list $slow_values $fast_values] {
    set delay [lindex $values 0]
    if {[dict exists $shortest $clock $corner]} {
      set delay [expr {min($delay, [dict get $shortest $clock $corner])}]
    }
    dict set shortest $clock $corner $delay
  }
}
dict for {key fast_values} $arcs(fast) {
  if {![dict exists $arcs(slow) $key]} {
    fail "tpd_slow.lib has no [lindex $key 2] arc from [lindex $key 1] to [lindex $key 0]"
  }
}

if {$failures} {
  puts "VIEWS FAIL: $failures problems in $views"
  exit 1
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set summary [lmap clock [lsort [dict keys $shortest]] {
  format "%s %.1f ps slow and %.1f ps fast, at least %.1f ps beyond the tree difference" \
    $clock [dict get $shortest $clock slow] [dict get $shortest $clock fast] [dict get $excess $clock]
}]
puts [format "VIEWS PASS: tpd.lef is %.3f x %.3f um with %d pins, the three Liberty models have them, shortest clock-to-output %s" \
  [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}] [dict size $pins] [join $summary ", "]]
