# Functional constraints with one exception on a port that kgeo does not have
source [file join [file dirname [info script]] ../../constraints/kgeo_func.sdc]

# A renamed port leaves this exception matching nothing.
set_false_path -from [get_ports ev_strobe]
