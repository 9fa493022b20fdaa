# Synthesis of griffon_csd

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# Bar flops without a scan twin and the scan flops themselves
set_dont_use $::env(SYNTH_DONT_USE)

# Read the design
set parameters {}
if {$::env(SYNTH_NUM_LANES) ne ""} {
    lappend parameters -parameter NUM_LANES=$::env(SYNTH_NUM_LANES)
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)

# Keep units and registers
# Every module stays a module, so that each cell name starts with its unit's path,
# while -across still optimizes over the borders.
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_check_types > $out/electrical.txt

# Write the netlists
write_netlist -flat -paths $out/$top.v
write_netlist $out/$top.hier.v

# Walk the kept hierarchy
# A kept module may be written in variants (name__hash, name$1), so the base name is the one of the RTL.
proc base_name {module} {
    regsub {(__[0-9a-f]+)?(\$[0-9]+)*$} $module {} base
    return $base
}

set handle [open $out/$top.hier.v]
while {[gets $handle line] >= 0} {
    if {[regexp {^module (\S+?)\(} $line -> module]} {
        set instances($module) {}
    } elseif {[regexp {^  (\S+) (\\?\S+) +\($} $line -> type name]} {
        lappend instances($module) $type [string trimleft $name \\]
    }
}
close $handle

proc walk {module path} {
    global instances units macros
    set count 0
    foreach {type name} $instances($module) {
        set child [expr {$path eq "" ? $name : "$path.$name"}]
        if {[info exists instances($type)]} {
            incr count [walk $type $child]
        } elseif {[string match $::env(SYNTH_MACROS) $type]} {
            lappend macros [list $child $type]
        } else {
            incr count
        }
    }
    if {$path ne ""} {
        lappend units [list $path [base_name $module] $count]
    }
    return $count
}

set units {}
set macros {}
set total [walk $top ""]

# Write the unit map
set handle [open $out/units.tsv w]
puts $handle "path\tmodule\tcells"
foreach unit [lsort -index 0 $units] {
    puts $handle [join $unit \t]
}
close $handle

# Count cells by unit against the plan
# A plan row such as search_ctrl+grid_reader:4000 adds its modules; the figure is per instance.
set claimed {}
set handle [open $out/unit_cells.txt w]
puts $handle [format "%-28s %6s %9s %9s %7s" unit count cells plan ratio]
foreach row $::env(SYNTH_PLAN) {
    lassign [split $row :] names each
    set modules [split $names +]
    set count 0
    set cells 0
    foreach unit $units {
        lassign $unit path module size
        if {$module ni $modules} {
            continue
        }
        if {$module eq [lindex $modules 0]} {
            incr count
        }
        incr cells $size
        lappend claimed $path
    }
    set plan [expr {$each * max($count, 1)}]
    puts $handle [format "%-28s %6d %9d %9d %7.2f" $names $count $cells $plan [expr {double($cells) / $plan}]]
    set planned($names) $plan
}
# Sum the outermost units
# Generate blocks add dotted names that are no instances, so an ancestor is looked up
# at every dot of the path.
foreach unit $units {
    set known([lindex $unit 0]) 1
}
set others 0
set outer 0
foreach unit $units {
    lassign $unit path module size
    set nested 0
    set prefix $path
    while {[set dot [string last . $prefix]] > 0} {
        set prefix [string range $prefix 0 [expr {$dot - 1}]]
        if {[info exists known($prefix)]} {
            set nested 1
            break
        }
    }
    if {$nested} {
        continue
    }
    incr outer $size
    if {[lsearch -exact $claimed $path] < 0} {
        incr others $size
    }
}
set glue [expr {$total - $outer}]
set plan_total 0
foreach {names plan} [array get planned] {
    incr plan_total $plan
}
puts $handle [format "%-28s %6s %9d %9s" "other units" - $others -]
puts $handle [format "%-28s %6s %9d %9s" "top level" - $glue -]
puts $handle [format "%-28s %6s %9d %9d" total - $total $plan_total]
puts $handle [format "%-28s %6d" macros [llength $macros]]
close $handle
