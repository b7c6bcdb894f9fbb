{
  "top": "buteo_tgx",
  "files": [
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x32.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/tx_clock_gen.v",
    "rtl/rx_capture.v",
    "rtl/rx_elastic_buffer.v",
    "rtl/rx_block_sync.v",
    "rtl/rx_descrambler.v",
    "rtl/rx_deskew_merge.v",
    "rtl/return_checker.v",
    "rtl/credit_scheduler.v",
    "rtl/descriptor_engine.v",
    "rtl/tx_framer.v",
    "rtl/tx_lane.v",
    "rtl/link_trainer.v",
    "rtl/host_ingress.v",
    "rtl/host_egress.v",
    "rtl/buteo_tgx.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "rx_lclk0", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "rx_lclk1", "period_ns": 1.6, "target_ns": 1.6}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx0_rst_n", "active": "low", "sync": false},
    {"port": "rx1_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_buteo_tgx",
    "files": ["model/reference_model.sv", "tb/macros/fakeram_256x128.v", "tb/macros/fakeram_256x64.v",
              "tb/macros/fakeram7_256x32.v", "tb/link_partner.sv", "tb/tb_buteo_tgx.sv"],
    "inc": ["tb"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=core_reset +then=snapshot", "+test=lane_reset +lane=0 +then=enable_exit", "+test=lane_reset +lane=1 +then=credit_retrain",
                 "+test=back_to_back", "+test=trace +then=credit_exit", "+test=backpressure +then=skew_seen", "+test=fast_partner +ppm=300 +then=partner_ahead",
                 "+test=credit", "+test=descriptors +then=grant_exit", "+test=sideband", "+test=workload +ppm=-300 +skew=3 +seed=2"]
  },
  "spec": "doc/spec.rst",
  "model": "model/reference_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
