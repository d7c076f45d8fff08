# Gate test enable case

# Tie one clock gate's test enable low in a copy of a placed layout, as
# synthesis leaves it, so that its registers would hold in a scan shift
source [file join [file dirname [info script]] .. .. .. scripts session.tcl]
puts "Gate test enable case: reading $::env(CASE_INPUT)"
read_layout [file normalize $::env(CASE_INPUT)]
set block [ord::get_db_block]

# Take the first gate in name order
set gates [lsort [lmap inst [$block getInsts] {
  expr { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? [$inst getName] : [continue] }
}]]
if { [llength $gates] == 0 } {
  puts "Gate test enable case: the layout holds no clock gate"
  exit 1
}
set gate [$block findInst [lindex $gates 0]]

# Move its test enable onto a new tie cell beside it
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_tie_low]
set net [odb::dbNet_create $block case_tie_low_net]
[$tie findITerm L_LO] connect $net
set sce [$gate findITerm SCE]
$sce disconnect
$sce connect $net
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED

puts "Gate test enable case: [$gate getName]/SCE tied low, writing $::env(CASE_OUTPUT)"
write_def $::env(CASE_OUTPUT)
