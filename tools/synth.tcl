# Chip synthesis

# Arguments: netlist, report folder, stages folder, constraints, then the RTL files
lassign $argv netlist reports stages constraints
set sources [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Read the slow corner, standard cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# Read the layers for the wire estimate
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Bar cells that only the RTL or the layout may place. Pads would otherwise serve as buffers, muxes
# stand only behind their wrappers, scan flops are swapped in after the floorplan, and delay cells
# are left to hold repair. The clock gate with a test enable stays free for inferred gates.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_sdf* sg13g2_dfrbp_2
  sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_ebufn* sg13g2_einvn*
  sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $threads

# Keep every register of the RTL under its own name and polarity, synchronizer stages and equal
# registers included, so that equivalence and the netlist checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Every port meets a pad cell, so the layout adds no port buffers
set_layout_estimate -no_port_buffers

# Read the design
read_slang -top acr_chip {*}$sources
link_design acr_chip

# Keep the cells that the wrappers place, even where their inputs are constant, and the stagger's
# delay cells in front of the output pads, whose delay is designed
foreach master {sg13g2_slgcp_1 sg13g2_mux2_2 sg13g2_mux2_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  set placed [get_cells -hierarchical -quiet -filter "ref_name == $master"]
  puts "Keeping [llength $placed] instances of $master"
  if {[llength $placed]} {
    set_dont_touch $placed
  }
}

# Time against the functional constraints, and with clock gating on, against those of the gates
set clock_gating [expr {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)}]
read_sdc $constraints
set gating [file join [file dirname $constraints] synthesis]
if {$clock_gating} {
  read_sdc [file join $gating clock_gating.sdc]

  # Read the registers that stay ungated
  set ungated {}
  set list [open [file join $gating ungated_registers.txt]]
  foreach line [split [read $list] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lappend ungated [lindex [split $line "\t"] 0]
  }
  close $list
  puts "Leaving [llength $ungated] registers ungated"

  # Gate the clocks of enabled registers, at most 8 to a gate
  set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8 -except $ungated
} else {
  puts "Clock gating off"
}

# Build the netlist
file mkdir $reports
synthesize -stages $stages
report_results
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_memories > $reports/memories.txt
report_self_check > $reports/self_check.txt
write_register_record -flat $reports/registers.tsv

# Time the gate enables against the gates' clock lead
if {$clock_gating} {
  read_sdc [file join $gating gate_earliness.sdc]
  set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
  report_checks -path_count 40 -to [get_pins -of_objects $gates -filter "name == GATE"] > $reports/gate_enables.txt
  set channel [open $reports/gate_enables.txt]
  puts "Gate enables with the clock lead: [gets $channel]"
  close $channel
}

# Write the netlist
write_netlist -flat $netlist
