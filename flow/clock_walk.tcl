# Clock-tree walk

# Clock pins below a net, in the order met, through the tree's buffers and inverters. A clock gate's
# pin is a sink like a flop's, and the walk goes on through the gate only where asked.
proc clock_tree_sinks {net {through_gates 0}} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gate [string match "ICG*" [$master getName]]
        if {$gate || [$master isBlock] || [$master isSequential]} {
          lappend sinks $iterm
          if {$gate && $through_gates} {
            lappend next [[$inst findITerm GCLK] getNet]
          }
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}
