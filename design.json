{
  "top": "lag",
  "files": [
    "rtl/lag_pkg.sv",
    "rtl/lag_clock_gate.sv",
    "rtl/lag_sync.sv",
    "rtl/lag_reset_sync.sv",
    "rtl/lag_sram.sv",
    "rtl/lag_bank_arbiter.sv",
    "rtl/lag_regs.sv",
    "rtl/lag_tonemap.sv",
    "rtl/lag_tx_ingress.sv",
    "rtl/lag_tx_window.sv",
    "rtl/lag_tx_sched.sv",
    "rtl/lag_tx_lane.sv",
    "rtl/lag_rx_lane.sv",
    "rtl/lag_rx_window.sv",
    "rtl/lag_rx_release.sv",
    "rtl/lag.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.8, "target_ns": 12.8},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "lag_tb",
    "files": ["tb/lag_ref_pkg.sv", "tb/lag_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset,apb_reset,read_at_reset,status_at_reset",
      "+test=errors",
      "+test=lane_stall",
      "+test=host_stall,window_full_clear",
      "+test=wrap,cut_copy",
      "+test=tonemap,short_intervals",
      "+test=regs,read_instant",
      "+test=frames,bank_contention",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reclaim,ack_interval_zero,stale_ack,double_take,crc_takeover"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lag_ref_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
