// Ingress miter

module ingress_miter #(
    parameter TRACKER_ENTRIES = 192,
    parameter TARGET_WHEN_VALID = 0
) (
    input  clk,
    input  rst,
    input  cfg_run,
    input  fab_req_valid,
    input  [41:0] fab_req_addr,
    input  [3:0] fab_req_target,
    input  fab_req_class,
    input  fab_req_last,
    input  [255:0] fab_req_data,
    input  [11:0] age_oldest_seq,
    input  age_oldest_valid,
    input  ret_v,
    input  [7:0] ret_entry,
    input  ret_last,
    input  [TRACKER_ENTRIES-1:0] ret_onehot,
    input  hdr_p_req_v,
    input  [7:0] hdr_p_req_entry,
    input  hdr_d_req_v,
    input  [7:0] hdr_d_req_entry,
    output differ
);

    wire gold_fab_req_ready;
    wire gold_lb_wr0_v;
    wire [7:0] gold_lb_wr0_entry;
    wire [255:0] gold_lb_wr0_data;
    wire gold_lb_wr1_v;
    wire [7:0] gold_lb_wr1_entry;
    wire [255:0] gold_lb_wr1_data;
    wire gold_fresh_v;
    wire gold_fresh_beat;
    wire [7:0] gold_fresh_entry;
    wire [41:0] gold_fresh_addr;
    wire [3:0] gold_fresh_target;
    wire gold_fresh_class;
    wire [255:0] gold_fresh_data;
    wire gold_alloc_v;
    wire [7:0] gold_alloc_entry;
    wire [3:0] gold_alloc_target;
    wire gold_alloc_class;
    wire [11:0] gold_alloc_seq;
    wire gold_alloc_pred_v;
    wire [7:0] gold_alloc_pred;
    wire gold_hdr_p_req_r;
    wire gold_hdr_p_rsp_v;
    wire [7:0] gold_hdr_p_rsp_entry;
    wire [41:0] gold_hdr_p_rsp_addr;
    wire gold_hdr_d_req_r;
    wire gold_hdr_d_rsp_v;
    wire [7:0] gold_hdr_d_rsp_entry;
    wire [41:0] gold_hdr_d_rsp_addr;
    wire gold_ev_accept;
    wire gold_ev_drop;
    wire [8:0] gold_sts_live_count;
    wire gold_ev_critical_accept;

    wire gate_fab_req_ready;
    wire gate_lb_wr0_v;
    wire [7:0] gate_lb_wr0_entry;
    wire [255:0] gate_lb_wr0_data;
    wire gate_lb_wr1_v;
    wire [7:0] gate_lb_wr1_entry;
    wire [255:0] gate_lb_wr1_data;
    wire gate_fresh_v;
    wire gate_fresh_beat;
    wire [7:0] gate_fresh_entry;
    wire [41:0] gate_fresh_addr;
    wire [3:0] gate_fresh_target;
    wire gate_fresh_class;
    wire [255:0] gate_fresh_data;
    wire gate_alloc_v;
    wire [7:0] gate_alloc_entry;
    wire [3:0] gate_alloc_target;
    wire gate_alloc_class;
    wire [11:0] gate_alloc_seq;
    wire gate_alloc_pred_v;
    wire [7:0] gate_alloc_pred;
    wire gate_hdr_p_req_r;
    wire gate_hdr_p_rsp_v;
    wire [7:0] gate_hdr_p_rsp_entry;
    wire [41:0] gate_hdr_p_rsp_addr;
    wire gate_hdr_d_req_r;
    wire gate_hdr_d_rsp_v;
    wire [7:0] gate_hdr_d_rsp_entry;
    wire [41:0] gate_hdr_d_rsp_addr;
    wire gate_ev_accept;
    wire gate_ev_drop;
    wire [8:0] gate_sts_live_count;
    wire gate_ev_critical_accept;

    // Hold scan_en at 0 as in the func mode
    gold_ingress #(
        .TRACKER_ENTRIES(TRACKER_ENTRIES)
    ) gold (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .cfg_run          (cfg_run),
        .fab_req_valid    (fab_req_valid),
        .fab_req_ready    (gold_fab_req_ready),
        .fab_req_addr     (fab_req_addr),
        .fab_req_target   (fab_req_target),
        .fab_req_class    (fab_req_class),
        .fab_req_last     (fab_req_last),
        .fab_req_data     (fab_req_data),
        .age_oldest_seq   (age_oldest_seq),
        .age_oldest_valid (age_oldest_valid),
        .ret_v            (ret_v),
        .ret_entry        (ret_entry),
        .ret_last         (ret_last),
        .ret_onehot       (ret_onehot),
        .lb_wr0_v         (gold_lb_wr0_v),
        .lb_wr0_entry     (gold_lb_wr0_entry),
        .lb_wr0_data      (gold_lb_wr0_data),
        .lb_wr1_v         (gold_lb_wr1_v),
        .lb_wr1_entry     (gold_lb_wr1_entry),
        .lb_wr1_data      (gold_lb_wr1_data),
        .fresh_v          (gold_fresh_v),
        .fresh_beat       (gold_fresh_beat),
        .fresh_entry      (gold_fresh_entry),
        .fresh_addr       (gold_fresh_addr),
        .fresh_target     (gold_fresh_target),
        .fresh_class      (gold_fresh_class),
        .fresh_data       (gold_fresh_data),
        .alloc_v          (gold_alloc_v),
        .alloc_entry      (gold_alloc_entry),
        .alloc_target     (gold_alloc_target),
        .alloc_class      (gold_alloc_class),
        .alloc_seq        (gold_alloc_seq),
        .alloc_pred_v     (gold_alloc_pred_v),
        .alloc_pred       (gold_alloc_pred),
        .hdr_p_req_v      (hdr_p_req_v),
        .hdr_p_req_entry  (hdr_p_req_entry),
        .hdr_p_req_r      (gold_hdr_p_req_r),
        .hdr_p_rsp_v      (gold_hdr_p_rsp_v),
        .hdr_p_rsp_entry  (gold_hdr_p_rsp_entry),
        .hdr_p_rsp_addr   (gold_hdr_p_rsp_addr),
        .hdr_d_req_v      (hdr_d_req_v),
        .hdr_d_req_entry  (hdr_d_req_entry),
        .hdr_d_req_r      (gold_hdr_d_req_r),
        .hdr_d_rsp_v      (gold_hdr_d_rsp_v),
        .hdr_d_rsp_entry  (gold_hdr_d_rsp_entry),
        .hdr_d_rsp_addr   (gold_hdr_d_rsp_addr),
        .ev_accept        (gold_ev_accept),
        .ev_drop          (gold_ev_drop),
`ifdef FINAL_REVISION
        .ev_critical_accept(gold_ev_critical_accept),
`endif
        .sts_live_count   (gold_sts_live_count)
    );

    gate_ingress #(
        .TRACKER_ENTRIES(TRACKER_ENTRIES)
    ) gate (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .cfg_run          (cfg_run),
        .fab_req_valid    (fab_req_valid),
        .fab_req_ready    (gate_fab_req_ready),
        .fab_req_addr     (fab_req_addr),
        .fab_req_target   (fab_req_target),
        .fab_req_class    (fab_req_class),
        .fab_req_last     (fab_req_last),
        .fab_req_data     (fab_req_data),
        .age_oldest_seq   (age_oldest_seq),
        .age_oldest_valid (age_oldest_valid),
        .ret_v            (ret_v),
        .ret_entry        (ret_entry),
        .ret_last         (ret_last),
        .ret_onehot       (ret_onehot),
        .lb_wr0_v         (gate_lb_wr0_v),
        .lb_wr0_entry     (gate_lb_wr0_entry),
        .lb_wr0_data      (gate_lb_wr0_data),
        .lb_wr1_v         (gate_lb_wr1_v),
        .lb_wr1_entry     (gate_lb_wr1_entry),
        .lb_wr1_data      (gate_lb_wr1_data),
        .fresh_v          (gate_fresh_v),
        .fresh_beat       (gate_fresh_beat),
        .fresh_entry      (gate_fresh_entry),
        .fresh_addr       (gate_fresh_addr),
        .fresh_target     (gate_fresh_target),
        .fresh_class      (gate_fresh_class),
        .fresh_data       (gate_fresh_data),
        .alloc_v          (gate_alloc_v),
        .alloc_entry      (gate_alloc_entry),
        .alloc_target     (gate_alloc_target),
        .alloc_class      (gate_alloc_class),
        .alloc_seq        (gate_alloc_seq),
        .alloc_pred_v     (gate_alloc_pred_v),
        .alloc_pred       (gate_alloc_pred),
        .hdr_p_req_v      (hdr_p_req_v),
        .hdr_p_req_entry  (hdr_p_req_entry),
        .hdr_p_req_r      (gate_hdr_p_req_r),
        .hdr_p_rsp_v      (gate_hdr_p_rsp_v),
        .hdr_p_rsp_entry  (gate_hdr_p_rsp_entry),
        .hdr_p_rsp_addr   (gate_hdr_p_rsp_addr),
        .hdr_d_req_v      (hdr_d_req_v),
        .hdr_d_req_entry  (hdr_d_req_entry),
        .hdr_d_req_r      (gate_hdr_d_req_r),
        .hdr_d_rsp_v      (gate_hdr_d_rsp_v),
        .hdr_d_rsp_entry  (gate_hdr_d_rsp_entry),
        .hdr_d_rsp_addr   (gate_hdr_d_rsp_addr),
        .ev_accept        (gate_ev_accept),
        .ev_drop          (gate_ev_drop),
`ifdef FINAL_REVISION
        .ev_critical_accept(gate_ev_critical_accept),
`endif
        .sts_live_count   (gate_sts_live_count)
    );

    // Compare every output but alloc_target in every cycle
    wire others_differ = {gold_fab_req_ready, gold_lb_wr0_v, gold_lb_wr0_entry, gold_lb_wr0_data, gold_lb_wr1_v, gold_lb_wr1_entry, gold_lb_wr1_data, gold_fresh_v, gold_fresh_beat, gold_fresh_entry, gold_fresh_addr, gold_fresh_target, gold_fresh_class, gold_fresh_data, gold_alloc_v, gold_alloc_entry, gold_alloc_class, gold_alloc_seq, gold_alloc_pred_v, gold_alloc_pred, gold_hdr_p_req_r, gold_hdr_p_rsp_v, gold_hdr_p_rsp_entry, gold_hdr_p_rsp_addr, gold_hdr_d_req_r, gold_hdr_d_rsp_v, gold_hdr_d_rsp_entry, gold_hdr_d_rsp_addr, gold_ev_accept, gold_ev_drop, gold_sts_live_count}
                      != {gate_fab_req_ready, gate_lb_wr0_v, gate_lb_wr0_entry, gate_lb_wr0_data, gate_lb_wr1_v, gate_lb_wr1_entry, gate_lb_wr1_data, gate_fresh_v, gate_fresh_beat, gate_fresh_entry, gate_fresh_addr, gate_fresh_target, gate_fresh_class, gate_fresh_data, gate_alloc_v, gate_alloc_entry, gate_alloc_class, gate_alloc_seq, gate_alloc_pred_v, gate_alloc_pred, gate_hdr_p_req_r, gate_hdr_p_rsp_v, gate_hdr_p_rsp_entry, gate_hdr_p_rsp_addr, gate_hdr_d_req_r, gate_hdr_d_rsp_v, gate_hdr_d_rsp_entry, gate_hdr_d_rsp_addr, gate_ev_accept, gate_ev_drop, gate_sts_live_count};

    // Compare alloc_target in every cycle, or only while alloc_v is high
    wire target_valid = gold_alloc_v || (TARGET_WHEN_VALID == 0);
    wire target_differ = target_valid && (gold_alloc_target != gate_alloc_target);

    // Compare the critical accept event of the final revision
`ifdef FINAL_REVISION
    wire class_differ = gold_ev_critical_accept != gate_ev_critical_accept;
`else
    wire class_differ = 1'b0;
`endif

    assign differ = others_differ || target_differ || class_differ;

endmodule
