# Port bands

# Interfaces whose data ports stand in a band of one edge, with their registers fenced beside it:
# name, port patterns, edge, and the band's middle as a share of the edge from its south or west end.
# The AXI band keeps clear of the clock pin at the middle of the north edge, and takes axi_phase, which
# the SoC's AXI side reads.
proc port_bands {} {
  return {
    {coef  {coef_*}              left  0.50}
    {resid {resid_*}             right 0.50}
    {axi   {s_axi_* axi_phase}   top   0.15}
  }
}

# List the ports whose names match any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Give the band of an edge for a number of pins, in um along the edge
proc band_span {edge middle count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge in {left right}} {
    set low [expr {double([$die yMin]) / $dbu}]
    set high [expr {double([$die yMax]) / $dbu}]
  } else {
    set low [expr {double([$die xMin]) / $dbu}]
    set high [expr {double([$die xMax]) / $dbu}]
  }
  set length [expr {$count * $::env(PORT_BAND_PER_PIN)}]
  set centre [expr {$low + $middle * ($high - $low)}]
  set start [expr {max($low, $centre - $length / 2)}]
  return [list $start [expr {min($high, $start + $length)}]]
}

# Say whether a cell is a buffer or an inverter: one signal input, one output, no state
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Find the cells between a port and its register, and the register: through buffers and inverters, and
# for an input through one gate more where that gate loads at most two registers (a hold enable)
proc port_cells {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || $inst in $cells} continue
        lappend cells $inst
        if {![is_repeater $inst]} continue
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {!$input} {
    return $cells
  }
  foreach gate $cells {
    if {[[$gate getMaster] isSequential] || [is_repeater $gate]} continue
    set registers {}
    foreach output [$gate getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend registers [$load getInst]
        }
      }
    }
    if {[llength $registers] <= 2} {
      lappend cells {*}$registers
    }
  }
  return [lsort -unique $cells]
}
