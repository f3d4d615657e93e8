# opens, dead ends and rings by metal alone
set wiring_faults [check_wiring -verbose]
if {$wiring_faults} {
    error "wiring: $wiring_faults faults, see the log"
}
