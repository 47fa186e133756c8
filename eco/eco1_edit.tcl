source [file join $::env(TPD_ROOT) flow corners.tcl]
file mkdir $build/reports
set release $root/build/flow
set db [ord::get_db]

# patch logic in cells, with the flops named after the registers that they become
set lib_dir $platform/lib/NLDM
set script [open $build/eco1_patch.ys w]
puts $script "read_verilog -sv $root/eco/eco1_patch.sv
hierarchy -top tpd_eco1_patch
synth -top tpd_eco1_patch
splitnets
rename -wire t:\$_*DFF*
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use DFFHQx4* -dont_use DFFL* -dont_use DHL* -dont_use DLL* -dont_use ICG* -dont_use SDF* -dont_use ASYNC* -dont_use DFFASR*
abc -D 1000 -dont_use *x1p* -dont_use *xp* -liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz -liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz -liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz -liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
flatten
opt_clean -purge
stat
write_verilog -noattr -noexpr $build/eco1_patch.v"
close $script
exec env TMPDIR=/tmp yosys -q -l $build/eco1_patch.log $build/eco1_patch.ys

read_stage $release/8_final.odb 1
set block [ord::get_db_block]

# registers by name, without the suffix that synthesis gives
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc flop {register} {
  global registers
  if {![dict exists $registers $register] || [llength [dict get $registers $register]] != 1} {
    error "eco1: no single flop $register"
  }
  return [lindex [dict get $registers $register] 0]
}

proc bit {register index} {
  return [flop "$register\\\[$index\\\]"]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the net that a chain of buffers repeats
proc source_net {net} {
  while {[set output [driver $net]] ne "" && [is_buffer [$output getInst]]} {
    set net [pin_net [$output getInst] A]
  }
  return $net
}

proc source_gate {net} {
  set output [driver [source_net $net]]
  if {$output eq ""} {
    error "eco1: [$net getName] has no driving gate"
  }
  return [$output getInst]
}

# the net behind a port's input buffer
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [pin_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

# A counter bit's next state is a gate that ANDs the synchronized core reset's
# complement with the count. Its reset input is the one whose gate takes the reset
# synchronizer's last stage.
set settled [pin_net [flop u_core_reset.settled] QN]
proc reset_input {gate settled} {
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set root [source_gate [$iterm getNet]]
    foreach input [$root getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [source_net [$input getNet]] eq $settled} {
        lappend found $iterm
      }
    }
  }
  if {[llength $found] > 1} {
    error "eco1: [$gate getName] has [llength $found] reset inputs"
  }
  return [lindex $found 0]
}

proc other_input {gate iterm} {
  set found [lmap other [$gate getITerms] {expr {[$other isInputSignal] && $other ne $iterm ? $other : [continue]}}]
  if {[llength $found] != 1} {
    error "eco1: [$gate getName] has [llength $found] inputs beside [[$iterm getMTerm] getName]"
  }
  return [lindex $found 0]
}

# the term beside a bit-0 flop's own output in its XOR gate, which is the increment's complement
proc increment_term {register settled} {
  set register_flop [bit $register 0]
  set gate [source_gate [pin_net $register_flop D]]
  set sum [source_gate [[other_input $gate [reset_input $gate $settled]] getNet]]
  if {![string match XOR2* [[$sum getMaster] getName]]} {
    error "eco1: the sum of $register\[0\] is [[$sum getMaster] getName], not XOR2"
  }
  set own [pin_net $register_flop QN]
  foreach iterm [$sum getITerms] {
    if {[$iterm isInputSignal] && [source_net [$iterm getNet]] ne $own} {
      return [$iterm getNet]
    }
  }
  error "eco1: no increment term in [$sum getName]"
}

# the chain pins that a flop's output reaches, directly or through buffers
proc is_chain_pin {iterm} {
  set pin [[$iterm getMTerm] getName]
  set name [[$iterm getInst] getName]
  return [expr {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup* $name]) || ($pin eq "A" && [string match scan_out_gate* $name])}]
}

