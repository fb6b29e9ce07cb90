{
  "top": "bonham_llr",
  "files": [
    "rtl/bonham_llr_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_or.sv",
    "rtl/clock_controller.sv",
    "rtl/halfband_decimator.sv",
    "rtl/sync_separator.sv",
    "rtl/horizontal_pll.sv",
    "rtl/burst_tracker.sv",
    "rtl/line_writer.sv",
    "rtl/line_handoff.sv",
    "rtl/sram_512x32.sv",
    "rtl/line_buffer.sv",
    "rtl/line_reader.sv",
    "rtl/sample_window.sv",
    "rtl/coefficient_rom.sv",
    "rtl/interpolator.sv",
    "rtl/output_formatter.sv",
    "rtl/register_file.sv",
    "rtl/bonham_llr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_adc",
      "period_ns": 11.574,
      "target_ns": 11.574
    },
    {
      "port": "clk_pix",
      "period_ns": 18.518,
      "target_ns": 18.518
    },
    {
      "port": "clk_cfg",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_adc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bonham_llr_tb",
    "files": [
      "tb/bonham_llr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=pal_workload +case=pal_long",
      "+test=ntsc_workload +case=ntsc_composite",
      "+test=nominal_clocks +case=pal_svideo",
      "+test=ratio_sweep +case=tape_jitter",
      "+test=sources",
      "+test=resets +case=pal_long",
      "+test=reset_sweep +case=pal_long",
      "+test=register_port +case=pal_long",
      "+test=overrun +case=pal_long",
      "+test=backlog_drain +case=gap_then_vertical",
      "+test=standard_change +case=pal_long",
      "+test=blanking_drop +case=vertical_interval"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bonham_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pal_line_cycles",
    "claimed": 3456
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
