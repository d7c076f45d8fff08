# Global placement set-up

source [file join [file dirname [info script]] nco_band.tcl]

# Gather each inferred clock gate with its registers
# Synthesis groups a gate's registers by enable and bit order, not by place,
# so global placement is given each group as a cluster and keeps it together.
set gate_clusters 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] || [string match *u_freq_gate* [$inst getName]] } {
    continue
  }
  set cluster [list [$inst getName]]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend cluster [[$iterm getInst] getName]
    }
  }
  placement_cluster $cluster
  incr gate_clusters
}
puts "Placement: $gate_clusters clock gates gathered with their registers"
