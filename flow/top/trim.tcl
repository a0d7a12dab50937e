source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/eco_route.tcl

# TRIM ECO ON THE ROUTED TOP
# The second ECO round on the routed and extracted top, for what the first round's repair does not
# see. Each edit is chosen on the extracted parasitics and the flow's constraints, at SS and FF:
#  1. port registers: the clock arrival at each register on a port path, midway between early and
#     late, is held within the specification's 50 ps (5% of the 1 ns period) of the mean arrival of
#     all registers at every corner. The tree stage balances them on placement estimates; routed,
#     the combiner's output registers came 34 to 65 ps late at SS on top run 31. A clock gate whose
#     registers are nearly all port registers takes its clock from further up its own branch, and a
#     register still outside takes a leaf of the same gating around it, or, where late, its leaf
#     buffer and the buffers above it take a faster threshold of the same outline. Each move keeps the setup and hold slack of the paths into and out of the
#     moved registers. A register or SRAM that launches a setup miss may take an earlier leaf the
#     same way, or the net above its own leaf. A clock net whose registers are over the clock slew
#     goal is split in two, each half on its own copy of the net's buffer; a register that the tree
#     hung on a net of buffers takes a copy of that buffer beside it. A clock gate whose enable misses setup takes a buffer at its
#     clock pin where the registers below it allow.
#  2. shift hold: each endpoint in the shift session's list (trim_shift.tcl) gets a delay cell at
#     its pin where its functional setup slack allows.
#  3. hold at FF and setup at SS by the resizer, with margins; a data slew miss by a buffer halfway
#     along its wire.
# Only the touched nets are routed again.
set from $::env(TRIM_FROM)
set skew_limit 50.0
set skew_goal 35.0
set setup_guard 10.0
set hold_guard 5.0
set shift_margin 8.0
set shift_setup_need 60.0

load_top_corners $top_build/$from.odb
set_top_rc
foreach corner {SS FF} {
  read_spef -corner $corner $top_build/$from.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $top_build/$from.spef
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
report_top_stage trim_before

set block [ord::get_db_block]
remove_fillers
eco_snapshot
global_route -start_incremental

set trim_log [open $top_build/reports/trim_edits.txt w]
puts $trim_log "# Edits of the trim ECO (flow/top/trim.tcl), in the order made"
proc trim_note {text} {
  global trim_log
  puts $trim_log $text
  utl::info FLW 570 $text
}

# CLOCK TREE HELPERS
proc is_flop_master {name} {
  return [regexp {DFF|SDF} $name]
}
# A setup miss may be launched by a register or an SRAM
proc is_launch_master {name} {
  return [expr {[is_flop_master $name] || [string match fakeram* $name]}]
}
proc launch_clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
proc clock_input_iterm {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  return NULL
}
# The source of a gate's enable: the net above its buffers, or the constant of a tie cell. The tree
# builder's copies of a gate have enables of their own, buffered from one net, and ties of their own.
proc signal_root {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match TIEHI* $master]} {
      return 1
    }
    if {[string match TIELO* $master]} {
      return 0
    }
    if {![string match BUF* $master]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return -
}
proc net_key {net} {
  # What a clock net carries: the enables of the clock gates above it and its root. Two nets with
  # one key pass the same pulses, so a register may move between them.
  set key {}
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [concat $key [list root:[$net getName]]]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend key gate:[signal_root [[$driver findITerm ENA] getNet]]/[signal_root [[$driver findITerm SE] getNet]]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [concat $key [list root:[$net getName]]]
    }
  }
  return $key
}
proc sink_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# Registers below a net through buffers, not through another gate
proc flops_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop_master $master]} {
      lappend found $inst
    } elseif {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set found [concat $found [flops_below $out]]
      }
    }
  }
  return $found
}
proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [sink_name $iterm]]]
}
# Mid arrival of the rising edge of clk at a pin in ps at SS and FF, as the port budgets count it
proc mids {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk SS] || ![dict exists $times clk FF]} {
    utl::error FLW 571 "no clk arrival at [get_full_name $pin]"
  }
  return [list [expr {1e12 * [dict get $times clk SS]}] [expr {1e12 * [dict get $times clk FF]}]]
}
proc pin_slack {pin side} {
  set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {$slack eq "" || $slack > 1e6} {
    return 1e6
  }
  return $slack
}
# Worst slacks around a set of registers: setup and hold into their data pins and out of their
# outputs
proc flop_slacks {insts} {
  set d_setup 1e6
  set d_hold 1e6
  set q_setup 1e6
  set q_hold 1e6
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] || [string equal -nocase $mterm clk]} continue
      set pin [sta_pin $iterm]
      if {[$iterm isOutputSignal]} {
        set q_setup [expr {min($q_setup, [pin_slack $pin max])}]
        set q_hold [expr {min($q_hold, [pin_slack $pin min])}]
      } else {
        set d_setup [expr {min($d_setup, [pin_slack $pin max])}]
        set d_hold [expr {min($d_hold, [pin_slack $pin min])}]
      }
    }
  }
  return [list $d_setup $d_hold $q_setup $q_hold]
}
# Whether a clock shift of (SS, FF) ps at these registers keeps the guards
proc shift_allowed {slacks shift_ss shift_ff} {
  global setup_guard hold_guard
  lassign $slacks d_setup d_hold q_setup q_hold
  return [expr {$d_setup + $shift_ss >= $setup_guard && $d_hold - $shift_ff >= $hold_guard &&
    $q_setup - $shift_ss >= $setup_guard && $q_hold + $shift_ff >= $hold_guard}]
}

