# ==============================================================================
# path_classes.tcl    worst setup slack of each class of path
# ==============================================================================
# DB names a placed or routed database, SDC the mode's constraints, CORNER the
# Liberty corner (ss_100C_1v60 by default) and OUT the CSV table. SPEF, when
# set, names the corner's extraction; without it the wires are estimated from
# placement with the RC of RC_PLATFORM (or of the stock platform).
# EXTRA_CLASS adds one class, written as a row of the table below. A class
# that matches no path fails the run, for example
# EXTRA_CLASS='{no such unit} ch_clk {u_nothing.*} ch_clk *'.

proc fail {text} {
    puts "path_classes: FAIL $text"
    exit 1
}

foreach name {DB SDC SRAM_LIB OUT PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib

if {[info exists ::env(RC_PLATFORM)] && $::env(RC_PLATFORM) ne ""} {
    set rc_script $::env(RC_PLATFORM)/setRC.tcl
} elseif {[info exists ::env(FLOW_HOME)]} {
    set rc_script $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
} else {
    fail "set RC_PLATFORM or FLOW_HOME"
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

foreach file [list $::env(DB) $::env(SDC) $::env(SRAM_LIB) $cell_lib $rc_script {*}$spef] {
    if {![file exists $file]} { fail "missing $file" }
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
# Each row gives the class, its launching clock and startpoints, then its
# capturing clock and endpoints. Startpoints and endpoints are registers,
# macros, clock gates or ports, found by name. "registers" takes every
# register and macro of that clock, and * takes its ports too.
# A path may fall in two classes. Every ch_clk path outside them is counted
# under "other ch_clk".
set classes {
    {{limit equalizer}                     ch_clk   registers                             ch_clk   {u_equalizer.u_limit_eq.*}}
    {{reference level to branch metric}    ch_clk   {u_detector.u_ref_train.gen_level*}   ch_clk   {u_detector.u_branch_metric.*}}
    {{equalized sample to branch metric}   ch_clk   {u_equalizer.u_rll_slicer.*}          ch_clk   {u_detector.u_branch_metric.*}}
    {{branch metric to ACS}                ch_clk   {u_detector.u_branch_metric.*}        ch_clk   {u_detector.u_acs.*}}
    {{ACS recursion}                       ch_clk   {u_detector.u_acs.path_metric*}       ch_clk   {u_detector.u_acs.*}}
    {{best-state search}                   ch_clk   {u_detector.u_acs.*}                  ch_clk   {u_detector.u_best_state.*}}
    {{best state to LMS}                   ch_clk   {u_detector.u_best_state.*}           ch_clk   {u_equalizer.u_lms.*}}
    {{LMS update}                          ch_clk   {u_equalizer.u_lms.*}                 ch_clk   {u_equalizer.u_lms.*}}
    {{FIR stages}                          ch_clk   registers                             ch_clk   {u_equalizer.u_fir.*}}
    {{RLL slicer}                          ch_clk   registers                             ch_clk   {u_equalizer.u_rll_slicer.*}}
    {{reference training}                  ch_clk   registers                             ch_clk   {u_detector.u_ref_train.*}}
    {{SRAM read capture}                   ch_clk   {u_*_bank*.u_macro}                   ch_clk   *}
    {{SRAM write and address}              ch_clk   registers                             ch_clk   {u_*_bank*.u_macro}}
    {{ADC inputs}                          ch_clk   {adc_data0* adc_data1*}               ch_clk   *}
    {{scan inputs}                         ch_clk   {scan_in*}                            ch_clk   *}
    {{scan outputs}                        ch_clk   registers                             ch_clk   {scan_out*}}
    {{ch_clk to sys_clk}                   ch_clk   *                                     sys_clk  *}
    {{sys_clk to ch_clk}                   sys_clk  *                                     ch_clk   *}
    {{sys side}                            sys_clk  *                                     sys_clk  *}
}
if {[info exists ::env(EXTRA_CLASS)] && $::env(EXTRA_CLASS) ne ""} {
    if {[catch {llength $::env(EXTRA_CLASS)} size] || $size != 5} {
        fail "EXTRA_CLASS wants five fields: name, clock, startpoints, clock, endpoints"
    }
    lappend classes $::env(EXTRA_CLASS)
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_liberty $cell_lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DB)

# After the tree, the port budgets count from the mean clock arrival.
set tree [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] || [llength [get_cells -quiet -hierarchical *clkbuf*]]}]
if {$tree} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
}
read_sdc $::env(SDC)
if {$tree} { set_propagated_clock [all_clocks] }

