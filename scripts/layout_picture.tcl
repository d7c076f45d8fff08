# Layout picture

# Draw the DEF named by PICTURE_DEF into PICTURE_PNG at PICTURE_SIZE pixels,
# without fill and decap cells
foreach name {PICTURE_DEF PICTURE_PNG} {
  if { ![info exists ::env($name)] } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set size 900
if { [info exists ::env(PICTURE_SIZE)] } {
  set size $::env(PICTURE_SIZE)
}
if { ![file exists $::env(PICTURE_DEF)] } {
  puts "FAIL: no DEF $::env(PICTURE_DEF)"
  exit 1
}

# Read the layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_64x64_c2_bm_bist.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)

# Draw it with the top metals hidden, since the grid would cover the cells
set options {}
foreach control {Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2 "Instances/Physical/Fill cell" Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
save_image -resolution [expr { [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / $size }] \
  {*}$options $::env(PICTURE_PNG)
puts "Picture written to $::env(PICTURE_PNG)"
