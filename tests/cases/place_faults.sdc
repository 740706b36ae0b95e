# Placement check case: a constraint that matches nothing
# Deliberate bad input for check_place.
set_false_path -from [get_cells u_nowhere/*]
