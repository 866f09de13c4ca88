# Most violations of the first detailed routing pass lay on M2, at the cell pins, so global
# routing leaves more of M2 and M3 free for pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3

# clock trunk spacing
# The tree builder gives each of its trunk nets a double-spacing rule (734 nets). Detailed
# routing of a 40 x 40 um sample of the globally routed block took 94 CPU minutes for its first
# iteration with those rules and 12 without them, with fewer violations (run 10), and the whole
# block's first iteration took 70 minutes on 14 threads. The rules are taken off before global
# routing. The trunk keeps the clock layers, M4 to M7, and is not shielded by spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 940 "Took the double-spacing rule off $cleared clock trunk nets."
