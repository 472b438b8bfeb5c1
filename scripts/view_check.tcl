# ==============================================================================
# view_check.tcl    hand-off timing model and LEF against the flat block
# ==============================================================================
# CORNER names the corner and RECORD the file that the two runs share. With DB
# and SPEF, the run times the flat block and writes RECORD. With MODEL and LEF,
# it times the model in a wrapper at the parent's level, written into WORK,
# and judges it against RECORD. The router reads one design a session, so the
# two runs are separate.

# ------------------------------------------------------------------------------
# Tolerances
# ------------------------------------------------------------------------------
# A port may differ by 20 ps, and an input by 1.5 ps more for each fF of its
# pin capacitance in the model. The model's tables hold seven slews and four
# loads, and the parent interpolates between them where the flat timing
# computes each path at its own slew and load. That was seen up to 10 ps.
# The model also lumps an input's wire at its pin, so the parent's driver
# sees the whole wire capacitance, where the flat RC network hides part of
# it behind the wire's resistance. The driver, buf_4, adds about 3 ns per pF
# at ss, and half of that bounds the error. On the longest north inputs
# (about 175 fF) it was 150 ps at ss, with setup pessimistic and hold
# optimistic by that much.
#
# A clock's mean register arrival may lie 20 ps outside the model's earliest
# and latest clock-tree delay, for the same interpolation.
set base_tolerance     0.020
set tolerance_per_pf   1.5
set latency_tolerance  0.020

proc fail {text} {
    puts "view_check: FAIL $text"
    exit 1
}

foreach name {CORNER RECORD PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(CORNER)
set record $::env(RECORD)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sdc [expr {[info exists ::env(SDC_STEM)] ? $::env(SDC_STEM) : "constraints/clarence_rdc"}]_func.sdc
foreach file [list $cell_lib $sdc] {
    if {![file readable $file]} { fail "cannot read $file" }
}

set clocks {ch_clk sys_clk}
set input_figures  {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
set output_figures {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}

# Mode func holds the scan controls by case analysis, so they have no timing.
set held {scan_en scan_mode}

# The reset inputs are bounded by set_max_delay -ignore_clock_latency. A
# model folds the clock latency into its setup arc, so at the parent that
# bound counts the latency once more. Their arcs must exist, and their
# difference is printed but not judged.
set latency_free {ch_rst_n sys_rst_n}

# figures PORT: setup and hold slack of an input, or the latest and earliest
# arrival of an output, rise and fall, with none where nothing is timed
proc figures {port} {
    set names [expr {[get_property $port direction] eq "input" ? $::input_figures : $::output_figures}]
    lmap name $names {
        set value [get_property $port $name]
        if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e20} { set value none }
        set value
    }
}

# side BOX WIDTH HEIGHT: the outline edge that a pin shape touches
proc side {box width height} {
    lassign $box x0 y0 x1 y1
    if {$x0 <= 0} { return W }
    if {$x1 >= $width} { return E }
    if {$y0 <= 0} { return S }
    if {$y1 >= $height} { return N }
    return inside
}

# use TYPE: a pin's use, with clocks counted as signals
proc use {type} { expr {$type in {POWER GROUND} ? $type : "SIGNAL"} }

# ==============================================================================
# Flat block
# ==============================================================================
if {[info exists ::env(DB)]} {
    foreach name {SPEF SRAM_LIB} {
        if {![info exists ::env($name)]} { fail "$name is not set" }
    }
    foreach file [list $::env(DB) $::env(SPEF) $::env(SRAM_LIB)] {
        if {![file readable $file]} { fail "cannot read $file" }
    }

    read_liberty $cell_lib
    read_liberty $::env(SRAM_LIB)
    read_db $::env(DB)

    # The constraints are read before the clock tree is declared built, so
    # every port delay counts from the clock edge at the port, as it does in
    # the wrapper. The model hides the registers whose mean arrival sign-off
    # counts from, so that mean is checked apart.
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)

    # The reset bounds (set_max_delay -from alone) make every pin they reach
    # an endpoint, an antenna diode's too, although a diode has no timing
    # check and no timing model keeps it. Paths to diodes are left out.
    set diodes [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__diode_*" *]
    if {[llength $diodes]} {
        set_false_path -to [get_pins -of_objects $diodes]
    }

    set block [ord::get_db_block]
    set channel [open $record w]
    puts $channel [list corner $corner]

    # Port timing
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clocks || [use [[$block findBTerm $name] getSigType]] ne "SIGNAL"} continue
        puts $channel [list port $name [get_property $port direction] [figures $port]]
    }

    # Mean clock arrival, as the sign-off budgets take it
    set ::clock_tree_built 1
    foreach clock $clocks {
        puts $channel [list latency $clock [mean_clock_arrival $clock]]
    }

    # Pins of the layout
    set scale [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width  [expr {double([$die xMax] - [$die xMin]) / $scale}]
    set height [expr {double([$die yMax] - [$die yMin]) / $scale}]
    puts $channel [list outline $width $height]
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                               origin [list [$die xMin] [$die yMin] [$die xMin] [$die yMin]] {
                    expr {double($value - $origin) / $scale}
                }]
                lappend shapes [list [[$box getTechLayer] getName] [side $rect $width $height]]
            }
        }
        puts $channel [list pin [$bterm getName] [use [$bterm getSigType]] [lsort $shapes]]
    }
    close $channel
    puts "view_check: flat timing of $::env(DB) at $corner in $record"
    exit 0
}

