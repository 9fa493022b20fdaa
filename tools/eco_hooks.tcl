# Layout tool commands for the ECO check

# Count opens, dead ends, rings and joints
proc count_wiring_faults {} {
    return [check_wiring]
}
