# Parasitics, abstract and netlists of one routed layout

set views_dir $::env(VIEWS_DIR)
set work_dir $::env(WORK_DIR)
file mkdir $views_dir $work_dir
read_db $::env(INPUT_DB)

# Parasitics
# Each corner gets the kit's rules at its own extreme, as in sign-off: the
# slow corner maximum, the typical one nominal and the fast one minimum RC.
foreach {corner rc} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $::env(RULES_DIR)/rules.openrcx.sky130A.$rc.calibre
    write_spef $views_dir/kgeo_$corner.spef
}

# Abstract
# Every layer in use is blocked over the whole outline, so the top level
# routes over the block on met5 alone. The met4 straps are added to the
# supply pins afterwards, from the DEF.
write_abstract_lef -bloat_occupied_layers $work_dir/kgeo_abstract.lef

# Netlists
write_verilog $views_dir/kgeo.v
write_verilog -include_pwr_gnd $views_dir/kgeo_pg.v
