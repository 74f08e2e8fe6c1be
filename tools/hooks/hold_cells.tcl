# Delay cells kept for hold repair

set_hold_only [get_lib_cells $::hold_cells]
