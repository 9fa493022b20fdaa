# Spare cells

# Spare clusters are spread so that every register has one of its own clock domain within
# reach, then filled into the free sites of the legal placement around each centre. Spare
# gates are tied and unloaded, and kept from every repair. Spare flops stay free of
# dont_touch, because the tree builder stops on a dont_touch sink, and take their clock
# straight from the domain's port net, so that the tree clocks them like any register.

set spare_bin [expr {round([setting spare_bin] * $dbu)}]
set spare_radius [expr {[setting spare_cover_radius] * $dbu}]
set spare_prefix [setting spare_prefix]

# Collect the registers by clock domain
set spare_registers [dict create clk_core {} clk_fe {}]
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr logic_cells
    if {![regexp {^(SDF|DFF)} [$master getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $spare_registers $clock]} {
        puts "Error: register [plain_name $inst] has no clock port ($clock)"
        exit 1
    }
    set bbox [$inst getBBox]
    dict lappend spare_registers $clock [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] \
        [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

# Map the free sites of every row
# Rows are cut at the macros, so a row index may hold several row segments. Each segment
# keeps the sorted gaps that no cell, tap or macro takes.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
foreach row [$block getRows] {
    set index [expr {([[$row getBBox] yMin] - $core_y) / $row_height}]
    lappend rows_at($index) $row
    set taken($index) {}
}
foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set first [expr {([$bbox yMin] - $core_y) / $row_height}]
    set last [expr {([$bbox yMax] - $core_y - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        if {[info exists taken($index)]} {
            lappend taken($index) [list [$bbox xMin] [$bbox xMax]]
        }
    }
}
foreach index [array names taken] {
    set spans [lsort -integer -index 0 $taken($index)]
    foreach row $rows_at($index) {
        set bbox [$row getBBox]
        set start [$bbox xMin]
        set gaps($row) {}
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 <= $start} {
                continue
            }
            if {$x0 >= [$bbox xMax]} {
                break
            }
            if {$x0 > $start} {
                lappend gaps($row) [list $start $x0]
            }
            set start [expr {max($start, $x1)}]
        }
        if {[$bbox xMax] > $start} {
            lappend gaps($row) [list $start [$bbox xMax]]
        }
    }
}
array unset taken

# Count the free area of every bin
proc bin_area {key} {
    return [expr {[dict exists $::bin_free $key] ? [dict get $::bin_free $key] : 0.0}]
}
set bin_free [dict create]
foreach row [array names gaps] {
    set j [expr {([[$row getBBox] yMin] + $row_height / 2) / $spare_bin}]
    foreach gap $gaps($row) {
        lassign $gap x0 x1
        for {set i [expr {$x0 / $spare_bin}]} {$i * $spare_bin < $x1} {incr i} {
            set width [expr {min($x1, ($i + 1) * $spare_bin) - max($x0, $i * $spare_bin)}]
            dict set bin_free [list $i $j] [expr {[bin_area [list $i $j]] + \
                double($width) * $row_height / $dbu / $dbu}]
        }
    }
}

# Find the bins that can hold a cluster
# A centre needs spare_free_area of free sites within one bin around it.
set spare_candidates {}
dict for {key area} $bin_free {
    lassign $key i j
    set around 0.0
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
            set around [expr {$around + [bin_area [list [expr {$i + $di}] [expr {$j + $dj}]]]}]
        }
    }
    if {$around >= [setting spare_free_area]} {
        lappend spare_candidates $key
    }
}

