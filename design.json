{
  "top": "penpont_dmc",
  "files": [
    "rtl/penpont_pkg.sv",
    "rtl/penpont_ahb_slave.sv",
    "rtl/penpont_arrival.sv",
    "rtl/penpont_ca_encode.sv",
    "rtl/penpont_clock_gate.sv",
    "rtl/penpont_cmd_path.sv",
    "rtl/penpont_dcs.sv",
    "rtl/penpont_deskew.sv",
    "rtl/penpont_dfi_input.sv",
    "rtl/penpont_dmc.sv",
    "rtl/penpont_history.sv",
    "rtl/penpont_host_cmd.sv",
    "rtl/penpont_line_buffer.sv",
    "rtl/penpont_lockstep.sv",
    "rtl/penpont_mbist.sv",
    "rtl/penpont_mem128x64.sv",
    "rtl/penpont_mem64x64.sv",
    "rtl/penpont_mirror.sv",
    "rtl/penpont_read_path.sv",
    "rtl/penpont_regbank.sv",
    "rtl/penpont_retry.sv",
    "rtl/penpont_return_buffer.sv",
    "rtl/penpont_secded_dec.sv",
    "rtl/penpont_secded_enc.sv",
    "rtl/penpont_slots.sv",
    "rtl/penpont_sync.sv",
    "rtl/penpont_tap.sv",
    "rtl/penpont_write_buffer.sv",
    "rtl/penpont_write_encoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "penpont_dmc_tb",
    "files": [
      "tb/penpont_tb_pkg.sv",
      "tb/penpont_dram.sv",
      "tb/penpont_model.sv",
      "tb/penpont_bench.sv",
      "tb/penpont_dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=skew",
      "+test=alert",
      "+test=reissue",
      "+test=fence",
      "+test=lockstep",
      "+test=resets",
      "+test=regs",
      "+test=tap_bist",
      "+test=buffer"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/penpont_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Lockstep Analysis for Safety Critical Embedded Systems",
      "DG32 lockstep motor-control SoC overview"
    ]
  }
}