# The pin that takes the new QN: the first of the buffers in front of the chain pin when
# every buffer and net on the way serves the chain alone, else the chain pin itself.
# Each entry is the pin and whether the way to it is the chain's alone.
proc chain_load {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_chain_pin $iterm]} {
      lappend found [list $iterm 1]
    } elseif {[is_buffer [$iterm getInst]]} {
      set output [[$iterm getInst] findITerm Y]
      foreach entry [chain_load [$output getNet]] {
        lassign $entry pin alone
        if {$alone && [llength [[$output getNet] getITerms]] == 2} {
          lappend found [list $iterm 1]
        } else {
          lappend found [list $pin 0]
        }
      }
    }
  }
  return $found
}

# boundary of the patch: each input port bit on its net, and the loads that each
# output port bit takes over
set inputs [dict create \
  test_mode [port_net test_mode] presetn [port_net presetn] rst_n [port_net rst_n] \
  apb_settled_n [pin_net [flop u_apb_reset.settled] QN] \
  core_apb_settled_n [pin_net [flop u_core_reset_apb.settled] QN] \
  core_settled_n $settled \
  apb_sel [port_net apb_sel] apb_enable [port_net apb_enable] apb_write [port_net apb_write] \
  request_next [pin_net [flop u_regs.snapshot_request] D] \
  request_n [pin_net [flop u_regs.snapshot_request] QN] \
  counter_wait_n [pin_net [flop u_regs.counter_wait] QN] \
  issued_n [pin_net [flop u_regs.issued] QN] \
  acknowledge_apb_n [pin_net [flop u_regs.u_snapshot_ack_sync.data_out] QN] \
  read_data_2 [pin_net [bit u_regs.apb_rdata 2] D] \
  read_data_2_out_n [pin_net [bit u_regs.apb_rdata 2] QN] \
  request_core_n [pin_net [flop u_regs.u_snapshot_request_sync.data_out] QN] \
  acknowledge_n [pin_net [flop u_regs.snapshot_ack] QN] \
  valid_n [pin_net [flop u_pattern.word_valid] QN] \
  empty_n [pin_net [flop u_pattern.word_empty] QN] \
  dropped_term [increment_term u_regs.dropped_blocks $settled] \
  start_term [increment_term u_regs.decoded_blocks $settled]]
for {set index 0} {$index < 12} {incr index} {
  dict set inputs "apb_addr\[$index\]" [port_net "apb_addr\[$index\]"]
}
foreach index {0 1} {
  dict set inputs "select_n\[$index\]" [pin_net [bit u_regs.counter_select $index] QN]
  dict set inputs "flips_n\[$index\]" [pin_net [bit u_pattern.word_flips $index] QN]
}
set low_flops [list [bit u_regs.corrected_bits 0] [bit u_regs.corrected_bits 1] [bit u_regs.empty_lists 0] \
  [bit u_regs.dropped_blocks 0] [bit u_regs.decoded_blocks 0]]
foreach flop_inst $low_flops index {0 1 2 3 4} {
  dict set inputs "low_bits\[$index\]" [pin_net $flop_inst D]
}

