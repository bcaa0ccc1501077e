# Frozen routed layout as a database that the sign-off command can read
# The layout database of the frozen flow has a newer schema than the sign-off
# command's OpenROAD reads, so the frozen DEF is read here with the kit views
# that it was built with and written again.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
write_db $::env(START_DB)
