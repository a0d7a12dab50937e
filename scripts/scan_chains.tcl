# KIT AND NETLIST
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(SCAN_LEVEL)
set chains_file $::env(SCAN_CHAINS)
set probes_file $::env(SCAN_PROBES)

proc fail {message} {
  global level
  puts "sim-scan: FAIL $level $message"
  exit 1
}

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram7_256x34 fakeram_256x64} {
  read_lef $kit_dir/lef/$macro.lef
}
foreach netlist $::env(SCAN_NETLISTS) {
  if {![file readable $netlist]} {
    fail "netlist $netlist is missing"
  }
  read_verilog $netlist
}
suppress_message ORD 2011
link_design $level

# Hierarchy is flattened by the link, so a chain at the top is traced through its slice.
set block [ord::get_db_block]

# CELL CLASSES
# A chain may hold scan flops (SI to QN, inverting), buffers and inverters. Anything else on
# the way back from a scan output is a broken chain.
proc cell_class {master} {
  if {[regexp {^SDFH} $master]} {
    return flop
  } elseif {[regexp {^(INV|CKINVDC)[^_]*_ASAP7} $master]} {
    return inverter
  } elseif {[regexp {^(BUF|HB)[^_]*_ASAP7} $master]} {
    return buffer
  }
  return other
}

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list bterm $bterm]
    }
  }
  return $drivers
}

proc bus_width {name} {
  global block
  set width 0
  while {[$block findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  return $width
}

# TRACE
# Each chain is followed back from its scan_out bit, since every net has exactly one driver.
set chains [bus_width scan_out]
if {$chains == 0 || [bus_width scan_in] != $chains} {
  fail "scan_in has [bus_width scan_in] bits and scan_out $chains"
}

array set owner {}
set lengths {}
set parities {}
set probes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set where "scan_out\[$chain\]"
  set length 0
  set inversions 0
  set chain_flops {}
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $chain: $where is not connected"
    }
    set drivers [net_driver $net]
    if {[llength $drivers] != 1} {
      fail "chain $chain: net [$net getName] at $where has [llength $drivers] drivers"
    }
    lassign [lindex $drivers 0] kind term
    if {$kind eq "bterm"} {
      if {[$term getName] ne "scan_in\[$chain\]"} {
        fail "chain $chain: scan_out\[$chain\] traces back to port [$term getName] after $length flops"
      }
      break
    }

    set inst [$term getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    switch [cell_class $master] {
      flop {
        if {$pin ne "QN"} {
          fail "chain $chain: $name ($master) drives the chain from pin $pin"
        }
        if {[info exists owner($name)]} {
          fail "chain $chain: flop $name is already on chain $owner($name)"
        }
        set owner($name) $chain
        lappend chain_flops $name
        incr length
        incr inversions
        set where "$name/SI"
        set net [[$inst findITerm SI] getNet]
      }
      inverter {
        incr inversions
        set where "$name/A"
        set net [[$inst findITerm A] getNet]
      }
      buffer {
        set where "$name/A"
        set net [[$inst findITerm A] getNet]
      }
      default {
        fail "chain $chain: $where is driven by $name ($master/$pin), not a scan flop, buffer or inverter"
      }
    }
  }
  if {$length == 0} {
    fail "chain $chain: scan_in\[$chain\] reaches scan_out\[$chain\] through no flop"
  }
  lappend lengths $length
  lappend parities [expr {$inversions % 2}]
  lappend probes [lindex $chain_flops end] [lindex $chain_flops [expr {$length / 2}]] [lindex $chain_flops 0]
}

# COVERAGE
# Every scan flop of the level must sit on exactly one chain. A flop kept out on purpose has
# its SI on its own D net, as the flows leave a flop clocked in another phase group, or on a
# tie cell, as the top's flow leaves the slices' reset copies so that shift holds them released.
proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set flops 0
set unchained {}
set left_out {}
foreach inst [$block getInsts] {
  if {[cell_class [[$inst getMaster] getName]] ne "flop"} continue
  incr flops
  if {[info exists owner([$inst getName])]} continue
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net ne "NULL" && ($si_net eq [[$inst findITerm D] getNet] || [tied_net $si_net])} {
    lappend left_out [$inst getName]
  } else {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained]} {
  fail "[llength $unchained] of $flops scan flops are on no chain: [join [lrange $unchained 0 4] {, }]"
}
if {[llength $left_out]} {
  puts "sim-scan: $level [llength $left_out] scan flops kept out of the chains (SI on D or tied):\
    [join [lrange $left_out 0 7] {, }][expr {[llength $left_out] > 8 ? ", ..." : ""}]"
}

# RESULT
set channel [open $chains_file w]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $channel "$chain [lindex $lengths $chain] [lindex $parities $chain]"
}
close $channel

# The testbench samples scan_en at the SE pins of the first, middle and last flop of each chain.
# An instance name becomes a path under dut, one escaped identifier for each level of hierarchy.
proc verilog_path {name} {
  set path dut
  foreach part [split [string map {\\/ \x01} $name] /] {
    set part [string map {\x01 / \\ {}} $part]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $part]} {
      append path ".$part"
    } else {
      append path ".\\$part "
    }
  }
  return $path
}

set channel [open $probes_file w]
set index 0
foreach name $probes {
  puts $channel "assign scan_en_probe\[$index\] = [verilog_path $name].SE;"
  incr index
}
close $channel

set sorted [lsort -integer $lengths]
puts "sim-scan: $level traced $chains chains, [array size owner] of $flops scan flops, lengths [lindex $sorted 0] to [lindex $sorted end],\
  [llength [lsearch -all $parities 1]] inverting"
