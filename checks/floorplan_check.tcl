source $::env(TARGETS)
source checks/scan_trace.tcl

set failures 0
set items_run 0

proc fail {item text} {
    global failures
    incr failures
    puts "CHECK FAIL $item: $text"
}

# Prints the first few offenders of an item and a count of the rest.
proc fail_list {item text offenders} {
    foreach offender [lrange $offenders 0 4] {
        fail $item [string trim "$text $offender"]
    }
    if {[llength $offenders] > 5} {
        fail $item [string trim "$text and [expr {[llength $offenders] - 5}] more"]
    }
}

proc microns {dbu} {
    format %.3f [ord::dbu_to_microns $dbu]
}

proc clean {name} {
    string map {\\ {}} $name
}

# Reads the first match of a pattern in a flow script, or fails the item.
proc flow_setting {item file pattern} {
    if {![file readable $file]} {
        fail $item "cannot read $file"
        return {}
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set match [regexp -inline -line -- $pattern $text]
    if {$match eq ""} {
        fail $item "no setting matching {$pattern} in $file"
        return {}
    }
    return [lrange $match 1 end]
}

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [expr {[info exists ::env(PARTITION_LEFS)] ? $::env(PARTITION_LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance [ord::microns_to_dbu 0.001]
puts "CHECK design [$block getName] from $::env(DEF) against $::env(TARGETS)"

set macros {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} {
        lappend partitions $inst
    } elseif {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# MACRO HALOS
# The halo is read from the flow, so the check follows the setting that cut the rows.
proc run_halo {} {
    global block macros cells halo_setting
    set values [flow_setting halo {*}$halo_setting]
    if {$values eq ""} return
    lassign $values halo_x halo_y
    if {$halo_y eq ""} { set halo_y $halo_x }
    set ::halo_x [ord::microns_to_dbu $halo_x]
    set ::halo_y [ord::microns_to_dbu $halo_y]
    puts "CHECK halo $halo_x um beside and $halo_y um above and below each of [llength $macros] macros"

    set boxes {}
    foreach macro $macros {
        set box [$macro getBBox]
        lappend boxes [list [expr {[$box xMin] - $::halo_x}] [expr {[$box yMin] - $::halo_y}] \
            [expr {[$box xMax] + $::halo_x}] [expr {[$box yMax] + $::halo_y}] [clean [$macro getName]]]
    }
    set ::halo_boxes $boxes

    set offenders {}
    foreach cell $cells {
        set box [$cell getBBox]
        foreach halo $boxes {
            lassign $halo x0 y0 x1 y1 name
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend offenders "[clean [$cell getName]] in the halo of $name"
                break
            }
        }
    }
    fail_list halo "standard cell" $offenders
}

# UTILIZATION
# Cell area without taps over the core less the union of the macros and their halos inside it.
proc run_utilization {} {
    global core cells utilization_range
    if {![info exists ::halo_boxes]} {
        fail utilization "no halo boxes, so no free core area"
        return
    }
    set clipped {}
    foreach box $::halo_boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, [$core xMin])}]
        set y0 [expr {max($y0, [$core yMin])}]
        set x1 [expr {min($x1, [$core xMax])}]
        set y1 [expr {min($y1, [$core yMax])}]
        if {$x1 > $x0 && $y1 > $y0} { lappend clipped [list $x0 $y0 $x1 $y1] }
    }

    # Union by vertical slabs between consecutive box edges.
    set edges {}
    foreach box $clipped { lappend edges [lindex $box 0] [lindex $box 2] }
    set edges [lsort -integer -unique $edges]
    set blocked 0.0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach box $clipped {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
        }
        set covered 0
        set top -1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $top} {
                set covered [expr {$covered + $y1 - $y0}]
                set top $y1
            } elseif {$y1 > $top} {
                set covered [expr {$covered + $y1 - $top}]
                set top $y1
            }
        }
        set blocked [expr {$blocked + double($right - $left) * $covered}]
    }

    set free [expr {double([$core dx]) * [$core dy] - $blocked}]
    set area 0.0
    set placed 0
    foreach cell $cells {
        set master [$cell getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        incr placed
    }
    if {$free <= 0} {
        fail utilization "macros and halos leave no core area"
        return
    }
    set percent [expr {100.0 * $area / $free}]
    set unit [expr {double([[ord::get_db_block] getDefUnits]) ** 2}]
    lassign $utilization_range low high
    puts [format "CHECK utilization %.1f%% of %.0f um2 free core (%d cells, %.0f um2), target %s to %s%%" \
        $percent [expr {$free / $unit}] $placed [expr {$area / $unit}] $low $high]
    if {$percent < $low || $percent > $high} {
        fail utilization [format "%.1f%% lies outside %s to %s%%" $percent $low $high]
    }
}

