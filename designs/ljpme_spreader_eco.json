{
  "top": "ljpme_spreader",
  "files": [
    "build/eco/src/rtl/ljpme_pkg.sv",
    "build/eco/src/rtl/lib/clock_gate.sv",
    "build/eco/src/rtl/lib/sram_256x128.sv",
    "build/eco/src/rtl/lib/sram_64x64_2p.sv",
    "build/eco/src/rtl/partition/bank_clear.sv",
    "build/eco/src/rtl/partition/bank_update.sv",
    "build/eco/src/rtl/partition/broadcast_register.sv",
    "build/eco/src/rtl/partition/point_sequencer.sv",
    "build/eco/src/rtl/partition/read_command.sv",
    "build/eco/src/rtl/partition/readout_register.sv",
    "build/eco/src/rtl/partition/saturating_adder.sv",
    "build/eco/src/rtl/partition/spread_lane.sv",
    "build/eco/src/rtl/partition/ljpme_partition.sv",
    "build/eco/src/rtl/top/atom_fifo.sv",
    "build/eco/src/rtl/top/axi_slave.sv",
    "build/eco/src/rtl/top/broadcast_scheduler.sv",
    "build/eco/src/rtl/top/coefficient_table.sv",
    "build/eco/src/rtl/top/core_registers.sv",
    "build/eco/src/rtl/top/grid_collector.sv",
    "build/eco/src/rtl/top/spline_weights.sv",
    "build/eco/src/rtl/top/ljpme_spreader.sv"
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
      "build/eco/src/tb/ljpme_model_pkg.sv",
      "build/eco/src/tb/ljpme_scoreboard_pkg.sv",
      "build/eco/src/tb/ljpme_stimulus_pkg.sv",
      "build/eco/src/tb/atom_driver.sv",
      "build/eco/src/tb/axi_lite_master.sv",
      "build/eco/src/tb/grid_monitor.sv",
      "build/eco/src/tb/ljpme_spreader_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
