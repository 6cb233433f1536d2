rtl/common/sram_256x64.sv
rtl/common/sram_1024x64.sv
rtl/common/sram_256x32.sv
rtl/common/clock_gate.sv
rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/core_reset.sv
rtl/port_engine/pe_regs.sv
rtl/port_engine/pe_rules.sv
rtl/port_engine/pe_sched.sv
rtl/port_engine/pe_gen.sv
rtl/port_engine/pe_tx.sv
rtl/port_engine/pe_inflight.sv
rtl/port_engine/pe_rx.sv
rtl/port_engine/pe_check.sv
rtl/port_engine/pe_order.sv
rtl/port_engine/port_engine.sv
rtl/top/axi_lite_slave.sv
rtl/top/top_regs.sv
rtl/top/cpl_xbar.sv
rtl/top/route_check.sv
rtl/top/stats.sv
rtl/top/timecode.sv
rtl/top/irq_ctrl.sv
rtl/top/ntg_top.sv
