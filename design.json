{
  "top": "ntg_top",
  "files": [
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_1024x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/core_reset.sv",
    "rtl/port_engine/pe_regs.sv",
    "rtl/port_engine/pe_rules.sv",
    "rtl/port_engine/pe_sched.sv",
    "rtl/port_engine/pe_gen.sv",
    "rtl/port_engine/pe_tx.sv",
    "rtl/port_engine/pe_inflight.sv",
    "rtl/port_engine/pe_rx.sv",
    "rtl/port_engine/pe_check.sv",
    "rtl/port_engine/pe_order.sv",
    "rtl/port_engine/port_engine.sv",
    "rtl/top/axi_lite_slave.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/cpl_xbar.sv",
    "rtl/top/route_check.sv",
    "rtl/top/stats.sv",
    "rtl/top/timecode.sv",
    "rtl/top/irq_ctrl.sv",
    "rtl/top/ntg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "axi_aclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ntg_tb",
    "files": [
      "tb/ntg_tb_pkg.sv",
      "tb/ntg_axi_master.sv",
      "tb/ntg_router.sv",
      "tb/ntg_scoreboard.sv",
      "tb/ntg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=link_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=inject",
      "+test=disconnect,disconnect_zero",
      "+test=stats",
      "+test=timecode",
      "+test=reset_core",
      "+test=reset_axi,reset_race",
      "+test=registers",
      "+test=models",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ntg_scoreboard.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "port_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ntg_top/config.mk",
    "sdc": [
      "constraints/ntg_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SpaceFibre, S. Parkes, C. McClements, M. Suess"
    ]
  }
}