# ==============================================================================
# Model in a wrapper
# ==============================================================================
foreach name {MODEL LEF WORK} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set model $::env(MODEL)
set lef   $::env(LEF)
foreach file [list $record $model $lef] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# ------------------------------------------------------------------------------
# Flat record
# ------------------------------------------------------------------------------
set channel [open $record]
set lines [split [string trim [read $channel]] \n]
close $channel
set flat_ports {}
set flat_latency {}
set flat_pins {}
foreach line $lines {
    if {[catch {lindex $line 0} kind]} { fail "cannot read the line '$line' of $record" }
    switch -- $kind {
        corner  { set flat_corner [lindex $line 1] }
        port    { dict set flat_ports [lindex $line 1] [lrange $line 2 3] }
        latency { dict set flat_latency [lindex $line 1] [lindex $line 2] }
        outline { lassign [lrange $line 1 2] width height }
        pin     { dict set flat_pins [lindex $line 1] [lrange $line 2 3] }
        default { fail "cannot read the line '$line' of $record" }
    }
}
if {![info exists flat_corner] || ![info exists width] || ![dict size $flat_ports] || [dict size $flat_latency] != 2} {
    fail "$record is incomplete"
}

# ------------------------------------------------------------------------------
# Model pins and arcs
# ------------------------------------------------------------------------------
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {\mcell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell_name]} { fail "no cell in $model" }

set model_pins {}
set pin_capacitance {}
set arcs {}
set pin ""
foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        dict set model_pins $pin ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
        dict set model_pins $pin $direction
    } elseif {$pin ne "" && ![dict exists $pin_capacitance $pin] && [regexp {^\s*capacitance\s*:\s*([\d.eE+-]+)} $line -> value]} {
        dict set pin_capacitance $pin $value
    } elseif {$pin ne "" && [regexp {^\s*timing\s*\(\s*\)} $line]} {
        lappend arcs [list $pin "" ""]
    } elseif {[llength $arcs] && [regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
        lset arcs end 1 $related
    } elseif {[llength $arcs] && [regexp {^\s*timing_type\s*:\s*"?(\w+)"?} $line -> type]} {
        lset arcs end 2 $type
    }
}
if {![dict size $model_pins] || ![llength $arcs]} { fail "no pins or arcs in $model" }

# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------
# One port for each pin of the model, with bus pins gathered into vectors
set buses {}
foreach pin [dict keys $model_pins] {
    if {[regexp {^(.+)\[(\d+)\]$} $pin -> base index]} {
        dict lappend buses $base $index
    } else {
        dict set buses $pin {}
    }
}
set ports {}
set declarations {}
set connections {}
dict for {base indices} $buses {
    if {[llength $indices]} {
        set direction [dict get $model_pins "$base\[[lindex $indices 0]\]"]
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    } else {
        set direction [dict get $model_pins $base]
        set range ""
    }
    lappend ports $base
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
}
file mkdir $::env(WORK)
set wrapper $::env(WORK)/clarence_rdc_wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "module clarence_rdc_wrapper ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $cell_name u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
read_lef $lef
read_liberty $cell_lib
read_liberty $model
read_verilog $wrapper
link_design clarence_rdc_wrapper

# The model's clock-to-output arcs are nominal, and its setup and hold arcs
# carry the block's derates. The wrapper takes the constraints' derates, as
# any parent derates the block's instance like its other cells.
read_sdc $sdc
set_propagated_clock [all_clocks]

# ==============================================================================
# Verdict
# ==============================================================================
set failed 0
proc miss {text} {
    incr ::failed
    puts "  MISS $text"
}

puts "view_check: $model against $record"
if {$flat_corner ne $corner} { miss "the record is of corner $flat_corner, not $corner" }

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# timed VALUES: whether any of the values is a time
proc timed {values} { expr {[llength [lsearch -all -not -exact $values none]] > 0} }

set compared_ports 0
set compared_arcs  0
set figures_close  0
set figures_total  0
set worst 0.0
set worst_name ""
dict for {name flat} $flat_ports {
    lassign $flat direction flat_values
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        miss "$name has no pin in the model"
        continue
    }
    set model_values [figures $port]
    set names [expr {$direction eq "input" ? $input_figures : $output_figures}]

    if {![timed $flat_values] && ![timed $model_values]} {
        if {$name ni $held} { miss "$name has no timing" }
        continue
    }

    # Each timed side of the port needs its arc in the model.
    set pin_arcs [lmap arc $arcs { expr {[lindex $arc 0] eq $name ? [lindex $arc 2] : [continue]} }]
    set needs {}
    if {$direction eq "input"} {
        if {[timed [lrange $flat_values 0 1]]} { lappend needs {setup_* recovery_*} }
        if {[timed [lrange $flat_values 2 3]]} { lappend needs {hold_* removal_*} }
    } else {
        lappend needs {rising_edge falling_edge}
    }
    foreach patterns $needs {
        set found 0
        foreach type $pin_arcs {
            foreach pattern $patterns { if {[string match $pattern $type]} { incr found } }
        }
        if {!$found} { miss "$name has no [lindex $patterns 0] arc in the model" }
        incr compared_arcs $found
    }

    set tolerance $base_tolerance
    if {$direction eq "input"} {
        set tolerance [expr {$tolerance + $tolerance_per_pf * [dict get $pin_capacitance $name]}]
    }
    incr compared_ports
    foreach label $names flat_value $flat_values model_value $model_values {
        if {$flat_value eq "none" && $model_value eq "none"} continue
        if {$flat_value eq "none" || $model_value eq "none"} {
            miss "$name $label is $flat_value flat and $model_value in the model"
            continue
        }
        # A later arrival costs slack, so it counts with the sign of a loss.
        set difference [expr {$model_value - $flat_value}]
        if {[string match arrival_max* $label]} { set difference [expr {-$difference}] }
        if {$name in $latency_free} {
            puts [format "  %-16s %-16s flat %8.3f model %8.3f (bounded without clock latency, not judged)" \
                $name $label $flat_value $model_value]
            continue
        }
        incr figures_total
        if {abs($difference) <= $base_tolerance} { incr figures_close }
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_name "$name $label"
            set worst_tolerance $tolerance
        }
        if {abs($difference) > $tolerance} {
            miss [format "%s %s flat %.3f model %.3f, slack %+.3f ns, tolerance %.3f" \
                $name $label $flat_value $model_value $difference $tolerance]
        }
    }
}
foreach pin [dict keys $model_pins] {
    if {$pin ni $clocks && ![dict exists $flat_ports $pin]} { miss "the model has a pin $pin that the block lacks" }
}
if {$worst_name eq ""} { miss "no port was compared" }
puts [format "  ports %d compared, %d arcs, %d of %d figures within %.3f ns, worst slack difference %+.3f ns (%s, tolerance %.3f)" \
    $compared_ports $compared_arcs $figures_close $figures_total $base_tolerance $worst $worst_name $worst_tolerance]