# PIN SIDES
# The first rule whose pattern matches a pin decides its edge and its layers. A pin that no rule names fails.
proc pin_edges {box} {
    global die tolerance
    set edges {}
    if {abs([$box yMin] - [$die yMin]) <= $tolerance} { lappend edges south }
    if {abs([$box yMax] - [$die yMax]) <= $tolerance} { lappend edges north }
    if {abs([$box xMin] - [$die xMin]) <= $tolerance} { lappend edges west }
    if {abs([$box xMax] - [$die xMax]) <= $tolerance} { lappend edges east }
    return $edges
}

proc run_pins {} {
    global block die pin_rules corner_distance
    set offenders {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        set name [$bterm getName]
        set rule {}
        foreach {pattern edge layers} $pin_rules {
            if {[string match $pattern $name]} {
                set rule [list $edge $layers]
                break
            }
        }
        if {$rule eq ""} {
            lappend offenders "$name, which no rule names"
            continue
        }
        lassign $rule edge layers
        set bpins [$bterm getBPins]
        if {[llength $bpins] == 0} {
            lappend offenders "$name, which is not placed"
            continue
        }
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$edge eq "southwest"} {
                    set distance [expr {hypot([$box xMin] - [$die xMin], [$box yMin] - [$die yMin])}]
                    if {[pin_edges $box] eq "" || $distance > [ord::microns_to_dbu $corner_distance]} {
                        lappend offenders "$name at [microns [$box xMin]] [microns [$box yMin]], not within $corner_distance um of the south-west corner"
                    }
                } elseif {$edge ni [pin_edges $box]} {
                    lappend offenders "$name at [microns [$box xMin]] [microns [$box yMin]], not on the $edge edge"
                }
                if {$layers ne "" && $layer ni $layers} {
                    lappend offenders "$name on $layer, not on $layers"
                }
            }
        }
    }
    puts "CHECK pins $count signal pins"
    if {$count == 0} { lappend offenders "none: the design has no signal pins" }
    fail_list pins "pin" $offenders
}

# MACRO PLACEMENT
# A macro's pin edge is the side of its centre on which its signal pins lie.
proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0 - $middle}]
        incr pins
    }
    if {$pins == 0} { return none }
    expr {$sum > 0 ? "east" : "west"}
}