# 1. PORT REGISTERS
# Registers on the paths from the functional inputs and to the outputs, clocked by clk. The resets
# are bounded by a maximum delay alone, with no port budget.
proc port_registers {} {
  set found {}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk rst_n presetn}} {
      lappend inputs $port
    }
  }
  foreach path_end [find_timing_paths -from $inputs -path_delay max -corner SS -group_path_count 1000000 \
    -endpoint_path_count 1] {
    set clock [get_property $path_end endpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "clk"} continue
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    if {![is_flop_master [get_property $cell ref_name]]} continue
    dict set found [get_full_name $cell] 1
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -corner SS -group_path_count 1000000 \
    -endpoint_path_count 50 -unique_paths_to_endpoint] {
    set clock [get_property $path_end startpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "clk"} continue
    set pin [get_property $path_end startpoint]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {![is_flop_master [get_property $cell ref_name]]} continue
    dict set found [get_full_name $cell] 1
  }
  return [dict keys $found]
}

sta::worst_slack_cmd max
# In the session's unit, ps
set mean_ss [mean_clock_arrival clk SS]
set mean_ff [mean_clock_arrival clk FF]
set ports {}
foreach name [port_registers] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 572 "no instance for port register $name"
  }
  dict set ports [$inst getName] 1
}
utl::info FLW 573 [format "%d port registers on clk; mean clk arrival %.1f ps at SS, %.1f ps at FF" \
  [dict size $ports] $mean_ss $mean_ff]
proc deviation {inst} {
  global mean_ss mean_ff
  lassign [mids [sta_pin [$inst findITerm CLK]]] ss ff
  return [list [expr {$ss - $mean_ss}] [expr {$ff - $mean_ff}]]
}
proc port_spread {} {
  global ports block
  set ::outside_list {}
  set worst 0.0
  set worst_name ""
  set outside 0
  foreach name [dict keys $ports] {
    lassign [deviation [$block findInst $name]] ss ff
    set off [expr {max(abs($ss), abs($ff))}]
    if {$off > 50.0} {
      incr outside
      lappend ::outside_list [list $name [format "%.1f/%.1f" $ss $ff]]
    }
    if {$off > $worst} {
      set worst $off
      set worst_name $name
    }
  }
  return [list $worst $worst_name $outside]
}
lassign [port_spread] worst worst_name outside
trim_note [format "port registers before: worst %.1f ps from the mean at %s, %d outside 50 ps" $worst $worst_name $outside]

# The setup misses at SS that 1d may serve, gathered before any edit: launching register,
# slack and endpoint
set setup_misses {}
foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 200 -endpoint_path_count 1 \
  -slack_max 0] {
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} continue
  set start_cell [get_cells -of_objects $start]
  if {![is_launch_master [get_property $start_cell ref_name]]} continue
  set flop [$block findInst [string map {[ \\[ ] \\]} [get_full_name $start_cell]]]
  if {$flop eq "NULL"} {
    set flop [$block findInst [get_full_name $start_cell]]
  }
  if {$flop eq "NULL"} continue
  lappend setup_misses [$flop getName] [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]
}

# The clock gates whose enable misses setup at SS, for 1f, gathered before any edit as well
set gate_misses {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set slack [pin_slack [sta_pin [$gate findITerm ENA]] max]
  if {$slack < 0} {
    lappend gate_misses [$gate getName] $slack
  }
}

# 1a. Clock gates of port registers take their clock from further up their branch
set gate_moves 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set out [[$gate findITerm GCLK] getNet]
  if {$out eq "NULL"} continue
  set below [flops_below $out]
  set port_flops {}
  foreach flop $below {
    if {[dict exists $ports [$flop getName]]} {
      lappend port_flops $flop
    }
  }
  if {[llength $port_flops] < 8 || [llength $port_flops] < 0.9 * [llength $below]} continue
  set devs [lmap flop $port_flops {deviation $flop}]
  set cost 0.0
  foreach dev $devs {
    set cost [expr {max($cost, abs([lindex $dev 0]), abs([lindex $dev 1]))}]
  }
  if {$cost <= $skew_goal} continue
  set clock_iterm [$gate findITerm CLK]
  lassign [mids [sta_pin $clock_iterm]] now_ss now_ff
  set slacks [flop_slacks $below]
  lassign [flop_slacks [list $gate]] gate_setup
  set best ""
  set best_cost $cost
  set net [$clock_iterm getNet]
  for {set level 1} {$level <= 4} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set up_iterm [$driver findITerm A]
    set net [$up_iterm getNet]
    lassign [mids [sta_pin $up_iterm]] up_ss up_ff
    set shift_ss [expr {$up_ss - $now_ss}]
    set shift_ff [expr {$up_ff - $now_ff}]
    set new_cost 0.0
    foreach dev $devs {
      set new_cost [expr {max($new_cost, abs([lindex $dev 0] + $shift_ss), abs([lindex $dev 1] + $shift_ff))}]
    }
    set allowed [expr {[shift_allowed $slacks $shift_ss $shift_ff] && $gate_setup + $shift_ss >= $setup_guard}]
    trim_note [format "  gate %s, level %d up (%s): shift %.1f/%.1f ps, worst %.1f ps from the mean (now %.1f), %s (slacks in %.1f/%.1f, out %.1f/%.1f, enable %.1f)" \
      [$gate getName] $level [$net getName] $shift_ss $shift_ff $new_cost $cost [expr {$allowed ? "allowed" : "refused by slack"}] {*}$slacks $gate_setup]
    if {$allowed && $new_cost < $best_cost - 5.0} {
      set best $net
      set best_cost $new_cost
    }
  }
  if {$best ne ""} {
    $clock_iterm disconnect
    $clock_iterm connect $best
    incr gate_moves
    trim_note [format "gate %s: clock from %s, %d port registers of %d, worst %.1f ps from the mean estimated (was %.1f)" \
      [$gate getName] [$best getName] [llength $port_flops] [llength $below] $best_cost $cost]
  }
}

