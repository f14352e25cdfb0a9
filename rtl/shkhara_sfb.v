// Shkhara stash forwarding bridge

module shkhara_sfb #(
    parameter TRACKER_ENTRIES = 192
) (
    input          clk,
    input          rst_n,

    input          fab_req_valid,
    output         fab_req_ready,
    input  [41:0]  fab_req_addr,
    input  [3:0]   fab_req_target,
    input          fab_req_class,
    input          fab_req_last,
    input  [255:0] fab_req_data,

    output         fab_wr_valid,
    input          fab_wr_ready,
    output [41:0]  fab_wr_addr,
    output         fab_wr_last,
    output [255:0] fab_wr_data,

    output         d2d_tx_valid,
    input          d2d_tx_ready,
    output         d2d_tx_start,
    output [255:0] d2d_tx_data,
    input          d2d_rx_valid,
    input  [63:0]  d2d_rx_data,

    input          reg_clk,
    input          reg_rst_n,
    input          reg_req,
    input          reg_write,
    input  [7:0]   reg_addr,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata,

    input          scan_en,
    input          test_mode,
    // Scan inputs are stitched to the chains after synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0]   scan_out
);

    // Reset synchronizers
    wire rst;
    wire reg_rst;
    wire reg_rst_core;

    sfb_reset_sync u_core_reset (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .rst      (rst)
    );

    sfb_reset_sync u_reg_reset (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .test_mode(test_mode),
        .rst      (reg_rst)
    );

    sfb_reset_sync u_reg_core_reset (
        .clk      (clk),
        .rst_n    (reg_rst_n),
        .test_mode(test_mode),
        .rst      (reg_rst_core)
    );

    // Configuration and status
    wire         cfg_run;
    wire [127:0] cfg_credit_limit;
    wire [2:0]   cfg_retry_limit;
    wire [15:0]  cfg_quiet_cycles;
    wire         ctl_start;
    wire         sts_started;
    wire         sts_quiet_done;
    wire [127:0] sts_credit_count;
    wire [8:0]   sts_live_count;

    // Event pulses
    wire ev_accept;
    wire ev_drop;
    wire ev_issue;
    wire ev_reissue;
    wire ev_ack;
    wire ev_retry;
    wire ev_decline;
    wire ev_unexpected;
    wire ev_credit_overflow;
    wire ev_flit;
    wire ev_fabric_write;

    // Ingress to scheduler
    wire        alloc_v;
    wire [7:0]  alloc_entry;
    wire [3:0]  alloc_target;
    wire        alloc_class;
    wire [11:0] alloc_seq;
    wire        alloc_pred_v;
    wire [7:0]  alloc_pred;
    wire [11:0] age_oldest_seq;
    wire        age_oldest_valid;
    wire        ret_v;
    wire [7:0]  ret_entry;
    wire        ret_last;
    wire [TRACKER_ENTRIES-1:0] ret_onehot;

    // Line RAM writes
    wire         lb_wr0_v;
    wire [7:0]   lb_wr0_entry;
    wire [255:0] lb_wr0_data;
    wire         lb_wr1_v;
    wire [7:0]   lb_wr1_entry;
    wire [255:0] lb_wr1_data;

    // Fresh line, ingress side
    wire         fresh_v;
    wire         fresh_beat;
    wire [7:0]   fresh_entry;
    wire [41:0]  fresh_addr;
    wire [3:0]   fresh_target;
    wire         fresh_class;
    wire [255:0] fresh_data;

    // Header read ports
    wire        hdr_p_req_v;
    wire [7:0]  hdr_p_req_entry;
    wire        hdr_p_req_r;
    wire        hdr_p_rsp_v;
    wire [7:0]  hdr_p_rsp_entry;
    wire [41:0] hdr_p_rsp_addr;
    wire        hdr_d_req_v;
    wire [7:0]  hdr_d_req_entry;
    wire        hdr_d_req_r;
    wire        hdr_d_rsp_v;
    wire [7:0]  hdr_d_rsp_entry;
    wire [41:0] hdr_d_rsp_addr;

    // Line buffer read ports
    wire         rd_p0_v;
    wire [7:0]   rd_p0_entry;
    wire         rd_p0_r;
    wire [255:0] rd_p0_data;
    wire         rd_p0_data_v;
    wire         rd_p1_v;
    wire [7:0]   rd_p1_entry;
    wire         rd_p1_r;
    wire [255:0] rd_p1_data;
    wire         rd_p1_data_v;
    wire         rd_d0_v;
    wire [7:0]   rd_d0_entry;
    wire         rd_d0_r;
    wire [255:0] rd_d0_data;
    wire         rd_d0_data_v;
    wire         rd_d1_v;
    wire [7:0]   rd_d1_entry;
    wire         rd_d1_r;
    wire [255:0] rd_d1_data;
    wire         rd_d1_data_v;

    // Issue and decline
    wire       iss_v;
    wire [7:0] iss_entry;
    wire [3:0] iss_target;
    wire       iss_class;
    wire       iss_reissue;
    wire       pk_room;
    wire       dcl_v;
    wire [7:0] dcl_entry;
    wire       dcl_r;
    wire       dcl_done_v;
    wire [7:0] dcl_done_entry;

    // West: ingress and ordering check
    sfb_ingress #(
        .TRACKER_ENTRIES(TRACKER_ENTRIES)
    ) u_ingress (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .cfg_run         (cfg_run),
        .fab_req_valid   (fab_req_valid),
        .fab_req_ready   (fab_req_ready),
        .fab_req_addr    (fab_req_addr),
        .fab_req_target  (fab_req_target),
        .fab_req_class   (fab_req_class),
        .fab_req_last    (fab_req_last),
        .fab_req_data    (fab_req_data),
        .age_oldest_seq  (age_oldest_seq),
        .age_oldest_valid(age_oldest_valid),
        .ret_v           (ret_v),
        .ret_entry       (ret_entry),
        .ret_last        (ret_last),
        .ret_onehot      (ret_onehot),
        .lb_wr0_v        (lb_wr0_v),
        .lb_wr0_entry    (lb_wr0_entry),
        .lb_wr0_data     (lb_wr0_data),
        .lb_wr1_v        (lb_wr1_v),
        .lb_wr1_entry    (lb_wr1_entry),
        .lb_wr1_data     (lb_wr1_data),
        .fresh_v         (fresh_v),
        .fresh_beat      (fresh_beat),
        .fresh_entry     (fresh_entry),
        .fresh_addr      (fresh_addr),
        .fresh_target    (fresh_target),
        .fresh_class     (fresh_class),
        .fresh_data      (fresh_data),
        .alloc_v         (alloc_v),
        .alloc_entry     (alloc_entry),
        .alloc_target    (alloc_target),
        .alloc_class     (alloc_class),
        .alloc_seq       (alloc_seq),
        .alloc_pred_v    (alloc_pred_v),
        .alloc_pred      (alloc_pred),
        .hdr_p_req_v     (hdr_p_req_v),
        .hdr_p_req_entry (hdr_p_req_entry),
        .hdr_p_req_r     (hdr_p_req_r),
        .hdr_p_rsp_v     (hdr_p_rsp_v),
        .hdr_p_rsp_entry (hdr_p_rsp_entry),
        .hdr_p_rsp_addr  (hdr_p_rsp_addr),
        .hdr_d_req_v     (hdr_d_req_v),
        .hdr_d_req_entry (hdr_d_req_entry),
        .hdr_d_req_r     (hdr_d_req_r),
        .hdr_d_rsp_v     (hdr_d_rsp_v),
        .hdr_d_rsp_entry (hdr_d_rsp_entry),
        .hdr_d_rsp_addr  (hdr_d_rsp_addr),
        .ev_accept       (ev_accept),
        .ev_drop         (ev_drop),
        .sts_live_count  (sts_live_count)
    );

    // Centre: line buffer
    sfb_line_buffer u_line_buffer (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .lb_wr0_v    (lb_wr0_v),
        .lb_wr0_entry(lb_wr0_entry),
        .lb_wr0_data (lb_wr0_data),
        .lb_wr1_v    (lb_wr1_v),
        .lb_wr1_entry(lb_wr1_entry),
        .lb_wr1_data (lb_wr1_data),
        .rd_p0_v     (rd_p0_v),
        .rd_p0_entry (rd_p0_entry),
        .rd_p0_r     (rd_p0_r),
        .rd_p0_data  (rd_p0_data),
        .rd_p0_data_v(rd_p0_data_v),
        .rd_p1_v     (rd_p1_v),
        .rd_p1_entry (rd_p1_entry),
        .rd_p1_r     (rd_p1_r),
        .rd_p1_data  (rd_p1_data),
        .rd_p1_data_v(rd_p1_data_v),
        .rd_d0_v     (rd_d0_v),
        .rd_d0_entry (rd_d0_entry),
        .rd_d0_r     (rd_d0_r),
        .rd_d0_data  (rd_d0_data),
        .rd_d0_data_v(rd_d0_data_v),
        .rd_d1_v     (rd_d1_v),
        .rd_d1_entry (rd_d1_entry),
        .rd_d1_r     (rd_d1_r),
        .rd_d1_data  (rd_d1_data),
        .rd_d1_data_v(rd_d1_data_v)
    );

    // Centre band: tracker, credits and issue
    sfb_scheduler #(
        .TRACKER_ENTRIES(TRACKER_ENTRIES)
    ) u_scheduler (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .alloc_v           (alloc_v),
        .alloc_entry       (alloc_entry),
        .alloc_target      (alloc_target),
        .alloc_class       (alloc_class),
        .alloc_seq         (alloc_seq),
        .alloc_pred_v      (alloc_pred_v),
        .alloc_pred        (alloc_pred),
        .rx_v              (d2d_rx_valid),
        .rx_data           (d2d_rx_data),
        .cfg_credit_limit  (cfg_credit_limit),
        .cfg_retry_limit   (cfg_retry_limit),
        .cfg_quiet_cycles  (cfg_quiet_cycles),
        .ctl_start         (ctl_start),
        .ret_v             (ret_v),
        .ret_entry         (ret_entry),
        .ret_last          (ret_last),
        .ret_onehot        (ret_onehot),
        .age_oldest_seq    (age_oldest_seq),
        .age_oldest_valid  (age_oldest_valid),
        .iss_v             (iss_v),
        .iss_entry         (iss_entry),
        .iss_target        (iss_target),
        .iss_class         (iss_class),
        .iss_reissue       (iss_reissue),
        .pk_room           (pk_room),
        .dcl_v             (dcl_v),
        .dcl_entry         (dcl_entry),
        .dcl_r             (dcl_r),
        .dcl_done_v        (dcl_done_v),
        .dcl_done_entry    (dcl_done_entry),
        .sts_started       (sts_started),
        .sts_quiet_done    (sts_quiet_done),
        .sts_credit_count  (sts_credit_count),
        .ev_issue          (ev_issue),
        .ev_reissue        (ev_reissue),
        .ev_ack            (ev_ack),
        .ev_retry          (ev_retry),
        .ev_decline        (ev_decline),
        .ev_unexpected     (ev_unexpected),
        .ev_credit_overflow(ev_credit_overflow),
        .cfg_run           (cfg_run)
    );

    // East transit register for fresh lines
    // The fresh bundle crosses the whole die from ingress to the packer, so it
    // takes one flop stage at the east side. Only the valid bit is reset.
    reg          east_fresh_v;
    reg          east_fresh_beat;
    reg  [7:0]   east_fresh_entry;
    reg  [41:0]  east_fresh_addr;
    reg  [3:0]   east_fresh_target;
    reg          east_fresh_class;
    reg  [255:0] east_fresh_data;
    wire         east_fresh_clk;

    always @(posedge clk) begin
        if (rst) begin
            east_fresh_v <= 1'b0;
        end else begin
            east_fresh_v <= fresh_v;
        end
    end

    sfb_clock_gate u_east_fresh_gate (
        .clk        (clk),
        .enable     (fresh_v),
        .test_enable(scan_en),
        .gated_clk  (east_fresh_clk)
    );

    always @(posedge east_fresh_clk) begin
        east_fresh_beat <= fresh_beat;
        east_fresh_entry <= fresh_entry;
        east_fresh_addr <= fresh_addr;
        east_fresh_target <= fresh_target;
        east_fresh_class <= fresh_class;
        east_fresh_data <= fresh_data;
    end

    // East: flit packer
    sfb_packer #(
        .TRACKER_ENTRIES(TRACKER_ENTRIES)
    ) u_packer (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .cfg_run        (cfg_run),
        .fresh_v        (east_fresh_v),
        .fresh_beat     (east_fresh_beat),
        .fresh_entry    (east_fresh_entry),
        .fresh_addr     (east_fresh_addr),
        .fresh_target   (east_fresh_target),
        .fresh_class    (east_fresh_class),
        .fresh_data     (east_fresh_data),
        .iss_v          (iss_v),
        .iss_entry      (iss_entry),
        .iss_target     (iss_target),
        .iss_class      (iss_class),
        .iss_reissue    (iss_reissue),
        .pk_room        (pk_room),
        .rd_p0_v        (rd_p0_v),
        .rd_p0_entry    (rd_p0_entry),
        .rd_p0_r        (rd_p0_r),
        .rd_p0_data     (rd_p0_data),
        .rd_p0_data_v   (rd_p0_data_v),
        .rd_p1_v        (rd_p1_v),
        .rd_p1_entry    (rd_p1_entry),
        .rd_p1_r        (rd_p1_r),
        .rd_p1_data     (rd_p1_data),
        .rd_p1_data_v   (rd_p1_data_v),
        .hdr_p_req_v    (hdr_p_req_v),
        .hdr_p_req_entry(hdr_p_req_entry),
        .hdr_p_req_r    (hdr_p_req_r),
        .hdr_p_rsp_v    (hdr_p_rsp_v),
        .hdr_p_rsp_entry(hdr_p_rsp_entry),
        .hdr_p_rsp_addr (hdr_p_rsp_addr),
        .d2d_tx_valid   (d2d_tx_valid),
        .d2d_tx_ready   (d2d_tx_ready),
        .d2d_tx_start   (d2d_tx_start),
        .d2d_tx_data    (d2d_tx_data),
        .ev_flit        (ev_flit)
    );

    // West output side: decline merger
    sfb_decline u_decline (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .dcl_v          (dcl_v),
        .dcl_entry      (dcl_entry),
        .dcl_r          (dcl_r),
        .rd_d0_v        (rd_d0_v),
        .rd_d0_entry    (rd_d0_entry),
        .rd_d0_r        (rd_d0_r),
        .rd_d0_data     (rd_d0_data),
        .rd_d0_data_v   (rd_d0_data_v),
        .rd_d1_v        (rd_d1_v),
        .rd_d1_entry    (rd_d1_entry),
        .rd_d1_r        (rd_d1_r),
        .rd_d1_data     (rd_d1_data),
        .rd_d1_data_v   (rd_d1_data_v),
        .hdr_d_req_v    (hdr_d_req_v),
        .hdr_d_req_entry(hdr_d_req_entry),
        .hdr_d_req_r    (hdr_d_req_r),
        .hdr_d_rsp_v    (hdr_d_rsp_v),
        .hdr_d_rsp_entry(hdr_d_rsp_entry),
        .hdr_d_rsp_addr (hdr_d_rsp_addr),
        .fab_wr_valid   (fab_wr_valid),
        .fab_wr_ready   (fab_wr_ready),
        .fab_wr_addr    (fab_wr_addr),
        .fab_wr_last    (fab_wr_last),
        .fab_wr_data    (fab_wr_data),
        .dcl_done_v     (dcl_done_v),
        .dcl_done_entry (dcl_done_entry),
        .ev_fabric_write(ev_fabric_write)
    );

    // South: register port
    sfb_regs #(
        .TRACKER_ENTRIES(TRACKER_ENTRIES)
    ) u_regs (
        .clk               (clk),
        .rst               (rst),
        .reg_rst_core      (reg_rst_core),
        .scan_en           (scan_en),
        .reg_clk           (reg_clk),
        .reg_rst           (reg_rst),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .cfg_credit_limit  (cfg_credit_limit),
        .cfg_retry_limit   (cfg_retry_limit),
        .cfg_quiet_cycles  (cfg_quiet_cycles),
        .ctl_start         (ctl_start),
        .sts_started       (sts_started),
        .sts_quiet_done    (sts_quiet_done),
        .sts_credit_count  (sts_credit_count),
        .sts_live_count    (sts_live_count),
        .ev_accept         (ev_accept),
        .ev_issue          (ev_issue),
        .ev_reissue        (ev_reissue),
        .ev_flit           (ev_flit),
        .ev_ack            (ev_ack),
        .ev_retry          (ev_retry),
        .ev_decline        (ev_decline),
        .ev_fabric_write   (ev_fabric_write),
        .ev_unexpected     (ev_unexpected),
        .ev_credit_overflow(ev_credit_overflow),
        .ev_drop           (ev_drop)
    );

    assign scan_out = 8'd0;

endmodule
