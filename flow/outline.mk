# Hawea-RSP outline

# The spine is sized for 46% utilization of the placeable area by the
# scan-replaced cell area of the first synthesis (check_floorplan prints the
# width that the current netlist needs). The die is the two outer gaps, the
# two bank columns and the spine wide, and the snapped bank stack high.
export FP_SPINE_WIDTH = 918.4
export DIE_AREA = 0 0 2364.6 1977.9

# The core stands one row in from the die, so that the met1 rails stop short
# of the edge and only the met5 straps become supply pins.
export CORE_AREA = 2.76 2.72 2361.84 1975.18