# 1b. Port registers still outside the goal take a nearby leaf of the same gating
set leaves {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set flops 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_flop_master [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    } else {
      incr others
    }
  }
  if {$flops == 0 || $others > 0} continue
  # The leaf's extent, its driver and registers, inside which a new register adds only a short stub
  lassign [$driver getLocation] x0 y0
  set x1 $x0
  set y1 $y0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  dict set leaves [$net getName] [list [net_key $net] $flops [list $x0 $y0 $x1 $y1] 0]
}
set register_moves 0
set late_flops {}
# Only registers this close to the specification's 50 ps have their clock buffers swapped (1c)
set late_floor 40.0
# How far the hold out of a register may fall when its clock buffers are swapped (1c): a port's
# output path, which the hold repair below gives a delay cell
set parent_hold_floor 20.0
# TRIM_REGISTER_TAPS=0 leaves every register's clock pin where it is (1b and 1d), for comparison
if {[info exists ::env(TRIM_REGISTER_TAPS)] && !$::env(TRIM_REGISTER_TAPS)} {
  set port_names {}
} else {
  set port_names [dict keys $ports]
}
foreach name $port_names {
  set flop [$block findInst $name]
  lassign [deviation $flop] dev_ss dev_ff
  set cost [expr {max(abs($dev_ss), abs($dev_ff))}]
  if {$cost <= $skew_goal} continue
  set clock_iterm [$flop findITerm CLK]
  set own [$clock_iterm getNet]
  set key [net_key $own]
  lassign [$flop getLocation] x y
  set slacks [flop_slacks [list $flop]]
  set best ""
  set best_cost $cost
  set near 0
  foreach leaf_name [dict keys $leaves] {
    lassign [dict get $leaves $leaf_name] leaf_key count box added
    if {$leaf_name eq [$own getName] || $leaf_key ne $key || $count >= 12 || $added >= 2} continue
    # Routed, a pin outside the leaf's extent came 28 to 51 ps later than the leaf's registers
    # (first trial on top run 31): only registers inside it may join
    lassign $box x0 y0 x1 y1
    if {$x < $x0 - 1000 || $x > $x1 + 1000 || $y < $y0 - 1000 || $y > $y1 + 1000} continue
    set leaf [$block findNet $leaf_name]
    # The nearest register on the leaf within reach stands for the arrival there
    set nearest ""
    set distance 1e9
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] sx sy
      set d [expr {(abs($sx - $x) + abs($sy - $y)) / 1000.0}]
      if {$d < $distance} {
        set distance $d
        set nearest $iterm
      }
    }
    if {$nearest eq ""} continue
    incr near
    lassign [mids [sta_pin $nearest]] leaf_ss leaf_ff
    set new_ss [expr {$leaf_ss - $mean_ss}]
    set new_ff [expr {$leaf_ff - $mean_ff}]
    set new_cost [expr {max(abs($new_ss), abs($new_ff))}]
    if {$new_cost >= $best_cost - 2.0} continue
    if {![shift_allowed $slacks [expr {$new_ss - $dev_ss}] [expr {$new_ff - $dev_ff}]]} continue
    set best $leaf
    set best_cost $new_cost
  }
  # A late register over 40 ps from the mean that no leaf around it serves is kept for 1c. On top
  # run 36 the L2 write registers of the combiner's output gate stayed 50 to 58 ps late at SS with
  # no leaf of their gating around them, and sign-off read 52.3 ps at 21 port registers.
  set parent_note "under 40 ps"
  if {$best eq "" && $dev_ss > $late_floor} {
    lappend late_flops [list $name $dev_ss]
    set parent_note "kept for faster clock buffers"
  }
  if {$best ne ""} {
    $clock_iterm disconnect
    $clock_iterm connect $best
    lassign [dict get $leaves [$best getName]] leaf_key count box added
    dict set leaves [$best getName] [list $leaf_key [expr {$count + 1}] $box [expr {$added + 1}]]
    incr register_moves
    trim_note [format "register %s: clock from %s, %.1f ps from the mean estimated (was %.1f)" $name \
      [$best getName] $best_cost $cost]
  } else {
    trim_note [format "register %s: %.1f ps from the mean, no leaf of its gating around it serves (%d leaves of its gating around it, slacks %.1f/%.1f/%.1f/%.1f; %s)" $name $cost $near {*}$slacks $parent_note]
  }
}
# 1c. Late port registers over 40 ps from the mean that no leaf around them serves: their leaf
# buffer, then the buffers above it up to the gate, take the SLVT or LVT cell of the same outline
# and pins, so that the timer reads the new arrival on the extracted wires, which the new route of
# the buffer's nets follows closely. A swap stays where it brings the port registers below it
# closer to the mean and keeps the setup guard into and out of every register below, the hold
# guard into them, and the hold out of them above -parent_hold_floor. Top run 37 gave such
# registers new BUFx4 leaves on the net above instead: estimated at 25 ps at SS, they came 50 to
# 67 ps after the mean once routed, since the new loads slowed the net above for every leaf on it.
proc buffer_swap {inst} {
  global block parent_hold_floor setup_guard hold_guard ports swap_tried
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor] || [dict exists $swap_tried [$inst getName]]} {
    return ""
  }
  dict set swap_tried [$inst getName] 1
  set below [flops_below [[$inst findITerm Y] getNet]]
  set port_flops {}
  foreach flop $below {
    if {[dict exists $ports [$flop getName]]} {
      lappend port_flops $flop
    }
  }
  if {![llength $port_flops]} {
    return ""
  }
  lassign [flop_slacks $below] d_setup d_hold q_setup q_hold
  set cost 0.0
  foreach flop $port_flops {
    lassign [deviation $flop] ss ff
    set cost [expr {max($cost, abs($ss), abs($ff))}]
  }
  set sta_inst [get_cells [string map {\\ {}} [$inst getName]]]
  # SLVT first; LVT where SLVT takes too much setup from the paths into the registers
  foreach faster [expr {$flavor eq "R" ? {SL L} : {SL}}] {
    set faster $stem$faster
    if {[[ord::get_db] findMaster $faster] eq "NULL"} continue
    replace_cell $sta_inst $faster
    lassign [flop_slacks $below] new_d_setup new_d_hold new_q_setup new_q_hold
    set new_cost 0.0
    foreach flop $port_flops {
      lassign [deviation $flop] ss ff
      set new_cost [expr {max($new_cost, abs($ss), abs($ff))}]
    }
    set allowed [expr {$new_cost < $cost - 2.0 &&
      ($new_d_setup >= $setup_guard || $new_d_setup >= $d_setup) &&
      ($new_q_setup >= $setup_guard || $new_q_setup >= $q_setup) &&
      ($new_d_hold >= $hold_guard || $new_d_hold >= $d_hold) && $new_q_hold >= -$parent_hold_floor}]
    set text [format "%s to %s: %d registers below, %d on ports, worst %.1f ps from the mean (was %.1f); slacks in %.1f/%.1f, out %.1f/%.1f (were %.1f/%.1f, %.1f/%.1f)" \
      [$inst getName] $faster [llength $below] [llength $port_flops] $new_cost $cost \
      $new_d_setup $new_d_hold $new_q_setup $new_q_hold $d_setup $d_hold $q_setup $q_hold]
    if {$allowed} {
      # Same outline: the buffer stays put while the new cells are legalized
      dict set ::eco_cells_before [$inst getName] [eco_cell_signature $inst]
      trim_note "buffer $text"
      return $faster
    }
    trim_note "  refused: $text"
  }
  # The arrivals are read from the timer's paths, which a query of slack brings up to date
  replace_cell $sta_inst $master
  sta::worst_slack_cmd max
  return ""
}
set buffer_swaps 0
set swap_tried {}
foreach entry [lsort -real -decreasing -index 1 $late_flops] {
  lassign $entry name
  set flop [$block findInst $name]
  set net [[$flop findITerm CLK] getNet]
  for {set level 0} {$level < 4} {incr level} {
    lassign [deviation $flop] dev_ss dev_ff
    if {max(abs($dev_ss), abs($dev_ff)) <= $late_floor} break
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    if {[buffer_swap $driver] ne ""} {
      incr buffer_swaps
    }
    set net [[$driver findITerm A] getNet]
  }
  lassign [deviation $flop] dev_ss dev_ff
  trim_note [format "register %s: %.1f ps from the mean at SS after the buffer swaps (was %.1f)" $name $dev_ss [lindex $entry 1]]
}
trim_note "$buffer_swaps clock buffers swapped to a faster threshold for late port registers"
lassign [port_spread] worst worst_name outside
trim_note [format "port registers after %d gate and %d register moves: worst %.1f ps from the mean at %s, %d outside 50 ps (moved pins without wires)" \
  $gate_moves $register_moves $worst $worst_name $outside]
