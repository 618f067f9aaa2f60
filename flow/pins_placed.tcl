# Pins against the placed cells

source [file join [file dirname [info script]] pins.tcl]

# Put the cells between each port and its register on the register, and into its fence. The port
# buffers are added after the fences are made, and global placement leaves them and the gates of hold
# enables halfway to where the first pin placement put the pins.
set block [ord::get_db_block]
set moved 0
foreach band [port_bands] {
  foreach name [ports_matching [lindex $band 1]] {
    set cells [port_cells [$block findBTerm $name]]
    set register ""
    set group "NULL"
    foreach inst $cells {
      if {[[$inst getMaster] isSequential] && $register eq ""} {
        set register $inst
      }
      if {[$inst getGroup] ne "NULL"} {
        set group [$inst getGroup]
      }
    }
    if {$register eq "" || $group eq "NULL"} continue
    lassign [$register getLocation] x y
    foreach inst $cells {
      if {[[$inst getMaster] isSequential]} continue
      $inst setLocation $x $y
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
      incr moved
    }
  }
}
puts "pins_placed: $moved cells put on their port registers"

# Place the pins again now that the cells have their timed places. The first pin placement saw only the
# placement without timing aims, and the port registers move within their fences after it.
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
