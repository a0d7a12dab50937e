source [file join [file dirname [info script]] check_floorplan_lib.tcl]
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

new_block rop_slice 40 40 2

# Logic, a third of it SLVT
add_logic 10 3 3 37 10 NAND2x1_ASAP7_75t_L
for {set i 0} {$i < 100} {incr i} {
  add_inst INVx1_ASAP7_75t_SL "fast_$i" [expr {3 + ($i % 40) * 0.216}] [expr {12 + ($i / 40) * 0.27}]
}

# Hold buffers at about a quarter of the cell area, one of them an inverter
for {set i 1} {$i <= 30} {incr i} {
  add_inst HB4xp67_ASAP7_75t_R "hold$i" [expr {3 + ($i % 20) * 0.6}] [expr {20 + ($i / 20) * 0.27}]
}
add_inst INVx2_ASAP7_75t_R hold31 20 25
# Delay cells of the slice's hold stage and of the top's trim count as hold cells too: 34 in all
add_inst HB1xp67_ASAP7_75t_R slice_hold_0 15 22
add_inst HB1xp67_ASAP7_75t_R slice_hold_1 16 22
add_inst HB1xp67_ASAP7_75t_R trim_shift_0 17 22
add_inst HB1xp67_ASAP7_75t_R trim_shift_1 18 22

# A cell of no known threshold voltage
set library [odb::dbLib_create $db custom $tech]
set master [odb::dbMaster_create $library MYSTERYx1]
$master setType CORE
$master setWidth [dbu 0.216]
$master setHeight [dbu 0.27]
$master setFrozen
add_inst MYSTERYx1 mystery 30 25

# Taps and fill, which count in neither figure
for {set i 0} {$i < 20} {incr i} {
  add_inst TAPCELL_ASAP7_75t_R "tap_$i" [expr {3 + $i}] 30
  add_inst DECAPx10_ASAP7_75t_SL "decap_$i" [expr {3 + $i}] 32
}

odb::write_db $db $::env(BAD_ODB)
