# Supply grid

# Connect every supply pin
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS!$} -ground
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Build the core ring and mesh on the top metals
# TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side,
# so every pair of rings and straps is spaced 5 um. The ring is joined to the
# supply pads only after the grid is built, so that no other pad feeds it.
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {5.0} \
  -core_offsets {5.0}
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins

# Tap the Metal1 rails every 37.8 um. At twice that pitch, clusters of busy
# cells on one rail segment dropped over 3% in the estimate at placement.
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {3.0} -spacing {5.0} -pitch {37.8} \
  -offset {13.6} -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {10.0} -spacing {5.0} -pitch {75.6} \
  -offset {13.6} -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# Cross the SRAM supply pins with Metal5 straps
# VDD!, VDDARRAY! and VSS! run upright on Metal4 and the stock grid never
# reaches them. The straps keep a 12 um pitch, so that even the 19 um of
# VDDARRAY! gets a VDD strap in either orientation.
define_pdn_grid -name {sram} -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -voltage_domains {CORE} -grid_over_boundary
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.0} -spacing {4.0} -pitch {12.0} \
  -offset {2.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