foreach line $::outside_list {
  trim_note "  outside: [lindex $line 0] [lindex $line 1]"
}

# 1d. Setup misses at SS whose launching register or SRAM can take an earlier clock of its gating:
# another leaf around it, or the net above its own leaf, which its leaf buffer's input stands for.
# On top run 33 the tag SRAM, clocked 953 ps into its branch at SS, launched the five worst misses
# (-15.7 ps into g_mshr[2]'s entry gate), and the combiner's slice FIFO count launched the sixth
# (-11.8 ps into an entry gate); their gates take their clock about 340 ps ahead of them
# (the misses are gathered before any edit, since the timer crashed in find_timing_paths after
# the clock pins had moved)
set skew_moves 0
if {![llength $port_names]} {
  set setup_misses {}
}
set skew_moved {}
set parent_added {}
foreach {flop_name slack end_name} $setup_misses {
  if {[dict exists $skew_moved $flop_name]} continue
  dict set skew_moved $flop_name 1
  set flop [$block findInst $flop_name]
  set clock_iterm [launch_clock_iterm $flop]
  if {$clock_iterm eq "NULL"} {
    trim_note [format "setup %.1f ps at %s: launching %s has no clock pin found, left" $slack $end_name $flop_name]
    continue
  }
  set own [$clock_iterm getNet]
  set key [net_key $own]
  lassign [$clock_iterm getAvgXY] - x y
  lassign [mids [sta_pin $clock_iterm]] now_ss now_ff
  set slacks [flop_slacks [list $flop]]
  lassign $slacks d_setup d_hold q_setup q_hold
  set need [expr {$setup_guard - $slack}]
  # Candidates: name, net, estimated arrival at SS and FF
  set candidates {}
  foreach leaf_name [dict keys $leaves] {
    lassign [dict get $leaves $leaf_name] leaf_key count box added
    if {$leaf_name eq [$own getName] || $leaf_key ne $key || $count >= 12 || $added >= 2} continue
    lassign $box x0 y0 x1 y1
    if {$x < $x0 - 1000 || $x > $x1 + 1000 || $y < $y0 - 1000 || $y > $y1 + 1000} continue
    set leaf [$block findNet $leaf_name]
    set nearest ""
    set distance 1e9
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] sx sy
      set d [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $iterm
      }
    }
    if {$nearest eq ""} continue
    lappend candidates [list leaf $leaf {*}[mids [sta_pin $nearest]]]
  }
  # The net above its own leaf, tapped beside the leaf buffer: a stub of at most 40 um
  set leaf_driver [net_driver $own]
  if {$leaf_driver ne "NULL" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
    set input [$leaf_driver findITerm A]
    set parent [$input getNet]
    lassign [$input getAvgXY] - px py
    set stub [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}]
    if {$parent ne "NULL" && $stub <= 40.0 && (![dict exists $parent_added [$parent getName]] ||
        [dict get $parent_added [$parent getName]] < 2)} {
      lappend candidates [list parent $parent {*}[mids [sta_pin $input]]]
    }
  }
  set best ""
  set best_shift 0.0
  set refused {}
  foreach candidate $candidates {
    lassign $candidate kind net leaf_ss leaf_ff
    set shift_ss [expr {$leaf_ss - $now_ss}]
    set shift_ff [expr {$leaf_ff - $now_ff}]
    if {$shift_ss > -5.0} {
      lappend refused [format "%s %s %.1f ps: too small" $kind [$net getName] $shift_ss]
      continue
    }
    # Earlier launch: less setup into the register and less hold out of it
    if {$d_setup + $shift_ss < $setup_guard || $q_hold + $shift_ff < $hold_guard} {
      lappend refused [format "%s %s %.1f ps: slack" $kind [$net getName] $shift_ss]
      continue
    }
    if {[dict exists $ports [$flop getName]]} {
      if {min($leaf_ss - $mean_ss, $leaf_ff - $mean_ff) < -$skew_goal} {
        lappend refused [format "%s %s %.1f ps: port budget" $kind [$net getName] $shift_ss]
        continue
      }
    }
    # The smallest move that covers the need, else the largest allowed
    if {$best eq "" || ($best_shift > -$need && $shift_ss < $best_shift) ||
        ($shift_ss <= -$need && $shift_ss > $best_shift)} {
      set best $candidate
      set best_shift $shift_ss
    }
  }
  if {$best ne ""} {
    lassign $best kind net
    $clock_iterm disconnect
    $clock_iterm connect $net
    if {$kind eq "leaf"} {
      lassign [dict get $leaves [$net getName]] leaf_key count box added
      dict set leaves [$net getName] [list $leaf_key [expr {$count + 1}] $box [expr {$added + 1}]]
    } else {
      dict incr parent_added [$net getName]
    }
    incr skew_moves
    trim_note [format "setup %.1f ps at %s: launching %s takes %s %s, %.1f ps earlier at SS estimated" $slack \
      $end_name [$flop getName] $kind [$net getName] $best_shift]
  } else {
    trim_note [format "setup %.1f ps at %s: launching %s keeps its clock (%d candidates; slacks %.1f/%.1f/%.1f/%.1f; %s)" \
      $slack $end_name [$flop getName] [llength $candidates] {*}$slacks [join $refused "; "]]
  }
}
trim_note "$skew_moves launching registers and SRAMs moved to earlier clocks for setup"

