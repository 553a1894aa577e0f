# Vt mix check case: RVT inverters and NAND gates swapped to SLVT

source flow/common.tcl

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^((INV|NAND2|NOR2|AO21)x[0-9]+)_ASAP7_75t_R$} [$master getName] -> base]} continue
  set slvt [$db findMaster "${base}_ASAP7_75t_SL"]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "vt_swap: $swapped RVT cells swapped to SLVT"
write_db $::env(CASE_OUT)
