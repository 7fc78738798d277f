# ============================================================================
# signoff_session.tcl  final layout timed with sign-off's parasitics
# ============================================================================
# Sourced with tag (SS, TT or FF), db, spef and sdc set. A report that sets
# none of them times the final layout in func at CHECK_CORNER, with the
# parasitics in PARASITICS_DIR.

if {![info exists tag]} {
    set corner $::env(CHECK_CORNER)
    set tag    [dict get {slow SS typical TT fast FF} $corner]
    set db     $build_dir/6_final.odb
    set spef   $::env(PARASITICS_DIR)/$tag.spef
    set sdc    $func_sdc
}
if {![file exists $db]} { error "no database $db" }
if {![file exists $spef]} { error "no parasitics $spef" }

# Sign-off also reads the RVT views, which match no cell of the layout.
foreach lib [corner_libraries $tag] {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $db
set block [ord::get_db_block]

# The port budgets take the mean clock arrival, so the parasitics are read
# ahead of the constraints. They are read again afterwards because the
# timer keeps each net's reduced model from the first reading, which the
# port loads would not reach.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# A driver left out of the file must drive nothing, or the file was
# extracted from another layout.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {unannotated drivers\.\n(.*?)Found} $text -> listed]} { error "cannot read the parasitic annotation report" }
set missing {}
foreach name [split $listed \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set term [expr {[string first / $name] < 0 ? [$block findBTerm $name] : [$block findITerm $name]}]
    if {$term eq "NULL"} { error "no pin or port $name in $db" }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend missing [$net getName] }
}
if {[llength $missing]} {
    error "[llength $missing] connected nets have no parasitics in $spef (first [lindex $missing 0]), so it was not extracted from this layout"
}