# 1e. Clock slew: a clock net whose slowest register clock pin is over the goal at SS has its
# registers split in two along their longer side. The half further from the net's buffer takes a
# copy of that buffer, fed from the same net above and placed at the half's centre, and a buffer
# that drives registers alone moves to the centre of the other half; other loads of the net
# (buffers of the level below) stay. On top run 33 the 26 register clock
# pins over the specification's 60 ps at TT were on leaves of 7 to 16 registers strung over 54 to
# 120 um (steering lanes, the combiner's output registers); sizing a leaf buffer up had left the
# wire as it was and made the slew worse once routed (run 32). The goal at SS stands for the limit at
# TT: on run 33's final layout, every register clock pin at 59.9 ps or more at TT read 67.9 ps or more
# at SS, and the worst (74.2 ps at TT) read 81.1 ps.
set split_goal 66.0
# The centre of a group of {iterm x y}
proc centre {group} {
  set cx 0.0
  set cy 0.0
  foreach point $group {
    set cx [expr {$cx + [lindex $point 1]}]
    set cy [expr {$cy + [lindex $point 2]}]
  }
  return [list [expr {round($cx / [llength $group])}] [expr {round($cy / [llength $group])}]]
}
set splits 0
set register_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_flop_master [[[$iterm getInst] getMaster] getName]] &&
        [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops >= 1} {
    lappend register_nets [$net getName]
  }
}
foreach leaf_name $register_nets {
  set leaf [$block findNet $leaf_name]
  set worst 0.0
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] || ![is_flop_master [[[$iterm getInst] getMaster] getName]] ||
        [[$iterm getMTerm] getName] ne "CLK"} continue
    lappend sinks $iterm
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $split_goal} continue
  set driver [net_driver $leaf]
  set parent [[$driver findITerm A] getNet]
  if {$parent eq "NULL"} continue
  # Fewer than four registers on a net of the tree's upper levels, which drives buffers: each of
  # them over the goal takes a copy of the net's buffer beside it. On top run 36 the tree had hung
  # u_combiner.g_slice[0].g_entry[0].strb_n[13] on a net of eleven leaf buffers about 56 um wide
  # (96.7 ps at SS, 90.1 ps at TT), which this split did not look at while it took only nets of
  # four registers or more.
  if {[llength $sinks] < 4 && [llength $sinks] < [llength [$leaf getITerms]] - 1} {
    foreach iterm $sinks {
      set slew [get_property [sta_pin $iterm] slew_max]
      if {$slew eq "" || $slew <= $split_goal} continue
      lassign [$iterm getAvgXY] - sx sy
      set copy [odb::dbInst_create $block [$driver getMaster] trim_clock_split_$splits]
      $copy setLocation $sx $sy
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block trim_clock_split_net_$splits]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $copy_net
      $iterm disconnect
      $iterm connect $copy_net
      incr splits
      trim_note [format "clock slew %.1f ps at SS at %s on %s (%d loads): takes %s at (%.1f, %.1f) um" $slew \
        [[$iterm getInst] getName] $leaf_name [expr {[llength [$leaf getITerms]] - 1}] [$copy getName] \
        [expr {$sx / 1000.0}] [expr {$sy / 1000.0}]]
    }
    continue
  }
  if {[llength $sinks] < 2} {
    # A register alone on its leaf: the buffer moves beside it
    lassign [[lindex $sinks 0] getAvgXY] - sx sy
    $driver setLocation $sx $sy
    incr splits
    trim_note [format "clock slew %.1f ps at SS on %s (1 register): %s moved to (%.1f, %.1f) um" $worst \
      $leaf_name [$driver getName] [expr {$sx / 1000.0}] [expr {$sy / 1000.0}]]
    continue
  }
  # Order the registers along the leaf's longer side
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - sx sy
    lappend points [list $iterm $sx $sy]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set first [lrange $points 0 [expr {$half - 1}]]
  set second [lrange $points $half end]
  lassign [$driver getLocation] dx dy
  lassign [centre $first] fx fy
  lassign [centre $second] sx sy
  if {abs($fx - $dx) + abs($fy - $dy) > abs($sx - $dx) + abs($sy - $dy)} {
    set far $first
    lassign [list $fx $fy] cx cy
    lassign [list $sx $sy] nx ny
  } else {
    set far $second
    lassign [list $sx $sy] cx cy
    lassign [list $fx $fy] nx ny
  }
  # A buffer that drives registers alone moves to the centre of the half it keeps: split on
  # top run 34's first trial, a leaf whose buffer stood 75 um from its four remaining registers
  # still read 76.1 ps at TT
  # A buffer with other loads (a tree builder's dummy load, a buffer of the level below) stays,
  # and the near half takes a copy of its own at its centre too: on top run 35 a leaf split so
  # (clknet_leaf_188_top_clk_regs, 124.5 ps at SS) kept its near half on the far buffer and read
  # 78.9 ps at TT at u_meta_cache.dirty[1][201]
  set moved ""
  if {[llength $sinks] == [llength [$leaf getITerms]] - 1} {
    $driver setLocation $nx $ny
    set moved [format ", %s moved to (%.1f, %.1f) um" [$driver getName] [expr {$nx / 1000.0}] [expr {$ny / 1000.0}]]
  } else {
    set near [expr {$far eq $first ? $second : $first}]
    set near_copy [odb::dbInst_create $block [$driver getMaster] trim_clock_near_$splits]
    $near_copy setLocation $nx $ny
    $near_copy setPlacementStatus PLACED
    set near_net [odb::dbNet_create $block trim_clock_near_net_$splits]
    $near_net setSigType CLOCK
    [$near_copy findITerm A] connect $parent
    [$near_copy findITerm Y] connect $near_net
    foreach point $near {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $near_net
    }
    set moved [format ", %d take %s at (%.1f, %.1f) um" [llength $near] [$near_copy getName] [expr {$nx / 1000.0}] [expr {$ny / 1000.0}]]
  }
  set copy [odb::dbInst_create $block [$driver getMaster] trim_clock_split_$splits]
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block trim_clock_split_net_$splits]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  foreach point $far {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  incr splits
  trim_note [format "clock slew %.1f ps at SS on %s (%d registers): %d of them take %s at (%.1f, %.1f) um%s" $worst \
    $leaf_name [llength $sinks] [llength $far] [$copy getName] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] $moved]
}
trim_note "$splits register leaves split for clock slew"

