# ==============================================================
# break_chain.tcl  Bad scan: chain 3 cut at its middle flop
# ==============================================================

# The middle flop of chain 3 in the chain listing loses its scan input
# to a tie-low net, so the flops behind it shift only zeros.

set block [ord::get_db_block]
set broken_chain 3

set members {}
set stream [open $::env(SCAN_LIST) r]
while {[gets $stream line] >= 0} {
  if {[regexp {^([0-9]+) (\S+)$} $line -> chain name] && $chain == $broken_chain} {
    lappend members $name
  }
}
close $stream
set victim [$block findInst [lindex $members [expr {[llength $members] / 2}]]]

set tie_net NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set tie_net [[$inst findITerm L_LO] getNet]
    if {$tie_net ne "NULL"} break
  }
}
if {$victim eq "NULL" || $tie_net eq "NULL"} {
  utl::error FLW 63 "no flop or tie-low net to break chain $broken_chain with"
}

set scan_data [$victim findITerm SCD]
puts "break_chain: [$victim getName] SCD from [[$scan_data getNet] getName] to [$tie_net getName]"
$scan_data disconnect
$scan_data connect $tie_net
