# Placed block outline dump
# Writes one line for the die and one for each blockage, instance and pin,
# in microns, for render.py.
read_db $::env(PICTURE_DB)
set out [open $::env(PICTURE_BOXES) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box {out kind bbox dbu} {
  puts $out [format "%s %.2f %.2f %.2f %.2f" $kind \
    [expr {double([$bbox xMin]) / $dbu}] [expr {double([$bbox yMin]) / $dbu}] \
    [expr {double([$bbox xMax]) / $dbu}] [expr {double([$bbox yMax]) / $dbu}]]
}

# die, blockages, cells and pins
box $out die [$block getDieArea] $dbu
foreach blockage [$block getBlockages] {
  box $out blockage [$blockage getBBox] $dbu
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match *tapvpwrvgnd* $name] || [string match *fill* $name] || [string match *decap* $name]} {
    set kind tap
  } elseif {[string match *df* $name] || [string match *dl* $name]} {
    set kind flop
  } else {
    set kind cell
  }
  box $out $kind [$inst getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    box $out pin [$bterm getBBox] $dbu
  }
}
close $out
puts "picture: boxes written to $::env(PICTURE_BOXES)"