# 1f. A clock gate whose enable misses setup at SS takes a buffer at its clock pin, where the
# registers below it keep their guards with their clock that much later and the enable keeps its
# hold (the hold into those registers may fall to zero, since the hold repair follows). On top
# run 33 the tag SRAM's read decided the entry gates of g_mshr[0] and g_mshr[2] and the
# response gates of g_response[0] and g_response[1] (-15.7 to -1.7 ps): the SRAM's own inputs
# (28.1 ps of setup) leave no room to launch it earlier, and the gates take their clock about 340 ps
# ahead of it. The shift is estimated as a BUFx4's delay into one pin, 20 ps at SS and 10 ps at FF.
set gate_delays 0
set delay_ss 20.0
set delay_ff 10.0
foreach {gate_name slack} $gate_misses {
  set gate [$block findInst $gate_name]
  set clock_iterm [$gate findITerm CLK]
  set below [flops_below [[$gate findITerm GCLK] getNet]]
  if {![llength $below]} continue
  set slacks [flop_slacks $below]
  set enable_hold [pin_slack [sta_pin [$gate findITerm ENA]] min]
  # A later clock below the gate gives its registers more setup into them and more hold out of
  # them; it takes setup from the paths out of them, and hold from the paths into them, which the
  # hold repair below mends: those may not fall under zero here
  lassign $slacks d_setup d_hold q_setup q_hold
  if {$q_setup - $delay_ss < $setup_guard || $d_hold - $delay_ff < 0.0 || $enable_hold - $delay_ff < $hold_guard} {
    trim_note [format "setup %.1f ps at %s/ENA: no delay at its clock (%d registers below, slacks %.1f/%.1f/%.1f/%.1f, enable hold %.1f)" \
      $slack $gate_name [llength $below] {*}$slacks $enable_hold]
    continue
  }
  set pin [sta_pin $clock_iterm]
  lassign [mids $pin] before_ss before_ff
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name trim_gate_delay_$gate_delays -net_name trim_gate_delay_net_$gate_delays
  lassign [mids $pin] after_ss after_ff
  incr gate_delays
  trim_note [format "setup %.1f ps at %s/ENA: a BUFx4 at its clock, %.1f ps later at SS and %.1f ps at FF estimated (%d registers below)" \
    $slack $gate_name [expr {$after_ss - $before_ss}] [expr {$after_ff - $before_ff}] [llength $below]]
}
trim_note "$gate_delays clock gates delayed for setup at their enables"

