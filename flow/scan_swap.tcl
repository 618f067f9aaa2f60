# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Name without the escapes of the flat netlist
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Find the flops that drive a clock mux input through at most a few gates
proc clock_generators {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match "*/u_clk_mux/u_mux" [plain_name $inst]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set nets [list [$iterm getNet]]
      for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
          foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[[$source getMaster] isSequential]} {
              lappend found [$source getName]
            } else {
              foreach input [$source getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                  lappend next [$input getNet]
                }
              }
            }
          }
        }
        set nets $next
      }
    }
  }
  return $found
}

# Sort the flops into those to swap, those left out and those without a scan twin
set dividers [clock_generators $block]
set swap {}
set excluded {}
set no_twin {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match "ICG*" [$master getName]]} continue
  set name [plain_name $inst]
  if {[$inst getName] in $dividers} {
    lappend excluded $name
    continue
  }
  set skip 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend excluded $name
  } elseif {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
    lappend swap [list $inst "SDFHx${drive}_ASAP7_75t_$flavor"]
  } else {
    lappend no_twin "$name ([$master getName])"
  }
}

# Get the scan enable net
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the netlist has no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# Replace each flop by its scan twin under the same name, its shift input left for the stitch
foreach item $swap {
  lassign $item inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap: no master $twin_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
}

puts "scan_swap: [llength $swap] flops swapped, [llength $excluded] left out, [llength $no_twin] without a scan twin"
foreach name $excluded {
  puts "scan_swap: left out $name"
}
foreach name $no_twin {
  puts "scan_swap: no twin for $name"
}
