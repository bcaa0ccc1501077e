# Probe of the position error towards the rim of the 6 deg region (record
# Geometry 01). It prints figures for the record and has no pass or fail of
# its own, so CI does not run it. Each sweep runs on one thread; the
# record's figures come from these seeds, run side by side.
PROBE_DIR := $(BUILD_DIR)/probe
GEOMETRY_RIM_BENCH := tb/probe/geometry_rim_tb.sv
GEOMETRY_RIM_SEEDS ?= 11 12 13 14 15 16 31 32 33 34 41 42 43 44
GEOMETRY_RIM_SCENES_11 := 20000
GEOMETRY_RIM_MIN_DEG_11 := 4.5
GEOMETRY_RIM_ARGS = +scenes=$(or $(GEOMETRY_RIM_SCENES_$(1)),40000) +rays=1000 +any_yaw=1 +tilt_max=0.05 \
	+min_deg=$(or $(GEOMETRY_RIM_MIN_DEG_$(1)),0.0)

$(foreach seed,12 13 14 15 16,$(eval GEOMETRY_RIM_SCENES_$(seed) := 20000)$(eval GEOMETRY_RIM_MIN_DEG_$(seed) := 4.5))
$(foreach seed,41 42 43 44,$(eval GEOMETRY_RIM_MIN_DEG_$(seed) := 5.5))

$(PROBE_DIR)/geometry_rim/files.f: $(GEOMETRY_RIM_BENCH) model/kgeo_model_pkg.sv tb/kgeo_tb_pkg.sv
	@mkdir -p $(@D)
	@printf '%s\n' model/kgeo_model_pkg.sv tb/kgeo_tb_pkg.sv $(GEOMETRY_RIM_BENCH) > $@

$(PROBE_DIR)/geometry_rim/sweep_%.log: $(PROBE_DIR)/geometry_rim/files.f
	$(CHECK_SIM_ENV) SIM_THREADS=1 $(CHECK_SIMULATOR) geometry_rim_tb $< $@.part +seed=$* $(call GEOMETRY_RIM_ARGS,$*)
	grep -q '^FIGURE band 5.5 6.0 ' $@.part
	mv $@.part $@

# The given event and the sweeps; the largest error in each band over all
# seeds, and the ray that gave it
.PHONY: geometry-rim-probe
geometry-rim-probe: $(foreach seed,$(GEOMETRY_RIM_SEEDS),$(PROBE_DIR)/geometry_rim/sweep_$(seed).log)
	@grep -h '^given case' $(PROBE_DIR)/geometry_rim/sweep_$(firstword $(GEOMETRY_RIM_SEEDS)).log
	@python3 scripts/band_maxima.py $^
