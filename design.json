{
  "top": "srsc",
  "files": [
    "rtl/srsc_pkg.sv",
    "rtl/srsc_round_sat.sv",
    "rtl/srsc_clock_gate.sv",
    "rtl/srsc_reset_sync.sv",
    "rtl/srsc_output_gate.sv",
    "rtl/srsc_sram_256x128.sv",
    "rtl/srsc_cmul.sv",
    "rtl/srsc_in_framer.sv",
    "rtl/srsc_spatial_dft.sv",
    "rtl/srsc_corner_turn.sv",
    "rtl/srsc_w16_rotate.sv",
    "rtl/srsc_delay_idft.sv",
    "rtl/srsc_power.sv",
    "rtl/srsc_topk.sv",
    "rtl/srsc_out_framer.sv",
    "rtl/srsc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "srsc_tb",
    "files": ["tb/srsc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=settings", "+test=ties", "+test=gaps", "+test=framing",
                 "+test=reset", "+test=rounding", "+test=random", "+test=sensitivity",
                 "+test=flush_reset", "+test=long_reset",
                 "+test=reset_cut"]
  },
  "spec": "doc/specification.rst",
  "model": "model/srsc_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/srsc_func.sdc"]},
  "goal": {"figure": "bench_matrix_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
