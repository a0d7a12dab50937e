source [file dirname [info script]]/../common/openroad.tcl

load_stage $build_dir/5_1_global_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set chain_count 16

# PROCEDURES
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_iterm {inst io} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] eq $io} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# A port buffer of the kit's smallest size, placed just inside the core
# below its pin; detailed placement legalizes it.
proc port_buffer {name bterm} {
  global block core min_buffer
  lassign $min_buffer cell input output
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  lassign [pin_center $bterm] x y
  set y [expr {min($y, [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Removes a net that no port or input reads, with the ties and buffers that
# drive only it.
proc drop_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      utl::error FLW 502 "[$net getName] is left driven by [$inst getName] ($master)"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

# CHAIN INPUTS AND OUTPUTS
# Each scan_in drives its chain through a port buffer. Each scan_out is
# driven from its chain's end through the buffer that held it at zero.
proc chain_start {index} {
  global block
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
  } elseif {[llength $loads] == 0} {
    set buffer [port_buffer scan_in_buffer_$index $bterm]
    [signal_iterm $buffer INPUT] connect $net
  } else {
    utl::error FLW 501 "scan_in\[$index\] already drives [llength $loads] pins"
  }
  set output [signal_iterm $buffer OUTPUT]
  set chain_net [$output getNet]
  if {$chain_net eq "NULL"} {
    set chain_net [odb::dbNet_create $block scan_chain_${index}_in]
    $output connect $chain_net
  }
  return $chain_net
}

# Synthesis ties every scan_out low, several of them on one net. Each port
# leaves its tie before the chains are wired.
proc release_outputs {} {
  global block chain_count
  set old {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $bterm disconnect
      if {$net ni $old} {
        lappend old $net
      }
    }
  }
  foreach net $old {
    $net rename [$net getName]_released
  }
  return $old
}

proc chain_end {index chain_net} {
  global block
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [odb::dbNet_create $block "scan_out\[$index\]"]
  $bterm connect $net
  set buffer [port_buffer scan_out_buffer_$index $bterm]
  [signal_iterm $buffer INPUT] connect $chain_net
  [signal_iterm $buffer OUTPUT] connect $net
}

# Clock domain of a flop before the tree: the cell that drives its clock pin
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return port
}

# Flops grouped by clock domain, groups in order of their mean y, each group
# run as a serpentine so that consecutive groups meet at their ends.
proc order_by_domain {flops decreasing} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_domain [lindex $flop 0]] $flop
  }
  set keyed {}
  dict for {domain members} $groups {
    set sum 0
    foreach flop $members { incr sum [lindex $flop 2] }
    lappend keyed [list $domain [expr {$sum / [llength $members]}]]
  }
  set keyed [lsort -integer -index 1 {*}[expr {$decreasing ? "-decreasing" : ""}] $keyed]
  set result {}
  set flip $decreasing
  foreach entry $keyed {
    set members [dict get $groups [lindex $entry 0]]
    set result [concat $result [lsort -integer -index 2 {*}[expr {$flip ? "-decreasing" : ""}] $members]]
    set flip [expr {!$flip}]
  }
  return $result
}

# Flops in bands of 13.5 um along the chain's direction, grouped by clock
# domain inside each band, so a domain change costs no more than one band.
proc order_by_band {flops decreasing} {
  set band_height 13500
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
  }
  set result {}
  foreach band [lsort -integer {*}[expr {$decreasing ? "-decreasing" : ""}] [dict keys $bands]] {
    set result [concat $result [order_by_domain [dict get $bands $band] $decreasing]]
  }
  return $result
}

# FLOPS BY PLACEMENT
# The chains take equal shares of the flops in stripes from west to east,
# the order of their pins along the north edge. Each chain runs south down
# the west half of its stripe and back north up the east half, so it starts
# and ends near its pins.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop_cell} {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

set chains {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  set end [expr {($index + 1) * $total / $chain_count}]
  set stripe [lsort -integer -index 1 [lrange $flops $start [expr {$end - 1}]]]
  set half [expr {[llength $stripe] / 2}]
  set down [order_by_band [lrange $stripe 0 [expr {$half - 1}]] 1]
  set up [order_by_band [lrange $stripe $half end] 0]
  lappend chains [lmap flop [concat $down $up] {lindex $flop 0}]
  set start $end
}

# STITCHING
# Every SI leaves the flop's own QN first, then each chain is wired in
# order. SDFHx1 has only QN, so the chain inverts at every flop.
foreach flop $flops {
  [[lindex $flop 0] findITerm SI] disconnect
}
set released [release_outputs]

set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [chain_start $index]
  foreach inst [lindex $chains $index] {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_qn]
      $output connect $net
    }
  }
  chain_end $index $net
  lappend lengths [llength [lindex $chains $index]]
}

foreach net $released {
  drop_dangling $net
}

# The QN nets that scan.tcl made for flops with no load now carry the chain.
foreach net [$block getNets] {
  if {[string match *_qn [$net getName]] && [llength [$net getITerms]] < 2} {
    utl::error FLW 503 "[$net getName] is left without a load"
  }
}
global_connect

# CHECKS
check_scan $scan_flop_cell
check_supplies
read_sdc_strict $::env(SDC)
check_constrained

set report [open $build_dir/reports/scan_chains.txt w]
puts $report "chain  flops  first                                    last"
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  puts $report [format "%5d  %5d  %-40s %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
utl::info FLW 504 "$total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

write_db $build_dir/5_2_scan_chains.odb
