{
  "top": "kgeo",
  "files": [
    "rtl/kgeo_clock_gate.sv",
    "rtl/kgeo_sync.sv",
    "rtl/kgeo_reset_sync.sv",
    "rtl/kgeo_sram_32x512.sv",
    "rtl/kgeo_sram_32x256.sv",
    "rtl/kgeo_sram_8x1024.sv",
    "rtl/kgeo_event_buffer.sv",
    "rtl/kgeo_attitude_compose.sv",
    "rtl/kgeo_attitude_interpolate.sv",
    "rtl/kgeo_attitude_store.sv",
    "rtl/kgeo_line_of_sight.sv",
    "rtl/kgeo_rotation.sv",
    "rtl/kgeo_solver_lane.sv",
    "rtl/kgeo_dispatch.sv",
    "rtl/kgeo_cordic_stage.sv",
    "rtl/kgeo_cordic_pair.sv",
    "rtl/kgeo_result_buffer.sv",
    "rtl/kgeo_register_port.sv",
    "rtl/kgeo_config.sv",
    "rtl/kgeo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kgeo_tb",
    "files": [
      "model/kgeo_model_pkg.sv",
      "tb/kgeo_tb_pkg.sv",
      "tb/kgeo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=tables",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=attitude",
      "+test=geometry",
      "+test=saturation",
      "+test=overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kgeo_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kgeo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
