{
  "top": "tpg_quadrant",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/lut_sram.sv",
    "rtl/map_sram.sv",
    "rtl/lane_linearizer.sv",
    "rtl/slot_control.sv",
    "rtl/checks/crossing_number_check.sv",
    "rtl/geometry_crossbar.sv",
    "rtl/tower_builder.sv",
    "rtl/tower_sorter.sv",
    "rtl/link_framer.sv",
    "rtl/ring_node.sv",
    "rtl/config_regs.sv",
    "rtl/tpg_quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "clk_link",
      "period_ns": 1.782,
      "target_ns": 1.782
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpg_quadrant_tb",
    "files": [
      "tb/tpg_quadrant_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phase_other,realign_gap",
      "+test=empty_masked",
      "+test=config_change",
      "+test=ring_access",
      "+test=align",
      "+test=reset_core,short_reset,reset_at_ack",
      "+test=reset_link",
      "+test=reset_ring",
      "+test=random_1,random_2",
      "+test=scan_mode",
      "+test=crossing_wrap,offset_edge,offset_resets,flag_edge,flag_alignment,flag_realign,lut_edge,offset_capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpg_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_towers_per_crossing",
    "claimed": 84
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The ATLAS Level-1 Calorimeter Trigger",
      "The DIALOG Chip in the Front-End Electronics of the LHCb Muon Detector"
    ]
  }
}
