# Layout picture

source [file join [file dirname [info script]] session.tcl]

# Draw the DEF named by PICTURE_DEF into PICTURE_PNG at PICTURE_SIZE pixels,
# without fill and decap cells
set def_file [require_env PICTURE_DEF]
set picture [require_env PICTURE_PNG]
set size 900
if { [info exists ::env(PICTURE_SIZE)] } {
  set size $::env(PICTURE_SIZE)
}
if { ![file exists $def_file] } {
  fail_now "no DEF $def_file"
}

# Read the layout
read_layout $def_file

# Draw it with the top metals hidden, since the grid would cover the cells
set options {}
foreach control {Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2 "Instances/Physical/Fill cell" Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
save_image -resolution [expr { [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / $size }] \
  {*}$options $picture
puts "Picture written to $picture"
