# Release 2.2, kgeo_90: the release 2.0 layout with the reg_ack clear by a
# functional ECO. Read by grade90/grade90.mk for GRADE=regack90.
GRADE_NAME := grade90_regack
GRADE_DESIGN := design_90_regack.json
GRADE_SIGNOFF_NAME := kgeo_90_regack
GRADE_LIMITS := signoff/kgeo_90.limits.toml
GRADE_FOLD_PATCHES := eco/regack/rtl.patch
GRADE_FLOW_OPTIONS :=
GRADE_CORE_WIDTH := 2518.96
GRADE_CORE_HEIGHT := 1259.36
GRADE_ECO_START := grade90
GRADE_ECO_START_GRADE := grade90
GRADE_EXTRA_CHECK_STEPS := regack-bench
GRADE90_EQUIV_STAGES := $(BUILD_DIR)/grade90/synth/stages