# 1g. Port registers still early behind a clock gate with no leaf of its gating around them (1b)
# take a buffer at the gate's clock pin, where every port register below it then lies within the
# specification's 50 ps of the mean and the guards of 1f hold. On top run 35 the metadata
# cache's read data registers stood 60 to 61.4 ps ahead of the mean at SS behind the second copy
# of the phase 0 gate, which 1a could only move earlier, and sign-off read 62.8 ps of port skew.
# The shift is estimated as in 1f, a BUFx4's delay into one pin.
set early_delays 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set out [[$gate findITerm GCLK] getNet]
  if {$out eq "NULL"} continue
  set below [flops_below $out]
  set port_flops {}
  foreach flop $below {
    if {[dict exists $ports [$flop getName]]} {
      lappend port_flops $flop
    }
  }
  if {![llength $port_flops]} continue
  set earliest 0.0
  set after 0.0
  foreach flop $port_flops {
    lassign [deviation $flop] ss ff
    set earliest [expr {min($earliest, $ss, $ff)}]
    set after [expr {max($after, abs($ss + $delay_ss), abs($ff + $delay_ff))}]
  }
  if {$earliest >= -50.0} continue
  if {$after > 45.0} {
    trim_note [format "gate %s: port registers from %.1f ps from the mean, one BUFx4 at its clock leaves one %.1f ps from it" \
      [$gate getName] $earliest $after]
    continue
  }
  set slacks [flop_slacks $below]
  lassign $slacks d_setup d_hold q_setup q_hold
  set enable_hold [pin_slack [sta_pin [$gate findITerm ENA]] min]
  if {$q_setup - $delay_ss < $setup_guard || $d_hold - $delay_ff < 0.0 || $enable_hold - $delay_ff < $hold_guard} {
    trim_note [format "gate %s: port registers from %.1f ps from the mean, no delay at its clock (%d registers below, slacks %.1f/%.1f/%.1f/%.1f, enable hold %.1f)" \
      [$gate getName] $earliest [llength $below] {*}$slacks $enable_hold]
    continue
  }
  set pin [sta_pin [$gate findITerm CLK]]
  lassign [mids $pin] before_ss before_ff
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name trim_port_delay_$early_delays -net_name trim_port_delay_net_$early_delays
  lassign [mids $pin] after_ss after_ff
  incr early_delays
  trim_note [format "gate %s: port registers from %.1f ps from the mean, a BUFx4 at its clock, %.1f ps later at SS and %.1f ps at FF estimated (%d registers below, %d on ports)" \
    [$gate getName] $earliest [expr {$after_ss - $before_ss}] [expr {$after_ff - $before_ff}] [llength $below] [llength $port_flops]]
}
trim_note "$early_delays clock gates delayed for early port registers"

