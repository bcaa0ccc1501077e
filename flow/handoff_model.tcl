# Liberty timing model of the routed layout at one corner

read_db $::env(INPUT_DB)

# Only this corner's libraries are loaded, because with several loaded the
# fast model takes the slow clock-to-output delays.
read_liberty $::env(CELL_LIB)
foreach library $::env(MEMORY_LIBS) {
    read_liberty $library
}

# The SDC names no driving cell, which the model would count into every arc.
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set model $::env(MODEL_FILE)
write_timing_model -library_name [file rootname [file tail $model]] -cell_name kgeo $model