puts "FIGURE view_port_difference_${corner}_ns [format %.3f [expr {abs($worst)}]]"

# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------
foreach clock $clocks {
    with_output_to_variable text { report_clock_latency -include_internal_latency -clock $clock -digits 4 }
    if {![regexp {rise -> rise\n(?:[^\n]*\n)*?\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency\n} $text -> early late]} {
        fail "no rising clock latency of $clock in the model:\n$text"
    }
    set mean [dict get $flat_latency $clock]
    puts [format "  %-8s mean arrival flat %.3f ns, model from %.3f to %.3f ns" $clock $mean $early $late]
    if {$mean < $early - $latency_tolerance || $mean > $late + $latency_tolerance} {
        miss "$clock mean arrival [format %.3f $mean] ns lies outside the model's clock-tree delay"
    }
}

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
# Every pin of the layout stands in the abstract on the same layers and
# sides. The supply pins are the met5 straps, and met1 to met4 are blocked
# over the whole outline.
set master [[ord::get_db] findMaster $cell_name]
if {$master eq "NULL"} { fail "no macro $cell_name in $lef" }
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_width  [expr {double([$master getWidth]) / $scale}]
set lef_height [expr {double([$master getHeight]) / $scale}]
if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
    miss "the abstract is $lef_width by $lef_height um and the layout $width by $height um"
}

set lef_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $scale} }]
            lappend shapes [list [[$box getTechLayer] getName] [side $rect $width $height]]
        }
    }
    dict set lef_pins [$mterm getName] [list [use [$mterm getSigType]] [lsort $shapes]]
}
set pin_misses 0
dict for {name flat} $flat_pins {
    if {![dict exists $lef_pins $name]} {
        miss "pin $name is missing from the abstract"
        incr pin_misses
    } elseif {[dict get $lef_pins $name] ne $flat} {
        miss "pin $name is [dict get $lef_pins $name] in the abstract and $flat in the layout"
        incr pin_misses
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $flat_pins $name]} {
        miss "the abstract has a pin $name that the layout lacks"
        incr pin_misses
    }
}

set supply_straps 0
dict for {name lef} $lef_pins {
    lassign $lef type shapes
    if {$type eq "SIGNAL"} continue
    foreach shape $shapes {
        if {[lindex $shape 0] ne "met5"} { miss "supply pin $name has a shape on [lindex $shape 0]" }
        incr supply_straps
    }
}
if {!$supply_straps} { miss "the abstract has no supply strap on met5" }

set blocked {}
foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0
        && [$obstruction xMax] >= [$master getWidth] && [$obstruction yMax] >= [$master getHeight]} {
        lappend blocked $layer
    }
    if {$layer eq "met5"} { miss "met5 is obstructed in the abstract" }
}
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $blocked} { miss "$layer is not blocked over the whole outline" }
}
puts [format "  abstract: %d of %d pins match the layout by name, layer and side, %d supply straps on met5, blocked over the outline: %s" \
    [expr {[dict size $flat_pins] - $pin_misses}] [dict size $flat_pins] $supply_straps [lsort -unique $blocked]]

if {$failed} { fail "$failed misses" }
puts "view_check: PASS"
