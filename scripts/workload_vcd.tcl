# Usage: tclsh workload_vcd.tcl VCD SCOPE... ; every SCOPE is a path such as rop_tb/dut/u_slice0
set vcd [lindex $argv 0]
set scopes [lrange $argv 1 end]

proc stop {message} {
  puts "sim-workload: FAIL $message"
  exit 1
}

if {![file exists $vcd] || [file size $vcd] == 0} {
  stop "no trace in $vcd"
}

# HEADER
set channel [open $vcd]
set stack {}
set found {}
set unit ""
set first ""
while {[gets $channel line] >= 0} {
  if {[regexp {\$scope\s+\S+\s+(\S+)} $line -> name]} {
    lappend stack $name
    dict set found [join $stack /] 1
  } elseif {[regexp {\$upscope} $line]} {
    set stack [lrange $stack 0 end-1]
  } elseif {[regexp {\$timescale\s+(\S+)} $line -> unit]} {
  } elseif {[regexp {^\s*(\d+\s*[munpf]?s)\s*$} $line -> given] && $unit eq ""} {
    set unit [string map {" " ""} $given]
  } elseif {[regexp {\$enddefinitions} $line]} {
    break
  }
}
if {[eof $channel]} {
  stop "$vcd has no end of definitions"
}
foreach scope $scopes {
  if {![dict exists $found $scope]} {
    stop "$vcd has no scope $scope"
  }
}

# WINDOW
# The first time stamp follows the header, the last is read from the file's tail
while {[gets $channel line] >= 0} {
  if {[regexp {^#(\d+)$} $line -> first]} break
}
if {$first eq ""} {
  stop "$vcd holds no time stamp"
}
set size [file size $vcd]
seek $channel [expr {max(0, $size - 1048576)}]
set last $first
foreach line [split [read $channel] \n] {
  if {[regexp {^#(\d+)$} $line -> stamp]} {
    set last $stamp
  }
}
close $channel

set scale [dict get {1s 1e9 1ms 1e6 1us 1e3 1ns 1.0 1ps 1e-3 1fs 1e-6 10ps 1e-2 100ps 1e-1} $unit]
set span_ns [expr {($last - $first) * $scale}]
if {$span_ns <= 0.0} {
  stop "$vcd spans no time (from #$first to #$last, $unit)"
}
puts [format "sim-workload: %s from %.3f ns to %.3f ns, %.1f ns, scopes %s" [file tail $vcd] \
  [expr {$first * $scale}] [expr {$last * $scale}] $span_ns [join $scopes ", "]]