# output loads are read before the patch adds its own
set takeovers {}
set address_net [dict get $inputs "apb_addr\[4\]"]
dict set takeovers address_4 [lmap iterm [$address_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
dict set takeovers read_data_2_next [list [[bit u_regs.apb_rdata 2] findITerm D]]

# Every logic load of the waiting flag takes the open wait instead. The scan chain keeps
# the flop's own output, and a buffer that serves both is refused.
set wait_net [pin_net [flop u_regs.counter_wait] QN]
set wait_chain [chain_load $wait_net]
if {[llength $wait_chain] != 1 || ![lindex $wait_chain 0 1]} {
  error "eco1: the chain load of u_regs.counter_wait is not its own"
}
set wait_loads {}
foreach iterm [$wait_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ne [lindex $wait_chain 0 0]} {
    if {[is_buffer [$iterm getInst]]} {
      error "eco1: u_regs.counter_wait reaches its logic loads through [[$iterm getInst] getName]"
    }
    lappend wait_loads $iterm
  }
}
dict set takeovers wait_open_n $wait_loads
foreach flop_inst $low_flops index {0 1 2 3 4} {
  dict set takeovers "low_bits_next\[$index\]" [list [$flop_inst findITerm D]]
}

# Where the reset reaches the bit in a gate of its own, that input takes keep; where
# synthesis merged it deeper into the count, an AND with keep goes in front of the flop.
set gated {}
foreach register {corrected_bits empty_lists dropped_blocks decoded_blocks} k {0 1 2 3} {
  set pins {}
  for {set index 0} {$index < 32} {incr index} {
    set register_flop [bit u_regs.$register $index]
    set reset_pin [reset_input [source_gate [pin_net $register_flop D]] $settled]
    if {$reset_pin ne ""} {
      lappend pins $reset_pin
    } else {
      lappend gated [list [pin_net $register_flop D] $k]
    }
  }
  dict set takeovers "keep\[$k\]" $pins
}
puts "eco1: [llength $gated] counter bits take keep through a gate of their own"

# whether a net's logic cone reads a net within a few gates, stopping at flops
proc cone_reads {net wanted depth} {
  set net [source_net $net]
  if {$net eq $wanted} {
    return 1
  }
  set output [driver $net]
  if {$depth == 0 || $output eq "" || [[[$output getInst] getMaster] isSequential]} {
    return 0
  }
  foreach input [[$output getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [cone_reads [$input getNet] $wanted [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# COMMIT_BLOCK took the decoded-block count's next value, which block_next now gives:
# the commit gate's input whose cone reads the decoded-block bit itself
for {set index 0} {$index < 32} {incr index} {
  set own [pin_net [bit u_regs.decoded_blocks $index] QN]
  set commit_gate [source_gate [pin_net [bit u_regs.commit_block $index] D]]
  set pins {}
  foreach iterm [$commit_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [cone_reads [$iterm getNet] $own 3]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 1} {
    error "eco1: [$commit_gate getName] has [llength $pins] inputs on the decoded-block sum of bit $index"
  }
  dict set takeovers "block_next\[$index\]" $pins
}

# cells and nets as they stand, for the list of nets to route again
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] $nets
}

# read the mapped patch
set channel [open $build/eco1_patch.v]
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text {} text
set body [string range $text [string first ";" $text] [expr {[string last "endmodule" $text] - 1}]]
set statements [lmap statement [split $body ";"] {string trim $statement}]

proc bit_name {token} {
  set token [string trim $token]
  if {[string index $token 0] eq "\\"} {
    set token [string range $token 1 end]
  }
  return $token
}

set port_bits {}
set assigns {}
set cells {}
foreach statement $statements {
  if {$statement eq ""} continue
  if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction range high low name]} {
    if {$range eq ""} {
      dict set port_bits $name $direction
    } else {
      for {set index $low} {$index <= $high} {incr index} {
        dict set port_bits "$name\[$index\]" $direction
      }
    }
  } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    lappend assigns [bit_name $left] [bit_name $right]
  } elseif {[regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name pins]} {
    lappend cells [list $master [bit_name $name] [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins]]
  } elseif {![regexp {^(wire|module)\s} $statement]} {
    error "eco1: patch statement not understood: $statement"
  }
}
# an assignment makes two names of one signal
set aliases {}
foreach {left right} $assigns {
  if {[regexp {^\d+'} $right]} {
    error "eco1: the mapped patch ties $left to $right, which the import does not take"
  }
  dict set aliases $left $right
}

# a net for each patch signal: the boundary's own for inputs, a new one otherwise
set nets {}
dict for {name direction} $port_bits {
  if {$direction eq "input"} {
    if {$name in {pclk clk}} continue
    if {![dict exists $inputs $name]} {
      error "eco1: patch input $name has no net"
    }
    dict set nets $name [dict get $inputs $name]
  }
}
proc patch_net {name} {
  global nets aliases
  while {[dict exists $aliases $name]} {
    set name [dict get $aliases $name]
  }
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create [ord::get_db_block] "eco1_[string map {[ _ ] _ $ _ . _} $name]"]
  }
  return [dict get $nets $name]
}

# Each flop becomes its scan twin under the register's name in the synthesis of the
# changed RTL. Clock, scan enable and chain come below.
set new_cells {}
set new_flops {}
set index 0
foreach cell $cells {
  lassign $cell master name pins
  if {[regexp {^DFFHQNx1_ASAP7_75t_L$} $master]} {
    regsub {\[(\d+)\]} $name {\\[\1\\]} register
    set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] "u_regs.$register"]
    lappend new_flops $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco1_cell$index"]
    incr index
  }
  if {$inst eq "NULL"} {
    error "eco1: no cell $master for $name"
  }
  foreach {match pin signal} $pins {
    if {$pin eq "CLK"} continue
    [$inst findITerm $pin] connect [patch_net [bit_name $signal]]
  }
  lappend new_cells $inst
}

