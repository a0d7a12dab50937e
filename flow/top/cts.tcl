source [file dirname [info script]]/setup.tcl

load_top_corners $top_build/5_place.odb
read_sdc_strict $::env(SDC)
set_top_rc
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit's clock wire estimate is for a thin layer; the tree is routed on M5 and above
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Off the tree while it is built, since the builder would give the SRAMs a macro tree of their
# own, clocked well ahead of the registers
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    dict set sram_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

# TREE
# The builder balances each clock gate and macro by the insertion delay below it, the slices'
# from their views
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# Clusters of at most 8 flops within 15 um: the gated groups are scattered, and at 20 flops in
# 40 um their leaf nets carried 40 fF of wire and up to 275 ps of slew at SS, at 12 in 20 um
# 112 ps, where 60 ps at TT is the limit
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 15 \
  -apply_ndr none
set_propagated_clock [all_clocks]
repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM takes the leaf net of its own clock whose buffer is nearest to its clock pin
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}
dict for {sram net} $sram_clocks {
  set pin_box [[$sram findITerm clk] getBBox]
  set sram_x [$pin_box xMin]
  set sram_y [$pin_box yMin]
  set best ""
  foreach leaf [leaf_nets $net] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    utl::error FLW 471 "no leaf of [$net getName] for [$sram getName]"
  }
  [$sram findITerm clk] connect [lindex $best 1]
  utl::info FLW 472 "[$sram getName] clock on [[lindex $best 1] getName]"
}
estimate_parasitics -placement

# APB CLOCK IN SHIFT
# In shift the APB flops take phase 0 through the clock mux, which the tree builder left at the
# root of phase 0's tree, hundreds of ps ahead of the top's other registers. The mux input moves
# to the net of that tree whose arrival, with the mux and the APB tree added, lands nearest the
# mean arrival at the top's registers. The delay behind the mux is taken on pclk's side, since
# the APB clock defined at the mux output stops phase 0 there.
proc mean_arrival {pins clock} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $clock]}]
  }
  return [expr {$total / [llength $pins]}]
}
set apb_flops [lmap pin [all_registers -clock apb_clock -clock_pins] {get_full_name $pin}]
set core_flops {}
foreach pin [lmap pin [all_registers -clock clk -clock_pins] {get_full_name $pin}] {
  if {$pin ni $apb_flops && ![string match u_clock_reset.* $pin] &&
      [get_property [get_cells -of_objects [get_pins $pin]] ref_name] eq $scan_flop_cell} {
    lappend core_flops $pin
  }
}
set core_mean [mean_arrival $core_flops clk]
set behind_mux [expr {[mean_arrival $apb_flops apb_clock] - [clock_arrival u_clock_reset.u_apb_clock_mux/B1 pclk]}]
set apb_before [expr {[clock_arrival u_clock_reset.u_apb_clock_mux/A1 clk] + $behind_mux}]
set target [expr {$core_mean - $behind_mux}]
set mux_input [sta::sta_to_db_pin [get_pins u_clock_reset.u_apb_clock_mux/A1]]
set phase0_net [[[$block findInst {u_clock_reset.g_phase\[0\].u_gate.u_icg}] findITerm GCLK] getNet]
set best [list [expr {abs([clock_arrival u_clock_reset.u_apb_clock_mux/A1 clk] - $target)}] [$mux_input getNet]]
set pending [list $phase0_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set arrival [clock_arrival [$driver getName]/Y clk]
    if {abs($arrival - $target) < [lindex $best 0]} {
      set best [list [expr {abs($arrival - $target)}] $net]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}
$mux_input connect [lindex $best 1]
estimate_parasitics -placement
utl::info FLW 477 [format "APB clock in shift: mux on %s, APB flops at %.1f ps before, %.1f ps after, top's registers %.1f ps" \
  [[$mux_input getNet] getName] $apb_before [expr {[clock_arrival u_clock_reset.u_apb_clock_mux/A1 clk] + $behind_mux}] $core_mean]

# RING, OWNER, TIES, LEAVES AND PORT REGISTERS
source [file dirname [info script]]/cts_balance.tcl

# SLICE CLOCK PINS
# A slice's registers must take the clock when the top's do, so the arrival at its clk pin plus
# its own insertion delay is brought to the mean arrival at the top's registers: buffers ahead
# of the pin where the slice is early, ahead of phase gate 0 where the top is.
lassign [slice_insertion SS] insertion view_clock
set tolerance 8.0
proc top_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_clock_reset.* $name] || [get_property [get_cells -of_objects $pin] ref_name] ne $::scan_flop_cell} continue
    set total [expr {$total + [late_arrival $name]}]
    incr count
  }
  return [expr {$total / $count}]
}
proc slice_offsets {} {
  global insertion
  set mean [top_mean_arrival]
  set offsets {}
  for {set n 0} {$n < 4} {incr n} {
    lappend offsets [expr {$mean - [late_arrival u_slice$n/clk] - $insertion}]
  }
  return $offsets
}
# The buffer is made in the database, since insert_buffer crashes on a net whose only load is
# the pin (the slice's clk pin after the tree)
proc delay_pin {pin} {
  global block
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set count 0
  while {[$block findInst clk_delay_$count] ne "NULL"} {
    incr count
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] clk_delay_$count]
  set delayed [odb::dbNet_create $block clk_delay_${count}_net]
  $delayed setSigType CLOCK
  $iterm disconnect
  $iterm connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  return [list $iterm $net $buffer $delayed]
}
proc undo_delay {inserted} {
  lassign $inserted iterm net buffer delayed
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed
  estimate_parasitics -placement
}

