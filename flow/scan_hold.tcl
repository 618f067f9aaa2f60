# Scan hops between clock domains

# In shift mode the test mux hands clk to the AXI domain through a tree of its own, which reaches
# the AXI flops up to 50 ps after the earliest gated core branch at FF, while the functional
# constraints never time a hop from one domain into the other at one clock. Each scan hop that
# crosses between the domains therefore gets a delay cell in front of its scan input, and a hop into
# the AXI domain gets two, since one (about 17 ps at FF) left hold 5.5 ps short in run r16.

set scan_hold_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

# Read the clock-tree walk
source [file join [file dirname [file normalize [info script]]] clock_walk.tcl]

# Flop that drives a net, through buffers, delay cells and the inverter pairs of timing repair, or NULL
proc driving_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $driver
    }
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Find the AXI-domain flops below the test mux
set axi_flops {}
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_clk_rst/u_clk_mux/u_mux"} {
    foreach iterm [clock_tree_sinks [[$inst findITerm Y] getNet]] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match "ICG*" [$master getName]]} {
        dict set axi_flops [$iterm getInst] 1
      }
    }
  }
}
if {![dict size $axi_flops]} {
  error "scan_hold: no flops below the test clock mux"
}

# Put delay cells in front of each scan input whose chain comes from the other domain
set scan_hold_count 0
set scan_hold_hops 0
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set source [driving_flop [$input getNet]]
  if {$source eq "NULL"} continue
  set into_axi [dict exists $axi_flops $inst]
  if {$into_axi == [dict exists $axi_flops $source]} continue
  incr scan_hold_hops
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < 1 + $into_axi} {incr stage} {
    set feed [$input getNet]
    set cell [odb::dbInst_create $block $scan_hold_master "scanhold_$scan_hold_count"]
    set output [odb::dbNet_create $block "scanhold_net_$scan_hold_count"]
    incr scan_hold_count
    $input disconnect
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $output
    $input connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}
puts "scan_hold: [dict size $axi_flops] AXI-domain flops, $scan_hold_hops scan hops between domains delayed by $scan_hold_count cells"
