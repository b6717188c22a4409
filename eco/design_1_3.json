{
  "top": "agg_slice",
  "files": [
    "build/metal/src/rtl/agg_sync.sv",
    "build/metal/src/rtl/agg_reset_sync.sv",
    "build/metal/src/rtl/agg_clock_gate.sv",
    "build/metal/src/rtl/agg_clock_mux.sv",
    "build/metal/src/rtl/agg_sat_add.sv",
    "build/metal/src/rtl/agg_acc_ram.sv",
    "build/metal/src/rtl/agg_state_ram.sv",
    "build/metal/src/rtl/agg_ingress.sv",
    "build/metal/src/rtl/agg_rmw.sv",
    "build/metal/src/rtl/agg_slot_state.sv",
    "build/metal/src/rtl/agg_result.sv",
    "build/metal/src/rtl/agg_ring.sv",
    "build/metal/src/rtl/agg_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agg_slice_tb",
    "files": [
      "build/metal/src/tb/agg_ref_model.sv",
      "build/metal/src/tb/agg_scoreboard.sv",
      "build/metal/src/tb/agg_stimulus.sv",
      "build/metal/src/tb/agg_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=slots,saturated_multicast,saturated_unicast,saturated_held +seed=1",
      "+test=ingress +seed=2",
      "+test=credits,saturated_set_edge +seed=3",
      "+test=ring,saturated_other_addresses +seed=4",
      "+test=release +seed=5",
      "+test=core_reset,ring_reset,resets,handshake,saturated_core_reset +seed=6",
      "+test=ring_stall,handshake +seed=9 +period_ns=4.0",
      "+test=random_start +seed=10 +verilator+rand+reset+2",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=counters,saturated_control_clear,saturated_clear_meets_set"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/tb/agg_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}