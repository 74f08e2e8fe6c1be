# Opens, dead ends and rings by metal

set ::wiring_faults [check_wiring]