# Sizes for the slew repair below
set db [ord::get_db]

# 2. SHIFT HOLD
set shift_list [require_file $top_build/reports/trim_shift_hold.txt]
set channel [open $shift_list]
set delayed 0
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match #* $line]} continue
  if {[llength $line] != 5} {
    utl::error FLW 574 "unparsed line in $shift_list: $line"
  }
  lassign $line end slack start launch capture
  if {$slack >= $shift_margin} continue
  set pin [get_pins -quiet $end]
  if {![llength $pin] || [get_property $pin is_port]} {
    trim_note "shift hold $end: not a cell pin, left"
    continue
  }
  set setup [pin_slack $pin max]
  if {$setup < $shift_setup_need} {
    trim_note [format "shift hold %s (%.1f ps): functional setup slack %.1f ps, no delay cell" $end $slack $setup]
    continue
  }
  set cell [expr {$slack < -8.0 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
  set net [get_nets -of_objects $pin]
  insert_buffer -buffer_cell $cell -net $net -load_pins $pin -buffer_name trim_shift_$delayed \
    -net_name trim_shift_net_$delayed
  incr delayed
  trim_note [format "shift hold %s (%.1f ps, from %s): %s, functional setup slack %.1f ps before" $end $slack $start $cell $setup]
}
close $channel

# 3. HOLD, SLEW AND SETUP
# TRIM_DRY stops here, with the decisions above in the log and nothing written
if {[info exists ::env(TRIM_DRY)]} {
  close $trim_log
  exit
}
set_dont_use $dont_use_cells
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -setup_margin 20 -max_buffer_percent 1
set_dont_use $hold_cells
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set repeaters 0
foreach {-> pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} continue
  set net [get_nets -of_objects $pin]
  set driver ""
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      set driver [get_cells -of_objects $other]
    }
  }
  if {$driver eq ""} continue
  # A buffer halfway between the driver and the pin takes the far half of the wire; one size up
  # of the driver alone left 395 ps of 411 (trim trial on top run 31)
  set load [sta::sta_to_db_pin $pin]
  set source [sta::sta_to_db_pin [lindex [get_pins -of_objects $net -filter "direction == output"] 0]]
  lassign [$load getAvgXY] - load_x load_y
  lassign [$source getAvgXY] - source_x source_y
  set x [expr {($load_x + $source_x) / 2000.0}]
  set y [expr {($load_y + $source_y) / 2000.0}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -load_pins $pin -location [list $x $y] \
    -buffer_name trim_slew_$repeaters -net_name trim_slew_net_$repeaters
  incr repeaters
  trim_note [format "slew at %s: a BUFx4 at (%.1f, %.1f) um, halfway from %s" $pin_name $x $y [get_full_name $driver]]
}
global_route -end_incremental -allow_congestion
global_route -start_incremental
if {[catch {repair_timing -setup -setup_margin 10 -skip_buffering} message]} {
  utl::warn FLW 578 "setup repair stopped: $message"
}
# The setup repair sizes and swaps cells on paths whose hold it does not guard: on top run 33 it
# left an SRAM data input (wd_in[3] of way 0) at -19.0 ps of hold at FF, so hold is repaired again
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 1
set_dont_use $hold_cells
lassign [port_spread] worst worst_name outside
trim_note [format "port registers after the repair: worst %.1f ps from the mean at %s, %d outside 50 ps" $worst $worst_name $outside]
close $trim_log

# ROUTING
eco_legalize
set violations [eco_route trim]
check_antennas -report_file $top_build/reports/trim_antenna.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

# OUTPUTS
# The database and DEF are written before any extraction, which would drop the router's patches
write_db $top_build/9_1_trim.odb
write_def $top_build/9_1_trim.def
write_verilog $top_build/9_1_trim.v
if {$violations > 0} {
  utl::error FLW 593 "$violations violations after the trim ECO's detailed routing, see reports/trim_drc.rpt"
}
if {![[ord::get_db_block] designIsRouted 0]} {
  utl::error FLW 594 "unrouted nets are left"
}