# every patch signal is driven, by the patch or by the boundary
dict for {name net} $nets {
  if {[driver $net] eq "" && [llength [$net getBTerms]] == 0} {
    error "eco1: patch signal $name has no driver"
  }
}

# loads move to the patch outputs
dict for {name pins} $takeovers {
  set net [patch_net $name]
  if {[driver $net] eq ""} {
    error "eco1: patch output $name is not driven"
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}
foreach entry $gated {
  lassign $entry next_net k
  set inst [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "eco1_cell$index"]
  incr index
  set gated_net [odb::dbNet_create $block "eco1_gated[llength $new_cells]"]
  foreach iterm [$next_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gated_net
    }
  }
  [$inst findITerm A] connect $next_net
  [$inst findITerm B] connect [patch_net "keep\[$k\]"]
  [$inst findITerm Y] connect $gated_net
  lappend new_cells $inst
}
puts "eco1: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# Each new flop is clocked, enabled and stitched as the flop of its chain that it
# follows: block_count[i] after decoded_blocks[i], and each pclk flop in chain 11 after
# a flop of the register file of its own. The chain's next pin, or the buffer in front of
# it, takes the new QN.
set pclk_follows [dict create \
  counter_clear [bit u_regs.counter_select 0] \
  clear_lost [bit u_regs.counter_select 1] \
  clear_ready [flop u_regs.counter_wait] \
  status_ready [flop u_regs.issued] \
  "core_reset_seen\\\[0\\\]" [flop u_regs.snapshot_request] \
  "core_reset_seen\\\[1\\\]" [flop u_regs.resend] \
  "core_reset_seen\\\[2\\\]" [flop u_regs.commit_request]]
set follows {}
foreach inst $new_flops {
  set name [$inst getName]
  if {[regexp {block_count\\\[(\d+)\\\]} $name -> index]} {
    dict set follows $inst [bit u_regs.decoded_blocks $index]
  } elseif {[regsub {\$.*} [string range $name 7 end] {} register] >= 0 && [dict exists $pclk_follows $register]} {
    dict set follows $inst [dict get $pclk_follows $register]
  } else {
    error "eco1: no chain place for $name"
  }
}
dict for {inst previous} $follows {
  [$inst findITerm CLK] connect [pin_net $previous CLK]
  [$inst findITerm SE] connect [pin_net $previous SE]
  set chain [pin_net $previous QN]
  set next [chain_load $chain]
  if {[llength $next] != 1} {
    error "eco1: [$previous getName] has [llength $next] chain loads"
  }
  set next [lindex $next 0 0]
  [$inst findITerm SI] connect $chain
  $next disconnect
  $next connect [pin_net $inst QN]
}

