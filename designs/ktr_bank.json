{
  "top": "ktr_bank",
  "files": [
    "rtl/common/ktr_pkg.sv",
    "rtl/common/ktr_clock_gate.sv",
    "rtl/bank/ktr_inv_mix_columns.sv",
    "rtl/bank/ktr_slot_table.sv",
    "rtl/bank/ktr_wait_queue.sv",
    "rtl/bank/ktr_slot_writer.sv",
    "rtl/bank/ktr_read_pipe.sv",
    "rtl/bank/ktr_sram.sv",
    "rtl/bank/ktr_bist_engine.sv",
    "rtl/bank/ktr_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ktr_tb",
    "files": [
      "rtl/common/ktr_clock_mux.sv",
      "rtl/common/ktr_reset_sync.sv",
      "rtl/common/ktr_sync.sv",
      "rtl/top/ktr_sbox.sv",
      "rtl/top/ktr_inv_sbox.sv",
      "rtl/top/ktr_aes_dec.sv",
      "rtl/top/ktr_req_port.sv",
      "rtl/top/ktr_xbar.sv",
      "rtl/top/ktr_inject.sv",
      "rtl/top/ktr_unwrap.sv",
      "rtl/top/ktr_keyexp.sv",
      "rtl/top/ktr_axi_regs.sv",
      "rtl/top/ktr_tap.sv",
      "rtl/top/ktr_bist_ctrl.sv",
      "rtl/top/ktr_top.sv",
      "tb/ktr_aes_pkg.sv",
      "tb/ktr_scoreboard_pkg.sv",
      "tb/ktr_axi_if.sv",
      "tb/ktr_tap_if.sv",
      "tb/ktr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=streams",
      "+test=errors",
      "+test=complete",
      "+test=inject",
      "+test=replace",
      "+test=axi",
      "+test=tap +ram_fault",
      "+test=mbist",
      "+test=resets",
      "+test=random_start +verilator+rand+reset+2",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ktr_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ktr_bank/setup.tcl",
    "sdc": [
      "constraints/ktr_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
