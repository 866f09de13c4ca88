read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set stream [open $::env(PICTURE_SHAPES) w]

proc box {stream kind rect} {
  puts $stream "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

puts $stream "units [$block getDbUnitsPerMicron]"
box $stream die [$block getDieArea]
box $stream core [$block getCoreArea]
# cells named in PICTURE_NEW, if given, are drawn as new
set new [dict create]
if {[info exists ::env(PICTURE_NEW)]} {
  set file [open $::env(PICTURE_NEW)]
  foreach name [split [read $file] \n] {
    dict set new $name 1
  }
  close $file
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $new [$inst getName]]} {
    box $stream new [$inst getBBox]
  } elseif {[$master isBlock]} {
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
