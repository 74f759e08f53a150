{
  "top": "chachani",
  "files": [
    "rtl/chachani_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/buffer_bank.sv",
    "rtl/chachani.sv",
    "rtl/chachani_core.sv",
    "rtl/classifier.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/egress_queues.sv",
    "rtl/egress_scheduler.sv",
    "rtl/mbist_controller.sv",
    "rtl/port_registers.sv",
    "rtl/port_slice.sv",
    "rtl/queue_manager.sv",
    "rtl/read_arbiter.sv",
    "rtl/register_file.sv",
    "rtl/reset_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/rmii_rx.sv",
    "rtl/rmii_tx.sv",
    "rtl/rx_assembler.sv",
    "rtl/rx_parser.sv",
    "rtl/shaper.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_cell.sv",
    "rtl/tx_framer.sv",
    "rtl/tx_reader.sv",
    "rtl/write_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.6957,
      "target_ns": 8.6957
    },
    {
      "port": "clk_rmii",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chachani_tb",
    "files": [
      "tb/frame_pkg.sv",
      "tb/scoreboard.sv",
      "tb/rmii_phy.sv",
      "tb/spi_host.sv",
      "tb/chachani_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/table.hex",
      "tests/cases/frames.hex",
      "tests/cases/errors.hex",
      "tests/cases/errors_counters.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=partial +seed=3",
      "+test=cut_through +seed=4",
      "+test=table +seed=5",
      "+test=multicast +seed=6",
      "+test=admission +seed=7",
      "+test=shaping +seed=8",
      "+test=errors +seed=9",
      "+test=resets +seed=10 +verilator+rand+reset+2",
      "+test=reset_crossing +seed=11",
      "+test=bist +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/chachani_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
