# Hand-off netlist with supplies read back in openroad

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

set block [ord::get_db_block]
set supplied 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] ne "NULL"} {
            incr supplied
            break
        }
    }
}
set count [llength [$block getInsts]]
puts "check_handoff_netlist: $::env(HANDOFF_NETLIST): $count instances, $supplied with supply pins wired"
if {$supplied != $count} {
    puts "check_handoff_netlist: FAIL, [expr {$count - $supplied}] instances without a supply"
    exit 1
}
