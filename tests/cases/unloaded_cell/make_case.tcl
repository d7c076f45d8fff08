# Unloaded cell case

# Leave two cells of a copy of a final layout driving nothing, as the flow
# once did: a buffer whose loads are moved to its input net, and a tie cell
# on a net of its own
source [file join [file dirname [info script]] .. .. .. scripts session.tcl]
puts "Unloaded cell case: reading $::env(CASE_INPUT)"
read_layout [file normalize $::env(CASE_INPUT)]
set block [ord::get_db_block]

# Take the first buffer in name order whose input and output are on nets and
# whose output reaches no port
set buffer "NULL"
foreach name [lsort [lmap inst [$block getInsts] {
  expr { [string match sg13g2_buf_* [[$inst getMaster] getName]] ? [$inst getName] : [continue] }
}]] {
  set inst [$block findInst $name]
  set output_net [[$inst findITerm X] getNet]
  if { [[$inst findITerm A] getNet] != "NULL" && $output_net != "NULL" && [llength [$output_net getBTerms]] == 0 } {
    set buffer $inst
    break
  }
}
if { $buffer == "NULL" } {
  puts "Unloaded cell case: the layout holds no connected buffer"
  exit 1
}

# Move the buffer's loads onto its input net
set input_net [[$buffer findITerm A] getNet]
set moved 0
foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
  if { [$iterm getIoType] == "OUTPUT" } {
    continue
  }
  $iterm disconnect
  $iterm connect $input_net
  incr moved
}

# Add a tie cell beside it with a net of its own
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_unloaded_tie]
set net [odb::dbNet_create $block case_unloaded_tie_net]
[$tie findITerm L_LO] connect $net
$tie setLocation {*}[$buffer getLocation]
$tie setPlacementStatus PLACED

puts "Unloaded cell case: [$buffer getName] bypassed ($moved loads moved), case_unloaded_tie added,\
  writing $::env(CASE_OUTPUT)"
write_def $::env(CASE_OUTPUT)
