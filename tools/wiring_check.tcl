# opens, dead ends and rings by metal alone, counted in wiring_faults
set wiring_faults [check_wiring -verbose]
