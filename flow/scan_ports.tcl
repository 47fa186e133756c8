set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# buffer_ports passes the scan ports by, because func.sdc holds scan_in at 0 and, through
# test_mode, the gate in front of each scan_out. Each gets its buffer here, in the core
# next to its pin.
set inserted 0
foreach direction {in out} {
  for {set chain 0} {$chain < 12} {incr chain} {
    set port [$block findBTerm "scan_${direction}\[$chain\]"]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    insert_buffer -buffer_cell [$port_buffer getName] -net [get_nets [[$port getNet] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_${direction}${chain}_buffer -net_name scan_${direction}${chain}_buffer_net
    incr inserted
  }
}
puts "scan_ports: $inserted port buffers on scan_in and scan_out"

# repair passes nets that case analysis holds constant, so scan_in stays free for the
# rest of the stage and repair_design buffers the wire from each port buffer to its chain
unset_case_analysis [get_ports scan_in*]
