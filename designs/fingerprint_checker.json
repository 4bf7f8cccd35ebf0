{
  "top": "fingerprint_checker",
  "files": [
    "rtl/checker_pkg.sv",
    "rtl/address_array.sv",
    "rtl/clock_gate.sv",
    "rtl/drain_unit.sv",
    "rtl/fingerprint_unit.sv",
    "rtl/forward_unit.sv",
    "rtl/secded_decoder.sv",
    "rtl/secded_encoder.sv",
    "rtl/sram_64x64.sv",
    "rtl/store_port.sv",
    "rtl/window_buffer.sv",
    "rtl/window_control.sv",
    "rtl/checker_partition.sv",
    "rtl/apb_registers.sv",
    "rtl/channel_register.sv",
    "rtl/compare_unit.sv",
    "rtl/l2_arbiter.sv",
    "rtl/l2_output_queue.sv",
    "rtl/pair_order.sv",
    "rtl/pairing_control.sv",
    "rtl/release_queue.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_128x64.sv",
    "rtl/synchronizer.sv",
    "rtl/fingerprint_checker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fingerprint_checker_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/fingerprint_checker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=mismatch",
      "+test=short",
      "+test=pairing",
      "+test=l2port",
      "+test=table",
      "+test=fabric_reset",
      "+test=apb_reset",
      "+test=load_only",
      "+test=resets",
      "+test=held"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/checker_model.py",
  "macros": [
    "checker_partition",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fingerprint_checker.mk",
    "sdc": [
      "constraints/fingerprint_checker_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_store_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fingerprinting Across On-Chip Memory Interconnects"
    ]
  }
}