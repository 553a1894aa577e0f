# Rottnest-RSC power grid

source flow/common.tcl

read_db [stage_path 3_4_reserve.odb]
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid: rails, straps, M7 joins and the top mesh with its pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Keep the M7 straps in the free part of each reserved period
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch $reserve_pitch -offset 1.0
# The mesh pitch is 10.8 um: at 21.6 um the drop reached 5.0% under the tag macro at the north edge (run record r10)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6-M7 and M8-M9 cuts as the deck wants, wider than pdngen's default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the macros' M4 supply pins, which run east to west on every upright macro: M5 straps cross them
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 R180 MX MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check every supply pin and both grids
check_supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_5_pdn.odb
