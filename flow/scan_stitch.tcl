# Scan chain stitch

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Collect the scan flops where global placement put them
set flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# Cut the die into vertical stripes of equal flop counts, one chain each
set flops [lsort -integer -index 0 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Run north through the stripe's west half and back south through its east half, so that both
  # ends of the chain lie at the south edge
  set half [expr {($length + 1) / 2}]
  set north [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
  lappend chains [lmap flop [concat $north $south] {lindex $flop 2}]
}

# Connect a port's net, making one where the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Wire scan_in to the first flop, each flop to the next and the last to scan_out
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach flops $chains {
  set net [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_${chain}_[llength [$block getNets]]"]
      [$inst findITerm QN] connect $net
    }
  }

  # Drop the tie cell that held scan_out low in the RTL
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    if {![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {![llength [$tied getITerms]]} {
        odb::dbNet_destroy $tied
      }
    }
  }
  $out connect $net

  puts $chain_file "$chain [llength $flops] [lmap inst $flops {$inst getName}]"
  puts "scan_stitch: chain $chain, [llength $flops] flops"
  incr chain
}
close $chain_file
puts "scan_stitch: $flop_count flops in $chain_count chains"
