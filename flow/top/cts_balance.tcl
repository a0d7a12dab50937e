# A buffer of the clock tree at the centre of some of a net's loads, which it then drives
proc buffer_clock_loads {net iterms master prefix} {
  global block
  set count 0
  while {[$block findInst ${prefix}_$count] ne "NULL"} {
    incr count
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$count]
  set output [odb::dbNet_create $block ${prefix}_${count}_net]
  $output setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - item_x item_y
    incr x $item_x
    incr y $item_y
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net that feeds the buffer driving NET, or NET itself at a gate or the root
proc clock_net_above {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    return $net
  }
  return [[$driver findITerm A] getNet]
}

proc flop_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]] &&
        ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# PHASE RING
# The ring's registers feed the phase gates' enables, and the tree builder made them sinks of the
# register tree, about 800 ps behind the gates' own clock pins (shift setup -88.0 ps on top run
# 30). They take the clock of phase gate 0 instead, through a buffer of their own. The ring holds no scan flop, and its tie
# cells carry the registers' names.
set phase0_clock [[[$block findInst {u_clock_reset.g_phase\[0\].u_gate.u_icg}] findITerm CLK] getNet]
set ring {}
foreach inst [$block getInsts] {
  if {[string match {u_clock_reset.ring*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend ring $inst
  }
}
if {[llength $ring] != 5} {
  utl::error FLW 481 "[llength $ring] phase ring registers found, 5 expected"
}
buffer_clock_loads $phase0_clock [lmap inst $ring {$inst findITerm CLK}] BUFx4_ASAP7_75t_R clkring

# ROUND ROBIN OWNER
# The combiner's owner and lock registers decide the pop that loads each slice's entry through its
# clock gate, whose clock pin is a few hundred ps ahead of the registers (func setup -29.6 ps at
# u_combiner.owner[0] on top run 30). They take the clock two buffers above their leaf.
set owner {}
foreach inst [$block getInsts] {
  if {([string match {u_combiner.owner*} [$inst getName]] || [string match {u_combiner.locked$*} [$inst getName]]) &&
      [[$inst getMaster] isSequential]} {
    set pin [$inst findITerm CLK]
    set net [clock_net_above [clock_net_above [$pin getNet]]]
    $pin disconnect
    $pin connect $net
    lappend owner $inst
  }
}
if {[llength $owner] != 4} {
  utl::error FLW 482 "[llength $owner] owner and lock registers found, 4 expected"
}
estimate_parasitics -placement
utl::info FLW 483 [format "phase ring at %.1f ps, owner at %.1f ps" \
  [late_arrival [[lindex $ring 0] getName]/CLK] [late_arrival [[lindex $owner 0] getName]/CLK]]

# TIE CELLS
# The tree builder copies clock gates with their tie inputs, so one tie cell drove the test enable
# of phase gate 0 and both its copies, about 400 um apart (1,773 ps of slew on top run 30)
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# LONG LEAF NETS
# Where a gated group of registers lies in a long strip, its leaf net reached 120 ps of slew at TT
# (u_steering.g_lane[3], 16 registers over 125 um on top run 30). A leaf whose registers span more
# than 50 um is split along its longer side into pieces of 40 um or less. Where a buffer drives the
# leaf, each piece gets a copy of it on the same net, so the registers keep their arrival; behind a
# gate, each piece gets a buffer of its own.
set split_count 0
foreach net [$block getNets] {
  set pins [flop_clock_pins $net]
  if {[llength $pins] < 2 || [llength $pins] != [llength [$net getITerms]] - 1} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {max($width, $height)}]
  if {$span <= 50 * $dbu} continue
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index 0 [lmap pin $pins {list [lindex [$pin getAvgXY] $axis] $pin}]]
  set pieces [expr {int(ceil($span / (40.0 * $dbu)))}]
  set size [expr {int(ceil([llength $sorted] / double($pieces)))}]
  set copy [string match BUF* [[$driver getMaster] getName]]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lmap item [lrange $sorted $first [expr {$first + $size - 1}]] {lindex $item 1}]
    if {$copy} {
      buffer_clock_loads [[$driver findITerm A] getNet] $group [[$driver getMaster] getName] clkleaf
    } else {
      buffer_clock_loads $net $group BUFx8_ASAP7_75t_R clkleaf
    }
  }
  if {$copy} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  incr split_count
}
estimate_parasitics -placement
utl::info FLW 484 "$split_count long leaf nets split"

