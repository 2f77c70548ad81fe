{
  "top": "npv_gateway",
  "files": [
    "rtl/async_fifo.v",
    "rtl/axi_lite_slave.v",
    "rtl/bit_sync.v",
    "rtl/cfg_regs.v",
    "rtl/clock_gate.v",
    "rtl/clock_monitor.v",
    "rtl/clock_mux.v",
    "rtl/core_regs.v",
    "rtl/crc32_next.v",
    "rtl/down_buffer.v",
    "rtl/down_ingress.v",
    "rtl/npv_gateway.v",
    "rtl/queue_manager.v",
    "rtl/remap_controller.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x32.v",
    "rtl/sram_512x32.v",
    "rtl/up_egress.v",
    "rtl/up_ingress.v",
    "rtl/up_scheduler.v",
    "rtl/uplink_control.v",
    "rtl/uplink_port.v",
    "rtl/uplink_rx.v",
    "rtl/uplink_tx.v",
    "rtl/upstream_buffer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 24.0,
      "target_ns": 24.0
    },
    {
      "port": "clk_up0_rx",
      "period_ns": 18.82,
      "target_ns": 18.82
    },
    {
      "port": "clk_up1_rx",
      "period_ns": 18.82,
      "target_ns": 18.82
    },
    {
      "port": "clk_up_tx",
      "period_ns": 18.82,
      "target_ns": 18.82
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_up0_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_up1_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_up_tx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "npv_gateway_tb",
    "files": [
      "model/npv_reference.sv",
      "tb/npv_fabric_model.sv",
      "tb/npv_gateway_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=remap",
      "+test=resets",
      "+test=errors",
      "+test=stalls",
      "+test=registers",
      "+test=admission",
      "+test=overlong",
      "+test=clears"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/npv_reference.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 269
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
