# Scan flop swap of griffon_csd

source [file join [file dirname [info script]] common.tcl]
read_stage

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Count the flops that stay
set kept 0
dict for {inst path} [scan_excluded] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr kept
    }
}
set asynchronous 0
foreach inst [$block getInsts] {
    if {[string match DFFASR* [[$inst getMaster] getName]]} {
        incr asynchronous
    }
}

# Swap each flop for its twin
# A new instance takes the nets of D, CLK and QN, SE joins scan_en and SI stays open for the
# stitch after placement. It then takes the old name and region group.
set swapped 0
foreach {inst twin} [scan_candidates] {
    set name [$inst getName]
    set master [[ord::get_db] findMaster $twin]
    set scan_flop [odb::dbInst_create $block $master "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}

figure scan_flops $swapped
figure flops_kept_out $kept
figure asynchronous_flops $asynchronous
save_stage scan
