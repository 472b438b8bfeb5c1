# ==============================================================================
# write_views.tcl    DEF and netlists of a stage's database
# ==============================================================================
# DB names the database, OUT the path without suffix.
set out $::env(OUT)
read_db $::env(DB)

write_def $out.def

set physical_only {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*}
set removed {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern $physical_only {
            if {[string match $pattern [$master getName]]} { lappend removed [$master getName] }
        }
    }
}
write_verilog -remove_cells $removed $out.v

# The functional copy lacks the scan outputs, which the RTL ties low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $removed ${out}_functional.v