# Each macro of a pair master must face, across a channel with rows, a partner whose pin edge faces it.
proc check_pairs {members} {
    set offenders {}
    foreach macro $members {
        set side [pin_side $macro]
        set box [$macro getBBox]
        set partner ""
        set gap 0
        foreach other $members {
            if {$other eq $macro} continue
            set other_box [$other getBBox]
            if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
            set distance [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
            if {$distance < 0} continue
            if {$partner eq "" || $distance < $gap} {
                set partner $other
                set gap $distance
            }
        }
        set name [clean [$macro getName]]
        set expected [dict get {east west west east none none} $side]
        if {$partner eq ""} {
            lappend offenders "$name has its pins to the $side with no macro facing it"
        } elseif {[pin_side $partner] ne $expected} {
            lappend offenders "$name faces [clean [$partner getName]], whose pins are not on its $expected edge"
        } elseif {$gap < 2 * $::halo_x} {
            lappend offenders "$name and [clean [$partner getName]] share a channel of [microns $gap] um, less than two halos"
        }
    }
    return $offenders
}

proc run_macros {} {
    global block die core macros partitions macro_orientations macro_row pair_masters edge_macros
    global partition_master partition_orientations partition_channel_max
    if {![info exists ::halo_x]} {
        fail macros "no halo setting, so no channel width"
        return
    }
    set offenders {}
    puts "CHECK macros [llength $macros] macros, [llength $partitions] partitions"
    if {[llength $macros] == 0} { lappend offenders "none: the design has no macros" }

    foreach macro $macros {
        if {[$macro getOrient] ni $macro_orientations} {
            lappend offenders "[clean [$macro getName]] is [$macro getOrient], not one of $macro_orientations"
        }
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend offenders "[clean [$macro getName]] is [$macro getPlacementStatus], not fixed"
        }
    }

    # One row along the north edge of the die
    if {$macro_row ne ""} {
        lassign $macro_row edge margin
        set tallest [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getMaster] getHeight}]]
        set low [expr {[$die yMax] - $tallest - [ord::microns_to_dbu $margin]}]
        foreach macro $macros {
            set box [$macro getBBox]
            if {[$box yMin] < $low || [$box yMax] > [$die yMax]} {
                lappend offenders "[clean [$macro getName]] lies outside the row within $margin um of the $edge edge"
            }
        }
    }

    # Against one edge of the spine
    if {$edge_macros ne ""} {
        set members [lmap macro $macros {expr {[[$macro getMaster] getName] in $edge_macros ? $macro : [continue]}}]
        # A routing strip that the floorplan keeps open between the macros and the edge counts as standing against it.
        set strip 0
        if {[info exists ::edge_strip_setting] && $::edge_strip_setting ne ""} {
            set values [flow_setting macros {*}$::edge_strip_setting]
            if {$values eq ""} return
            set strip [ord::microns_to_dbu [lindex $values 0]]
            puts "CHECK strip [lindex $values 0] um of routing strip allowed between the spine edge and the halo of $edge_macros"
        }
        set reach [expr {$::halo_y + $strip + $::tolerance}]
        set north [llength [lmap macro $members {expr {[$core yMax] - [[$macro getBBox] yMax] <= $reach ? 1 : [continue]}}]]
        set south [llength [lmap macro $members {expr {[[$macro getBBox] yMin] - [$core yMin] <= $reach ? 1 : [continue]}}]]
        if {[llength $members] == 0 || ($north != [llength $members] && $south != [llength $members])} {
            lappend offenders "the [llength $members] macros of $edge_macros do not all stand against one spine edge ($north north, $south south)"
        }
    }

    set members [lmap macro $macros {expr {[[$macro getMaster] getName] in $pair_masters ? $macro : [continue]}}]
    lappend offenders {*}[check_pairs $members]

    # Partitions two by two around the spine, each with its pin edge toward it
    if {$partition_master ne ""} {
        if {[llength $partitions] != 4} {
            lappend offenders "[llength $partitions] instances of $partition_master, not four"
        } else {
            set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
            set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
            set rows {north 0 south 0}
            set west {}
            set east {}
            foreach partition $partitions {
                set box [$partition getBBox]
                set row [expr {[$box yMin] + [$box yMax] > 2 * $middle_y ? "north" : "south"}]
                dict incr rows $row
                set name [clean [$partition getName]]
                if {[$partition getOrient] ne [dict get $partition_orientations $row]} {
                    lappend offenders "$name is [$partition getOrient] in the $row row, not [dict get $partition_orientations $row]"
                }
                if {($row eq "north" && [$box yMin] < [$core yMax]) || ($row eq "south" && [$box yMax] > [$core yMin])} {
                    lappend offenders "$name reaches into the spine"
                }
                if {[$box xMin] + [$box xMax] < 2 * $middle_x} {
                    lappend west [list $row [$box xMax]]
                } else {
                    lappend east [list $row [$box xMin]]
                }
            }
            if {[dict get $rows north] != 2 || [llength $west] != 2} {
                lappend offenders "the partitions are not two by two ([dict get $rows north] north, [llength $west] west)"
            }
            foreach w $west {
                foreach e $east {
                    if {[lindex $w 0] ne [lindex $e 0]} continue
                    set channel [expr {[lindex $e 1] - [lindex $w 1]}]
                    if {$channel < 0 || $channel > [ord::microns_to_dbu $partition_channel_max]} {
                        lappend offenders "the [lindex $w 0] channel between partitions is [microns $channel] um, not 0 to $partition_channel_max um"
                    }
                }
            }
        }
    }
    fail_list macros "" $offenders
}

