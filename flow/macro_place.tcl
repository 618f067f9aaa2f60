# Macro columns

# Columns from west to east, in the order of the pipe: instance pattern, master, which share of the
# sorted matches, and the side where the macros' users lie. A column whose users lie east is
# mirrored (MY), so that its pin edge faces them. No macro is turned.
set columns {
  {u_dequant/*    fakeram7_64x256   {0 1}   east}
  {u_coef_tile/*  fakeregfile_64x64 {0 2}   east}
  {u_coef_tile/*  fakeregfile_64x64 {1 2}   west}
  {u_lfnst/*      fakeram_256x128   {0 1}   west}
  {u_pass1/*      fakeram7_64x256   {0 1}   east}
  {u_transpose/*  fakeregfile_64x64 {0 4}   east}
  {u_transpose/*  fakeregfile_64x64 {1 4}   west}
  {u_transpose/*  fakeregfile_64x64 {2 4}   east}
  {u_transpose/*  fakeregfile_64x64 {3 4}   west}
  {u_pass2/*      fakeram7_64x256   {0 1}   west}
  {u_reorder/*    fakeregfile_64x64 {0 2}   east}
  {u_reorder/*    fakeregfile_64x64 {1 2}   west}
}

# Units whose logic fills each channel, from the west edge to the east edge. A channel lies between
# two columns unless the first faces west and the second east, which then stand back to back. A
# unit named in two channels has its area shared between them.
set channel_units {
  {u_coef_in}
  {u_dequant}
  {u_coef_tile}
  {u_lfnst}
  {u_pass1}
  {u_transpose}
  {u_transpose}
  {u_pass2}
  {u_reorder}
  {u_resid_out}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set edge_channel $::env(MACRO_EDGE_CHANNEL)
set inner_channel $::env(MACRO_CHANNEL)

# Leave room for place_macro to move a macro onto the track grid
set snap 0.5

# Name without the escapes of the flat netlist
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Find each column's macros by master and hierarchy
set placed {}
set column_insts {}
set column_widths {}
foreach column $columns {
  lassign $column pattern master_name share side
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [plain_name $inst]]} {
      lappend matches [list [plain_name $inst] $inst]
    }
  }
  set matches [lsort -dictionary -index 0 $matches]
  lassign $share part parts
  set count [expr {[llength $matches] / $parts}]
  set insts [lmap match [lrange $matches [expr {$part * $count}] [expr {($part + 1) * $count - 1}]] {lindex $match 1}]
  if {![llength $insts]} {
    puts "macro_place: no $master_name under $pattern"
  }
  lappend column_insts $insts
  set width 0.0
  foreach inst $insts {
    set width [expr {max($width, double([[$inst getMaster] getWidth]) / $dbu)}]
  }
  lappend column_widths $width
}

# Sum the cell area of each channel's units
set shares {}
foreach units $channel_units {
  foreach unit $units {
    dict incr shares $unit
  }
}
set channel_area [lrepeat [llength $channel_units] 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set unit [lindex [split [plain_name $inst] /] 0]
  if {![dict exists $shares $unit]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu / [dict get $shares $unit]}]
  set index 0
  foreach units $channel_units {
    if {$unit in $units} {
      lset channel_area $index [expr {[lindex $channel_area $index] + $area}]
    }
    incr index
  }
}

# Find where channels lie between columns
set gaps {}
set previous ""
foreach column $columns insts $column_insts {
  set side [lindex $column 3]
  if {![llength $insts]} {
    continue
  }
  lappend gaps [expr {$previous eq "" || !($previous eq "west" && $side eq "east")}]
  set previous $side
}
lappend gaps 1
set channel_count [tcl::mathop::+ {*}$gaps]
if {$channel_count != [llength $channel_units]} {
  error "macro_place: $channel_count channels between the columns, [llength $channel_units] listed"
}

# Find the channels that a pin edge faces. The others, at the die's edge behind a column, need no room
# for pin access or hold buffers, and their least width goes to the pass channels.
set facing {}
set previous ""
set gap_index 0
foreach column $columns insts $column_insts {
  if {![llength $insts]} continue
  set side [lindex $column 3]
  if {[lindex $gaps $gap_index]} {
    lappend facing [expr {$previous eq "east" || $side eq "west"}]
  }
  incr gap_index
  set previous $side
}
lappend facing [expr {$previous eq "east"}]

# Share the free width out so that every channel above its least width holds its cells at the same
# density. A share of the spare width on top of the least width left the two pass channels at 129%
# of their area while the edge channels stood under 10%, and global routing crowded the first one.
set free_width [expr {$core_width - [tcl::mathop::+ {*}$column_widths] - $snap * [llength $column_widths]}]
set least {}
set index 0
foreach units $channel_units faced $facing {
  set width [expr {$index == 0 || $index == $channel_count - 1 ? $edge_channel : $inner_channel}]
  lappend least [expr {$faced ? $width : $::env(MACRO_BACK_CHANNEL)}]
  incr index
}
puts "macro_place: channels faced by pin edges [join $facing {}]"
if {$free_width < [tcl::mathop::+ {*}$least]} {
  error [format "macro_place: the columns leave %.1f um of channels, %.1f um are needed" $free_width [tcl::mathop::+ {*}$least]]
}

# Raise the width per unit of cell area until the channels held at their least width stop changing
set held [lrepeat $channel_count 0]
while 1 {
  set held_width 0.0
  set open_area 0.0
  foreach minimum $least area $channel_area fixed $held {
    if {$fixed} {
      set held_width [expr {$held_width + $minimum}]
    } else {
      set open_area [expr {$open_area + $area}]
    }
  }
  set per_area [expr {$open_area > 0 ? ($free_width - $held_width) / $open_area : 0.0}]
  set changed 0
  set index 0
  foreach minimum $least area $channel_area fixed $held {
    if {!$fixed && $area * $per_area < $minimum} {
      lset held $index 1
      set changed 1
    }
    incr index
  }
  if {!$changed} break
}
set channel_widths {}
foreach minimum $least area $channel_area fixed $held {
  lappend channel_widths [expr {$fixed ? $minimum : $area * $per_area}]
}

# Place the columns, each centred in the core's height with even gaps
set x $core_x
set channel 0
set gap_index 0
foreach column $columns insts $column_insts width $column_widths {
  if {![llength $insts]} continue
  lassign $column pattern master_name share side
  if {[lindex $gaps $gap_index]} {
    puts [format "macro_place: channel %d (%s) %.2f um, %.0f um2 of cells" $channel \
      [join [lindex $channel_units $channel]] [lindex $channel_widths $channel] [lindex $channel_area $channel]]
    set x [expr {$x + [lindex $channel_widths $channel]}]
    incr channel
  }
  incr gap_index

  set heights [lmap inst $insts {expr {double([[$inst getMaster] getHeight]) / $dbu}}]
  set free_height [expr {$core_height - [tcl::mathop::+ {*}$heights]}]
  set count [llength $insts]
  set space [expr {$free_height / ($count + 1)}]
  if {$space < $edge_channel + $snap} {
    set edge [expr {$edge_channel + $snap}]
    set space [expr {$count > 1 ? ($free_height - 2 * $edge) / ($count - 1) : 0}]
  } else {
    set edge $space
  }
  set orientation [expr {$side eq "east" ? "MY" : "R0"}]
  set y [expr {$core_y + $edge}]
  foreach inst $insts height $heights {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height + $space}]
  }
  puts [format "macro_place: %-14s %2d x %-18s at x %7.2f, %s" $pattern $count $master_name $x $orientation]
  set x [expr {$x + $width + $snap}]
}
puts [format "macro_place: channel %d (%s) %.2f um, %.0f um2 of cells" $channel \
  [join [lindex $channel_units $channel]] [lindex $channel_widths $channel] [lindex $channel_area $channel]]

# Keep the global placer out of a strip in front of the pin edges of the 64x256 macros and out of the
# gaps between them. Their pins stand about twice as dense as those of the register files, and global
# routing crowded the channel where a gap between two of them opens onto the pin edge. The blockages are
# soft because the row end cells lie under them.
set strip 4.32
set kept_free 0
foreach column $columns insts $column_insts {
  lassign $column pattern master_name share side
  if {$master_name ne "fakeram7_64x256" || ![llength $insts]} continue
  set boxes [lsort -integer -index 1 [lmap inst $insts {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  lassign [lindex $boxes 0] x_low y_low x_high
  set y_high [lindex $boxes end 3]
  set width [expr {round($strip * $dbu)}]
  set areas {}
  if {$side eq "east"} {
    lappend areas [list $x_high $y_low [expr {$x_high + $width}] $y_high]
  } else {
    lappend areas [list [expr {$x_low - $width}] $y_low $x_low $y_high]
  }
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    lappend areas [list $x_low [lindex $lower 3] $x_high [lindex $upper 1]]
  }
  foreach area $areas {
    set blockage [odb::dbBlockage_create $block {*}$area]
    $blockage setSoft
    incr kept_free
  }
}
puts "macro_place: $kept_free soft blockages at the pin edges and gaps of the 64x256 columns"

# Every macro must have found its column
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro_place: [plain_name $inst] matches no column"
  }
}