if {$spef ne ""} {
    read_spef $spef
    set wires "extracted"
} else {
    source $rc_script
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# ------------------------------------------------------------------------------
# Startpoints and endpoints of each clock
# ------------------------------------------------------------------------------
set clocks {ch_clk sys_clk}
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} { fail "no clock $clock" }
    dict set starts $clock {}
    dict set ends   $clock {}
}

# Registers and macros start and end paths, clock gates only end them.
set register {}
foreach clock $clocks {
    foreach cell [all_registers -clock $clock] {
        set name [get_full_name $cell]
        dict set object $name $cell
        dict set register $name 1
        dict lappend starts $clock $name
        dict lappend ends   $clock $name
    }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ *lclkp*" *] {
    set gate_clocks {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        foreach clock [get_property $pin clocks] { lappend gate_clocks [get_name $clock] }
    }
    set gate_clocks [lsort -unique $gate_clocks]
    if {[llength $gate_clocks] != 1 || [lindex $gate_clocks 0] ni $clocks} {
        fail "clock gate [get_full_name $cell] has clocks {$gate_clocks}"
    }
    set name [get_full_name $cell]
    dict set object $name $cell
    dict lappend ends [lindex $gate_clocks 0] $name
}

# Arrivals at a pin, one {clock edge rise fall} for each launching clock
# edge, with the late time of each transition or "---" where it has none.
proc late_arrivals {pin} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set found {}
    foreach line [split [string trim $text] \n] {
        if {![regexp {^\((\S+) ([\^v])\) r \S+:(\S+) f \S+:(\S+)$} [string trim $line] -> clock edge rise fall]} {
            fail "unread arrival line at [get_full_name $pin]: $line"
        }
        lappend found [list $clock $edge $rise $fall]
    }
    return $found
}

# An input port starts paths of the clocks that its input delays name. Output
# ports end paths of every clock, and each path is kept by its own clock.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    dict set object $name $port
    foreach arrival [late_arrivals $port] {
        set clock [lindex $arrival 0]
        if {$clock in $clocks && $name ni [dict get $starts $clock]} { dict lappend starts $clock $name }
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    dict set object $name $port
    foreach clock $clocks { dict lappend ends $clock $name }
}

