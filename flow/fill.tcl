# Rottnest-RSC fill

source flow/common.tcl

read_db [stage_path 8_3_eco.odb]

# Fill every gap in the rows with plain filler cells of each flavour, so that the implants match their neighbours
# Decap is left out because it would sit beside routed wires.
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply

save_stage 8_4_fill.odb
