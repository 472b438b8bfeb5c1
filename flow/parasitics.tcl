# ==============================================================================
# parasitics.tcl    SPEF of a routed layout at one corner
# ==============================================================================
# DEF names the routed layout, LEFS its technology, cell and macro LEFs, RULES
# the corner's extraction rules and SPEF the output. The extraction is set up
# as the sign-off command sets up its own, so the two SPEFs agree.

proc fail {text} {
    puts "parasitics: FAIL $text"
    exit 1
}

foreach name {DEF LEFS RULES SPEF PDK_ROOT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [concat $::env(LEFS) [list $::env(DEF) $::env(RULES)]] {
    if {![file readable $file]} { fail "cannot read $file" }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# ------------------------------------------------------------------------------
# Via resistance
# ------------------------------------------------------------------------------
# The technology LEF gives the cut layers no resistance. Each takes the
# kit's nominal contact resistance, the first value that the Magic
# technology file lists for it, in milliohms.
set magic_tech $::env(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.tech
if {![file readable $magic_tech]} { fail "cannot read $magic_tech" }
set channel [open $magic_tech]
set text [read $channel]
close $channel

set tech [ord::get_db_tech]
foreach {layer contact} {mcon mcon via m2c via2 m3c via3 via3 via4 via4} {
    if {![regexp -line "^\\s*contact\\s+$contact\\s+(\\d+)\\s*$" $text -> milliohms]} {
        fail "no contact resistance for $contact in $magic_tech"
    }
    [$tech findLayer $layer] setResistance [expr {$milliohms / 1000.0}]
    puts [format "parasitics: %-5s %6.3f ohm per cut" $layer [expr {$milliohms / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