# chain table with the new flops in place
set channel [open $release/scan_chains.tsv]
set rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
set after {}
dict for {inst previous} $follows {
  dict lappend after [$previous getName] [$inst getName]
}
set table [open $build/scan_chains.tsv w]
puts $table "chain\tposition\tclock\tinstance"
set position 0
set chain ""
foreach row $rows {
  lassign [split $row \t] row_chain row_position clock name
  if {$row_chain ne $chain} {
    set chain $row_chain
    set position 0
  }
  puts $table "$chain\t$position\t$clock\t$name"
  incr position
  if {[dict exists $after $name]} {
    foreach added [dict get $after $name] {
      puts $table "$chain\t$position\t$clock\t$added"
      incr position
    }
  }
}
close $table

# new cells start at the mean of the cells that they connect to, and legalize into the
# free sites nearest to it with every other cell locked and the fillers taken out
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set new_names [lmap inst $new_cells {$inst getName}]
set located {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $located [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm getMTerm] ne "" && [[$iterm getMTerm] getName] in {SE}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {([lsearch -exact $new_names $name] < 0 && [[$neighbour getMaster] getType] eq "CORE") || [dict exists $located $name]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} continue
    dict set located [$inst getName] 1
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
  }
}
if {[dict size $located] != [llength $new_cells]} {
  error "eco1: [expr {[llength $new_cells] - [dict size $located]}] new cells have no placed neighbour"
}
proc legalize_new {} {
  global block new_names
  set fresh [dict create {*}[concat {*}[lmap name $new_names {list $name 1}]]]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new

# A patch net with many loads gets a buffer for each group of up to twelve nearby
# loads, and a long patch net gets a buffer beside its driver.
set buffer_index 0
proc add_buffer {net loads x y {master BUFx4f_ASAP7_75t_L}} {
  global block db buffer_index new_cells new_names
  set buffer [odb::dbInst_create $block [$db findMaster $master] "eco1_buffer$buffer_index"]
  set buffered [odb::dbNet_create $block "eco1_buffered$buffer_index"]
  incr buffer_index
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend new_names [$buffer getName]
  return $buffered
}

proc mean_location {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# groups of nearby loads, by a few rounds of k-means from loads spread along the net
proc load_groups {loads count} {
  set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] 0]}]]
  set centers {}
  for {set group 0} {$group < $count} {incr group} {
    set iterm [lindex $ordered [expr {($group * [llength $ordered]) / $count}] 0]
    lappend centers [[$iterm getInst] getLocation]
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat $count {}]
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set best 0
      set nearest ""
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centers $group] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set best $group
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $iterm]]
    }
    set centers {}
    foreach members $groups {
      if {[llength $members]} {
        lappend centers [mean_location $members]
      } else {
        lappend centers {0 0}
      }
    }
  }
  set found {}
  foreach members $groups {
    if {[llength $members]} {
      lappend found $members
    }
  }
  return $found
}

set units [$block getDbUnitsPerMicron]
foreach inst [lrange $new_cells 0 end] {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 12} {
      set groups [load_groups $loads [expr {([llength $loads] + 11) / 12}]]
      foreach members $groups {
        add_buffer $net $members {*}[mean_location $members]
      }
      puts "eco1: [$net getName] with [llength $loads] loads gets [llength $groups] buffers"
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > 40 * $units} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      add_buffer $net $loads {*}[$inst getLocation]
      puts [format "eco1: %s of %.1f um gets a buffer beside its driver" [$net getName] [expr {double([$box dx] + [$box dy]) / $units}]]
    }
  }
}
legalize_new

# timing on the release's extracted wires, with the nets that the patch changed
# estimated from placement
foreach corner $corners {
  read_spef -corner $corner $release/8_final.spef
}
est::set_parasitics_src placement

# the constraints again, so that their register lists hold the new flops
read_constraints 1

