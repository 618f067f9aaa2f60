# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name without the escapes of the flat netlist
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Time clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5

# Find the clock gates, the divider and the test clock mux
set gates {}
set mux NULL
set mux_inverter NULL
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {$name eq "u_clk_rst/u_clk_mux/u_mux"} {
    set mux $inst
  } elseif {$name eq "u_clk_rst/u_clk_mux/u_inv"} {
    set mux_inverter $inst
  }
}
if {[llength $gates] != 8 || $mux eq "NULL"} {
  error "clock_tree: [llength $gates] clock gates and mux $mux, 8 gates and a mux expected"
}

# Trace the mux's divided-clock input back through inverters to the divider flop, keeping the cells
# on the way, which are part of clk_axi's source path
set divider NULL
set divider_path {}
set net [[$mux findITerm B1] getNet]
for {set depth 0} {$depth < 4 && $divider eq "NULL"} {incr depth} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set source [$iterm getInst]
    if {[[$source getMaster] isSequential]} {
      set divider $source
    } else {
      lappend divider_path $source
      foreach input [$source getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
  }
  if {$next eq "NULL"} break
  set net $next
}
if {$divider eq "NULL"} {
  error "clock_tree: no divider flop behind [plain_name $mux]"
}

# Find where clk enters
set clock_port [$block findBTerm clk]
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bank_y [expr {[$core yMax] - 4 * $row_height}]

# Put the divider, the mux and the clock gates in a bank below the clock pin
set bank [concat [list $divider] $divider_path [list $mux $mux_inverter] [lsort -command {apply {{a b} {
  string compare [string map {\\ {}} [$a getName]] [string map {\\ {}} [$b getName]]
}}} $gates]]
set pitch [expr {round(1.5 * $dbu)}]
set index 0
foreach inst $bank {
  if {$inst eq "NULL"} continue
  set offset [expr {($index % 2 ? 1 : -1) * (($index + 1) / 2) * $pitch}]
  set row [expr {$index / 6}]
  $inst setLocation [expr {$root_x + $offset}] [expr {$bank_y - $row * $row_height}]
  $inst setPlacementStatus PLACED
  incr index
}

# Drive the unit trunks and the divided clock with strong cells
set db [ord::get_db]
foreach inst $gates {
  $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
}
foreach inst $divider_path {
  if {[string match "INV*" [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster INVx4_ASAP7_75t_L]
  }
}

# Legalize the bank and fix it, since the tree builder would otherwise move the gates and the mux
# back towards their loads
detailed_placement
foreach inst $bank {
  if {$inst ne "NULL"} {
    $inst setPlacementStatus FIRM
  }
}
puts "clock_tree: divider [plain_name $divider], mux and [llength $gates] clock gates below the clock pin"

# Take the divider off the tree. It is clocked from the root after the tree is built, so that it
# stays out of the core skew group and clk_axi starts early.
set ::divider_clock [list $divider [[$divider findITerm CLK] getNet]]
[$divider findITerm CLK] disconnect

# Take the macros' clock pins off the tree. The tree builder would put them on a tree of their own,
# balanced apart from the flops, so they are hung on the register tree afterwards.
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clocks [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock_tree: [llength $::macro_clocks] macro clock pins held off the tree"
