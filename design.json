{
  "top": "hdr_to_sdr",
  "files": [
    "rtl/hdr_pkg.sv",
    "rtl/tables_pkg.sv",
    "rtl/coefficients/coeff_s64_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/memory_clock_gate.sv",
    "rtl/delay_line.sv",
    "rtl/partial_products.sv",
    "rtl/compressor_tree.sv",
    "rtl/octave_index.sv",
    "rtl/quad_evaluator.sv",
    "rtl/pixel_input.sv",
    "rtl/pq_decoder.sv",
    "rtl/color_matrix.sv",
    "rtl/peak_encoder.sv",
    "rtl/gain_lookup.sv",
    "rtl/gain_apply.sv",
    "rtl/bt709_encoder.sv",
    "rtl/grain_synth.sv",
    "rtl/output_stage.sv",
    "rtl/pixel_pipe.sv",
    "rtl/reset_tree.sv",
    "rtl/axil_slave.sv",
    "rtl/register_file.sv",
    "rtl/status_counters.sv",
    "rtl/histogram.sv",
    "rtl/curve_engine.sv",
    "rtl/frame_sequencer.sv",
    "rtl/template_loader.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64_2p.sv",
    "rtl/hdr_to_sdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hdr_to_sdr_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/hdr_to_sdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=stalls +stall=one",
      "+case=stalls +stall=long",
      "+case=stalls +stall=alternate",
      "+case=malformed",
      "+case=templates",
      "+case=axi",
      "+case=scene_cut",
      "+case=reset_core",
      "+case=reset_cfg",
      "+case=reset_both",
      "+case=stalls +stall=wait +axi=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hdr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
