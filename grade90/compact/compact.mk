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