# A buffer is a step of about 50 ps at SS, so it stays only where it brings the offset nearer 0
proc balance {pin index sign} {
  global tolerance
  set offsets [slice_offsets]
  for {set round 0} {$round < 12} {incr round} {
    if {$index eq "min"} {
      set before [tcl::mathfunc::min {*}$offsets]
      set worst [tcl::mathfunc::max {*}[lmap o $offsets {expr {abs($o)}}]]
    } else {
      set before [lindex $offsets $index]
      set worst [expr {abs($before)}]
    }
    if {$sign * $before <= $tolerance} break
    set inserted [delay_pin $pin]
    set offsets [slice_offsets]
    if {$index eq "min"} {
      set after [tcl::mathfunc::max {*}[lmap o $offsets {expr {abs($o)}}]]
    } else {
      set after [expr {abs([lindex $offsets $index])}]
    }
    if {$after >= $worst} {
      undo_delay $inserted
      break
    }
  }
}
set phase0_gate [get_full_name [get_cells {u_clock_reset.g_phase\[0\].u_gate.u_icg}]]
set offsets [slice_offsets]
utl::info FLW 473 "slice insertion [format %.1f $insertion] ps, offsets before balancing [lmap o $offsets {format %.1f $o}] ps"
# Views of a slice without its tree have no insertion to match and a clk pin that carries the
# whole clock net, so the pins are left as the tree builder made them
if {$view_clock eq "propagated"} {
  balance $phase0_gate/CLK min -1
  for {set n 0} {$n < 4} {incr n} {
    balance u_slice$n/clk $n 1
  }
  set offsets [slice_offsets]
  utl::info FLW 474 "offsets after balancing [lmap o $offsets {format %.1f $o}] ps"
} else {
  utl::warn FLW 476 "slice views with an ideal clock, clk pins not balanced"
}

# PLACEMENT OF THE TREE
detailed_placement
estimate_parasitics -placement

# COPIES OF THE PHASE 0 GATE
# The tree builder copies the phase 0 gate where its registers lie apart. The shift constraints
# find the copies by name, and flat timing and the shift list compare the number that they
# found with the number written here.
set phase0_copies 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {clone_*_u_clock_reset.g_phase\[0\].u_gate.u_icg} [string map {\\ {}} [$inst getName]]]} {
    incr phase0_copies
  }
}
file mkdir $top_build/reports
set channel [open $top_build/reports/phase0_copies.txt w]
puts $channel $phase0_copies
close $channel
utl::info FLW 630 "$phase0_copies copies of the phase 0 gate"

global_connect
check_supplies
write_db $top_build/6_1_cts.odb