proc matching {names patterns} {
    if {$patterns eq "*"} { return $names }
    set found {}
    foreach name $names {
        if {$patterns eq "registers"} {
            if {[dict exists $::register $name]} { lappend found $name }
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

proc objects {names} {
    lmap name $names { dict get $::object $name }
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
# The logic depth counts the cells between the launching and the capturing
# register, and the max depth is the largest among the paths to the class's
# 20 worst endpoints. The wire share is the wire delay along the path over
# its data path delay, which runs from the clock pin of the launching
# register (or from the input port) to the endpoint.
proc owner {pin} {
    if {[$pin is_top_level_port]} { return [get_full_name $pin] }
    get_full_name [$pin instance]
}

# The clock-to-output delay of a startpoint is taken from the late arrivals
# at its clock pin and at its output for the same clock edge, because the
# path's own arrivals leave out the clock latency where a set_max_delay
# ignores it.
proc launch_delay {output transition} {
    set clock_pins {}
    foreach pin [get_pins -of_objects [$output instance] -filter "direction == input"] {
        if {[sta::is_clock $pin] && [llength [get_timing_edges -from $pin -to $output]]} { lappend clock_pins $pin }
    }
    foreach arrival [late_arrivals $output] {
        lassign $arrival clock edge rise fall
        set output_time [expr {$transition eq "^" ? $rise : $fall}]
        if {![string is double -strict $output_time]} continue
        foreach pin $clock_pins {
            foreach clock_arrival [late_arrivals $pin] {
                lassign $clock_arrival clock_name clock_edge rise fall
                if {$clock_name ne $clock || $clock_edge ne $edge} continue
                foreach time [list $rise $fall] {
                    if {[string is double -strict $time]} { return [expr {$output_time - $time}] }
                }
            }
        }
    }
    fail "no clock arrival for [get_full_name $output]"
}

proc describe {path_end} {
    set points [$path_end points]
    set pins   [lmap point $points { $point pin }]
    set times  [lmap point $points { expr {[$point arrival] * 1e9} }]
    set start_pin   [lindex $pins 0]
    set start_owner [owner $start_pin]
    set end_owner   [owner [lindex $pins end]]
    set launch      0.0
    if {![$start_pin is_top_level_port]} {
        set launch [launch_delay $start_pin [[lindex $points 0] edge]]
    }

    set cells {}
    set wire  0.0
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set this [owner [lindex $pins $index]]
        if {$this ne [owner [lindex $pins $index-1]]} {
            set wire [expr {$wire + [lindex $times $index] - [lindex $times $index-1]}]
        } elseif {$this ne $start_owner && $this ne $end_owner} {
            dict set cells $this 1
        }
    }
    set data_delay [expr {[lindex $times end] - [lindex $times 0] + $launch}]
    set share [expr {$data_delay > 0 ? 100.0 * $wire / $data_delay : 0.0}]
    list [expr {[$path_end slack] * 1e9}] $start_owner $end_owner [dict size $cells] $share
}

proc clock_name {clock} {
    expr {$clock eq "NULL" ? "" : [get_name $clock]}
}

# Setup paths from one set to another, each kept only when both of its clocks
# are the class's own. With a slack limit, every endpoint below it is
# returned, else the worst endpoints up to count.
proc class_paths {launch from capture to count {slack_limit ""}} {
    set options [list -path_delay max -from $from -to $to -endpoint_path_count 1 -sort_by_slack]
    if {$slack_limit ne ""} {
        lappend options -group_path_count 1000000 -slack_max $slack_limit
    } else {
        lappend options -group_path_count $count
    }
    set found {}
    foreach path_end [find_timing_paths {*}$options] {
        if {[clock_name [$path_end startpoint_clock]] ne $launch} continue
        if {[clock_name [$path_end endpoint_clock]] ne $capture} continue
        if {$slack_limit eq ""} {
            lappend found [describe $path_end]
        } else {
            lappend found [list [expr {[$path_end slack] * 1e9}] {} [get_full_name [$path_end endpoint]]]
        }
    }
    lrange [lsort -real -index 0 $found] 0 [expr {$slack_limit eq "" ? $count - 1 : "end"}]
}

proc side {clock names} {
    if {$names eq "*"} { return [get_clocks $clock] }
    objects $names
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
set rows {}
foreach row $classes {
    lassign $row name launch from_patterns capture to_patterns
    foreach clock [list $launch $capture] {
        if {$clock ni $clocks} { fail "class $name names clock $clock" }
    }
    set from [matching [dict get $starts $launch] $from_patterns]
    set to   [matching [dict get $ends $capture] $to_patterns]
    if {$from_patterns ne "*" && ![llength $from]} { fail "class $name: no $launch startpoint matches $from_patterns" }
    if {$to_patterns ne "*" && ![llength $to]} { fail "class $name: no $capture endpoint matches $to_patterns" }
    if {$from_patterns eq "*"} { set from * }
    if {$to_patterns eq "*"} { set to * }
    dict set class_sets $name [list $launch $from $capture $to]
    dict set class_ends $name {}
    foreach end_name $to { dict set class_ends $name $end_name 1 }
    lappend rows [list $name $launch [side $launch $from] $capture [side $capture $to]]
}

# Other ch_clk: endpoints are grouped by the classes that name them, and each
# group takes the paths from every startpoint that none of those classes
# names. A class with * endpoints names every endpoint.
set group_of {}
foreach end_name [dict get $ends ch_clk] {
    set key {}
    dict for {name sets} $class_sets {
        lassign $sets launch from capture to
        if {$launch ne "ch_clk" || $capture ne "ch_clk"} continue
        if {$to eq "*" || [dict exists $class_ends $name $end_name]} { lappend key $name }
    }
    dict lappend group_of $key $end_name
}
set other_rows {}
dict for {key end_names} $group_of {
    set covered {}
    foreach name $key {
        lassign [dict get $class_sets $name] launch from
        if {$from eq "*"} {
            set covered *
            break
        }
        foreach start $from { dict set covered $start 1 }
    }
    if {$covered eq "*"} continue
    set from {}
    foreach start [dict get $starts ch_clk] {
        if {![dict exists $covered $start]} { lappend from $start }
    }
    if {![llength $from]} continue
    lappend other_rows [list ch_clk [objects $from] ch_clk [objects $end_names]]
}
lappend rows [list {other ch_clk} {} {} {} $other_rows]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set worst_count 20
set table {}
set class_failing {}
foreach row $rows {
    lassign $row name launch from capture to
    set parts [expr {$name eq "other ch_clk" ? $to : [list [list $launch $from $capture $to]]}]
    set worst   {}
    set failing {}
    foreach part $parts {
        lassign $part launch from capture to
        lappend worst {*}[class_paths $launch $from $capture $to $worst_count]
        foreach path [class_paths $launch $from $capture $to 0 0.0] {
            if {[lindex $path 0] < 0.0} {
                dict set failing [lindex $path 2] 1
                dict set class_failing [lindex $path 2] 1
            }
        }
    }
    set worst [lrange [lsort -real -index 0 $worst] 0 $worst_count-1]
    if {$name eq "other ch_clk"} {
        set other_worst [lrange $worst 0 4]
        set other_failing [dict keys $failing]
        if {![llength $worst]} continue
    }
    if {![llength $worst]} { fail "class $name matches no path" }
    lassign [lindex $worst 0] slack start end depth share
    set deepest [tcl::mathfunc::max {*}[lmap path $worst { lindex $path 3 }]]
    lappend table [list $name $slack [dict size $failing] $depth $deepest $share $start $end]
}

# The overall worst path and every failing endpoint must lie in the table,
# or a class is missing.
set overall_slack 1e30
set design_failing {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$slack < 0.0} { dict set design_failing [get_full_name [$path_end endpoint]] 1 }
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$slack < $overall_slack} {
        set overall_slack $slack
        set overall_path "[get_full_name [$path_end startpoint]] -> [get_full_name [$path_end endpoint]]"
    }
}
if {$overall_slack == 1e30} { fail "no constrained path" }
set missing {}
foreach pin [dict keys $design_failing] {
    if {![dict exists $class_failing $pin]} { lappend missing $pin }
}
set table_slack [tcl::mathfunc::min {*}[lmap line $table { lindex $line 1 }]]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
puts "path_classes: $::env(DB), corner $corner, wires $wires"
foreach clock $clocks {
    puts [format "  %-8s %5d startpoints, %5d endpoints" $clock [llength [dict get $starts $clock]] [llength [dict get $ends $clock]]]
}
puts [format "%-35s %9s %8s %6s %9s %7s  %s" class "slack ns" failing depth "max depth" "wire %" "worst endpoint"]
foreach line $table {
    lassign $line name slack failing depth deepest share start end
    puts [format "%-35s %9.3f %8d %6d %9d %7.1f  %s" $name $slack $failing $depth $deepest $share $end]
}
puts [format "%-35s %9.3f %8d  %s" "design" $overall_slack [dict size $design_failing] $overall_path]

puts "\nWorst paths of other ch_clk"
if {![llength $other_worst]} { puts "  none" }
foreach path $other_worst {
    lassign $path slack start end depth share
    puts [format "  %9.3f  %s -> %s" $slack $start $end]
}

# Endpoints are grouped by register name without bit indices.
set groups {}
foreach pin $other_failing {
    regsub -all {\[[0-9]+\]} [lindex [split $pin /] 0] "" group
    regsub {\$.*$} $group "" group
    dict incr groups $group
}
puts "\nFailing endpoints of other ch_clk"
if {![dict size $groups]} { puts "  none" }
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts [format "  %5d  %s" $count $group]
}

set file [open $::env(OUT) w]
puts $file "class,worst_slack_ns,failing_endpoints,depth_worst,depth_max_of_20,wire_share_pct,worst_startpoint,worst_endpoint"
foreach line $table {
    lassign $line name slack failing depth deepest share start end
    puts $file [format {"%s",%.3f,%d,%d,%d,%.1f,"%s","%s"} $name $slack $failing $depth $deepest $share $start $end]
}
puts $file [format {"design",%.3f,%d,,,,,} $overall_slack [dict size $design_failing]]
close $file

if {abs($overall_slack - $table_slack) > 0.001} {
    fail [format "design worst slack %.3f ns lies outside every class (table %.3f ns)" $overall_slack $table_slack]
}
if {[llength $missing]} {
    fail "[llength $missing] failing endpoints lie outside every class, such as [lindex $missing 0]"
}
puts "path_classes: PASS"
