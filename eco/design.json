{
  "top": "dfp_chip",
  "files": [
    "build/rev2/rtl/cam_capture.sv",
    "build/rev2/rtl/carrier_mixer.sv",
    "build/rev2/rtl/clock_gate.sv",
    "build/rev2/rtl/clock_mux.sv",
    "build/rev2/rtl/clock_replica.sv",
    "build/rev2/rtl/clock_reset.sv",
    "build/rev2/rtl/clock_stagger.sv",
    "build/rev2/rtl/clock_switch.sv",
    "build/rev2/rtl/control_regs.sv",
    "build/rev2/rtl/delay_line.sv",
    "build/rev2/rtl/dfp_chip.sv",
    "build/rev2/rtl/dfp_core.sv",
    "build/rev2/rtl/fifo_flush.sv",
    "build/rev2/rtl/line_ring.sv",
    "build/rev2/rtl/lowpass_fir.sv",
    "build/rev2/rtl/map_output.sv",
    "build/rev2/rtl/memory_bist.sv",
    "build/rev2/rtl/pad_in.sv",
    "build/rev2/rtl/pad_out.sv",
    "build/rev2/rtl/phase_cordic.sv",
    "build/rev2/rtl/phase_unwrap.sv",
    "build/rev2/rtl/pixel_fifo.sv",
    "build/rev2/rtl/power_filter.sv",
    "build/rev2/rtl/reference_subtract.sv",
    "build/rev2/rtl/reset_sync.sv",
    "build/rev2/rtl/sine_table.sv",
    "build/rev2/rtl/spi_target.sv",
    "build/rev2/rtl/sram_2p.sv",
    "build/rev2/rtl/sram_512x64.sv",
    "build/rev2/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "cam_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dfp_tb",
    "files": [
      "build/rev2/tb/bench_pkg.sv",
      "build/rev2/tb/camera_source.sv",
      "build/rev2/tb/dfp_tb.sv",
      "build/rev2/tb/map_receiver.sv",
      "build/rev2/tb/spi_host.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=resets",
      "+test=soft_sweep",
      "+test=edges",
      "+test=bist",
      "+test=bist_fault +fault=map_fifo",
      "+test=bist_fault +fault=reference",
      "+test=bist_fault +fault=ring2",
      "+test=shift",
      "+test=capture",
      "+test=bus_hold"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dfp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
