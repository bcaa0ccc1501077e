# The abstract and the timing models as the top level reads them

read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)
set master [[ord::get_db] findMaster kgeo]
if {$master eq "NULL"} {
    error "$::env(ABSTRACT) holds no kgeo"
}

set report [open $::env(REPORT_FILE) w]
puts $report "kgeo.lef [llength [$master getMTerms]]"
foreach model $::env(MODELS) {
    read_liberty $model
    set cell [get_lib_cells [file rootname [file tail $model]]/kgeo]
    puts $report "[file tail $model] [llength [get_lib_pins -of_objects $cell]]"
}
close $report
