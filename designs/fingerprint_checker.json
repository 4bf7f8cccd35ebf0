{
  "top": "fingerprint_checker",
  "files": [
    "rtl/checker_pkg.sv",
    "rtl/checker_partition.sv",
    "rtl/clock_gate.sv",
    "rtl/fingerprint_checker.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/synchronizer.sv"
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
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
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