# Choose cluster centres by greedy cover
# Registers are counted in square bins; the candidate that covers the most uncovered
# registers is taken until none is left. The cover radius stays below the reach, so that
# the bin size keeps every register within reach.
proc cover_centres {points} {
    set bins [dict create]
    foreach point $points {
        lassign $point x y
        dict incr bins [list [expr {$x / $::spare_bin}] [expr {$y / $::spare_bin}]]
    }
    set span [expr {int(ceil($::spare_radius / $::spare_bin))}]
    set covers [dict create]
    set gains {}
    foreach key $::spare_candidates {
        lassign $key i j
        set members {}
        set gain 0
        for {set di -$span} {$di <= $span} {incr di} {
            for {set dj -$span} {$dj <= $span} {incr dj} {
                set other [list [expr {$i + $di}] [expr {$j + $dj}]]
                if {[dict exists $bins $other] && hypot($di, $dj) * $::spare_bin <= $::spare_radius} {
                    lappend members $other
                    incr gain [dict get $bins $other]
                }
            }
        }
        if {$gain} {
            dict set covers $key $members
            lappend gains [list $key $gain]
        }
    }

    # Take the best candidate, refreshing stale gains lazily, since gains only fall
    set left $bins
    set centres {}
    set gains [lsort -integer -decreasing -index 1 $gains]
    while {[dict size $left]} {
        if {![llength $gains]} {
            set sample [lmap key [lrange [dict keys $left] 0 4] {lmap value $key {expr {$value * [setting spare_bin]}}}]
            puts "Error: [dict size $left] register bins have no spare candidate within reach, such as $sample um"
            exit 1
        }
        set gains [lassign $gains top]
        set key [lindex $top 0]
        set gain 0
        foreach member [dict get $covers $key] {
            if {[dict exists $left $member]} {
                incr gain [dict get $left $member]
            }
        }
        if {$gain == 0} {
            continue
        }
        if {[llength $gains] && $gain < [lindex $gains 0 1]} {
            set position [lsearch -integer -decreasing -sorted -bisect -index 1 $gains $gain]
            set gains [linsert $gains [expr {$position + 1}] [list $key $gain]]
            continue
        }
        foreach member [dict get $covers $key] {
            dict unset left $member
        }
        lassign $key i j
        lappend centres [list [expr {round(($i + 0.5) * $::spare_bin)}] [expr {round(($j + 0.5) * $::spare_bin)}]]
    }
    return $centres
}

set spare_clusters {}
foreach {clock domain} {clk_core core clk_fe fe} {
    set index 0
    foreach centre [cover_centres [dict get $spare_registers $clock]] {
        lappend spare_clusters [list [format "%s_%s_%02d" $spare_prefix $domain $index] $clock {*}$centre]
        incr index
    }
    figure spare_clusters_$domain $index
}

# Size the clusters
# The gates and flops of all clusters together are the set share of the synthesized cells,
# dealt out over the mix by its weights.
set spare_mix {}
set weight_sum 0
foreach entry [setting spare_mix] {
    lassign [split $entry :] cell weight
    lappend spare_mix $cell $weight
    incr weight_sum $weight
}
set cluster_size [expr {round([setting spare_share] * $logic_cells / [llength $spare_clusters])}]
set spare_kinds {}
set dealt 0
foreach {cell weight} $spare_mix {
    set count [expr {$cluster_size * $weight / $weight_sum}]
    lappend spare_kinds $cell $count
    incr dealt $count
}
for {set index 1} {$dealt < $cluster_size} {incr index 2} {
    lset spare_kinds $index [expr {[lindex $spare_kinds $index] + 1}]
    incr dealt
}
figure spare_cluster_size "$cluster_size gates and flops, and two tie cells"

