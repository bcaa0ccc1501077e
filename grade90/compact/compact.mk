# Release 2.1: the 90 MHz grade in the released outline, its CORDIC pair
# folded into one set of stages. Read by grade90/grade90.mk for GRADE=compact.
# The frozen floorplan script gives the released core when no core size is
# passed to it.
GRADE_NAME := grade90_compact
GRADE_DESIGN := design_90_compact.json
GRADE_SIGNOFF_NAME := kgeo_90_compact
GRADE_FOLD_PATCHES := grade90/compact/70_cordic_pair_fold.patch
GRADE_CORE_WIDTH :=
GRADE_CORE_HEIGHT :=

# A buffer, not a delay cell, drives every output after hold repair
# (grade90/flow/stage.tcl).
GRADE_FLOW_OPTIONS := PORT_DRIVERS_BUFFERED=1

# Release 2.1's own checks beside the grade's: the drop-in comparison with
# the 1.3 layout, the folded pair against the 2.0 pair, and every other RTL
# file the same text as in 2.0
GRADE_EXTRA_CHECK_STEPS := grade90-check-dropin fold-compare grade90-check-same-units
