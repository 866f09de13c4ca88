read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set stream [open $::env(PICTURE_SHAPES) w]

proc box {stream kind rect} {
  puts $stream "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

puts $stream "units [$block getDbUnitsPerMicron]"
box $stream die [$block getDieArea]
box $stream core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box $stream macro [$inst getBBox]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    box $stream [expr {[$master isSequential] ? "register" : "cell"}] [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  box $stream keepout [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    box $stream pin [$bterm getBBox]
  }
}
close $stream
