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
    output reg [TRACKER_ENTRIES-1:0] ret_onehot,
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
    localparam [5:0] SWEEP_END = GROUPS + 6'd4;

    integer i;
    integer j;
    integer t;

    // Lowest set bit of 256 as a one-hot vector
    // The decline search takes its group flags from a register, and a flag may stay set for a
    // cycle after its group empties. Retirement flags are taken directly because a stale flag
    // costs a cycle there. The prefix ORs are log-depth trees.
    function automatic [255:0] first_onehot;
        input [255:0] bits;
        input [14:0]  group_any;
        reg [15:0] group_below;
        reg [15:0] below;
        reg [15:0] lane;
        integer g;
        integer k;
        integer step;
        begin
            group_below = {group_any, 1'b0};
            for (step = 1; step < 16; step = step * 2) begin
                group_below = group_below | (group_below << step);
            end
            for (g = 0; g < 16; g = g + 1) begin
                lane = bits[16*g +: 16];
                below = {lane[14:0], 1'b0};
                for (step = 1; step < 16; step = step * 2) begin
                    below = below | (below << step);
                end
                for (k = 0; k < 16; k = k + 1) begin
                    first_onehot[16*g + k] = lane[k] && !below[k] && !group_below[g];
                end
            end
        end
    endfunction

    // Index of a one-hot vector of 256
    function automatic [7:0] onehot_index;
        input [255:0] onehot;
        integer b;
        integer k;
        begin
            onehot_index = 8'd0;
            for (k = 0; k < 256; k = k + 1) begin
                for (b = 0; b < 8; b = b + 1) begin
                    if (((k >> b) & 1) == 1) begin
                        onehot_index[b] = onehot_index[b] | onehot[k];
                    end
                end
            end
        end
    endfunction

    // Sequence a is older than b (12-bit wrap)
    function automatic older;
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
    reg [ENTRIES-1:0] retire_clear;
    reg [ENTRIES-1:0] decline_clear;
    reg        retire_go;
    reg        race_now;
    reg        alloc_ready;
    reg        alloc_link;
    reg        release_v;
    reg [7:0]  release_entry;
    reg        release_move;
    reg        ready_v;
    reg [7:0]  ready_entry;
    reg [15:0] ready_hit;
    reg        ready_class;
    reg        ready_drain;
    reg [7:0]  enq_entry;
    reg [15:0] enq_hit;
    reg        enq_class;
    reg        link_write;
    reg [7:0]  link_index;
    reg        link_write_q;
    reg [7:0]  link_index_q;
    reg [8:0]  link_data_q;
    reg        direct_v;
    reg [7:0]  direct_entry;
    reg [15:0] direct_high;
    reg [15:0] direct_low;
    reg [15:0] refill_hit;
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
    reg [15:0] rx_resp_high;
    reg [15:0] rx_resp_low;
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
        for (pin_target = 0; pin_target < 16; pin_target = pin_target + 1) begin
            rx_resp_high[pin_target] <= rx_data[24:21] == pin_target[3:0];
            rx_resp_low[pin_target] <= rx_data[20:17] == pin_target[3:0];
        end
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
    reg [15:0] resp_high;
    reg [15:0] resp_low;
    reg [ENTRIES-1:0] rx_select;
    reg [ENTRIES-1:0] resp_select;
    reg [2:0]  rx_retries;

    // Read the state through the number decoded at the port
    always @(*) begin
        rx_retries = 3'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            rx_select[i] = rx_resp_high[i / 16] && rx_resp_low[i % 16];
            resp_select[i] = resp_high[i / 16] && resp_low[i % 16];
            rx_retries = rx_retries | ({3{rx_select[i]}} & entry_retries[i]);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            resp_v <= 1'b0;
        end else begin
            resp_v <= rx_valid_q && rx_resp_q[0];
        end
        resp_entry <= rx_resp_q[8:1];
        resp_high <= rx_resp_high;
        resp_low <= rx_resp_low;
        resp_code <= rx_resp_q[10:9];
        resp_known <= {1'b0, rx_resp_q[8:1]} < ENTRY_COUNT;
        resp_issued <= (entry_issued & rx_select) != {ENTRIES{1'b0}};
        resp_retries <= rx_retries;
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

    // Decode the allocation and its predecessor
    // The inputs arrive late in the cycle, so both numbers are split into two one-hot halves
    // ahead of the 1-of-ENTRIES selects.
    reg [15:0]        alloc_high;
    reg [15:0]        alloc_low;
    reg [15:0]        pred_high;
    reg [15:0]        pred_low;
    reg [ENTRIES-1:0] alloc_select;
    reg [ENTRIES-1:0] pred_select;

    always @(*) begin
        for (t = 0; t < 16; t = t + 1) begin
            alloc_high[t] = alloc_v && (alloc_entry[7:4] == t[3:0]);
            alloc_low[t] = alloc_entry[3:0] == t[3:0];
            pred_high[t] = alloc_pred[7:4] == t[3:0];
            pred_low[t] = alloc_pred[3:0] == t[3:0];
        end
        for (i = 0; i < ENTRIES; i = i + 1) begin
            alloc_select[i] = alloc_high[i / 16] && alloc_low[i % 16];
            pred_select[i] = pred_high[i / 16] && pred_low[i % 16];
        end
    end

    // Count retries per entry
    always @(posedge clk) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (alloc_select[i]) begin
                entry_retries[i] <= 3'd0;
            end
        end
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (resp_keep && resp_select[i]) begin
                entry_retries[i] <= resp_retries + 3'd1;
            end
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
            entry_succ_v <= (entry_succ_v & ~alloc_select) | ({ENTRIES{alloc_link}} & pred_select);
        end
    end

    // Flag the groups that may hold a pending decline
    reg [ENTRIES-1:0] retire_set;
    reg [ENTRIES-1:0] decline_set;
    reg [255:0]       decline_next;
    reg [15:0]        decline_group;
    reg [ENTRIES-1:0] pick_onehot;

    always @(*) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            retire_set[i] = (resp_ack && resp_select[i]) || (dcl_done_v && (dcl_done_entry == i[7:0]));
            decline_set[i] = resp_decline && resp_select[i];
        end
        decline_next = {256{1'b0}} | (entry_decline | decline_set);
    end

    always @(posedge clk) begin
        if (rst) begin
            decline_group <= 16'd0;
        end else begin
            for (t = 0; t < 16; t = t + 1) begin
                decline_group[t] <= decline_next[16*t +: 16] != 16'd0;
            end
        end
    end

    // Apply a publish and a head swap to the pending bits a cycle later
    // This keeps the credit check of the retry head off the pending bits. The scan allows for it
    // with one more idle slot.
    reg        publish_done;
    reg [7:0]  publish_done_entry;
    reg        swap_done;
    reg [7:0]  swap_done_entry;

    always @(posedge clk) begin
        if (rst) begin
            publish_done <= 1'b0;
            swap_done <= 1'b0;
        end else begin
            publish_done <= publish_retry;
            swap_done <= retry_swap;
        end
        publish_done_entry <= publish_entry;
        swap_done_entry <= retry_entry;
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
            entry_issued <= entry_issued & ~({ENTRIES{resp_take}} & resp_select);
            entry_retire <= (entry_retire & ~retire_clear) | retire_set;
            entry_retry <= entry_retry | ({ENTRIES{resp_keep}} & resp_select);
            entry_decline <= (entry_decline & ~decline_clear) | decline_set;
            entry_live <= (entry_live & ~({ENTRIES{retire_go}} & pick_onehot)) | alloc_select;
            if (iss_v) begin
                entry_issued[iss_entry] <= 1'b1;
            end
            if (publish_done) begin
                entry_retry[publish_done_entry] <= 1'b0;
            end
            if (swap_done) begin
                entry_retry[swap_done_entry] <= 1'b1;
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
                .enable     (alloc_select[entry_index]),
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
                .enable     (alloc_link && pred_select[entry_index]),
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
    // A picked entry leaves the pending bits at once, so the search needs no mask. The pick is
    // also held one-hot, which turns the successor reads below into AND-OR trees.
    wire [255:0] retire_bits = {256{1'b0}} | entry_retire;
    reg  [14:0]  retire_group;
    reg  [255:0] retire_onehot;
    reg          retire_found;
    reg          pick_free;

    always @(*) begin
        for (t = 0; t < 15; t = t + 1) begin
            retire_group[t] = retire_bits[16*t +: 16] != 16'd0;
        end
        retire_onehot = first_onehot(retire_bits, retire_group);
        retire_found = retire_bits != 256'd0;
        pick_free = !pick_v || !release_v;
        retire_clear = {ENTRIES{pick_free}} & retire_onehot[ENTRIES-1:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            pick_v <= 1'b0;
            pick_entry <= 8'd0;
            pick_onehot <= {ENTRIES{1'b0}};
        end else if (pick_free) begin
            pick_v <= retire_found;
            pick_entry <= onehot_index(retire_onehot);
            pick_onehot <= retire_onehot[ENTRIES-1:0];
        end
    end

    // Retire one entry a cycle, waiting while a released successor is still unqueued
    reg        succ_found;
    reg        succ_linked;
    reg [7:0]  succ_read;
    reg [7:0]  succ_entry;
    reg [15:0] release_high;
    reg [15:0] release_low;

    always @(*) begin
        retire_go = pick_v && !release_v;
        race_now = alloc_v && alloc_pred_v && (alloc_pred == pick_entry) && retire_go;
        succ_linked = (entry_succ_v & pick_onehot) != {ENTRIES{1'b0}};
        succ_read = 8'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            succ_read = succ_read | ({8{pick_onehot[i]}} & entry_succ[8*i +: 8]);
        end
        succ_found = succ_linked || race_now;
        succ_entry = succ_linked ? succ_read : alloc_entry;
    end

    always @(posedge clk) begin
        if (rst) begin
            ret_v <= 1'b0;
            ret_entry <= 8'd0;
            ret_last <= 1'b0;
            ret_onehot <= {ENTRIES{1'b0}};
            release_v <= 1'b0;
            release_entry <= 8'd0;
            release_high <= 16'd0;
            release_low <= 16'd0;
        end else begin
            ret_v <= retire_go;
            // The one-hot copy is zero without ret_v, so ingress can use it unqualified.
            // It spares ingress a binary select of the locator and the free bitmap.
            ret_onehot <= {ENTRIES{retire_go}} & pick_onehot;
            if (retire_go) begin
                ret_entry <= pick_entry;
                ret_last <= !succ_found;
            end
            if (retire_go && succ_found) begin
                release_v <= 1'b1;
                release_entry <= succ_entry;
                for (t = 0; t < 16; t = t + 1) begin
                    release_high[t] <= succ_entry[7:4] == t[3:0];
                    release_low[t] <= succ_entry[3:0] == t[3:0];
                end
            end else if (release_move) begin
                release_v <= 1'b0;
            end
        end
    end

    // Share one table read port between the direct retry candidate and the release
    reg [15:0] table_high;
    reg [15:0] table_low;
    reg        table_select;
    reg [3:0]  table_target;
    reg        table_class;
    reg [11:0] table_seq;

    always @(*) begin
        table_high = direct_v ? direct_high : release_high;
        table_low = direct_v ? direct_low : release_low;
        table_target = 4'd0;
        table_class = 1'b0;
        table_seq = 12'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            table_select = table_high[i / 16] && table_low[i % 16];
            table_target = table_target | ({4{table_select}} & entry_target[4*i +: 4]);
            table_class = table_class | (table_select & entry_class[i]);
            table_seq = table_seq | ({12{table_select}} & entry_seq[12*i +: 12]);
        end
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
            for (t = 0; t < 16; t = t + 1) begin
                ready_hit[t] <= table_target == t[3:0];
            end
            ready_class <= table_class;
        end
    end

    // Choose one enqueue a cycle, allocation first
    always @(*) begin
        for (t = 0; t < 16; t = t + 1) begin
            enq_hit[t] = alloc_ready ? (alloc_target == t[3:0]) : (ready_v && ready_hit[t]);
        end
        if (alloc_ready) begin
            enq_entry = alloc_entry;
            enq_class = alloc_class;
        end else begin
            enq_entry = ready_entry;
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
    reg [15:0] refill_high;
    reg [15:0] refill_low;

    // Count the linked entries behind each head, so that a refill knows whether more follow
    // without comparing the link it has just read.
    always @(*) begin
        refill_link = 9'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            refill_link = refill_link | ({9{refill_high[i / 16] && refill_low[i % 16]}} & entry_link[9*i +: 9]);
        end
        link_write = (enq_hit & (head_valid | refill_hit)) != 16'd0;
        link_index = 8'd0;
        for (t = 0; t < 16; t = t + 1) begin
            link_index = link_index | ({8{enq_hit[t]}} & tail_entry[t]);
        end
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
                if (refill_hit[t]) begin
                    head_valid[t] <= 1'b1;
                    head_entry[t] <= refill_link[7:0];
                    head_class[t] <= refill_link[8];
                    if (enq_hit[t]) begin
                        tail_entry[t] <= enq_entry;
                        head_more[t] <= 1'b1;
                    end else begin
                        queue_rest[t] <= queue_rest[t] - 9'd1;
                        head_more[t] <= queue_rest[t] != 9'd1;
                    end
                end else if (queue_grant[t]) begin
                    if (head_more[t]) begin
                        head_valid[t] <= 1'b0;
                        if (enq_hit[t]) begin
                            tail_entry[t] <= enq_entry;
                            queue_rest[t] <= queue_rest[t] + 9'd1;
                        end
                    end else if (enq_hit[t]) begin
                        head_entry[t] <= enq_entry;
                        head_class[t] <= enq_class;
                        tail_entry[t] <= enq_entry;
                    end else begin
                        head_valid[t] <= 1'b0;
                    end
                end else if (enq_hit[t]) begin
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
            refill_hit <= 16'd0;
            refill_high <= 16'd0;
            refill_low <= 16'd0;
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
            refill_hit <= queue_grant & head_more;
            for (t = 0; t < 16; t = t + 1) begin
                refill_high[t] <= queue_entry[7:4] == t[3:0];
                refill_low[t] <= queue_entry[3:0] == t[3:0];
            end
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
        direct_high <= resp_high;
        direct_low <= resp_low;
        direct2_entry <= direct_entry;
        direct2_seq <= table_seq;
        direct2_target <= table_target;
        direct2_class <= table_class;
    end

    // Step the scan over groups of eight
    // Five idle slots follow each sweep so that the winner's pending bit is clear before the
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

    // Compare every pair of the group
    reg [63:0] pair_older;
    reg        s2_v;
    reg        s2_group_last;
    reg [4:0]  s2_group;
    reg [63:0] s2_older;
    reg [95:0] s2_seq;
    reg [31:0] s2_target;
    reg [7:0]  s2_class;
    reg [7:0]  s2_retry;
    reg [7:0]  s2_live;

    always @(*) begin
        pair_older = 64'd0;
        for (i = 0; i < 8; i = i + 1) begin
            for (j = i + 1; j < 8; j = j + 1) begin
                pair_older[8*i + j] = older(s1_seq[12*j +: 12], s1_seq[12*i +: 12]);
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            s2_v <= 1'b0;
            s2_group_last <= 1'b0;
            s2_retry <= 8'd0;
            s2_live <= 8'd0;
        end else begin
            s2_v <= s1_v;
            s2_group_last <= s1_v && s1_last;
            s2_retry <= s1_retry;
            s2_live <= s1_live;
        end
        s2_group <= s1_group;
        s2_older <= pair_older;
        s2_seq <= s1_seq;
        s2_target <= s1_target;
        s2_class <= s1_class;
    end

    // Find the oldest retried and oldest live entry of the group
    reg [7:0]  win_retry;
    reg [7:0]  win_live;
    reg [2:0]  win_retry_index;
    reg [11:0] win_retry_seq;
    reg [3:0]  win_retry_target;
    reg        win_retry_class;
    reg [11:0] win_live_seq;
    reg        s3_last;
    reg        s3_retry_v;
    reg [7:0]  s3_retry_entry;
    reg [11:0] s3_retry_seq;
    reg [3:0]  s3_retry_target;
    reg        s3_retry_class;
    reg        s3_live_v;
    reg [11:0] s3_live_seq;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            win_retry[i] = s2_retry[i];
            win_live[i] = s2_live[i];
            for (j = 0; j < 8; j = j + 1) begin
                if (j < i) begin
                    win_retry[i] = win_retry[i] && (!s2_retry[j] || s2_older[8*j + i]);
                    win_live[i] = win_live[i] && (!s2_live[j] || s2_older[8*j + i]);
                end else if (j > i) begin
                    win_retry[i] = win_retry[i] && (!s2_retry[j] || !s2_older[8*i + j]);
                    win_live[i] = win_live[i] && (!s2_live[j] || !s2_older[8*i + j]);
                end
            end
        end
        win_retry_index = 3'd0;
        win_retry_seq = 12'd0;
        win_retry_target = 4'd0;
        win_retry_class = 1'b0;
        win_live_seq = 12'd0;
        for (i = 0; i < 8; i = i + 1) begin
            win_retry_index = win_retry_index | ({3{win_retry[i]}} & i[2:0]);
            win_retry_seq = win_retry_seq | ({12{win_retry[i]}} & s2_seq[12*i +: 12]);
            win_retry_target = win_retry_target | ({4{win_retry[i]}} & s2_target[4*i +: 4]);
            win_retry_class = win_retry_class | (win_retry[i] & s2_class[i]);
            win_live_seq = win_live_seq | ({12{win_live[i]}} & s2_seq[12*i +: 12]);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            s3_last <= 1'b0;
            s3_retry_v <= 1'b0;
            s3_live_v <= 1'b0;
        end else begin
            s3_last <= s2_group_last;
            s3_retry_v <= s2_v && (win_retry != 8'd0);
            s3_live_v <= s2_v && (win_live != 8'd0);
        end
        s3_retry_entry <= {s2_group, win_retry_index};
        s3_retry_seq <= win_retry_seq;
        s3_retry_target <= win_retry_target;
        s3_retry_class <= win_retry_class;
        s3_live_seq <= win_live_seq;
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
            && (!s3_retry_v || !older(s3_retry_seq, best_retry_seq))
            && (!direct2_v || !older(direct2_seq, best_retry_seq));
        take_group = s3_retry_v
            && (!best_retry_v || older(s3_retry_seq, best_retry_seq))
            && (!direct2_v || !older(direct2_seq, s3_retry_seq));
        take_direct = direct2_v
            && (!best_retry_v || older(direct2_seq, best_retry_seq))
            && (!s3_retry_v || older(direct2_seq, s3_retry_seq));
        merge_retry_v = best_retry_v || s3_retry_v || direct2_v;
        merge_retry_entry = ({8{take_best}} & best_retry_entry)
            | ({8{take_group}} & s3_retry_entry)
            | ({8{take_direct}} & direct2_entry);
        merge_retry_seq = ({12{take_best}} & best_retry_seq)
            | ({12{take_group}} & s3_retry_seq)
            | ({12{take_direct}} & direct2_seq);
        merge_retry_target = ({4{take_best}} & best_retry_target)
            | ({4{take_group}} & s3_retry_target)
            | ({4{take_direct}} & direct2_target);
        merge_retry_class = (take_best && best_retry_class)
            || (take_group && s3_retry_class)
            || (take_direct && direct2_class);

        keep_live = best_live_v
            && (!s3_live_v || !older(s3_live_seq, best_live_seq))
            && (!alloc_v || !older(alloc_seq, best_live_seq));
        take_live_group = s3_live_v
            && (!best_live_v || older(s3_live_seq, best_live_seq))
            && (!alloc_v || !older(alloc_seq, s3_live_seq));
        take_live_alloc = alloc_v
            && (!best_live_v || older(alloc_seq, best_live_seq))
            && (!s3_live_v || older(alloc_seq, s3_live_seq));
        merge_live_v = best_live_v || s3_live_v || alloc_v;
        merge_live_seq = ({12{keep_live}} & best_live_seq)
            | ({12{take_live_group}} & s3_live_seq)
            | ({12{take_live_alloc}} & alloc_seq);

        // Replace a waiting retry head by an older entry, but only while the head cannot issue
        merge_beats_head = (take_best && older(best_retry_seq, retry_seq))
            || (take_group && older(s3_retry_seq, retry_seq))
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
        end else if (s3_last) begin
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
            offer_v <= s3_last && merge_retry_v;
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

    // Hand declined entries to the decline merger through a candidate register
    // The candidate loads only while empty, so dcl_r never reaches the pending bits. This allows
    // one hand-off in two cycles, which is the rate of the merger's two-beat writes.
    wire [255:0] decline_bits = {256{1'b0}} | entry_decline;
    reg  [255:0] decline_onehot;
    reg          decline_found;
    reg          cand_v;
    reg  [7:0]   cand_entry;
    reg          cand_take;

    // Search from the entry after the last hand-off, wrapping to the lowest
    // Lowest first alone starves high entries while low ones keep being declined. Both sets of
    // group flags are registered, and they are exact whenever the candidate is empty, because
    // only a hand-off moves the pending bits or cand_entry ahead of them and the candidate is
    // full in the next cycle.
    reg  [15:0]  after_high;
    reg  [15:0]  same_high;
    reg  [15:0]  after_low;
    reg  [255:0] decline_after;
    reg  [15:0]  decline_after_group;
    reg          decline_wrap;
    reg  [255:0] decline_search;
    reg  [14:0]  decline_search_group;

    always @(*) begin
        for (t = 0; t < 16; t = t + 1) begin
            after_high[t] = t[3:0] > cand_entry[7:4];
            same_high[t] = t[3:0] == cand_entry[7:4];
            after_low[t] = t[3:0] > cand_entry[3:0];
        end
        for (i = 0; i < 256; i = i + 1) begin
            decline_after[i] = after_high[i / 16] || (same_high[i / 16] && after_low[i % 16]);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            decline_after_group <= 16'd0;
        end else begin
            for (t = 0; t < 16; t = t + 1) begin
                decline_after_group[t] <= (decline_next[16*t +: 16] & decline_after[16*t +: 16]) != 16'd0;
            end
        end
    end

    always @(*) begin
        decline_wrap = decline_after_group == 16'd0;
        decline_search = decline_wrap ? decline_bits : (decline_bits & decline_after);
        decline_search_group = decline_wrap ? decline_group[14:0] : decline_after_group[14:0];
        decline_onehot = first_onehot(decline_search, decline_search_group);
        decline_found = decline_group != 16'd0;
        decline_clear = {ENTRIES{!cand_v}} & decline_onehot[ENTRIES-1:0];
        cand_take = cand_v && (!dcl_v || dcl_r);
    end

    always @(posedge clk) begin
        if (rst) begin
            cand_v <= 1'b0;
            cand_entry <= 8'd0;
        end else if (!cand_v) begin
            cand_v <= decline_found;
            if (decline_found) begin
                cand_entry <= onehot_index(decline_onehot);
            end
        end else if (cand_take) begin
            cand_v <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            dcl_v <= 1'b0;
            dcl_entry <= 8'd0;
        end else if (cand_take) begin
            dcl_v <= 1'b1;
            dcl_entry <= cand_entry;
        end else if (dcl_r) begin
            dcl_v <= 1'b0;
        end
    end

endmodule
