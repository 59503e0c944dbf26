{
  "top": "vsu_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/vrf_sram.sv",
    "rtl/lane/lane_bank.sv",
    "rtl/lane/slide_rotate.sv",
    "rtl/lane/read_stage.sv",
    "rtl/lane/ring_stop.sv",
    "rtl/lane/wcb.sv",
    "rtl/lane/opnd_port.sv",
    "rtl/lane/rslt_port.sv",
    "rtl/lane/lane_status.sv",
    "rtl/lane/lane_ctrl.sv",
    "rtl/lane/vsu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "noyon_vsu_tb",
    "files": [
      "rtl/spine/core_reset.sv",
      "rtl/spine/credit_track.sv",
      "rtl/spine/csr_ahb.sv",
      "rtl/spine/revision_cell.sv",
      "rtl/spine/csr_core.sv",
      "rtl/spine/csr_fabric.sv",
      "rtl/spine/hop_decomp.sv",
      "rtl/spine/issue_port.sv",
      "rtl/spine/lane_fanout.sv",
      "rtl/spine/ring_pattern.sv",
      "rtl/spine/ring_track.sv",
      "rtl/spine/uop_seq.sv",
      "rtl/noyon_vsu.sv",
      "tb/vsu_ref_pkg.sv",
      "tb/vsu_ahb_master.sv",
      "tb/noyon_vsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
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
  "model": "tb/vsu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/settings.tcl",
    "sdc": [
      "constraints/vsu_lane.func.sdc"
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
