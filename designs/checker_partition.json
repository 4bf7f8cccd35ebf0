{
  "top": "checker_partition",
  "files": [
    "rtl/checker_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x64.sv",
    "rtl/checker_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fingerprint_checker_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/checker_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/checker_partition.mk",
    "sdc": [
      "constraints/checker_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fingerprinting Across On-Chip Memory Interconnects"
    ]
  }
}