# A hold path through the patch under 5 ps gets a buffer in front of its first old pin
# after the patch, or in front of the new flop that ends it, which touches no path of
# the release.
for {set round 0} {$round < 3} {incr round} {
  set pins {}
  set fresh [dict create {*}[concat {*}[lmap name $new_names {list $name 1}]]]
  foreach path_end [find_timing_paths -path_delay min -slack_max 5 -group_path_count 200 -endpoint_path_count 1] {
    set chosen ""
    set passed 0
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set is_new [dict exists $fresh [[$iterm getInst] getName]]
      if {$is_new} {
        set passed 1
      }
      if {[$iterm isInputSignal] && $passed} {
        set source [driver [$iterm getNet]]
        if {$source ne "" && [dict exists $fresh [[$source getInst] getName]]} {
          set chosen $iterm
        }
      }
    }
    if {$chosen ne ""} {
      dict set pins [[$chosen getInst] getName]/[[$chosen getMTerm] getName] $chosen
    }
  }
  if {[dict size $pins] == 0} break
  dict for {name iterm} $pins {
    add_buffer [$iterm getNet] [list $iterm] {*}[[$iterm getInst] getLocation] BUFx2_ASAP7_75t_L
  }
  puts "eco1: hold round $round buffers [dict size $pins] pins: [dict keys $pins]"
  legalize_new
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "eco1: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_checks -path_delay max -through [get_nets eco1_*] -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/eco1_setup.rpt
report_checks -path_delay min -through [get_nets eco1_*] -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/eco1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco1_electrical.rpt

# fillers clear of the new cells go back under their names, and the rest of each gap
# is filled anew at the finish
set boxes [lmap inst $new_cells {$inst getBBox}]
set removed {}
foreach filler $fillers {
  lassign $filler name master location orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  set box [$inst getBBox]
  set clash 0
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set clash 1
      break
    }
  }
  if {$clash} {
    odb::dbInst_destroy $inst
    lappend removed $name
  } else {
    $inst setPlacementStatus PLACED
  }
}
global_connect
set channel [open $build/reports/eco1_removed_fillers.txt w]
puts $channel [join $removed \n]
close $channel
puts "eco1: [llength $removed] fillers removed under the new cells"

# gates that the patch left without a load go, and so does the logic that fed them alone
set swept {}
set fresh [dict create {*}[concat {*}[lmap name $new_names {list $name 1}]]]
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    if {[regexp {^(clkload|FILLER|TAP|scan_)} [$inst getName]] || [string match TAPCELL* [$master getName]]} continue
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] == 0} continue
    set loaded 0
    foreach output $outputs {
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {$loaded} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set swept_nets [$net getName] 1
      }
    }
    if {![dict exists $fresh [$inst getName]]} {
      lappend swept [$inst getName]
    }
    foreach output $outputs {
      set net [$output getNet]
      $output disconnect
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
set new_names [lmap name $new_names {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]
set channel [open $build/reports/eco1_removed_cells.txt w]
puts $channel [join $swept \n]
close $channel
puts "eco1: [llength $swept] gates of the release without a load removed: $swept"

# nets whose pins changed, which are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  if {![dict exists $before $name]} {
    foreach {pin net} $nets {
      dict set touched $net 1
    }
    continue
  }
  set old_nets [dict get $before $name]
  if {$old_nets ne $nets} {
    foreach {pin net} [concat $old_nets $nets] {
      if {![dict exists $nets $pin] || ![dict exists $old_nets $pin] || [dict get $nets $pin] ne [dict get $old_nets $pin]} {
        dict set touched $net 1
      }
    }
  }
}
if {[info exists swept_nets]} {
  foreach name [dict keys $swept_nets] {
    dict set touched $name 1
  }
}
set routed_again {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend routed_again $name
  }
}
set channel [open $build/eco1_nets.txt w]
puts $channel [join $routed_again \n]
close $channel
puts "eco1: [llength $routed_again] nets to route again"

set channel [open $build/eco1_cells.txt w]
puts $channel [join $new_names \n]
close $channel

check_placement -verbose
write_db $build/eco1_placed.odb
