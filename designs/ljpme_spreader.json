{
  "top": "ljpme_spreader",
  "files": [
    "rtl/ljpme_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_64x64_2p.sv",
    "rtl/partition/bank_clear.sv",
    "rtl/partition/bank_update.sv",
    "rtl/partition/broadcast_register.sv",
    "rtl/partition/point_sequencer.sv",
    "rtl/partition/read_command.sv",
    "rtl/partition/readout_register.sv",
    "rtl/partition/saturating_adder.sv",
    "rtl/partition/spread_lane.sv",
    "rtl/partition/ljpme_partition.sv",
    "rtl/top/atom_fifo.sv",
    "rtl/top/axi_slave.sv",
    "rtl/top/broadcast_scheduler.sv",
    "rtl/top/coefficient_table.sv",
    "rtl/top/core_registers.sv",
    "rtl/top/grid_collector.sv",
    "rtl/top/spline_weights.sv",
    "rtl/top/ljpme_spreader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ljpme_spreader_tb",
    "files": [
      "tb/ljpme_model_pkg.sv",
      "tb/ljpme_scoreboard_pkg.sv",
      "tb/ljpme_stimulus_pkg.sv",
      "tb/atom_driver.sv",
      "tb/axi_lite_master.sv",
      "tb/grid_monitor.sv",
      "tb/ljpme_spreader_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +verilator+error+limit+100",
      "+test=random +seed=1 +verilator+error+limit+100",
      "+test=random +seed=2 +verilator+error+limit+100",
      "+test=random +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +verilator+error+limit+100",
      "+test=hazard +verilator+error+limit+100",
      "+test=weights +verilator+error+limit+100",
      "+test=saturation +verilator+error+limit+100",
      "+test=range +verilator+error+limit+100",
      "+test=axi +verilator+error+limit+100",
      "+test=reset +verilator+error+limit+100",
      "+test=timing +verilator+error+limit+100",
      "+test=stall +verilator+error+limit+100"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ljpme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "ljpme_partition"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
