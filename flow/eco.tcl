# Transform skip ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(STAGE_OUT)

# Save the database of a step beside the stage's reports
proc save_step {name} {
  write_db $::env(STAGE_OUT)/$name.odb
  puts "eco: saved step $name"
}

# Extract the routed wires and hand them to the timer at every corner
proc read_extraction {file} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}

# Print worst and total slack, setup at the slow corner and hold at the fast one
proc print_slack {tag} {
  foreach {corner kind} {slow max fast min} {
    puts [format "eco: %-9s %-5s %-4s WNS %8.1f ps  TNS %10.1f ps" $tag $corner $kind \
      [worst_slack -$kind -corner $corner] [total_negative_slack -$kind -corner $corner]]
  }
}

define_process_corner -ext_model_index 0 X
read_extraction $out/base.spef
print_slack base

# Note each cell's master and place and each net's pins, to find what the ECO touches
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {$iterm getName}]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Take the filler cells out, noting each, so that every one clear of the new cells goes back in place
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts "eco: [llength $fillers] filler cells taken out"

# Hold every placed cell where it stands
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental

# Apply the patch: new cells and nets, the endpoints' new cones, and the cells left driving nothing
set new_cells {}
set patch_touched {}
proc eco_cell {name master} {
  global db block new_cells
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no master $master"
  }
  lappend new_cells [odb::dbInst_create $block $cell_master $name]
}
proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}
proc eco_connect {inst_name pin net_name} {
  global block
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: no instance $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
proc eco_remove {inst_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name to remove"
  }
  odb::dbInst_destroy $inst
}
set near {}
proc eco_near {inst_name original_name} {
  global block near
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    error "eco: no instance $original_name to place $inst_name by"
  }
  dict set near $inst_name [$original getLocation]
}
proc eco_touched {net_name} {
  global patch_touched
  lappend patch_touched $net_name
}
source $::env(ECO_PATCH)
set power_pins [list VDD VSS]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in $power_pins} {
      $iterm connect [$block findNet $name]
    }
  }
}
puts "eco: [llength $new_cells] cells added by the patch"

# Start a copy of a layout cell where its original stands, and each other new cell at the mean place
# of the cells that its outputs drive and of the cells that drive its inputs, each counted once, so
# that a cone stands between its sources and its endpoint, then legalize the new cells alone. A cell
# next to new cells takes their places once they have one, so the passes settle the chains from both ends.
dict for {name location} $near {
  set inst [$block findInst $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $near [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set output [$iterm isOutputSignal]
      if {!$output && ![$iterm isInputSignal]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        if {$output ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] drives no placed cell"
  }
}
detailed_placement
check_placement
save_step patched

# Route the new and rewired nets, globally and then in detail
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}
proc touched_nets {} {
  global block cells_before nets_before
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master location
      if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  return $touched
}
# Swap the cells of failing setup paths to the fastest threshold voltage in place. The three
# threshold variants of a cell share its footprint and pin shapes, so no cell moves and no wire
# changes. Registers and the clock tree keep theirs.
proc swap_threshold {margin} {
  global block
  set swapped 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set count 0
    foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
                   -slack_max $margin] {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} continue
        set db_inst [$block findInst [get_full_name $inst]]
        if {[[$db_inst getMaster] isSequential]} continue
        if {![regsub {_ASAP7_75t_(R|L)$} [$cell name] {_ASAP7_75t_SL} target]} continue
        set clock 0
        foreach iterm [$db_inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
          }
        }
        if {$clock} continue
        set faster [get_lib_cells -quiet */$target]
        if {[llength $faster] == 0} continue
        replace_cell $inst [lindex $faster 0]
        incr count
      }
    }
    incr swapped $count
    if {$count == 0} break
  }
  puts "eco: $swapped cells of failing paths swapped to the fastest threshold voltage"
}

proc route_touched {tag} {
  global block out
  set touched [touched_nets]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $tag: [dict size $touched] nets to route"
  global_route -end_incremental -congestion_report_file $out/congestion_$tag.rpt
  detailed_route -output_drc $out/route_drc_$tag.rpt -verbose 1
  return [dict size $touched]
}
route_touched patched

# Every net that the patch names as rewired must have been routed again
set routed [touched_nets]
set untouched {}
foreach name $patch_touched {
  if {![dict exists $routed $name]} {
    lappend untouched $name
  }
}
if {[llength $untouched]} {
  error "eco: [llength $untouched] nets that the patch rewires were not routed again, [lindex $untouched 0] first"
}
read_extraction $out/patched.spef
print_slack patched
save_step routed

# Repair slew, capacitance, setup and hold on the extracted wires, then route what changed, in rounds
# until both meet. Every cell of the start database stays locked, so only new cells move, and setup
# repair leaves out its last step, which may change the clock tree. Cells of failing paths first take
# the fastest threshold voltage in place, which costs no cell and no wire.
source [file join [file dirname [file normalize [info script]]] hold_slew.tcl]
set nets_rerouted 0
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  repair_design
  swap_threshold 5
  repair_timing -setup -setup_margin 5 -skip_last_gasp -remap
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
  buffer_hold_slew $out/hold_slew_$round.rpt
  detailed_placement
  check_placement
  set nets_rerouted [route_touched repaired_$round]
  read_extraction $out/repaired_$round.spef
  print_slack repaired_$round
  save_step repaired_$round
  if {[worst_slack -max -corner slow] >= 0 && [worst_slack -min -corner fast] >= 0} break
}

# Repair antennas on the routed wires
set violations [check_antennas]
for {set round 1} {$violations && $round <= 3} {incr round} {
  repair_antennas
  detailed_route -output_drc $out/antenna_route_drc.rpt -verbose 1
  set violations [check_antennas]
}
puts "eco: antenna: $violations nets break the antenna rules"

# Put back every filler cell clear of the new and resized cells, then fill the gaps left beside them
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set changed_rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  set box [$inst getBBox]
  dict lappend changed_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set kept 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set filler_master [$db findMaster $master]
  set right [expr {$x + [$filler_master getWidth]}]
  set clash 0
  if {[dict exists $changed_rows $y]} {
    foreach span [dict get $changed_rows $y] {
      lassign $span left_edge right_edge
      if {$x < $right_edge && $left_edge < $right} {
        set clash 1
        break
      }
    }
  }
  if {$clash} continue
  set cell [odb::dbInst_create $block $filler_master $name]
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr kept
}
puts "eco: $kept of [llength $fillers] filler cells put back in place"
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Count what the ECO changed
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name before} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"
puts "eco: nets routed again $nets_rerouted"

write_db $::env(RESULTS_DIR)/5_route.odb
save_step final
