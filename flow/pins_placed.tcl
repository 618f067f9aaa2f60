# Pins against the placed cells

source [file join [file dirname [info script]] pins.tcl]

# Put each port buffer on its register and into the register's fence. The port buffers are added after
# the fences are made, and global placement leaves them halfway to where the first pin placement put
# the pins.
set block [ord::get_db_block]
set moved 0
foreach band [port_bands] {
  foreach name [ports_matching [list [lindex $band 0]]] {
    set register ""
    set group ""
    set loose {}
    foreach inst [port_cells [$block findBTerm $name]] {
      if {[[$inst getMaster] isSequential] && $register eq ""} {
        set register $inst
      }
      if {[$inst getGroup] eq "NULL"} {
        lappend loose $inst
      } else {
        set group [$inst getGroup]
      }
    }
    if {$register eq "" || $group eq ""} continue
    lassign [$register getLocation] x y
    foreach inst $loose {
      $inst setLocation $x $y
      $group addInst $inst
      incr moved
    }
  }
}
puts "pins_placed: $moved port buffers put on their registers"

# Place the pins again now that the cells have their timed places. The first pin placement saw only the
# placement without timing aims, and the port registers move within their fences after it.
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
