{
  "top": "noyon_vsu",
  "files": [
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/lane/vrf_sram.sv",
    "build/eco/src/rtl/lane/lane_bank.sv",
    "build/eco/src/rtl/lane/slide_rotate.sv",
    "build/eco/src/rtl/lane/read_stage.sv",
    "build/eco/src/rtl/lane/ring_stop.sv",
    "build/eco/src/rtl/lane/wcb.sv",
    "build/eco/src/rtl/lane/opnd_port.sv",
    "build/eco/src/rtl/lane/rslt_port.sv",
    "build/eco/src/rtl/lane/lane_status.sv",
    "build/eco/src/rtl/lane/lane_ctrl.sv",
    "build/eco/src/rtl/lane/vsu_lane.sv",
    "build/eco/src/rtl/spine/core_reset.sv",
    "build/eco/src/rtl/spine/credit_track.sv",
    "build/eco/src/rtl/spine/csr_ahb.sv",
    "build/eco/src/rtl/spine/revision_cell.sv",
    "build/eco/src/rtl/spine/csr_core.sv",
    "build/eco/src/rtl/spine/csr_fabric.sv",
    "build/eco/src/rtl/spine/hop_decomp.sv",
    "build/eco/src/rtl/spine/issue_port.sv",
    "build/eco/src/rtl/spine/lane_fanout.sv",
    "build/eco/src/rtl/spine/ring_pattern.sv",
    "build/eco/src/rtl/spine/ring_track.sv",
    "build/eco/src/rtl/spine/uop_seq.sv",
    "build/eco/src/rtl/noyon_vsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "noyon_vsu_tb",
    "files": [
      "build/eco/src/tb/vsu_ref_pkg.sv",
      "build/eco/src/tb/vsu_ahb_master.sv",
      "build/eco/src/tb/noyon_vsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=operands",
      "+test=hazard",
      "+test=credit_pair",
      "+test=ahb +err_info",
      "+test=status_race",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=back_to_back",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/vsu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "vsu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/noyon_vsu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slide_first_h7",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