# SCAN CHAINS
# Synchronizer first stages are named after the RTL: every instance of the two-flop synchronizer, which the
# reset synchronizer also uses, and the register that takes its input.
proc sync_first_stages {} {
    set handle [open rtl/pktbuf_sync.sv]
    set text [read $handle]
    close $handle
    if {![regexp {(\w+)\s*<=\s*d\s*;} $text -> register]} {
        error "no first stage register in rtl/pktbuf_sync.sv"
    }
    set patterns {}
    foreach file [glob rtl/*.sv] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        foreach match [regexp -all -inline -indices {\mpktbuf_sync\M} $text] {
            set rest [string range $text [expr {[lindex $match 1] + 1}] end]
            if {[regexp {^\s*#\s*\(} $rest]} {
                set depth 0
                set start [string first ( $rest]
                for {set i $start} {$i < [string length $rest]} {incr i} {
                    switch -- [string index $rest $i] {
                        ( { incr depth }
                        ) { if {[incr depth -1] == 0} break }
                    }
                }
                set rest [string range $rest [expr {$i + 1}] end]
            }
            if {[regexp {^\s*(\w+)\s*\(} $rest -> instance]} {
                lappend patterns "*$instance.$register*"
            }
        }
    }
    if {$patterns eq ""} { error "no instance of pktbuf_sync in rtl" }
    return [lsort -unique $patterns]
}

proc run_chains {} {
    global block scan_chains scan_ports chain_setting
    set setting [flow_setting chains {*}$chain_setting]
    if {$setting ne "" && $setting != $scan_chains} {
        fail chains "the flow stitches $setting chains, the target is $scan_chains"
    }
    set first_stages [sync_first_stages]

    set flops {}
    set plain {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name]} {
            dict set flops [$inst getName] 0
        } elseif {[regexp {^(DFF|DHL|DLL)} $master_name] && ![string match *scan_*_stage* [$inst getName]]} {
            lappend plain [clean [$inst getName]]
        }
    }
    fail_list chains "flip-flop without scan" $plain

    set enables {}
    set lengths {}
    for {set k 0} {$k < $scan_ports} {incr k} {
        set chain [scan_walk_chain $block $k]
        set members [dict get $chain flops]
        lappend lengths [llength $members]
        if {[dict get $chain error] ne ""} {
            fail chains "chain $k [clean [dict get $chain error]]"
            continue
        }
        # A partition's chain passes one plain stage register on each side of the partition.
        set stages [dict get $chain stages]
        if {$k < $scan_chains} {
            if {[llength [dict get $chain partitions]] > 0 || [llength $members] == 0 || [llength $stages] > 0} {
                fail chains "chain $k should run through own flops alone"
            }
        } elseif {[llength [dict get $chain partitions]] != 1 || [llength $members] > 0 || [llength $stages] != 2} {
            fail chains "port $k should pass one stage register, one partition chain and one stage register"
        }
        set domains {}
        foreach inst $members {
            dict incr flops [$inst getName]
            dict set domains [lindex [scan_root [$inst findITerm CLK]] 0] 1
            lassign [scan_root [$inst findITerm SE]] enable inversions
            if {$enable ne "scan_en" || $inversions} {
                lappend enables "[clean [$inst getName]] from $enable"
            }
        }
        if {[dict size $domains] > 1} {
            fail chains "chain $k mixes clock domains [dict keys $domains]"
        }
        if {[llength $members]} {
            set tail [clean [[lindex $members end] getName]]
            foreach pattern $first_stages {
                if {[string match $pattern $tail]} {
                    fail chains "chain $k ends on the synchronizer first stage $tail"
                }
            }
        }
    }
    puts "CHECK chains $scan_ports ports, own chain lengths [lrange $lengths 0 [expr {$scan_chains - 1}]], [dict size $flops] scan flops, synchronizer first stages [join $first_stages {, }]"
    fail_list chains "scan enable not driven by scan_en:" $enables

    set missing {}
    set repeated {}
    dict for {name count} $flops {
        if {$count == 0} { lappend missing [clean $name] }
        if {$count > 1} { lappend repeated [clean $name] }
    }
    fail_list chains "scan flop on no chain:" $missing
    fail_list chains "scan flop on more than one chain:" $repeated
}

# ROUTING LAYERS
proc run_layers {} {
    global routing_layer routing_scripts limits_file
    set settings {}
    foreach file [glob -nocomplain {*}$routing_scripts] {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*set_routing_layers\M.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
                lappend settings [list $file $high]
            }
        }
        close $handle
    }
    if {$settings eq ""} {
        fail layers "no set_routing_layers -signal in $routing_scripts"
    }
    foreach setting $settings {
        lassign $setting file high
        if {$high ne $routing_layer} {
            fail layers "$file routes signals up to $high, the target is $routing_layer"
        }
    }

    set limit ""
    if {[file readable $limits_file]} {
        set handle [open $limits_file]
        set section ""
        foreach line [split [read $handle] \n] {
            regexp {^\s*\[([^\]]+)\]} $line -> section
            if {$section eq "routing"} { regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> limit }
        }
        close $handle
    }
    if {$limit eq ""} {
        fail layers "no \[routing\] top_layer in $limits_file"
    } elseif {$limit ne $routing_layer} {
        fail layers "$limits_file allows $limit, the target is $routing_layer"
    }
    puts "CHECK layers target $routing_layer, limit [expr {$limit eq "" ? "missing" : $limit}], flow [lsort -unique [lmap s $settings {lindex $s 1}]]"
}

# RUN
foreach item {halo utilization pins macros chains layers} {
    if {[catch {run_$item} message]} {
        fail $item "could not run: $message"
    } else {
        incr items_run
    }
}

if {$failures == 0 && $items_run == 6} {
    puts "CHECK PASS"
    exit 0
}
puts "CHECK FAILED $failures"
exit 1