# Find the nearest free span for a cell
# Gaps of the rows within the search window are cut to the window and the site grid, and
# the point nearest the centre wins.
proc free_site {x y width} {
    set window [expr {round([setting spare_window] * $::dbu)}]
    set first [expr {max(0, ($y - $window - $::core_y) / $::row_height)}]
    set last [expr {($y + $window - $::core_y) / $::row_height}]
    set best ""
    set best_distance inf
    for {set index $first} {$index <= $last} {incr index} {
        if {![info exists ::rows_at($index)]} {
            continue
        }
        foreach row $::rows_at($index) {
            set row_box [$row getBBox]
            set origin [$row_box xMin]
            set site [[$row getSite] getWidth]
            set gaps $::gaps($row)
            set position [lsearch -integer -sorted -bisect -index 0 $gaps [expr {$x + $window}]]
            for {} {$position >= 0} {incr position -1} {
                lassign [lindex $gaps $position] gap_x0 gap_x1
                if {$gap_x1 <= $x - $window} {
                    break
                }
                set low [expr {$origin + (($gap_x0 - $origin + $site - 1) / $site) * $site}]
                set high [expr {$gap_x1 - $width}]
                if {$low > $high} {
                    continue
                }
                set want [expr {max($low, min($high, $x - $width / 2))}]
                set want [expr {max($low, $origin + (($want - $origin) / $site) * $site)}]
                set distance [expr {hypot($want + $width / 2 - $x, [$row_box yMin] + $::row_height / 2 - $y)}]
                if {$distance < $best_distance && $distance <= $window} {
                    set best [list $row $position $want]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Place a cell into a free span and cut the span from its gap
proc place_spare {inst x y} {
    set width [[$inst getMaster] getWidth]
    set spot [free_site $x $y $width]
    if {$spot eq ""} {
        puts "Error: no free site within [setting spare_window] um of ($x, $y) for [$inst getName]"
        exit 1
    }
    lassign $spot row position left
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    lassign [lindex $::gaps($row) $position] gap_x0 gap_x1
    set pieces {}
    if {$left > $gap_x0} {
        lappend pieces [list $gap_x0 $left]
    }
    if {$gap_x1 > $left + $width} {
        lappend pieces [list [expr {$left + $width}] $gap_x1]
    }
    set ::gaps($row) [lreplace $::gaps($row) $position $position {*}$pieces]
    return [list [expr {$left + $width / 2.0}] [expr {[[$row getBBox] yMin] + $::row_height / 2.0}]]
}

# Build the clusters
# Every gate input and the flops' D and SE take the cluster's low tie, the flops' SI its
# high tie. The widest cells are placed first, nearest the centre.
set db [ord::get_db]
set flavour [setting spare_flavour]
set spare_cells {}
foreach {cell count} [list TIELOx1 1 TIEHIx1 1 {*}$spare_kinds] {
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    regexp {^([A-Z]+[0-9]*)} $cell -> kind
    lappend spare_cells [list $master [string tolower $kind] $count [$master getWidth]]
}
set spare_cells [lsort -integer -decreasing -index 3 $spare_cells]
set spare_count [dict create]
set placed_centres [dict create]
foreach cluster $spare_clusters {
    lassign $cluster name clock x y
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    set clock_net [[$block findBTerm $clock] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set members 0
    foreach entry $spare_cells {
        lassign $entry master kind count
        for {set number 0} {$number < $count} {incr number} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$number]
            lassign [place_spare $inst $x $y] cell_x cell_y
            set sum_x [expr {$sum_x + $cell_x}]
            set sum_y [expr {$sum_y + $cell_y}]
            incr members
            dict incr spare_count $kind
            foreach mterm [$master getMTerms] {
                set pin [$mterm getName]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set iterm [$inst findITerm $pin]
                switch -glob -- "$kind/$pin/[$mterm getIoType]" {
                    tielo/*/OUTPUT {$iterm connect $low}
                    tiehi/*/OUTPUT {$iterm connect $high}
                    sdfh/CLK/* {$iterm connect $clock_net}
                    sdfh/SI/* {$iterm connect $high}
                    */INPUT {$iterm connect $low}
                }
            }
            if {$kind ne "sdfh"} {
                $inst setDoNotTouch 1
            }
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    dict lappend placed_centres $clock [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
}
dict for {kind count} $spare_count {
    figure spare_$kind $count
}
set spare_total [tcl::mathop::+ {*}[dict values $spare_count]]
figure spare_cells $spare_total
figure spare_share [format %.4f [expr {double($spare_total) / $logic_cells}]]

# Report the reach
# The worst distance from a register to the mean position of its domain's nearest cluster.
set spare_worst 0.0
dict for {clock points} $spare_registers {
    foreach point $points {
        lassign $point x y
        set nearest inf
        foreach centre [dict get $placed_centres $clock] {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        set spare_worst [expr {max($spare_worst, $nearest)}]
    }
}
figure spare_reach_worst_um [format %.1f [expr {$spare_worst / $dbu}]]