# PORT REGISTERS
# Each port register must take the clock within 50 ps of the mean arrival at all registers of
# clk, from which the port budgets count. Registers behind clock gates come early and those under
# the copies of phase gate 0 at the corners late (63.6 ps at SS on top run 30). The port registers
# of a leaf net that is early on average get a buffer of their own; those of a late leaf take the
# net above it, where the leaf's driver is a buffer and that net stays small.
# Until top run 31 the registers were those behind a port's buffers alone, and they were balanced
# around their own mean: routed, the combiner's output registers came 34 to 65 ps after the mean
# of all registers at SS, and l2w_valid_q, which also drives internal logic, 134 ps. The registers
# are now those on the timed paths from the functional inputs and to the outputs, as the budgets
# read them.
set port_flops {}
set functional_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk rst_n presetn}} {
    lappend functional_inputs $port
  }
}
proc port_flop_of {pin} {
  global block
  set cell [get_cells -of_objects $pin]
  if {![regexp {DFF|SDF} [get_property $cell ref_name]]} {
    return NULL
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [get_full_name $cell]]
  }
  return $inst
}
foreach path_end [find_timing_paths -from $functional_inputs -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1] {
  set clock [get_property $path_end endpoint_clock]
  if {$clock eq "" || [get_name $clock] ne "clk"} continue
  set inst [port_flop_of [get_property $path_end endpoint]]
  if {$inst ne "NULL"} {
    lappend port_flops $inst
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 50 -unique_paths_to_endpoint] {
  set clock [get_property $path_end startpoint_clock]
  if {$clock eq "" || [get_name $clock] ne "clk"} continue
  set pin [get_property $path_end startpoint]
  if {[get_property $pin is_port]} continue
  set inst [port_flop_of $pin]
  if {$inst ne "NULL"} {
    lappend port_flops $inst
  }
}
set port_flops [lsort -unique $port_flops]
proc all_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![regexp {DFF|SDF} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {![catch {clock_arrival [get_full_name $pin] clk} arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
proc port_arrivals {flops} {
  set arrivals {}
  foreach flop $flops {
    if {![catch {clock_arrival [$flop getName]/CLK clk} arrival]} {
      lappend arrivals $flop $arrival
    }
  }
  return $arrivals
}
proc port_spread {arrivals} {
  set values [dict values $arrivals]
  set mean [all_register_mean]
  return [list $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
}
set arrivals [port_arrivals $port_flops]
lassign [port_spread $arrivals] mean early late
utl::info FLW 485 [format "%d port registers clocked by clk: mean of all registers %.1f ps, ports %.1f to +%.1f ps" \
  [dict size $arrivals] $mean $early $late]
set tolerance 15.0
for {set round 0} {$round < 2} {incr round} {
  set leaves {}
  dict for {flop arrival} $arrivals {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop $arrival
  }
  set changed 0
  dict for {net members} $leaves {
    set values [dict values $members]
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
    if {$offset < -$tolerance} {
      # Groups of at most 8 registers within 20 um along the edge, each with a buffer at its centre
      set sorted [lsort -integer -index 0 [lmap flop [dict keys $members] {list [lindex [$flop getLocation] 0] $flop}]]
      set groups {}
      set group {}
      foreach item $sorted {
        lassign $item x flop
        if {[llength $group] == 8 || ([llength $group] && $x - $group_start > 20 * $dbu)} {
          lappend groups $group
          set group {}
        }
        if {![llength $group]} {
          set group_start $x
        }
        lappend group [$flop findITerm CLK]
      }
      lappend groups $group
      foreach group $groups {
        buffer_clock_loads $net $group BUFx4_ASAP7_75t_R clkport
      }
      incr changed
    } elseif {$offset > $tolerance && [clock_net_above $net] ne $net &&
              [llength [[clock_net_above $net] getITerms]] + [dict size $members] <= 16} {
      set above [clock_net_above $net]
      foreach flop [dict keys $members] {
        set pin [$flop findITerm CLK]
        $pin disconnect
        $pin connect $above
      }
      incr changed
    }
  }
  estimate_parasitics -placement
  set arrivals [port_arrivals $port_flops]
  lassign [port_spread $arrivals] mean early late
  utl::info FLW 485 [format "round %d, %d leaves moved: mean %.1f ps, %.1f to +%.1f ps" \
    $round $changed $mean $early $late]
  if {$changed == 0} break
}
