# Release 2.2, kgeo_90_compact: the release 2.1 layout with the reg_ack clear
# by a functional ECO, and the folded pair's input spacing set to what the
# lanes give. Read by grade90/grade90.mk for GRADE=compact_regack.
GRADE_NAME := grade90_compact_regack
GRADE_DESIGN := design_90_compact_regack.json
GRADE_SIGNOFF_NAME := kgeo_90_compact_regack
GRADE_LIMITS := signoff/kgeo_90_compact.limits.toml
GRADE_FOLD_PATCHES := grade90/compact/70_cordic_pair_fold.patch grade90/compact/80_input_spacing.patch \
	eco/regack/rtl.patch
GRADE_FLOW_OPTIONS := PORT_DRIVERS_BUFFERED=1
GRADE_CORE_WIDTH :=
GRADE_CORE_HEIGHT :=
GRADE_ECO_START := grade90_compact
GRADE_ECO_START_GRADE := compact
GRADE_DROPIN_REFERENCE := $(BUILD_DIR)/regack/flow/final.def
GRADE_EXTRA_CHECK_STEPS := grade90-check-dropin fold-compare-regack regack-check-same-units regack-bench \
	lane-spacing lane-spacing-before
GRADE90_EQUIV_STAGES := $(BUILD_DIR)/grade90_compact/synth/stages
