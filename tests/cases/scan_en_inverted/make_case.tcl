# Scan enable inverted case

# Put one inverter in front of one scan flop's scan enable in a copy of a final
# layout, so that the flop shifts in operation and captures in shift
source [file join [file dirname [info script]] .. .. .. scripts session.tcl]
puts "Scan enable inverted case: reading $::env(CASE_INPUT)"
read_layout [file normalize $::env(CASE_INPUT)]
set block [ord::get_db_block]

# Take the first scan flop in name order
set flops [lsort [lmap inst [$block getInsts] {
  expr { [$inst findITerm SCE] != "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]] ? [$inst getName] : [continue] }
}]]
if { [llength $flops] == 0 } {
  puts "Scan enable inverted case: the layout holds no scan flop"
  exit 1
}
set flop [$block findInst [lindex $flops 0]]

# Drive its scan enable through a new inverter beside it
set sce [$flop findITerm SCE]
set old_net [$sce getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] case_scan_en_inverter]
set net [odb::dbNet_create $block case_scan_en_inverted]
$sce disconnect
$sce connect $net
[$inverter findITerm A] connect $old_net
[$inverter findITerm Y] connect $net
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED

puts "Scan enable inverted case: [$flop getName]/SCE inverted, writing $::env(CASE_OUTPUT)"
write_def $::env(CASE_OUTPUT)
