# Port register on a late clock

source [file join [file dirname [info script]] .. .. .. flow common.tcl]
read_views
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)

# Find the register that drives rpt_tvalid
set start [get_fanin -to [get_ports rpt_tvalid] -startpoints_only -flat]
if {[llength $start] != 1} {
    puts "late_register: FAIL, rpt_tvalid comes from [llength $start] registers, not one"
    exit 1
}
set start_name [get_full_name [lindex $start 0]]
set register_name [string range $start_name 0 [string last / $start_name]-1]
set pin_name [string range $start_name [string last / $start_name]+1 end]
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
    if {[plain_name $inst] eq $register_name} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    puts "late_register: FAIL, no instance $register_name"
    exit 1
}

# Put four buffers between the register and its clock net
# The new nets are not routed, so they are timed with pin loads alone, which still delays the
# register's clock by far more than the bar.
set clock_pin [$register findITerm $pin_name]
set source_net [$clock_pin getNet]
$clock_pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$register getLocation] x y
for {set index 1} {$index <= 4} {incr index} {
    set buffer [odb::dbInst_create $block $master late_clock_buffer$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block late_clock_net$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    set source_net $net
}
$clock_pin connect $source_net
puts "late_register: $register_name/$pin_name clocked through 4 buffers"

# Write the copy
write_db $out/route.odb
puts "late_register: wrote $out/route.odb"
