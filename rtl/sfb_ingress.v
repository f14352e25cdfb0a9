// Ingress and ordering check

module sfb_ingress #(
    parameter TRACKER_ENTRIES = 256
) (
    input              clk,
    input              rst,
    input              scan_en,
    input              cfg_run,

    // fabric request
    input              fab_req_valid,
    output reg         fab_req_ready,
    input      [41:0]  fab_req_addr,
    input      [3:0]   fab_req_target,
    // The class pin is reserved for the final drop and is not read here.
    /* verilator lint_off UNUSEDSIGNAL */
    input              fab_req_class,
    /* verilator lint_on UNUSEDSIGNAL */
    input              fab_req_last,
    input      [255:0] fab_req_data,

    // sequence window
    input      [11:0]  age_oldest_seq,
    input              age_oldest_valid,

    // retirement
    input              ret_v,
    input      [7:0]   ret_entry,
    input              ret_last,
    input      [TRACKER_ENTRIES-1:0] ret_onehot,

    // line RAM writes
    output             lb_wr0_v,
    output     [7:0]   lb_wr0_entry,
    output     [255:0] lb_wr0_data,
    output             lb_wr1_v,
    output     [7:0]   lb_wr1_entry,
    output     [255:0] lb_wr1_data,

    // fresh line
    output reg         fresh_v,
    output reg         fresh_beat,
    output     [7:0]   fresh_entry,
    output     [41:0]  fresh_addr,
    output     [3:0]   fresh_target,
    output             fresh_class,
    output     [255:0] fresh_data,

    // allocation
    output reg         alloc_v,
    output reg [7:0]   alloc_entry,
    output reg [3:0]   alloc_target,
    output             alloc_class,
    output reg [11:0]  alloc_seq,
    output reg         alloc_pred_v,
    output reg [7:0]   alloc_pred,

    // header read port p
    input              hdr_p_req_v,
    input      [7:0]   hdr_p_req_entry,
    output             hdr_p_req_r,
    output reg         hdr_p_rsp_v,
    output     [7:0]   hdr_p_rsp_entry,
    output     [41:0]  hdr_p_rsp_addr,

    // header read port d
    input              hdr_d_req_v,
    input      [7:0]   hdr_d_req_entry,
    output             hdr_d_req_r,
    output reg         hdr_d_rsp_v,
    output     [7:0]   hdr_d_rsp_entry,
    output     [41:0]  hdr_d_rsp_addr,

    // events and status
    output reg         ev_accept,
    output reg         ev_drop,
    output reg [8:0]   sts_live_count
);

    localparam OVERFLOW_SLOTS = 96;

    localparam STATE_IDLE    = 2'd0;
    localparam STATE_READ    = 2'd1;
    localparam STATE_COMPARE = 2'd2;
    localparam STATE_WAIT    = 2'd3;

    // Lowest set bit of a vector, as a balanced tree of two-input selections
    function automatic [7:0] lowest_entry;
        input [255:0] vector;
        reg   [511:0] node_valid;
        reg   [4095:0] node_index;
        integer node;
        begin
            node_valid = 512'b0;
            node_index = 4096'b0;
            for (node = 0; node < 256; node = node + 1) begin
                node_valid[256 + node] = vector[node];
                node_index[8 * (256 + node) +: 8] = node[7:0];
            end
            for (node = 255; node >= 1; node = node - 1) begin
                node_valid[node] = node_valid[2 * node] | node_valid[2 * node + 1];
                node_index[8 * node +: 8] = node_valid[2 * node] ? node_index[16 * node +: 8] : node_index[16 * node + 8 +: 8];
            end
            lowest_entry = node_index[15:8];
        end
    endfunction

    function automatic [6:0] lowest_slot;
        input [127:0] vector;
        reg   [255:0] node_valid;
        reg   [1791:0] node_index;
        integer node;
        begin
            node_valid = 256'b0;
            node_index = 1792'b0;
            for (node = 0; node < 128; node = node + 1) begin
                node_valid[128 + node] = vector[node];
                node_index[7 * (128 + node) +: 7] = node[6:0];
            end
            for (node = 127; node >= 1; node = node - 1) begin
                node_valid[node] = node_valid[2 * node] | node_valid[2 * node + 1];
                node_index[7 * node +: 7] = node_valid[2 * node] ? node_index[14 * node +: 7] : node_index[14 * node + 7 +: 7];
            end
            lowest_slot = node_index[13:7];
        end
    endfunction

    // XOR fold of the line address into a set index
    function automatic [5:0] set_fold;
        input [41:0] addr;
        begin
            set_fold = addr[5:0] ^ addr[11:6] ^ addr[17:12] ^ addr[23:18] ^ addr[29:24] ^ addr[35:30] ^ addr[41:36];
        end
    endfunction

    // ------------------------------------------------------------------
    // Input stage

    reg         expect_second;
    reg         in_first;
    reg         in_second;
    reg  [11:0] next_seq;

    wire beat_take   = fab_req_valid & fab_req_ready;
    wire first_take  = beat_take & ~expect_second & ~fab_req_last;
    wire drop_take   = beat_take & ~expect_second & fab_req_last;
    wire second_take = beat_take & expect_second;

    wire expect_second_next = first_take | (expect_second & ~second_take);

    always @(posedge clk) begin
        if (rst) begin
            expect_second <= 1'b0;
            in_first <= 1'b0;
            in_second <= 1'b0;
            next_seq <= 12'd0;
            ev_accept <= 1'b0;
            ev_drop <= 1'b0;
        end else begin
            expect_second <= expect_second_next;
            in_first <= first_take;
            in_second <= second_take;
            ev_accept <= first_take;
            ev_drop <= drop_take;
            if (in_first) begin
                next_seq <= next_seq + 12'd1;
            end
        end
    end

    // input data register
    wire         in_clk;
    reg  [255:0] in_data;

    sfb_clock_gate in_gate (
        .clk        (clk),
        .enable     (first_take | second_take),
        .test_enable(scan_en),
        .gated_clk  (in_clk)
    );

    always @(posedge in_clk) begin
        in_data <= fab_req_data;
    end

    // line header, captured with beat 0
    wire        rec_clk;
    reg  [41:0] rec_addr;
    reg  [5:0]  rec_set;
    reg  [3:0]  rec_target;
    reg  [11:0] rec_seq;

    sfb_clock_gate rec_gate (
        .clk        (clk),
        .enable     (first_take),
        .test_enable(scan_en),
        .gated_clk  (rec_clk)
    );

    always @(posedge rec_clk) begin
        rec_addr <= fab_req_addr;
        rec_set <= set_fold(fab_req_addr);
        rec_target <= fab_req_target;
        rec_seq <= next_seq;
    end

    // ------------------------------------------------------------------
    // Free list

    reg  [255:0] free_map;
    reg  [7:0]   free_head;

    wire         take = in_first;
    wire [255:0] take_mask = take ? (256'b1 << free_head) : 256'b0;
    wire [255:0] ret_mask = {256{1'b0}} | ret_onehot;
    wire [255:0] free_avail = free_map & ~take_mask;
    wire [7:0]   free_next = lowest_entry(free_avail);

    always @(posedge clk) begin
        if (rst) begin
            free_map <= {256{1'b1}} >> (256 - TRACKER_ENTRIES);
            free_head <= 8'd0;
            sts_live_count <= 9'd0;
        end else begin
            free_map <= free_avail | ret_mask;
            free_head <= free_next;
            if (take & ~ret_v) begin
                sts_live_count <= sts_live_count + 9'd1;
            end else if (ret_v & ~take) begin
                sts_live_count <= sts_live_count - 9'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Lookup record state

    reg  [1:0]  rec_state;
    reg         rec_beat1;
    reg  [7:0]  rec_entry;
    reg         rec_pred_v;
    reg  [7:0]  rec_pred;
    reg  [8:0]  rec_loc;
    reg         rec_stall_risk;

    wire lk_read    = rec_state == STATE_READ;
    wire lk_compare = rec_state == STATE_COMPARE;
    wire lk_wait    = rec_state == STATE_WAIT;
    wire beat1_done = rec_beat1 | in_second;

    // ------------------------------------------------------------------
    // Tag valid flops and overflow table

    reg  [255:0] way_valid;
    reg  [95:0]  slot_valid;
    reg  [767:0] slot_young;
    wire [4031:0] slot_addr;

    // A claim reaches the valid flops a cycle after its compare, so it is folded in here
    reg  [3:0] claim_pending;
    reg  [5:0] claim_set;
    wire [3:0] set_valid = way_valid[{rec_set, 2'b00} +: 4] | (claim_pending & {4{claim_set == rec_set}});
    wire       set_full = &set_valid;
    wire       overflow_full = &slot_valid;

    // lowest free overflow slot, registered
    reg        slot_head_v;
    reg  [6:0] slot_head;
    wire [6:0] slot_next = lowest_slot({32'b0, ~slot_valid});

    always @(posedge clk) begin
        if (rst) begin
            slot_head_v <= 1'b0;
            slot_head <= 7'd0;
        end else begin
            slot_head_v <= ~overflow_full;
            slot_head <= slot_next;
        end
    end

    // Write the lookup's address into the free head slot on every compare.
    // The slot is free, so this is harmless when the line goes elsewhere, and
    // it keeps the late compare result off the slot clock gates.
    wire slot_fill = lk_compare & slot_head_v;

    genvar slot;
    generate
        for (slot = 0; slot < OVERFLOW_SLOTS; slot = slot + 1) begin : overflow
            wire        slot_clk;
            reg  [41:0] addr;

            sfb_clock_gate addr_gate (
                .clk        (clk),
                .enable     (slot_fill & (slot_head == slot)),
                .test_enable(scan_en),
                .gated_clk  (slot_clk)
            );

            always @(posedge slot_clk) begin
                addr <= rec_addr;
            end

            assign slot_addr[42 * slot +: 42] = addr;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Allocation write queue

    wire [50:0]  compare_sibling;
    reg  [1:0]   queue_v;
    reg          queue_wr_ptr;
    reg          queue_rd_ptr;
    reg  [1:0]   queue_ram;
    reg  [1:0]   queue_half;
    reg  [11:0]  queue_set;
    wire [255:0] queue_merged [0:1];

    genvar row;
    generate
        for (row = 0; row < 2; row = row + 1) begin : queue
            wire         row_clk;
            reg  [50:0]  sibling;
            reg  [49:0]  word;

            sfb_clock_gate row_gate (
                .clk        (clk),
                .enable     (lk_compare & (queue_wr_ptr == row)),
                .test_enable(scan_en),
                .gated_clk  (row_clk)
            );

            always @(posedge row_clk) begin
                sibling <= compare_sibling;
                word <= {rec_entry, rec_addr};
            end

            // Rebuild the row from the new way and its sibling. The bits above a way word
            // are never read, so they are written as zero.
            assign queue_merged[row] = queue_half[row] ? {77'b0, 1'b1, word, 77'b0, sibling} : {77'b0, sibling, 77'b0, 1'b1, word};
        end
    endgenerate

    wire queue_full = &queue_v;
    wire queue_any  = |queue_v;

    // Newest queued row for a given set and tag RAM. With both rows valid the
    // older one sits at the read pointer.
    function automatic [1:0] queue_match;
        input [5:0] set;
        input       ram;
        input [1:0] valid;
        input [11:0] sets;
        input [1:0] rams;
        input       rd_ptr;
        reg   [1:0] hit;
        begin
            hit[0] = valid[0] & (sets[5:0] == set) & (rams[0] == ram);
            hit[1] = valid[1] & (sets[11:6] == set) & (rams[1] == ram);
            queue_match[0] = hit[0] & ~(hit[1] & ~rd_ptr);
            queue_match[1] = hit[1] & ~(hit[0] & rd_ptr);
        end
    endfunction

    // ------------------------------------------------------------------
    // Locator table: {slot, set/way or slot index} per entry

    reg        loc_wr_v;
    reg  [7:0] loc_wr_entry;
    reg  [8:0] loc_wr_value;
    wire [9*TRACKER_ENTRIES-1:0] locator;

    // Hold each row in a register of its own rather than in an array. Synthesis turns the
    // retirement read's fixed-index reads of an array into wide ports, which pads the
    // table to 256 rows.
    genvar entry;
    generate
        for (entry = 0; entry < TRACKER_ENTRIES; entry = entry + 1) begin : locator_row
            reg [8:0] value;

            always @(posedge clk) begin
                if (loc_wr_v & (loc_wr_entry == entry)) begin
                    value <= loc_wr_value;
                end
            end

            assign locator[9 * entry +: 9] = value;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Tag RAM ports
    //
    // The lookup read owns both RAMs. A header read needs a RAM only for a way
    // whose row is not queued, and it can share a cycle with a queue write to
    // the other RAM. A full queue drains ahead of header reads to its RAM.

    wire         queue_rd_ram = queue_rd_ptr ? queue_ram[1] : queue_ram[0];
    wire [5:0]   queue_rd_set = queue_rd_ptr ? queue_set[11:6] : queue_set[5:0];
    wire [255:0] tag_wdata = queue_rd_ptr ? queue_merged[1] : queue_merged[0];

    // lookup read: skip a RAM whose ways are empty or whose row is queued
    wire [1:0] lk_qsel0 = queue_match(rec_set, 1'b0, queue_v, queue_set, queue_ram, queue_rd_ptr);
    wire [1:0] lk_qsel1 = queue_match(rec_set, 1'b1, queue_v, queue_set, queue_ram, queue_rd_ptr);
    wire       lk_need0 = (set_valid[0] | set_valid[1]) & ~|lk_qsel0;
    wire       lk_need1 = (set_valid[2] | set_valid[3]) & ~|lk_qsel1;

    // Look up a header request a cycle before it can be granted
    // The ready then comes from flops, which keeps the locator read out of the request
    // loop with the packer. The packer holds its request until accepted, so only port d
    // is checked against its lookup.
    wire       hdr_want;
    wire       hdr_grant;
    wire       hdr_p_grant;
    wire       hdr_d_grant;
    reg        look_v;
    reg        look_port_d;
    reg  [7:0] look_entry;
    reg  [8:0] look_loc;

    // Share the lane between the ports
    // While one port's lookup is up for a grant, the other port is looked up, so two waiting
    // ports alternate and the lane can grant in every cycle. Otherwise port d goes next after
    // a grant to port p that it waited through. The choice uses flops and request valids only,
    // which keeps the grant off the locator selects.
    reg        hdr_d_turn;
    wire       look_p_pending = look_v & ~look_port_d;
    wire       look_d_pending = look_v & look_port_d;
    wire       look_p = hdr_p_req_v & ~(hdr_d_req_v & (look_p_pending | (~look_d_pending & hdr_d_turn)));

    always @(posedge clk) begin
        if (rst) begin
            hdr_d_turn <= 1'b0;
        end else if (hdr_d_grant) begin
            hdr_d_turn <= 1'b0;
        end else if (hdr_p_grant & hdr_d_req_v) begin
            hdr_d_turn <= 1'b1;
        end
    end

    wire [7:0] look_entry_next = look_p ? hdr_p_req_entry : hdr_d_req_entry;

    // Read the locator for both ports and choose the result last, so the port choice
    // drives a 9-bit select instead of the select trees of the 192:1 read. The choice
    // is written as and-or because synthesis merges two reads under an exclusive mux
    // back into one read with a muxed address.
    wire [8:0] look_loc_p = locator[9 * hdr_p_req_entry +: 9];
    wire [8:0] look_loc_d = locator[9 * hdr_d_req_entry +: 9];
    wire [8:0] look_loc_next = ({9{look_p}} & look_loc_p) | ({9{~look_p}} & look_loc_d);

    always @(posedge clk) begin
        if (rst) begin
            look_v <= 1'b0;
        end else begin
            look_v <= look_p ? ~hdr_p_grant : (hdr_d_req_v & ~hdr_d_grant);
        end
        look_port_d <= ~look_p;
        look_entry <= look_entry_next;
        look_loc <= look_loc_next;
    end

    assign     hdr_want = look_v & (~look_port_d | (hdr_d_req_v & (hdr_d_req_entry == look_entry)));
    wire [7:0] hdr_entry = look_entry;
    wire [8:0] hdr_loc = look_loc;
    wire [1:0] hdr_qsel = queue_match(hdr_loc[7:2], hdr_loc[1], queue_v, queue_set, queue_ram, queue_rd_ptr);
    wire       hdr_needs_ram = ~hdr_loc[8] & ~|hdr_qsel;
    wire       queue_must = queue_full & ~lk_read;
    wire       hdr_ram_busy = lk_read | (queue_must & (queue_rd_ram == hdr_loc[1]));
    assign     hdr_grant = hdr_want & ~(hdr_needs_ram & hdr_ram_busy);
    assign     hdr_p_grant = ~look_port_d & hdr_grant;
    assign     hdr_d_grant = look_port_d & hdr_grant;
    wire       hdr_ram_read = hdr_grant & hdr_needs_ram;
    wire       queue_write = queue_any & ~lk_read & ~(hdr_ram_read & (hdr_loc[1] == queue_rd_ram));

    assign hdr_p_req_r = hdr_p_grant;
    assign hdr_d_req_r = hdr_d_grant;

    // way address of a queued row, taken in the request cycle
    wire [41:0] hdr_field_row0 = hdr_loc[0] ? queue_merged[0][169:128] : queue_merged[0][41:0];
    wire [41:0] hdr_field_row1 = hdr_loc[0] ? queue_merged[1][169:128] : queue_merged[1][41:0];
    wire [41:0] hdr_queue_addr = hdr_qsel[1] ? hdr_field_row1 : hdr_field_row0;

    wire [1:0]   tag_read;
    wire [1:0]   tag_write;
    wire [5:0]   tag_addr0;
    wire [5:0]   tag_addr1;
    // Only the two way words of a row are read back
    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0] tag_rdata0;
    wire [255:0] tag_rdata1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         hdr_read0 = hdr_ram_read & ~hdr_loc[1];
    wire         hdr_read1 = hdr_ram_read & hdr_loc[1];

    assign tag_read[0]  = (lk_read & lk_need0) | hdr_read0;
    assign tag_read[1]  = (lk_read & lk_need1) | hdr_read1;
    assign tag_write[0] = queue_write & ~queue_rd_ram;
    assign tag_write[1] = queue_write & queue_rd_ram;
    assign tag_addr0 = lk_read ? rec_set : (hdr_read0 ? hdr_loc[7:2] : queue_rd_set);
    assign tag_addr1 = lk_read ? rec_set : (hdr_read1 ? hdr_loc[7:2] : queue_rd_set);

    sfb_tag_ram u_tag_ram0 (
        .clk  (clk),
        .rd   (tag_read[0]),
        .wr   (tag_write[0]),
        .addr (tag_addr0),
        .wdata(tag_wdata),
        .rdata(tag_rdata0)
    );

    sfb_tag_ram u_tag_ram1 (
        .clk  (clk),
        .rd   (tag_read[1]),
        .wr   (tag_write[1]),
        .addr (tag_addr1),
        .wdata(tag_wdata),
        .rdata(tag_rdata1)
    );

    // ------------------------------------------------------------------
    // Read stage: overflow compare and queue bypass selection

    reg  [1:0]  lk_qsel_ram0;
    reg  [1:0]  lk_qsel_ram1;
    reg  [95:0] lk_smatch;
    reg  [3:0]  lk_qmatch;

    wire [95:0] slot_match;
    integer     slot_scan;

    generate
        for (slot = 0; slot < OVERFLOW_SLOTS; slot = slot + 1) begin : overflow_compare
            assign slot_match[slot] = slot_valid[slot] & (slot_addr[42 * slot +: 42] == rec_addr);
        end
    endgenerate

    // compare the queued rows' way addresses, {row 1 half 1, row 1 half 0, row 0 half 1, row 0 half 0}
    wire [3:0] queue_match_addr;

    assign queue_match_addr[0] = queue_merged[0][41:0] == rec_addr;
    assign queue_match_addr[1] = queue_merged[0][169:128] == rec_addr;
    assign queue_match_addr[2] = queue_merged[1][41:0] == rec_addr;
    assign queue_match_addr[3] = queue_merged[1][169:128] == rec_addr;

    always @(posedge clk) begin
        if (lk_read) begin
            lk_qsel_ram0 <= lk_qsel0;
            lk_qsel_ram1 <= lk_qsel1;
            lk_smatch <= slot_match;
            lk_qmatch <= queue_match_addr;
        end
    end

    // ------------------------------------------------------------------
    // Compare stage

    // Queued rows were compared in the read stage. The RAM words are compared directly and
    // the bypass select, known from flops, picks a result after the compare.
    wire [3:0]  way_queued = {{2{|lk_qsel_ram1}}, {2{|lk_qsel_ram0}}};
    wire [50:0] way_word [0:3];
    wire [50:0] ram_word [0:3];
    wire [50:0] queue_word [0:3];
    wire [3:0]  queue_addr_match;
    wire [3:0]  ram_addr_match;
    wire [3:0]  way_hit;
    wire [3:0]  way_retiring;

    assign ram_word[0] = tag_rdata0[50:0];
    assign ram_word[1] = tag_rdata0[178:128];
    assign ram_word[2] = tag_rdata1[50:0];
    assign ram_word[3] = tag_rdata1[178:128];

    // pick the queued row per tag RAM
    assign queue_word[0] = lk_qsel_ram0[1] ? queue_merged[1][50:0] : queue_merged[0][50:0];
    assign queue_word[1] = lk_qsel_ram0[1] ? queue_merged[1][178:128] : queue_merged[0][178:128];
    assign queue_word[2] = lk_qsel_ram1[1] ? queue_merged[1][50:0] : queue_merged[0][50:0];
    assign queue_word[3] = lk_qsel_ram1[1] ? queue_merged[1][178:128] : queue_merged[0][178:128];
    assign queue_addr_match[0] = lk_qsel_ram0[1] ? lk_qmatch[2] : lk_qmatch[0];
    assign queue_addr_match[1] = lk_qsel_ram0[1] ? lk_qmatch[3] : lk_qmatch[1];
    assign queue_addr_match[2] = lk_qsel_ram1[1] ? lk_qmatch[2] : lk_qmatch[0];
    assign queue_addr_match[3] = lk_qsel_ram1[1] ? lk_qmatch[3] : lk_qmatch[1];

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : way_compare
            assign ram_addr_match[way] = ram_word[way][41:0] == rec_addr;
            assign way_word[way] = way_queued[way] ? queue_word[way] : ram_word[way];
            assign way_hit[way] = set_valid[way] & (way_queued[way] ? queue_addr_match[way] : ram_addr_match[way]);
            assign way_retiring[way] = way_queued[way] ? (queue_word[way][49:42] == ret_entry) : (ram_word[way][49:42] == ret_entry);
        end
    endgenerate

    wire       any_way_hit = |way_hit;
    wire [1:0] hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
    wire [7:0] hit_way_young = ({8{way_hit[0]}} & way_word[0][49:42]) | ({8{way_hit[1]}} & way_word[1][49:42])
                             | ({8{way_hit[2]}} & way_word[2][49:42]) | ({8{way_hit[3]}} & way_word[3][49:42]);

    // overflow hit, requalified with the slots' valid bits and youngest entries as they stand now
    wire [95:0] slot_hit_vector = lk_smatch & slot_valid;
    wire        slot_hit = |slot_hit_vector;
    reg  [7:0]  slot_hit_young;
    reg  [6:0]  slot_hit_index;

    always @* begin
        slot_hit_young = 8'd0;
        slot_hit_index = 7'd0;
        for (slot_scan = 0; slot_scan < OVERFLOW_SLOTS; slot_scan = slot_scan + 1) begin
            slot_hit_young = slot_hit_young | ({8{slot_hit_vector[slot_scan]}} & slot_young[8 * slot_scan +: 8]);
            slot_hit_index = slot_hit_index | ({7{slot_hit_vector[slot_scan]}} & slot_scan[6:0]);
        end
    end

    wire        slot_retiring = slot_hit_young == ret_entry;

    // lowest free way of the set
    wire [1:0] free_way = ~set_valid[0] ? 2'd0 : (~set_valid[1] ? 2'd1 : (~set_valid[2] ? 2'd2 : 2'd3));
    wire [3:0] free_way_onehot = ~set_valid & (set_valid + 4'd1);

    wire       line_hit  = any_way_hit | slot_hit;
    wire [7:0] youngest  = any_way_hit ? hit_way_young : slot_hit_young;
    wire       take_over = ret_v & ret_last & ((|(way_hit & way_retiring)) | (slot_hit & slot_retiring));
    wire       pick_way  = any_way_hit | (~slot_hit & ~set_full);
    wire       pick_slot = ~line_hit & set_full & slot_head_v;
    wire       stall     = ~line_hit & set_full & ~slot_head_v;
    wire [1:0] chosen_way = any_way_hit ? hit_way : free_way;
    wire       pred_v    = line_hit & ~take_over;
    wire [8:0] place     = pick_way ? {1'b0, rec_set, chosen_way} : {2'b10, (slot_hit ? slot_hit_index : slot_head)};

    // sibling of the chosen way, kept in the queue row
    wire [3:0] chosen_onehot = any_way_hit ? way_hit : free_way_onehot;
    wire [3:0] sibling_select = {chosen_onehot[2], chosen_onehot[3], chosen_onehot[0], chosen_onehot[1]};

    assign compare_sibling = ({51{sibling_select[0]}} & way_word[0]) | ({51{sibling_select[1]}} & way_word[1])
                           | ({51{sibling_select[2]}} & way_word[2]) | ({51{sibling_select[3]}} & way_word[3]);

    wire queue_push = lk_compare & pick_way;
    wire compare_done = lk_compare & ~stall;

    // ------------------------------------------------------------------
    // Retirement forwarding

    wire ret_clear  = ret_v & ret_last;
    wire fwd_wait   = lk_wait & rec_pred_v & ret_clear & (ret_entry == rec_pred);
    reg  [8:0] alloc_loc;
    wire fwd_alloc  = alloc_v & alloc_pred_v & ret_clear & (ret_entry == alloc_pred);

    // Read the retiring entry's locator as an and-or over the one-hot
    // A binary read puts ret_entry on the select of every nine-bit mux of the table,
    // and the buffer tree of that select alone takes a third of the cycle.
    reg  [8:0] ret_loc;
    integer    loc_scan;

    always @* begin
        ret_loc = 9'd0;
        for (loc_scan = 0; loc_scan < TRACKER_ENTRIES; loc_scan = loc_scan + 1) begin
            ret_loc = ret_loc | ({9{ret_onehot[loc_scan]}} & locator[9 * loc_scan +: 9]);
        end
    end

    // ------------------------------------------------------------------
    // Valid flop updates

    wire [255:0] way_clear = (ret_clear & ~ret_loc[8]) ? (256'b1 << ret_loc[7:0]) : 256'b0;
    // Register the claim and apply it a cycle later, ahead of that cycle's clear, which keeps
    // the late compare result off the 256 valid flops.
    wire [3:0]   way_claim = {4{lk_compare}} & (way_hit | ({4{~line_hit & ~set_full}} & free_way_onehot));
    wire [63:0]  set_onehot = 64'b1 << claim_set;
    wire [255:0] way_set_compare;

    always @(posedge clk) begin
        if (rst) begin
            claim_pending <= 4'b0;
        end else begin
            claim_pending <= way_claim;
        end
        claim_set <= rec_set;
    end

    genvar set_index;
    generate
        for (set_index = 0; set_index < 64; set_index = set_index + 1) begin : way_claim_set
            assign way_set_compare[4 * set_index +: 4] = {4{set_onehot[set_index]}} & claim_pending;
        end
    endgenerate
    wire [255:0] way_set_wait = (fwd_wait & ~rec_loc[8]) ? (256'b1 << rec_loc[7:0]) : 256'b0;
    wire [255:0] way_set_alloc = (fwd_alloc & ~alloc_loc[8]) ? (256'b1 << alloc_loc[7:0]) : 256'b0;

    wire [95:0] slot_clear = (ret_clear & ret_loc[8]) ? (96'b1 << ret_loc[6:0]) : 96'b0;
    wire [95:0] slot_set_new = (lk_compare & pick_slot) ? (96'b1 << slot_head) : 96'b0;
    wire [95:0] slot_set_hit = lk_compare ? slot_hit_vector : 96'b0;
    wire [95:0] slot_set_wait = (fwd_wait & rec_loc[8]) ? (96'b1 << rec_loc[6:0]) : 96'b0;
    wire [95:0] slot_set_alloc = (fwd_alloc & alloc_loc[8]) ? (96'b1 << alloc_loc[6:0]) : 96'b0;

    // youngest entry per slot: a new slot or a hit in a slot
    wire [95:0] slot_young_write = (slot_fill ? (96'b1 << slot_head) : 96'b0) | slot_set_hit;

    always @(posedge clk) begin
        if (rst) begin
            way_valid <= 256'b0;
            slot_valid <= 96'b0;
        end else begin
            way_valid <= ((way_valid | way_set_compare) & ~way_clear) | way_set_wait | way_set_alloc;
            slot_valid <= (slot_valid & ~slot_clear) | slot_set_new | slot_set_hit | slot_set_wait | slot_set_alloc;
        end
    end

    integer slot_update;

    always @(posedge clk) begin
        for (slot_update = 0; slot_update < OVERFLOW_SLOTS; slot_update = slot_update + 1) begin
            if (slot_young_write[slot_update]) begin
                slot_young[8 * slot_update +: 8] <= rec_entry;
            end
        end
    end

    // ------------------------------------------------------------------
    // Write queue pointers

    always @(posedge clk) begin
        if (rst) begin
            queue_v <= 2'b00;
            queue_wr_ptr <= 1'b0;
            queue_rd_ptr <= 1'b0;
        end else begin
            if (queue_write) begin
                queue_v[queue_rd_ptr] <= 1'b0;
                queue_rd_ptr <= ~queue_rd_ptr;
            end
            if (queue_push) begin
                queue_v[queue_wr_ptr] <= 1'b1;
                queue_wr_ptr <= ~queue_wr_ptr;
            end
        end
    end

    // Row tags are written on every compare, like the row data, and only
    // count once the row is marked valid.
    always @(posedge clk) begin
        if (lk_compare) begin
            queue_ram[queue_wr_ptr] <= chosen_way[1];
            queue_half[queue_wr_ptr] <= chosen_way[0];
            if (queue_wr_ptr) begin
                queue_set[11:6] <= rec_set;
            end else begin
                queue_set[5:0] <= rec_set;
            end
        end
    end

    // ------------------------------------------------------------------
    // Record sequencing

    wire alloc_load = (lk_compare | lk_wait) & beat1_done;

    always @(posedge clk) begin
        if (rst) begin
            rec_state <= STATE_IDLE;
            rec_beat1 <= 1'b0;
            rec_pred_v <= 1'b0;
            rec_stall_risk <= 1'b0;
        end else begin
            if (first_take) begin
                rec_state <= STATE_READ;
            end else begin
                case (rec_state)
                    STATE_READ: begin
                        rec_state <= STATE_COMPARE;
                    end
                    STATE_COMPARE: begin
                        if (stall) begin
                            rec_state <= STATE_READ;
                        end else if (beat1_done) begin
                            rec_state <= STATE_IDLE;
                        end else begin
                            rec_state <= STATE_WAIT;
                        end
                    end
                    STATE_WAIT: begin
                        if (in_second) begin
                            rec_state <= STATE_IDLE;
                        end
                    end
                    default: begin
                        rec_state <= STATE_IDLE;
                    end
                endcase
            end

            if (first_take) begin
                rec_beat1 <= 1'b0;
            end else if (in_second) begin
                rec_beat1 <= 1'b1;
            end

            if (lk_read) begin
                rec_stall_risk <= set_full & overflow_full;
            end

            if (lk_compare) begin
                rec_pred_v <= pred_v;
            end else if (fwd_wait) begin
                rec_pred_v <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (in_first) begin
            rec_entry <= free_head;
        end
        if (lk_compare) begin
            rec_pred <= youngest;
            rec_loc <= place;
        end
    end

    // locator write, one cycle after the compare
    always @(posedge clk) begin
        if (rst) begin
            loc_wr_v <= 1'b0;
        end else begin
            loc_wr_v <= compare_done;
        end
    end

    always @(posedge clk) begin
        if (lk_compare) begin
            loc_wr_entry <= rec_entry;
            loc_wr_value <= place;
        end
    end

    // ------------------------------------------------------------------
    // Allocation register

    always @(posedge clk) begin
        if (rst) begin
            alloc_v <= 1'b0;
            alloc_pred_v <= 1'b0;
        end else begin
            alloc_v <= alloc_load & ~(lk_compare & stall);
            if (alloc_load) begin
                alloc_pred_v <= lk_compare ? pred_v : (rec_pred_v & ~fwd_wait);
            end
        end
    end

    always @(posedge clk) begin
        if (alloc_load) begin
            alloc_entry <= rec_entry;
            alloc_target <= rec_target;
            alloc_seq <= rec_seq;
            alloc_pred <= lk_compare ? youngest : rec_pred;
            alloc_loc <= lk_compare ? place : rec_loc;
        end
    end

    assign alloc_class = 1'b0;

    // ------------------------------------------------------------------
    // Ready for the next beat

    // Count the entry taken this cycle and the one retired this cycle. A line
    // accepted this cycle needs no term, because the next beat is its second.
    wire [9:0]  live_after = {1'b0, sts_live_count} + {9'd0, in_first} - {9'd0, ret_v};
    wire        entries_ok = live_after < TRACKER_ENTRIES;
    // Count the line accepted last cycle, whose number is not yet added in.
    wire [11:0] seq_distance = next_seq + {11'd0, in_first} - age_oldest_seq;
    wire        window_ok = ~age_oldest_valid | (seq_distance < 12'd2048);
    wire        lookup_ok = (rec_state == STATE_IDLE) | lk_wait | (lk_read & ~(set_full & overflow_full)) | (lk_compare & ~rec_stall_risk);

    // Hold new lines while the packer asks for a header, and while a header read has waited
    // three cycles. Lines accepted back to back fill every tag RAM cycle with lookups and row
    // writes, and a packer header read held off for a few cycles leaves its line out of the
    // next flit.
    reg  [1:0]  hdr_wait;
    wire        hdr_starved = &hdr_wait;
    wire        hdr_hold = hdr_p_req_v | hdr_starved;

    always @(posedge clk) begin
        if (rst) begin
            hdr_wait <= 2'd0;
        end else if (hdr_want & ~hdr_grant) begin
            if (~hdr_starved) begin
                hdr_wait <= hdr_wait + 2'd1;
            end
        end else begin
            hdr_wait <= 2'd0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            fab_req_ready <= 1'b0;
        end else begin
            fab_req_ready <= cfg_run & (expect_second_next | (entries_ok & window_ok & lookup_ok & ~hdr_hold));
        end
    end

    // ------------------------------------------------------------------
    // Line RAM writes and fresh line

    assign lb_wr0_v = in_first;
    assign lb_wr0_entry = free_head;
    assign lb_wr0_data = in_data;
    assign lb_wr1_v = in_second;
    assign lb_wr1_entry = rec_entry;
    assign lb_wr1_data = in_data;

    wire         fresh_clk;
    reg  [255:0] fresh_data_q;

    sfb_clock_gate fresh_gate (
        .clk        (clk),
        .enable     (in_first | in_second),
        .test_enable(scan_en),
        .gated_clk  (fresh_clk)
    );

    always @(posedge fresh_clk) begin
        fresh_data_q <= in_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            fresh_v <= 1'b0;
            fresh_beat <= 1'b0;
        end else begin
            fresh_v <= in_first | in_second;
            fresh_beat <= in_second;
        end
    end

    // Header fields come from the line record, which holds them while beat 0
    // is on the fresh outputs.
    assign fresh_entry = rec_entry;
    assign fresh_addr = rec_addr;
    assign fresh_target = rec_target;
    assign fresh_class = 1'b0;
    assign fresh_data = fresh_data_q;

    // ------------------------------------------------------------------
    // Header reads

    wire        hb_clk;
    reg         hb_v;
    reg         hb_port_d;
    reg  [7:0]  hb_entry;
    reg         hb_slot;
    reg         hb_ram;
    reg         hb_half;
    reg         hb_queued;
    reg  [41:0] hb_queue_addr;
    reg  [6:0]  hb_slot_index;

    always @(posedge clk) begin
        if (rst) begin
            hb_v <= 1'b0;
        end else begin
            hb_v <= hdr_grant;
        end
    end

    sfb_clock_gate hb_gate (
        .clk        (clk),
        .enable     (hdr_grant),
        .test_enable(scan_en),
        .gated_clk  (hb_clk)
    );

    always @(posedge hb_clk) begin
        hb_port_d <= look_port_d;
        hb_entry <= hdr_entry;
        hb_slot <= hdr_loc[8];
        hb_ram <= hdr_loc[1];
        hb_half <= hdr_loc[0];
        hb_queued <= |hdr_qsel;
        hb_queue_addr <= hdr_queue_addr;
        hb_slot_index <= hdr_loc[6:0];
    end

    // select the way or slot address
    wire [41:0]  hb_field_ram0 = hb_half ? tag_rdata0[169:128] : tag_rdata0[41:0];
    wire [41:0]  hb_field_ram1 = hb_half ? tag_rdata1[169:128] : tag_rdata1[41:0];
    wire [41:0]  hb_field_ram = hb_ram ? hb_field_ram1 : hb_field_ram0;
    wire [41:0]  hb_way_addr = hb_queued ? hb_queue_addr : hb_field_ram;
    reg  [41:0]  hb_slot_addr;
    integer      slot_pick;

    always @* begin
        hb_slot_addr = 42'd0;
        for (slot_pick = 0; slot_pick < OVERFLOW_SLOTS; slot_pick = slot_pick + 1) begin
            hb_slot_addr = hb_slot_addr | ({42{hb_slot_index == slot_pick[6:0]}} & slot_addr[42 * slot_pick +: 42]);
        end
    end

    wire        rsp_clk;
    reg  [41:0] rsp_addr;
    reg  [7:0]  rsp_entry;

    sfb_clock_gate rsp_gate (
        .clk        (clk),
        .enable     (hb_v),
        .test_enable(scan_en),
        .gated_clk  (rsp_clk)
    );

    always @(posedge rsp_clk) begin
        rsp_addr <= hb_slot ? hb_slot_addr : hb_way_addr;
        rsp_entry <= hb_entry;
    end

    always @(posedge clk) begin
        if (rst) begin
            hdr_p_rsp_v <= 1'b0;
            hdr_d_rsp_v <= 1'b0;
        end else begin
            hdr_p_rsp_v <= hb_v & ~hb_port_d;
            hdr_d_rsp_v <= hb_v & hb_port_d;
        end
    end

    assign hdr_p_rsp_entry = rsp_entry;
    assign hdr_p_rsp_addr = rsp_addr;
    assign hdr_d_rsp_entry = rsp_entry;
    assign hdr_d_rsp_addr = rsp_addr;

endmodule
