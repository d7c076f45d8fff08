# Layout views for sign-off and equivalence

# Read the libraries and the saved database
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
puts "Reading $::env(LAYOUT_DB)"
read_db $::env(LAYOUT_DB)

# Write the DEF
puts "Writing $::env(LAYOUT_DEF)"
write_def $::env(LAYOUT_DEF)

# Find masters without a timing view, such as fill, corners and bond pads
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![llength [get_lib_cells -quiet [$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist without them
puts "Writing $::env(LAYOUT_NETLIST), leaving out [llength $physical] masters without a timing view"
write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
