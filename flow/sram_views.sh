#!/usr/bin/env bash
# Run-time copies of the SRAM views
set -euo pipefail

out=$1
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
macros="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8"
mkdir -p "$out"

for macro in $macros; do
  lef=$sram_dir/lef/$macro.lef
  lib=$sram_dir/lib/${macro}_TT_1p8V_25C.lib

  # Give every input pin a gate area, because the kit's LEF has no antenna
  # data and nets into the macro would otherwise escape the antenna check.
  awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' \
    "$lef" >"$out/$macro.lef.$$"

  # Drop the 0.04 ns pin slew limit, which no cell meets at the slow corner.
  # The SDC sets the limit that the flow repairs to.
  sed -E '/^[[:space:]]*max_transition[[:space:]]*:[[:space:]]*0\.04[[:space:]]*;/d' \
    "$lib" >"$out/$macro.lib.$$"

  inputs=$(grep -c "DIRECTION INPUT" "$out/$macro.lef.$$")
  gates=$(grep -c "ANTENNAGATEAREA 0.06" "$out/$macro.lef.$$")
  limits=$(grep -c "max_transition *: *0.04" "$out/$macro.lib.$$" || true)
  if [ "$inputs" != "$gates" ] || [ "$limits" != 0 ]; then
    echo "sram_views: $macro: $gates gate areas on $inputs inputs, $limits slew limits left" >&2
    exit 1
  fi
  mv "$out/$macro.lef.$$" "$out/$macro.lef"
  mv "$out/$macro.lib.$$" "$out/$macro.lib"
  echo "sram_views: $macro: $gates input pins with a gate area, pin slew limit removed"
done
