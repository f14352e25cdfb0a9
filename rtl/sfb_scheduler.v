// Credit and retry scheduler

module sfb_scheduler #(
    parameter TRACKER_ENTRIES = 256
) (
    input              clk,
    input              rst,
    input              scan_en,

    input              alloc_v,
    input      [7:0]   alloc_entry,
    input      [3:0]   alloc_target,
    input              alloc_class,
    input      [11:0]  alloc_seq,
    input              alloc_pred_v,
    input      [7:0]   alloc_pred,

    input              rx_v,
    // Bits 63:27 of a receive beat are zero by definition and are not read
    /* verilator lint_off UNUSEDSIGNAL */
    input      [63:0]  rx_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input      [127:0] cfg_credit_limit,
    input      [2:0]   cfg_retry_limit,
    input      [15:0]  cfg_quiet_cycles,
    input              ctl_start,

    output reg         ret_v,
    output reg [7:0]   ret_entry,
    output reg         ret_last,
    output reg [11:0]  age_oldest_seq,
    output reg         age_oldest_valid,

    output reg         iss_v,
    output reg [7:0]   iss_entry,
    output reg [3:0]   iss_target,
    output reg         iss_class,
    output reg         iss_reissue,
    input              pk_room,

    output reg         dcl_v,
    output reg [7:0]   dcl_entry,
    input              dcl_r,
    input              dcl_done_v,
    input      [7:0]   dcl_done_entry,

    output reg         sts_started,
    output reg         sts_quiet_done,
    output     [127:0] sts_credit_count,
    output reg         ev_issue,
    output reg         ev_reissue,
    output reg         ev_ack,
    output reg         ev_retry,
    output reg         ev_decline,
    output reg         ev_unexpected,
    output reg         ev_credit_overflow,

    output reg         cfg_run
);

    localparam ENTRIES = TRACKER_ENTRIES;
    localparam [8:0] ENTRY_COUNT = ENTRIES;
    localparam integer GROUP_COUNT = (ENTRIES + 7) / 8;
    localparam [5:0] GROUPS = GROUP_COUNT[5:0];
    localparam [5:0] GROUP_LAST = GROUPS - 6'd1;
    localparam [5:0] SWEEP_END = GROUPS + 6'd2;

    integer i;
    integer j;
    integer t;

    // Lowest set bit of 16 as {found, index}
    function [4:0] first16;
        input [15:0] bits;
        reg [6:0] half;
        reg [2:0] quarter;
        begin
            first16[4] = |bits;
            first16[3] = ~|bits[7:0];
            half = first16[3] ? bits[14:8] : bits[6:0];
            first16[2] = ~|half[3:0];
            quarter = first16[2] ? half[6:4] : half[2:0];
            first16[1] = ~|quarter[1:0];
            first16[0] = first16[1] ? ~quarter[2] : ~quarter[0];
        end
    endfunction

    // Lowest set bit of 256 as {found, index}
    function [8:0] first256;
        input [255:0] bits;
        reg [15:0] group_any;
        reg [63:0] group_index;
        reg [4:0] low;
        reg [4:0] top;
        integer g;
        begin
            for (g = 0; g < 16; g = g + 1) begin
                low = first16(bits[16*g +: 16]);
                group_any[g] = low[4];
                group_index[4*g +: 4] = low[3:0];
            end
            top = first16(group_any);
            first256 = {top[4], top[3:0], group_index[4*top[3:0] +: 4]};
        end
    endfunction

    // Sequence a is older than b (12-bit wrap)
    function older;
        input [11:0] a;
        input [11:0] b;
        begin
            older = ((a - b) & 12'h800) != 12'd0;
        end
    endfunction

    // Tracker tables
    wire [4*ENTRIES-1:0]  entry_target;
    wire [ENTRIES-1:0]    entry_class;
    wire [12*ENTRIES-1:0] entry_seq;
    wire [8*ENTRIES-1:0]  entry_succ;
    wire [9*ENTRIES-1:0]  entry_link;
    reg  [2:0]  entry_retries [0:ENTRIES-1];
    reg [ENTRIES-1:0] entry_succ_v;
    reg [ENTRIES-1:0] entry_live;
    reg [ENTRIES-1:0] entry_issued;
    reg [ENTRIES-1:0] entry_retry;
    reg [ENTRIES-1:0] entry_decline;
    reg [ENTRIES-1:0] entry_retire;

    // Signals shared between sections
    reg [15:0] credit_hit;
    reg [4:0]  credit_amount;
    reg        resp_take;
    reg        resp_ack;
    reg        resp_keep;
    reg        resp_decline;
    reg [7:0]  resp_entry;
    reg        pick_v;
    reg [7:0]  pick_entry;
    reg [8:0]  retire_first;
    reg [8:0]  decline_first;
    reg        retire_load;
    reg        decline_load;
    reg        retire_go;
    reg        race_now;
    reg        alloc_ready;
    reg        alloc_link;
    reg        release_v;
    reg [7:0]  release_entry;
    reg        release_move;
    reg        ready_v;
    reg [7:0]  ready_entry;
    reg [3:0]  ready_target;
    reg        ready_class;
    reg        ready_drain;
    reg        enq_v;
    reg [7:0]  enq_entry;
    reg [3:0]  enq_target;
    reg        enq_class;
    reg        link_write;
    reg [7:0]  link_index;
    reg        link_write_q;
    reg [7:0]  link_index_q;
    reg [8:0]  link_data_q;
    reg        direct_v;
    reg [7:0]  direct_entry;
    reg        refill_v;
    reg [3:0]  refill_target;
    reg        retry_valid;
    reg [7:0]  retry_entry;
    reg [3:0]  retry_target;
    reg        retry_class;
    reg        retry_go;
    reg        queue_go;
    reg [15:0] queue_grant;
    reg        publish_retry;
    reg [7:0]  publish_entry;
    reg        retry_swap;
    reg [11:0] retry_seq;
    reg        retry_avail;
    reg        offer_v;
    reg [7:0]  offer_entry;
    reg [11:0] offer_seq;
    reg [3:0]  offer_target;
    reg        offer_class;
    reg        offer_beats_head;

    // Run flag, quiet period and start
    reg [15:0] quiet_count;
    wire start_now = ctl_start && sts_quiet_done && !sts_started;

    always @(posedge clk) begin
        if (rst) begin
            cfg_run <= 1'b0;
            quiet_count <= 16'd0;
            sts_quiet_done <= 1'b0;
            sts_started <= 1'b0;
        end else begin
            cfg_run <= 1'b1;
            if (!sts_quiet_done) begin
                if (quiet_count >= cfg_quiet_cycles) begin
                    sts_quiet_done <= 1'b1;
                end else begin
                    quiet_count <= quiet_count + 16'd1;
                end
            end
            if (start_now) begin
                sts_started <= 1'b1;
            end
        end
    end

    // Receive port register, closed while quiet
    // The credit target is decoded ahead of the register to take two levels out of the issue loop.
    reg        rx_valid_q;
    reg [15:0] rx_credit_hit;
    reg [4:0]  rx_credit_amount;
    reg [10:0] rx_resp_q;
    reg        rx_credit_ok;
    integer    pin_target;

    always @(*) begin
        rx_credit_ok = rx_v && sts_quiet_done && rx_data[0] && !rx_data[10] && (rx_data[9:5] != 5'd0);
    end

    always @(posedge clk) begin
        if (rst) begin
            rx_valid_q <= 1'b0;
            rx_credit_hit <= 16'd0;
        end else begin
            rx_valid_q <= rx_v && sts_quiet_done;
            for (pin_target = 0; pin_target < 16; pin_target = pin_target + 1) begin
                rx_credit_hit[pin_target] <= rx_credit_ok && (rx_data[4:1] == pin_target[3:0]);
            end
        end
        rx_credit_amount <= rx_data[9:5];
        rx_resp_q <= rx_data[26:16];
    end

    // Decode the credit field
    always @(*) begin
        credit_hit = sts_started ? rx_credit_hit : 16'd0;
        credit_amount = rx_credit_amount;
    end

    // Read the entry state for a response
    reg        resp_v;
    reg [1:0]  resp_code;
    reg        resp_issued;
    reg [2:0]  resp_retries;
    reg        resp_known;
    reg        resp_at_limit;
    reg        taken_v;
    reg [7:0]  taken_entry;

    always @(posedge clk) begin
        if (rst) begin
            resp_v <= 1'b0;
        end else begin
            resp_v <= rx_valid_q && rx_resp_q[0];
        end
        resp_entry <= rx_resp_q[8:1];
        resp_code <= rx_resp_q[10:9];
        resp_known <= {1'b0, rx_resp_q[8:1]} < ENTRY_COUNT;
        resp_issued <= entry_issued[rx_resp_q[8:1]];
        resp_retries <= entry_retries[rx_resp_q[8:1]];
    end

    // Decode the response
    // The state was read a cycle ago, so a second answer for an entry taken in the previous
    // cycle is recognized by its number.
    always @(*) begin
        resp_take = resp_v && (resp_code != 2'd0) && resp_known && resp_issued
            && !(taken_v && (taken_entry == resp_entry));
        resp_at_limit = resp_retries >= cfg_retry_limit;
        resp_ack = resp_take && (resp_code == 2'd1);
        resp_keep = resp_take && (resp_code == 2'd2) && !resp_at_limit;
        resp_decline = resp_take && ((resp_code == 2'd3) || ((resp_code == 2'd2) && resp_at_limit));
    end

    always @(posedge clk) begin
        if (rst) begin
            taken_v <= 1'b0;
        end else begin
            taken_v <= resp_take;
        end
        taken_entry <= resp_entry;
    end

    always @(posedge clk) begin
        if (rst) begin
            ev_ack <= 1'b0;
            ev_retry <= 1'b0;
            ev_decline <= 1'b0;
            ev_unexpected <= 1'b0;
        end else begin
            ev_ack <= resp_ack;
            ev_retry <= resp_take && (resp_code == 2'd2);
            ev_decline <= resp_decline;
            ev_unexpected <= resp_v && !resp_take;
        end
    end

    // Count retries per entry
    always @(posedge clk) begin
        if (alloc_v) begin
            entry_retries[alloc_entry] <= 3'd0;
        end
        if (resp_keep) begin
            entry_retries[resp_entry] <= resp_retries + 3'd1;
        end
    end

    // Link a new entry behind its predecessor
    // A predecessor whose retirement is on ret_v with ret_last in this cycle makes the new entry
    // ready at once. A predecessor that retires in this same cycle still gets the link. It is
    // free from then on and its successor field is cleared when it is allocated again.
    reg        pred_gone;

    always @(*) begin
        pred_gone = ret_v && ret_last && (ret_entry == alloc_pred);
        alloc_ready = alloc_v && (!alloc_pred_v || pred_gone);
        alloc_link = alloc_v && alloc_pred_v && !pred_gone;
    end

    always @(posedge clk) begin
        if (rst) begin
            entry_succ_v <= {ENTRIES{1'b0}};
        end else begin
            if (alloc_v) begin
                entry_succ_v[alloc_entry] <= 1'b0;
            end
            if (alloc_link) begin
                entry_succ_v[alloc_pred] <= 1'b1;
            end
        end
    end

    // Track entry state bits
    always @(posedge clk) begin
        if (rst) begin
            entry_live <= {ENTRIES{1'b0}};
            entry_issued <= {ENTRIES{1'b0}};
            entry_retry <= {ENTRIES{1'b0}};
            entry_decline <= {ENTRIES{1'b0}};
            entry_retire <= {ENTRIES{1'b0}};
        end else begin
            if (alloc_v) begin
                entry_live[alloc_entry] <= 1'b1;
            end
            if (retire_go) begin
                entry_live[pick_entry] <= 1'b0;
            end
            if (retire_load) begin
                entry_retire[retire_first[7:0]] <= 1'b0;
            end
            if (iss_v) begin
                entry_issued[iss_entry] <= 1'b1;
            end
            if (resp_take) begin
                entry_issued[resp_entry] <= 1'b0;
            end
            if (resp_ack) begin
                entry_retire[resp_entry] <= 1'b1;
            end
            if (dcl_done_v) begin
                entry_retire[dcl_done_entry] <= 1'b1;
            end
            if (resp_keep) begin
                entry_retry[resp_entry] <= 1'b1;
            end
            if (publish_retry) begin
                entry_retry[publish_entry] <= 1'b0;
            end
            if (retry_swap) begin
                entry_retry[retry_entry] <= 1'b1;
            end
            if (resp_decline) begin
                entry_decline[resp_entry] <= 1'b1;
            end
            if (decline_load) begin
                entry_decline[decline_first[7:0]] <= 1'b0;
            end
        end
    end

    // Hold entry rows behind clock gates
    // The kit has no enable flop, so each gate here replaces a hold mux on every bit of its group.
    genvar entry_index;
    generate
        for (entry_index = 0; entry_index < ENTRIES; entry_index = entry_index + 1) begin : g_entry
            wire        alloc_clk;
            wire        link_clk;
            wire        succ_clk;
            reg  [3:0]  line_target;
            reg         line_class;
            reg  [11:0] line_seq;
            reg  [8:0]  line_link;
            reg  [7:0]  line_succ;

            sfb_clock_gate u_alloc_gate (
                .clk        (clk),
                .enable     (alloc_v && (alloc_entry == entry_index)),
                .test_enable(scan_en),
                .gated_clk  (alloc_clk)
            );

            sfb_clock_gate u_link_gate (
                .clk        (clk),
                .enable     (link_write_q && (link_index_q == entry_index)),
                .test_enable(scan_en),
                .gated_clk  (link_clk)
            );

            sfb_clock_gate u_succ_gate (
                .clk        (clk),
                .enable     (alloc_link && (alloc_pred == entry_index)),
                .test_enable(scan_en),
                .gated_clk  (succ_clk)
            );

            always @(posedge alloc_clk) begin
                line_target <= alloc_target;
                line_class <= alloc_class;
                line_seq <= alloc_seq;
            end

            always @(posedge link_clk) begin
                line_link <= link_data_q;
            end

            always @(posedge succ_clk) begin
                line_succ <= alloc_entry;
            end

            assign entry_target[4*entry_index +: 4] = line_target;
            assign entry_class[entry_index] = line_class;
            assign entry_seq[12*entry_index +: 12] = line_seq;
            assign entry_link[9*entry_index +: 9] = line_link;
            assign entry_succ[8*entry_index +: 8] = line_succ;
        end
    endgenerate

    // Pick the next retirement from the pending bits
    // A picked entry leaves the pending bits at once, so the search needs no mask.
    wire [255:0] retire_bits = {256{1'b0}} | entry_retire;

    always @(*) begin
        retire_first = first256(retire_bits);
        retire_load = (!pick_v || retire_go) && retire_first[8];
    end

    always @(posedge clk) begin
        if (rst) begin
            pick_v <= 1'b0;
            pick_entry <= 8'd0;
        end else if (retire_load) begin
            pick_v <= 1'b1;
            pick_entry <= retire_first[7:0];
        end else if (retire_go) begin
            pick_v <= 1'b0;
        end
    end

    // Retire one entry a cycle, waiting while a released successor is still unqueued
    reg        succ_found;
    reg [7:0]  succ_entry;

    always @(*) begin
        retire_go = pick_v && !release_v;
        race_now = alloc_v && alloc_pred_v && (alloc_pred == pick_entry) && retire_go;
        succ_found = entry_succ_v[pick_entry] || race_now;
        succ_entry = entry_succ_v[pick_entry] ? entry_succ[8*pick_entry +: 8] : alloc_entry;
    end

    always @(posedge clk) begin
        if (rst) begin
            ret_v <= 1'b0;
            ret_entry <= 8'd0;
            ret_last <= 1'b0;
            release_v <= 1'b0;
            release_entry <= 8'd0;
        end else begin
            ret_v <= retire_go;
            if (retire_go) begin
                ret_entry <= pick_entry;
                ret_last <= !succ_found;
            end
            if (retire_go && succ_found) begin
                release_v <= 1'b1;
                release_entry <= succ_entry;
            end else if (release_move) begin
                release_v <= 1'b0;
            end
        end
    end

    // Share one table read port between the direct retry candidate and the release
    reg [7:0]  table_index;
    reg [3:0]  table_target;
    reg        table_class;
    reg [11:0] table_seq;

    always @(*) begin
        table_index = direct_v ? direct_entry : release_entry;
        table_target = entry_target[4*table_index +: 4];
        table_class = entry_class[table_index];
        table_seq = entry_seq[12*table_index +: 12];
    end

    // Read the released successor's target into a ready register
    // The table read stays out of the enqueue path at the cost of one cycle on a release.
    always @(*) begin
        ready_drain = ready_v && !alloc_ready;
        release_move = release_v && !direct_v && (!ready_v || ready_drain);
    end

    always @(posedge clk) begin
        if (rst) begin
            ready_v <= 1'b0;
        end else if (release_move) begin
            ready_v <= 1'b1;
        end else if (ready_drain) begin
            ready_v <= 1'b0;
        end
        if (release_move) begin
            ready_entry <= release_entry;
            ready_target <= table_target;
            ready_class <= table_class;
        end
    end

    // Choose one enqueue a cycle, allocation first
    always @(*) begin
        enq_v = alloc_ready || ready_v;
        if (alloc_ready) begin
            enq_entry = alloc_entry;
            enq_target = alloc_target;
            enq_class = alloc_class;
        end else begin
            enq_entry = ready_entry;
            enq_target = ready_target;
            enq_class = ready_class;
        end
    end

    // Ready queues, one per target
    reg [15:0] head_valid;
    reg [15:0] head_more;
    reg [15:0] head_class;
    reg [7:0]  head_entry [0:15];
    reg [7:0]  tail_entry [0:15];
    reg [8:0]  queue_rest [0:15];
    reg [8:0]  refill_link;
    reg [7:0]  refill_entry;

    // Count the linked entries behind each head, so that a refill knows whether more follow
    // without comparing the link it has just read.
    always @(*) begin
        refill_link = entry_link[9*refill_entry +: 9];
        link_write = enq_v && (head_valid[enq_target] || (refill_v && (refill_target == enq_target)));
        link_index = tail_entry[enq_target];
    end

    // Write the queue link one cycle late to keep the enqueue choice off the table's data bus.
    // A refill reads the link of an entry whose successor was enqueued at least two cycles earlier.
    always @(posedge clk) begin
        if (rst) begin
            link_write_q <= 1'b0;
        end else begin
            link_write_q <= link_write;
        end
        link_index_q <= link_index;
        link_data_q <= {enq_class, enq_entry};
    end

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 16'd0;
            head_more <= 16'd0;
            head_class <= 16'd0;
            for (t = 0; t < 16; t = t + 1) begin
                head_entry[t] <= 8'd0;
                tail_entry[t] <= 8'd0;
                queue_rest[t] <= 9'd0;
            end
        end else begin
            for (t = 0; t < 16; t = t + 1) begin
                if (refill_v && (refill_target == t[3:0])) begin
                    head_valid[t] <= 1'b1;
                    head_entry[t] <= refill_link[7:0];
                    head_class[t] <= refill_link[8];
                    if (enq_v && (enq_target == t[3:0])) begin
                        tail_entry[t] <= enq_entry;
                        head_more[t] <= 1'b1;
                    end else begin
                        queue_rest[t] <= queue_rest[t] - 9'd1;
                        head_more[t] <= queue_rest[t] != 9'd1;
                    end
                end else if (queue_grant[t]) begin
                    if (head_more[t]) begin
                        head_valid[t] <= 1'b0;
                        if (enq_v && (enq_target == t[3:0])) begin
                            tail_entry[t] <= enq_entry;
                            queue_rest[t] <= queue_rest[t] + 9'd1;
                        end
                    end else if (enq_v && (enq_target == t[3:0])) begin
                        head_entry[t] <= enq_entry;
                        head_class[t] <= enq_class;
                        tail_entry[t] <= enq_entry;
                    end else begin
                        head_valid[t] <= 1'b0;
                    end
                end else if (enq_v && (enq_target == t[3:0])) begin
                    tail_entry[t] <= enq_entry;
                    if (head_valid[t]) begin
                        head_more[t] <= 1'b1;
                        queue_rest[t] <= queue_rest[t] + 9'd1;
                    end else begin
                        head_valid[t] <= 1'b1;
                        head_entry[t] <= enq_entry;
                        head_class[t] <= enq_class;
                        head_more[t] <= 1'b0;
                    end
                end
            end
        end
    end

    // Check credit per target, counting this cycle's return
    reg [7:0]  credit_count [0:15];
    reg [15:0] credit_nonzero;
    reg [15:0] credit_avail;
    reg [15:0] queue_request;

    always @(*) begin
        credit_avail = credit_nonzero | credit_hit;
        queue_request = head_valid & credit_avail;
        retry_avail = credit_avail[retry_target];
    end

    // Grant the retry head first, else round robin over targets
    reg [15:0] rr_mask;
    reg [15:0] rr_masked;
    reg [15:0] rr_masked_first;
    reg [15:0] rr_plain_first;
    reg [15:0] rr_onehot;
    reg [15:0] grant_target;
    reg [7:0]  queue_entry;
    reg [3:0]  queue_target;
    reg        queue_class;
    reg        issue_gate;

    always @(*) begin
        issue_gate = sts_started && pk_room;
        rr_masked = queue_request & rr_mask;
        rr_masked_first = rr_masked & (~rr_masked + 16'd1);
        rr_plain_first = queue_request & (~queue_request + 16'd1);
        rr_onehot = (rr_masked != 16'd0) ? rr_masked_first : rr_plain_first;
        retry_go = issue_gate && retry_valid && retry_avail;
        queue_go = issue_gate && !(retry_valid && retry_avail) && (queue_request != 16'd0);
        queue_grant = (issue_gate && !(retry_valid && retry_avail)) ? rr_onehot : 16'd0;
        grant_target = queue_grant;
        if (retry_go) begin
            grant_target[retry_target] = 1'b1;
        end
        queue_entry = 8'd0;
        queue_target = 4'd0;
        queue_class = 1'b0;
        for (t = 0; t < 16; t = t + 1) begin
            queue_entry = queue_entry | ({8{rr_onehot[t]}} & head_entry[t]);
            queue_target = queue_target | ({4{rr_onehot[t]}} & t[3:0]);
            queue_class = queue_class | (rr_onehot[t] & head_class[t]);
        end
    end

    // Update credit counts, clamped at the limit
    // Both outcomes, with and without a grant, are worked out from flops alongside the
    // arbitration, and the grant only picks one at the end.
    reg [8:0]  credit_sum [0:15];
    reg [8:0]  credit_less [0:15];
    reg [8:0]  credit_limit_above [0:15];
    reg [7:0]  credit_keep_next [0:15];
    reg [7:0]  credit_less_next [0:15];
    reg [15:0] credit_keep_clamp;
    reg [15:0] credit_less_clamp;
    reg [7:0]  credit_next [0:15];
    reg [15:0] credit_clamp;
    reg [15:0] credit_next_nonzero;

    always @(*) begin
        for (t = 0; t < 16; t = t + 1) begin
            credit_sum[t] = {1'b0, credit_count[t]} + {4'd0, credit_hit[t] ? credit_amount : 5'd0};
            credit_less[t] = credit_sum[t] - 9'd1;
            credit_limit_above[t] = {1'b0, cfg_credit_limit[8*t +: 8]} + 9'd1;
            credit_keep_clamp[t] = credit_sum[t] > {1'b0, cfg_credit_limit[8*t +: 8]};
            credit_less_clamp[t] = credit_sum[t] > credit_limit_above[t];
            credit_keep_next[t] = credit_keep_clamp[t] ? cfg_credit_limit[8*t +: 8] : credit_sum[t][7:0];
            credit_less_next[t] = credit_less_clamp[t] ? cfg_credit_limit[8*t +: 8] : credit_less[t][7:0];
            if (grant_target[t]) begin
                credit_clamp[t] = credit_less_clamp[t];
                credit_next[t] = credit_less_next[t];
                credit_next_nonzero[t] = credit_less_next[t] != 8'd0;
            end else begin
                credit_clamp[t] = credit_keep_clamp[t];
                credit_next[t] = credit_keep_next[t];
                credit_next_nonzero[t] = credit_keep_next[t] != 8'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            for (t = 0; t < 16; t = t + 1) begin
                credit_count[t] <= 8'd0;
            end
            credit_nonzero <= 16'd0;
            ev_credit_overflow <= 1'b0;
        end else begin
            for (t = 0; t < 16; t = t + 1) begin
                if (start_now) begin
                    credit_count[t] <= cfg_credit_limit[8*t +: 8];
                    credit_nonzero[t] <= cfg_credit_limit[8*t +: 8] != 8'd0;
                end else begin
                    credit_count[t] <= credit_next[t];
                    credit_nonzero[t] <= credit_next_nonzero[t];
                end
            end
            ev_credit_overflow <= !start_now && (credit_clamp != 16'd0);
        end
    end

    genvar target_index;
    generate
        for (target_index = 0; target_index < 16; target_index = target_index + 1) begin : g_status
            assign sts_credit_count[8*target_index +: 8] = credit_count[target_index];
        end
    endgenerate

    // Register the issue and start a refill of the granted queue
    always @(posedge clk) begin
        if (rst) begin
            iss_v <= 1'b0;
            iss_entry <= 8'd0;
            iss_target <= 4'd0;
            iss_class <= 1'b0;
            iss_reissue <= 1'b0;
            ev_issue <= 1'b0;
            ev_reissue <= 1'b0;
            refill_v <= 1'b0;
            refill_target <= 4'd0;
            refill_entry <= 8'd0;
            rr_mask <= 16'd0;
        end else begin
            iss_v <= retry_go || queue_go;
            ev_issue <= retry_go || queue_go;
            ev_reissue <= retry_go;
            if (retry_go) begin
                iss_entry <= retry_entry;
                iss_target <= retry_target;
                iss_class <= retry_class;
                iss_reissue <= 1'b1;
            end else if (queue_go) begin
                iss_entry <= queue_entry;
                iss_target <= queue_target;
                iss_class <= queue_class;
                iss_reissue <= 1'b0;
            end
            refill_v <= queue_go && ((head_more & rr_onehot) != 16'd0);
            refill_target <= queue_target;
            refill_entry <= queue_entry;
            if (queue_go) begin
                rr_mask <= ~((rr_onehot << 1) - 16'd1);
            end
        end
    end

    // Read the direct retry candidate
    reg        direct2_v;
    reg [7:0]  direct2_entry;
    reg [11:0] direct2_seq;
    reg [3:0]  direct2_target;
    reg        direct2_class;

    always @(posedge clk) begin
        if (rst) begin
            direct_v <= 1'b0;
            direct2_v <= 1'b0;
        end else begin
            direct_v <= resp_keep;
            direct2_v <= direct_v;
        end
        direct_entry <= resp_entry;
        direct2_entry <= direct_entry;
        direct2_seq <= table_seq;
        direct2_target <= table_target;
        direct2_class <= table_class;
    end

    // Step the scan over groups of eight
    // Three idle slots follow each sweep so that the winner's pending bit is clear before the
    // next sweep reads its group.
    reg [5:0] scan_group;

    always @(posedge clk) begin
        if (rst) begin
            scan_group <= 6'd0;
        end else if (scan_group == SWEEP_END) begin
            scan_group <= 6'd0;
        end else begin
            scan_group <= scan_group + 6'd1;
        end
    end

    // Read one group
    reg        s1_v;
    reg        s1_last;
    reg [4:0]  s1_group;
    reg [95:0] s1_seq;
    reg [31:0] s1_target;
    reg [7:0]  s1_class;
    reg [7:0]  s1_retry;
    reg [7:0]  s1_live;
    reg [95:0] scan_seq;
    reg [31:0] scan_target;
    reg [7:0]  scan_class;
    reg [7:0]  scan_retry;
    reg [7:0]  scan_live;
    reg        scan_hit;

    // Select the group by AND-OR with constant indices to keep the lanes at 32:1
    always @(*) begin
        scan_seq = 96'd0;
        scan_target = 32'd0;
        scan_class = 8'd0;
        scan_retry = 8'd0;
        scan_live = 8'd0;
        for (j = 0; j < GROUP_COUNT; j = j + 1) begin
            scan_hit = scan_group == j[5:0];
            for (i = 0; i < 8; i = i + 1) begin
                if (8 * j + i < ENTRIES) begin
                    scan_seq[12*i +: 12] = scan_seq[12*i +: 12] | ({12{scan_hit}} & entry_seq[12*(8*j + i) +: 12]);
                    scan_target[4*i +: 4] = scan_target[4*i +: 4] | ({4{scan_hit}} & entry_target[4*(8*j + i) +: 4]);
                    scan_class[i] = scan_class[i] | (scan_hit & entry_class[8*j + i]);
                    scan_retry[i] = scan_retry[i] | (scan_hit & entry_retry[8*j + i]);
                    scan_live[i] = scan_live[i] | (scan_hit & entry_live[8*j + i]);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            s1_v <= 1'b0;
            s1_last <= 1'b0;
            s1_retry <= 8'd0;
            s1_live <= 8'd0;
        end else begin
            s1_v <= scan_group < GROUPS;
            s1_last <= scan_group == GROUP_LAST;
            s1_retry <= scan_retry;
            s1_live <= scan_live;
        end
        s1_group <= scan_group[4:0];
        s1_seq <= scan_seq;
        s1_target <= scan_target;
        s1_class <= scan_class;
    end

    // Find the oldest retried and oldest live entry of the group
    reg [63:0] pair_older;
    reg [7:0]  win_retry;
    reg [7:0]  win_live;
    reg        s2_last;
    reg        s2_retry_v;
    reg [7:0]  s2_retry_entry;
    reg [11:0] s2_retry_seq;
    reg [3:0]  s2_retry_target;
    reg        s2_retry_class;
    reg        s2_live_v;
    reg [11:0] s2_live_seq;
    reg [2:0]  win_retry_index;
    reg [2:0]  win_live_index;

    always @(*) begin
        pair_older = 64'd0;
        for (i = 0; i < 8; i = i + 1) begin
            for (j = i + 1; j < 8; j = j + 1) begin
                pair_older[8*i + j] = older(s1_seq[12*j +: 12], s1_seq[12*i +: 12]);
            end
        end
        for (i = 0; i < 8; i = i + 1) begin
            win_retry[i] = s1_retry[i];
            win_live[i] = s1_live[i];
            for (j = 0; j < 8; j = j + 1) begin
                if (j < i) begin
                    win_retry[i] = win_retry[i] && (!s1_retry[j] || pair_older[8*j + i]);
                    win_live[i] = win_live[i] && (!s1_live[j] || pair_older[8*j + i]);
                end else if (j > i) begin
                    win_retry[i] = win_retry[i] && (!s1_retry[j] || !pair_older[8*i + j]);
                    win_live[i] = win_live[i] && (!s1_live[j] || !pair_older[8*i + j]);
                end
            end
        end
        win_retry_index = 3'd0;
        win_live_index = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            win_retry_index = win_retry_index | ({3{win_retry[i]}} & i[2:0]);
            win_live_index = win_live_index | ({3{win_live[i]}} & i[2:0]);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            s2_last <= 1'b0;
            s2_retry_v <= 1'b0;
            s2_live_v <= 1'b0;
        end else begin
            s2_last <= s1_v && s1_last;
            s2_retry_v <= s1_v && (win_retry != 8'd0);
            s2_live_v <= s1_v && (win_live != 8'd0);
        end
        s2_retry_entry <= {s1_group, win_retry_index};
        s2_retry_seq <= s1_seq[12*win_retry_index +: 12];
        s2_retry_target <= s1_target[4*win_retry_index +: 4];
        s2_retry_class <= s1_class[win_retry_index];
        s2_live_seq <= s1_seq[12*win_live_index +: 12];
    end

    // Merge the group winner and late arrivals into the sweep's best
    // A retry taken during a sweep and every allocation are compared directly, so the retry
    // winner is the true oldest and the oldest sequence never passes an entry behind the scan.
    reg        best_retry_v;
    reg [7:0]  best_retry_entry;
    reg [11:0] best_retry_seq;
    reg [3:0]  best_retry_target;
    reg        best_retry_class;
    reg        best_live_v;
    reg [11:0] best_live_seq;
    reg        take_best;
    reg        take_group;
    reg        take_direct;
    reg        merge_retry_v;
    reg [7:0]  merge_retry_entry;
    reg [11:0] merge_retry_seq;
    reg [3:0]  merge_retry_target;
    reg        merge_retry_class;
    reg        merge_beats_head;
    reg        keep_live;
    reg        take_live_group;
    reg        take_live_alloc;
    reg        merge_live_v;
    reg [11:0] merge_live_seq;

    always @(*) begin
        take_best = best_retry_v
            && (!s2_retry_v || !older(s2_retry_seq, best_retry_seq))
            && (!direct2_v || !older(direct2_seq, best_retry_seq));
        take_group = s2_retry_v
            && (!best_retry_v || older(s2_retry_seq, best_retry_seq))
            && (!direct2_v || !older(direct2_seq, s2_retry_seq));
        take_direct = direct2_v
            && (!best_retry_v || older(direct2_seq, best_retry_seq))
            && (!s2_retry_v || older(direct2_seq, s2_retry_seq));
        merge_retry_v = best_retry_v || s2_retry_v || direct2_v;
        merge_retry_entry = ({8{take_best}} & best_retry_entry)
            | ({8{take_group}} & s2_retry_entry)
            | ({8{take_direct}} & direct2_entry);
        merge_retry_seq = ({12{take_best}} & best_retry_seq)
            | ({12{take_group}} & s2_retry_seq)
            | ({12{take_direct}} & direct2_seq);
        merge_retry_target = ({4{take_best}} & best_retry_target)
            | ({4{take_group}} & s2_retry_target)
            | ({4{take_direct}} & direct2_target);
        merge_retry_class = (take_best && best_retry_class)
            || (take_group && s2_retry_class)
            || (take_direct && direct2_class);

        keep_live = best_live_v
            && (!s2_live_v || !older(s2_live_seq, best_live_seq))
            && (!alloc_v || !older(alloc_seq, best_live_seq));
        take_live_group = s2_live_v
            && (!best_live_v || older(s2_live_seq, best_live_seq))
            && (!alloc_v || !older(alloc_seq, s2_live_seq));
        take_live_alloc = alloc_v
            && (!best_live_v || older(alloc_seq, best_live_seq))
            && (!s2_live_v || older(alloc_seq, s2_live_seq));
        merge_live_v = best_live_v || s2_live_v || alloc_v;
        merge_live_seq = ({12{keep_live}} & best_live_seq)
            | ({12{take_live_group}} & s2_live_seq)
            | ({12{take_live_alloc}} & alloc_seq);

        // Replace a waiting retry head by an older entry, but only while the head cannot issue
        merge_beats_head = (take_best && older(best_retry_seq, retry_seq))
            || (take_group && older(s2_retry_seq, retry_seq))
            || (take_direct && older(direct2_seq, retry_seq));
        publish_retry = offer_v && (!retry_valid || (!retry_avail && offer_beats_head));
        retry_swap = publish_retry && retry_valid;
        publish_entry = offer_entry;
    end

    always @(posedge clk) begin
        if (rst) begin
            best_retry_v <= 1'b0;
            best_live_v <= 1'b0;
            age_oldest_valid <= 1'b0;
            age_oldest_seq <= 12'd0;
        end else if (s2_last) begin
            best_retry_v <= 1'b0;
            best_live_v <= 1'b0;
            age_oldest_valid <= merge_live_v;
            age_oldest_seq <= merge_live_seq;
        end else begin
            best_retry_v <= merge_retry_v;
            best_live_v <= merge_live_v;
        end
        best_retry_entry <= merge_retry_entry;
        best_retry_seq <= merge_retry_seq;
        best_retry_target <= merge_retry_target;
        best_retry_class <= merge_retry_class;
        best_live_seq <= merge_live_seq;
    end

    // Offer the sweep's winner to the retry head in the next cycle
    always @(posedge clk) begin
        if (rst) begin
            offer_v <= 1'b0;
        end else begin
            offer_v <= s2_last && merge_retry_v;
        end
        offer_entry <= merge_retry_entry;
        offer_seq <= merge_retry_seq;
        offer_target <= merge_retry_target;
        offer_class <= merge_retry_class;
        offer_beats_head <= merge_beats_head;
    end

    // Hold the oldest retried entry until it issues
    always @(posedge clk) begin
        if (rst) begin
            retry_valid <= 1'b0;
            retry_entry <= 8'd0;
            retry_seq <= 12'd0;
            retry_target <= 4'd0;
            retry_class <= 1'b0;
        end else if (publish_retry) begin
            retry_valid <= 1'b1;
            retry_entry <= offer_entry;
            retry_seq <= offer_seq;
            retry_target <= offer_target;
            retry_class <= offer_class;
        end else if (retry_go) begin
            retry_valid <= 1'b0;
        end
    end

    // Hand declined entries to the decline merger, searched like the retirements
    wire [255:0] decline_bits = {256{1'b0}} | entry_decline;

    always @(*) begin
        decline_first = first256(decline_bits);
        decline_load = (!dcl_v || dcl_r) && decline_first[8];
    end

    always @(posedge clk) begin
        if (rst) begin
            dcl_v <= 1'b0;
            dcl_entry <= 8'd0;
        end else if (decline_load) begin
            dcl_v <= 1'b1;
            dcl_entry <= decline_first[7:0];
        end else if (dcl_r) begin
            dcl_v <= 1'b0;
        end
    end

endmodule
