set_thread_count $::env(THREADS)
set views $::env(HANDOFF_VIEWS)
set database $::env(TOP_DB)
set corner $::env(CORNER)

foreach input [list $database $::env(SLICE_LIB)] {
  if {![file exists $input]} {
    error "missing input: $input"
  }
}

# LIBERTY FOR THIS CORNER ONLY
set ::env(MACROS) "fakeram7_256x34 fakeram_256x64"
source [file dirname [info script]]/platform.tcl
suppress_message STA 1212
foreach vt {R L SL} {
  foreach lib [cell_libs $corner $vt] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_liberty $::env(SLICE_LIB)
read_db $database

# ABSTRACT AND PARASITICS
# The abstract is written before extraction, which drops the router's patches. The kit has one
# extraction rule set, so one SPEF serves every corner.
if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/rop_top.lef
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $views/rop_top.spef
  exit
}

# TIMING MODEL
# Driving cells would be counted into every arc of the model, so this SDC has none
if {![file exists $views/rop_top.spef]} {
  error "missing input: $views/rop_top.spef"
}
read_sdc [file dirname [info script]]/handoff_top.sdc
set_propagated_clock [all_clocks]
read_spef $views/rop_top.spef
write_timing_model -library_name rop_top_$corner -cell_name rop_top $views/rop_top_$corner.lib

# INPUT SLEW LIMIT
# The model carries no slew limit, so each input pin gets the kit's default max transition, as the
# slice's views do
set max_transition 320
set channel [open $views/rop_top_$corner.lib]
set text [read $channel]
close $channel
set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $max_transition;" text]
if {$count < 100} {
  error "only $count input pins found in the $corner view"
}
set channel [open $views/rop_top_$corner.lib w]
puts -nonewline $channel $text
close $channel
utl::info FLW 490 "$count input pins of the $corner view limited to $max_transition ps"
