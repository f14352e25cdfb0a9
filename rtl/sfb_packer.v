// Flit packer

module sfb_packer #(
    // The entry count keeps the parameter list uniform and is not read here
    /* verilator lint_off UNUSEDPARAM */
    parameter TRACKER_ENTRIES = 256,
    /* verilator lint_on UNUSEDPARAM */
    parameter FRESH_SLOTS = 8
) (
    input              clk,
    input              rst,
    input              scan_en,
    input              cfg_run,

    input              fresh_v,
    input              fresh_beat,
    input      [7:0]   fresh_entry,
    input      [41:0]  fresh_addr,
    input      [3:0]   fresh_target,
    input              fresh_class,
    input      [255:0] fresh_data,

    input              iss_v,
    input      [7:0]   iss_entry,
    input      [3:0]   iss_target,
    input              iss_class,
    input              iss_reissue,
    output             pk_room,

    output reg         hdr_p_req_v,
    output reg [7:0]   hdr_p_req_entry,
    input              hdr_p_req_r,
    input              hdr_p_rsp_v,
    // The response slot is tracked locally, so the echoed entry is not read
    /* verilator lint_off UNUSEDSIGNAL */
    input      [7:0]   hdr_p_rsp_entry,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [41:0]  hdr_p_rsp_addr,

    output reg         rd_p0_v,
    output reg [7:0]   rd_p0_entry,
    input              rd_p0_r,
    input      [255:0] rd_p0_data,
    input              rd_p0_data_v,

    output reg         rd_p1_v,
    output reg [7:0]   rd_p1_entry,
    input              rd_p1_r,
    input      [255:0] rd_p1_data,
    input              rd_p1_data_v,

    output reg         d2d_tx_valid,
    output reg         d2d_tx_start,
    output reg [255:0] d2d_tx_data,
    input              d2d_tx_ready,

    output reg         ev_flit
);

    localparam SLOTS = FRESH_SLOTS;
    localparam [3:0] LOCK_LIMIT = SLOTS - 1;

    integer s;
    integer j;
    integer k;

    // Slot state
    reg [SLOTS-1:0] slot_used;
    reg [SLOTS-1:0] slot_locked;
    reg [SLOTS-1:0] slot_sending;
    reg [SLOTS-1:0] slot_has_hdr;
    reg [SLOTS-1:0] slot_has_beat0;
    reg [SLOTS-1:0] slot_has_beat1;
    reg [SLOTS-1:0] slot_reissue;
    reg [SLOTS-1:0] slot_class;
    reg [SLOTS-1:0] need_hdr;
    reg [SLOTS-1:0] need_beat0;
    reg [SLOTS-1:0] need_beat1;
    reg [7:0]       slot_entry [0:SLOTS-1];
    reg [3:0]       slot_target [0:SLOTS-1];
    wire [42*SLOTS-1:0]  slot_addr;
    wire [256*SLOTS-1:0] slot_beat0;
    wire [256*SLOTS-1:0] slot_beat1;
    reg [SLOTS-1:0] alloc_older [0:SLOTS-1];
    reg [SLOTS-1:0] issue_older [0:SLOTS-1];

    // Flit state
    reg             flit_active;
    reg [2:0]       flit_next;
    reg [2:0]       out_beat;
    reg [2:0]       flit_has;
    reg [2:0]       flit_slot [0:2];
    reg             fresh_pending;
    reg [2:0]       fresh_slot;

    // Fetch request and response tracking
    reg [2:0]       hdr_req_slot;
    reg [2:0]       rd0_req_slot;
    reg [2:0]       rd1_req_slot;
    reg             hdr_wait1_v;
    reg             hdr_wait2_v;
    reg [2:0]       hdr_wait1_slot;
    reg [2:0]       hdr_wait2_slot;
    reg             rd0_wait1_v;
    reg             rd0_wait2_v;
    reg [2:0]       rd0_wait1_slot;
    reg [2:0]       rd0_wait2_slot;
    reg             rd1_wait1_v;
    reg             rd1_wait2_v;
    reg [2:0]       rd1_wait1_slot;
    reg [2:0]       rd1_wait2_slot;

    reg             room_none;
    reg             room_one;

    // Lowest set bit as one-hot
    function automatic [SLOTS-1:0] lowest;
        input [SLOTS-1:0] bits;
        begin
            lowest = bits & (~bits + 1'b1);
        end
    endfunction

    // One-hot to index
    function automatic [2:0] encode;
        input [SLOTS-1:0] onehot;
        integer n;
        begin
            encode = 3'd0;
            for (n = 0; n < SLOTS; n = n + 1) begin
                encode = encode | ({3{onehot[n]}} & n[2:0]);
            end
        end
    endfunction

    // Fetch request held from the previous issue
    reg             fetch_v;
    reg [7:0]       fetch_entry;
    reg [3:0]       fetch_target;
    reg             fetch_class;
    reg             fetch_reissue;
    reg             fetch_hdr_sent;
    reg             fetch_hdr_known;
    reg [41:0]      fetch_addr;
    reg             fetch_rd0_sent;
    reg             fetch_rd1_sent;
    reg [2:0]       fetch_slot;
    reg             early_miss;
    reg             early_hdr;
    reg             early_rd0;
    reg             early_rd1;

    // Find the oldest resident among evictable slots
    reg [SLOTS-1:0] iss_match;
    reg             iss_hit;
    reg [SLOTS-1:0] evict_slots;
    reg [SLOTS-1:0] evict_oldest;
    reg [SLOTS-1:0] free_slots;
    reg [SLOTS-1:0] fetch_alloc;
    reg [SLOTS-1:0] fresh_free;
    reg [SLOTS-1:0] fresh_evict;
    reg [SLOTS-1:0] fresh_evict_oldest;
    reg [SLOTS-1:0] evict_skip [0:SLOTS-1];
    reg [SLOTS-1:0] fresh_alloc;

    always @(*) begin
        free_slots = ~slot_used;
        evict_slots = slot_used & ~slot_locked;
        for (s = 0; s < SLOTS; s = s + 1) begin
            evict_oldest[s] = evict_slots[s];
            for (j = 0; j < SLOTS; j = j + 1) begin
                if (j != s) begin
                    evict_oldest[s] = evict_oldest[s] && (!evict_slots[j] || alloc_older[s][j]);
                end
            end
        end

        // Give a fetch a free slot, else evict the oldest unissued line
        if (!fetch_v) begin
            fetch_alloc = {SLOTS{1'b0}};
        end else if (free_slots != {SLOTS{1'b0}}) begin
            fetch_alloc = lowest(free_slots);
        end else begin
            fetch_alloc = evict_oldest;
        end

        // Match the issue against resident lines
        // The deferred fetch chooses its slot from flops. When it evicts the issued line, the
        // issue counts as a miss and is fetched again.
        for (s = 0; s < SLOTS; s = s + 1) begin
            iss_match[s] = iss_v && slot_used[s] && !slot_locked[s] && !fetch_alloc[s] && (slot_entry[s] == iss_entry);
        end
        iss_hit = iss_match != {SLOTS{1'b0}};

        // Give a fresh line the next choice, never the slot just issued
        // The oldest candidate is prepared for every slot the issue could hit, so the late
        // issue match only selects among them.
        fresh_free = free_slots & ~fetch_alloc;
        fresh_evict = evict_slots & ~fetch_alloc;
        for (s = 0; s < SLOTS; s = s + 1) begin
            for (k = 0; k < SLOTS; k = k + 1) begin
                evict_skip[s][k] = fresh_evict[s];
                for (j = 0; j < SLOTS; j = j + 1) begin
                    if ((j != s) && (j != k)) begin
                        evict_skip[s][k] = evict_skip[s][k] && (!fresh_evict[j] || alloc_older[s][j]);
                    end
                end
            end
        end
        for (s = 0; s < SLOTS; s = s + 1) begin
            fresh_evict_oldest[s] = !iss_match[s] && ((!iss_hit && evict_skip[s][s])
                || ((iss_match & evict_skip[s]) != {SLOTS{1'b0}}));
        end
        if (!fresh_v || fresh_beat) begin
            fresh_alloc = {SLOTS{1'b0}};
        end else if (fresh_free != {SLOTS{1'b0}}) begin
            fresh_alloc = lowest(fresh_free);
        end else begin
            fresh_alloc = fresh_evict_oldest;
        end
    end

    // Keep the addresses of recent fresh lines
    // Under sustained load most lines are evicted before they issue, and their header reads
    // compete with lookups and row writes for the tag RAMs. An issue that finds its entry
    // here fetches only the data. A new line of an entry clears any older copy, so a match
    // is always the current line.
    localparam RECENT = 16;

    reg [RECENT-1:0]      recent_v;
    reg [7:0]             recent_entry [0:RECENT-1];
    reg [3:0]             recent_next;
    reg [RECENT-1:0]      recent_match;
    reg                   recent_hit;
    reg [41:0]            recent_found;
    wire [42*RECENT-1:0]  recent_addr;

    always @(*) begin
        recent_found = 42'd0;
        for (k = 0; k < RECENT; k = k + 1) begin
            recent_match[k] = recent_v[k] && (recent_entry[k] == iss_entry);
            recent_found = recent_found | ({42{recent_match[k]}} & recent_addr[42*k +: 42]);
        end
        recent_hit = iss_v && (recent_match != {RECENT{1'b0}});
    end

    always @(posedge clk) begin
        if (rst) begin
            recent_v <= {RECENT{1'b0}};
            recent_next <= 4'd0;
        end else if (fresh_v && !fresh_beat) begin
            for (k = 0; k < RECENT; k = k + 1) begin
                if (k[3:0] == recent_next) begin
                    recent_v[k] <= 1'b1;
                end else if (recent_entry[k] == fresh_entry) begin
                    recent_v[k] <= 1'b0;
                end
            end
            recent_next <= recent_next + 4'd1;
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < RECENT; k = k + 1) begin
            if (fresh_v && !fresh_beat && (k[3:0] == recent_next)) begin
                recent_entry[k] <= fresh_entry;
            end
        end
    end

    genvar recent_index;
    generate
        for (recent_index = 0; recent_index < RECENT; recent_index = recent_index + 1) begin : g_recent
            wire        recent_clk;
            reg  [41:0] addr;

            sfb_clock_gate u_recent_gate (
                .clk        (clk),
                .enable     (fresh_v && !fresh_beat && (recent_next == recent_index)),
                .test_enable(scan_en),
                .gated_clk  (recent_clk)
            );

            always @(posedge recent_clk) begin
                addr <= fresh_addr;
            end

            assign recent_addr[42*recent_index +: 42] = addr;
        end
    endgenerate

    // Defer the fetch of a missed issue by a cycle
    always @(posedge clk) begin
        if (rst) begin
            fetch_v <= 1'b0;
        end else begin
            fetch_v <= iss_v && !iss_hit;
        end
        fetch_entry <= iss_entry;
        fetch_target <= iss_target;
        fetch_class <= iss_class;
        fetch_reissue <= iss_reissue;
        fetch_hdr_sent <= early_hdr;
        fetch_hdr_known <= recent_hit;
        fetch_addr <= recent_found;
        fetch_rd0_sent <= early_rd0;
        fetch_rd1_sent <= early_rd1;
    end

    // Place the second fresh beat next to its first
    reg [SLOTS-1:0] fresh_second;

    always @(*) begin
        fresh_second = {SLOTS{1'b0}};
        if (fresh_v && fresh_beat && fresh_pending && (slot_entry[fresh_slot] == fresh_entry)
            && !fetch_alloc[fresh_slot]) begin
            fresh_second[fresh_slot] = 1'b1;
        end
    end

    // Decode fetch responses
    // Fresh beats and fetch responses share one write bus per field, and a fresh beat owns the
    // bus even when it is not stored. A response that meets a fresh beat waits one cycle in a
    // hold register. One register is enough because a fresh beat of one kind never comes in
    // two cycles running and header requests are at least two cycles apart. Data responses
    // do not meet fresh beats, because the line RAM write of that beat refused a read two
    // cycles before.
    reg             fresh_first_write;
    reg             fresh_second_write;
    reg             hdr_arrive;
    reg             rd0_arrive;
    reg             rd1_arrive;
    reg             hdr_hold_v;
    reg             rd0_hold_v;
    reg             rd1_hold_v;
    reg [2:0]       hdr_hold_slot;
    reg [2:0]       rd0_hold_slot;
    reg [2:0]       rd1_hold_slot;
    reg [41:0]      hdr_hold_addr;
    reg [255:0]     rd0_hold_data;
    reg [255:0]     rd1_hold_data;
    reg [SLOTS-1:0] hdr_write;
    reg [SLOTS-1:0] rd0_write;
    reg [SLOTS-1:0] rd1_write;

    always @(*) begin
        fresh_first_write = fresh_v && !fresh_beat;
        fresh_second_write = fresh_v && fresh_beat;
        hdr_arrive = hdr_wait2_v && hdr_p_rsp_v;
        rd0_arrive = rd0_wait2_v && rd_p0_data_v;
        rd1_arrive = rd1_wait2_v && rd_p1_data_v;
        hdr_write = {SLOTS{1'b0}};
        rd0_write = {SLOTS{1'b0}};
        rd1_write = {SLOTS{1'b0}};
        if (!fresh_first_write && hdr_hold_v) begin
            hdr_write[hdr_hold_slot] = 1'b1;
        end else if (!fresh_first_write && hdr_arrive) begin
            hdr_write[hdr_wait2_slot] = 1'b1;
        end
        if (!fresh_first_write && rd0_hold_v) begin
            rd0_write[rd0_hold_slot] = 1'b1;
        end else if (!fresh_first_write && rd0_arrive) begin
            rd0_write[rd0_wait2_slot] = 1'b1;
        end
        if (!fresh_second_write && rd1_hold_v) begin
            rd1_write[rd1_hold_slot] = 1'b1;
        end else if (!fresh_second_write && rd1_arrive) begin
            rd1_write[rd1_wait2_slot] = 1'b1;
        end
    end

    // Park a response that lost the bus
    always @(posedge clk) begin
        if (rst) begin
            hdr_hold_v <= 1'b0;
            rd0_hold_v <= 1'b0;
            rd1_hold_v <= 1'b0;
        end else begin
            if (fresh_first_write && hdr_arrive) begin
                hdr_hold_v <= 1'b1;
            end else if (!fresh_first_write) begin
                hdr_hold_v <= 1'b0;
            end
            if (fresh_first_write && rd0_arrive) begin
                rd0_hold_v <= 1'b1;
            end else if (!fresh_first_write) begin
                rd0_hold_v <= 1'b0;
            end
            if (fresh_second_write && rd1_arrive) begin
                rd1_hold_v <= 1'b1;
            end else if (!fresh_second_write) begin
                rd1_hold_v <= 1'b0;
            end
        end
        if (fresh_first_write && hdr_arrive) begin
            hdr_hold_slot <= hdr_wait2_slot;
            hdr_hold_addr <= hdr_p_rsp_addr;
        end
        if (fresh_first_write && rd0_arrive) begin
            rd0_hold_slot <= rd0_wait2_slot;
            rd0_hold_data <= rd_p0_data;
        end
        if (fresh_second_write && rd1_arrive) begin
            rd1_hold_slot <= rd1_wait2_slot;
            rd1_hold_data <= rd_p1_data;
        end
    end

    // Rank complete issued lines by issue order
    // This cycle's issue is always the youngest, so every rank comes from flops and the issue
    // match only joins at the end.
    reg [SLOTS-1:0] complete;
    reg [SLOTS-1:0] waiting;
    reg [SLOTS-1:0] older_waiting;
    reg [3:0]       rank;
    reg [3:0]       waiting_count;
    reg [SLOTS-1:0] pick [0:2];
    reg             start_ready;

    always @(*) begin
        complete = slot_has_hdr & slot_has_beat0 & slot_has_beat1;
        waiting = complete & slot_locked & ~slot_sending;
        waiting_count = 4'd0;
        for (j = 0; j < SLOTS; j = j + 1) begin
            waiting_count = waiting_count + {3'd0, waiting[j]};
        end
        for (k = 0; k < 3; k = k + 1) begin
            pick[k] = {SLOTS{1'b0}};
        end
        for (s = 0; s < SLOTS; s = s + 1) begin
            for (j = 0; j < SLOTS; j = j + 1) begin
                older_waiting[j] = (j != s) && waiting[j] && issue_older[j][s];
            end
            rank = 4'd0;
            for (j = 0; j < SLOTS; j = j + 1) begin
                rank = rank + {3'd0, older_waiting[j]};
            end
            for (k = 0; k < 3; k = k + 1) begin
                pick[k][s] = (waiting[s] && (rank == k[3:0]))
                    || (iss_match[s] && complete[s] && (waiting_count == k[3:0]));
            end
        end
        start_ready = cfg_run && !flit_active && ((waiting | (iss_match & complete)) != {SLOTS{1'b0}});
    end

    // Build the header beat
    reg [63:0]  slot_field [0:SLOTS-1];
    reg [63:0]  header_field [0:2];
    reg [255:0] header_beat;

    always @(*) begin
        for (s = 0; s < SLOTS; s = s + 1) begin
            if (iss_match[s]) begin
                slot_field[s] = {7'd0, iss_reissue, iss_class, slot_entry[s], iss_target, slot_addr[42*s +: 42], 1'b1};
            end else begin
                slot_field[s] = {7'd0, slot_reissue[s], slot_class[s], slot_entry[s], slot_target[s], slot_addr[42*s +: 42], 1'b1};
            end
        end
        for (k = 0; k < 3; k = k + 1) begin
            header_field[k] = 64'd0;
            for (s = 0; s < SLOTS; s = s + 1) begin
                header_field[k] = header_field[k] | ({64{pick[k][s]}} & slot_field[s]);
            end
        end
        header_beat = {64'd0, header_field[2], header_field[1], header_field[0]};
    end

    // Select a data beat of the flit in progress
    // The source of the next beat is kept one-hot in registers so that the wide data mux
    // starts from flops and not from the beat counter.
    reg [SLOTS-1:0] select_beat0;
    reg [SLOTS-1:0] select_beat1;
    reg [SLOTS-1:0] next_select_beat0;
    reg [SLOTS-1:0] next_select_beat1;
    reg [2:0]       following_offset;
    reg [1:0]       following_line;
    reg [255:0]     data_beat;

    always @(*) begin
        data_beat = 256'd0;
        for (s = 0; s < SLOTS; s = s + 1) begin
            data_beat = data_beat | ({256{select_beat0[s]}} & slot_beat0[256*s +: 256])
                | ({256{select_beat1[s]}} & slot_beat1[256*s +: 256]);
        end

        // Work out the source of the beat after the one being loaded
        following_offset = flit_next;
        following_line = following_offset[2:1];
        next_select_beat0 = {SLOTS{1'b0}};
        next_select_beat1 = {SLOTS{1'b0}};
        if ((flit_next != 3'd7) && (flit_next != 3'd6) && flit_has[following_line]) begin
            if (following_offset[0]) begin
                next_select_beat1[flit_slot[following_line]] = 1'b1;
            end else begin
                next_select_beat0[flit_slot[following_line]] = 1'b1;
            end
        end
    end

    // Load the output register
    reg out_free;
    reg start_now;
    reg beat_now;

    always @(*) begin
        out_free = !d2d_tx_valid || d2d_tx_ready;
        start_now = start_ready && out_free;
        beat_now = flit_active && out_free;
    end

    always @(posedge clk) begin
        if (rst) begin
            d2d_tx_valid <= 1'b0;
            d2d_tx_start <= 1'b0;
            d2d_tx_data <= 256'd0;
            out_beat <= 3'd0;
            flit_active <= 1'b0;
            flit_next <= 3'd1;
            flit_has <= 3'd0;
            ev_flit <= 1'b0;
            select_beat0 <= {SLOTS{1'b0}};
            select_beat1 <= {SLOTS{1'b0}};
            for (k = 0; k < 3; k = k + 1) begin
                flit_slot[k] <= 3'd0;
            end
        end else begin
            ev_flit <= start_now;

            // Load the next beat whenever the register is free. The data is only seen with
            // valid, so the late flit start stays off the 256 data enables.
            if (out_free) begin
                d2d_tx_data <= flit_active ? data_beat : header_beat;
            end

            if (start_now) begin
                d2d_tx_valid <= 1'b1;
                d2d_tx_start <= 1'b1;
                out_beat <= 3'd0;
                flit_active <= 1'b1;
                flit_next <= 3'd1;
                select_beat0 <= pick[0];
                select_beat1 <= {SLOTS{1'b0}};
                for (k = 0; k < 3; k = k + 1) begin
                    flit_has[k] <= pick[k] != {SLOTS{1'b0}};
                    flit_slot[k] <= encode(pick[k]);
                end
            end else if (beat_now) begin
                d2d_tx_valid <= 1'b1;
                d2d_tx_start <= 1'b0;
                out_beat <= flit_next;
                flit_next <= flit_next + 3'd1;
                select_beat0 <= next_select_beat0;
                select_beat1 <= next_select_beat1;
                if (flit_next == 3'd7) begin
                    flit_active <= 1'b0;
                end
            end else if (out_free) begin
                d2d_tx_valid <= 1'b0;
                d2d_tx_start <= 1'b0;
            end
        end
    end

    // Free a slot once its second data beat is taken
    reg [SLOTS-1:0] free_now;
    reg [1:0]       done_line;

    always @(*) begin
        free_now = {SLOTS{1'b0}};
        done_line = out_beat[2:1] - 2'd1;
        if (d2d_tx_valid && d2d_tx_ready && ((out_beat == 3'd2) || (out_beat == 3'd4) || (out_beat == 3'd6))
            && flit_has[done_line]) begin
            free_now[flit_slot[done_line]] = 1'b1;
        end
    end

    // Start a new flit on the selected slots
    reg [SLOTS-1:0] send_now;

    always @(*) begin
        send_now = start_now ? (pick[0] | pick[1] | pick[2]) : {SLOTS{1'b0}};
    end

    // Issue one fetch request per port
    // Ingress looks a header request up for a cycle before it can accept it, so header
    // requests are at least two cycles apart. A data port takes the next request in the cycle
    // of an accept.
    reg             hdr_accept;
    reg             rd0_accept;
    reg             rd1_accept;
    reg [SLOTS-1:0] hdr_pool;
    reg [SLOTS-1:0] rd0_pool;
    reg [SLOTS-1:0] rd1_pool;
    reg [SLOTS-1:0] hdr_oldest;
    reg [SLOTS-1:0] rd0_oldest;
    reg [SLOTS-1:0] rd1_oldest;
    reg             hdr_late;
    reg             rd0_late;
    reg             rd1_late;

    always @(*) begin
        hdr_accept = hdr_p_req_v && hdr_p_req_r;
        rd0_accept = rd_p0_v && rd_p0_r;
        rd1_accept = rd_p1_v && rd_p1_r;

        // Leave out the slot already on the port. A request sent straight from the issue
        // has no need bit to leave out.
        hdr_pool = need_hdr;
        if (hdr_p_req_v) begin
            hdr_pool[hdr_req_slot] = 1'b0;
        end
        rd0_pool = need_beat0;
        if (rd_p0_v && !(fetch_v && fetch_rd0_sent)) begin
            rd0_pool[rd0_req_slot] = 1'b0;
        end
        rd1_pool = need_beat1;
        if (rd_p1_v && !(fetch_v && fetch_rd1_sent)) begin
            rd1_pool[rd1_req_slot] = 1'b0;
        end

        // Serve the line issued first
        for (s = 0; s < SLOTS; s = s + 1) begin
            hdr_oldest[s] = hdr_pool[s];
            rd0_oldest[s] = rd0_pool[s];
            rd1_oldest[s] = rd1_pool[s];
            for (j = 0; j < SLOTS; j = j + 1) begin
                if (j != s) begin
                    hdr_oldest[s] = hdr_oldest[s] && (!hdr_pool[j] || issue_older[s][j]);
                    rd0_oldest[s] = rd0_oldest[s] && (!rd0_pool[j] || issue_older[s][j]);
                    rd1_oldest[s] = rd1_oldest[s] && (!rd1_pool[j] || issue_older[s][j]);
                end
            end
        end

        // A missed issue goes straight to a port that is free and has nothing older
        // waiting, which includes a fetch whose slot is being chosen this cycle.
        early_miss = iss_v && !iss_hit;
        early_hdr = early_miss && !recent_hit && (hdr_accept || !hdr_p_req_v) && (hdr_pool == {SLOTS{1'b0}})
            && !(fetch_v && !fetch_hdr_sent && !fetch_hdr_known);
        early_rd0 = early_miss && (rd0_accept || !rd_p0_v) && (rd0_pool == {SLOTS{1'b0}})
            && !(fetch_v && !fetch_rd0_sent);
        early_rd1 = early_miss && (rd1_accept || !rd_p1_v) && (rd1_pool == {SLOTS{1'b0}})
            && !(fetch_v && !fetch_rd1_sent);

        // A fetch that found its port busy in the issue cycle is sent from the fetch register
        // once the port frees, so the port does not wait a cycle for the need bits.
        hdr_late = fetch_v && !fetch_hdr_sent && !fetch_hdr_known && (hdr_pool == {SLOTS{1'b0}});
        rd0_late = fetch_v && !fetch_rd0_sent && (rd0_pool == {SLOTS{1'b0}});
        rd1_late = fetch_v && !fetch_rd1_sent && (rd1_pool == {SLOTS{1'b0}});
        fetch_slot = encode(fetch_alloc);
    end

    always @(posedge clk) begin
        if (rst) begin
            hdr_p_req_v <= 1'b0;
            hdr_p_req_entry <= 8'd0;
            hdr_req_slot <= 3'd0;
            rd_p0_v <= 1'b0;
            rd_p0_entry <= 8'd0;
            rd0_req_slot <= 3'd0;
            rd_p1_v <= 1'b0;
            rd_p1_entry <= 8'd0;
            rd1_req_slot <= 3'd0;
        end else begin
            if (early_hdr) begin
                hdr_p_req_v <= 1'b1;
                hdr_p_req_entry <= iss_entry;
            end else if (hdr_accept || !hdr_p_req_v) begin
                if (hdr_late) begin
                    hdr_p_req_v <= 1'b1;
                    hdr_req_slot <= fetch_slot;
                    hdr_p_req_entry <= fetch_entry;
                end else begin
                    hdr_p_req_v <= hdr_pool != {SLOTS{1'b0}};
                    hdr_req_slot <= encode(hdr_oldest);
                    hdr_p_req_entry <= slot_entry[encode(hdr_oldest)];
                end
            end
            if (early_rd0) begin
                rd_p0_v <= 1'b1;
                rd_p0_entry <= iss_entry;
            end else if (rd0_accept || !rd_p0_v) begin
                if (rd0_late) begin
                    rd_p0_v <= 1'b1;
                    rd0_req_slot <= fetch_slot;
                    rd_p0_entry <= fetch_entry;
                end else begin
                    rd_p0_v <= rd0_pool != {SLOTS{1'b0}};
                    rd0_req_slot <= encode(rd0_oldest);
                    rd_p0_entry <= slot_entry[encode(rd0_oldest)];
                end
            end
            if (early_rd1) begin
                rd_p1_v <= 1'b1;
                rd_p1_entry <= iss_entry;
            end else if (rd1_accept || !rd_p1_v) begin
                if (rd1_late) begin
                    rd_p1_v <= 1'b1;
                    rd1_req_slot <= fetch_slot;
                    rd_p1_entry <= fetch_entry;
                end else begin
                    rd_p1_v <= rd1_pool != {SLOTS{1'b0}};
                    rd1_req_slot <= encode(rd1_oldest);
                    rd_p1_entry <= slot_entry[encode(rd1_oldest)];
                end
            end

            // Take the slot of a direct request once the fetch has chosen it. A data read
            // accepted in this cycle has already passed its slot on.
            if (fetch_v && fetch_hdr_sent) begin
                hdr_req_slot <= fetch_slot;
            end
            if (fetch_v && fetch_rd0_sent && !rd0_accept) begin
                rd0_req_slot <= fetch_slot;
            end
            if (fetch_v && fetch_rd1_sent && !rd1_accept) begin
                rd1_req_slot <= fetch_slot;
            end
        end
    end

    // Follow accepted requests to their responses two cycles later
    always @(posedge clk) begin
        if (rst) begin
            hdr_wait1_v <= 1'b0;
            hdr_wait2_v <= 1'b0;
            rd0_wait1_v <= 1'b0;
            rd0_wait2_v <= 1'b0;
            rd1_wait1_v <= 1'b0;
            rd1_wait2_v <= 1'b0;
        end else begin
            hdr_wait1_v <= hdr_accept;
            hdr_wait2_v <= hdr_wait1_v;
            rd0_wait1_v <= rd0_accept;
            rd0_wait2_v <= rd0_wait1_v;
            rd1_wait1_v <= rd1_accept;
            rd1_wait2_v <= rd1_wait1_v;
        end
        hdr_wait1_slot <= hdr_req_slot;
        hdr_wait2_slot <= hdr_wait1_slot;
        // A data read sent straight from the issue can be accepted while its slot is chosen
        rd0_wait1_slot <= (fetch_v && fetch_rd0_sent) ? fetch_slot : rd0_req_slot;
        rd0_wait2_slot <= rd0_wait1_slot;
        rd1_wait1_slot <= (fetch_v && fetch_rd1_sent) ? fetch_slot : rd1_req_slot;
        rd1_wait2_slot <= rd1_wait1_slot;
    end

    // Update slot state
    always @(posedge clk) begin
        if (rst) begin
            slot_used <= {SLOTS{1'b0}};
            slot_locked <= {SLOTS{1'b0}};
            slot_sending <= {SLOTS{1'b0}};
            slot_has_hdr <= {SLOTS{1'b0}};
            slot_has_beat0 <= {SLOTS{1'b0}};
            slot_has_beat1 <= {SLOTS{1'b0}};
            need_hdr <= {SLOTS{1'b0}};
            need_beat0 <= {SLOTS{1'b0}};
            need_beat1 <= {SLOTS{1'b0}};
            fresh_pending <= 1'b0;
            fresh_slot <= 3'd0;
        end else begin
            for (s = 0; s < SLOTS; s = s + 1) begin
                if (free_now[s]) begin
                    slot_used[s] <= 1'b0;
                    slot_locked[s] <= 1'b0;
                    slot_sending[s] <= 1'b0;
                    slot_has_hdr[s] <= 1'b0;
                    slot_has_beat0[s] <= 1'b0;
                    slot_has_beat1[s] <= 1'b0;
                end else if (fetch_alloc[s]) begin
                    slot_used[s] <= 1'b1;
                    slot_locked[s] <= 1'b1;
                    slot_sending[s] <= 1'b0;
                    slot_has_hdr[s] <= fetch_hdr_known;
                    slot_has_beat0[s] <= 1'b0;
                    slot_has_beat1[s] <= 1'b0;
                    need_hdr[s] <= !fetch_hdr_sent && !fetch_hdr_known;
                    need_beat0[s] <= !fetch_rd0_sent;
                    need_beat1[s] <= !fetch_rd1_sent;
                end else if (fresh_alloc[s]) begin
                    slot_used[s] <= 1'b1;
                    slot_locked[s] <= 1'b0;
                    slot_sending[s] <= 1'b0;
                    slot_has_hdr[s] <= 1'b1;
                    slot_has_beat0[s] <= 1'b1;
                    slot_has_beat1[s] <= 1'b0;
                end else begin
                    if (iss_match[s]) begin
                        slot_locked[s] <= 1'b1;
                    end
                    if (send_now[s]) begin
                        slot_sending[s] <= 1'b1;
                    end
                    if (hdr_write[s]) begin
                        slot_has_hdr[s] <= 1'b1;
                    end
                    if (rd0_write[s]) begin
                        slot_has_beat0[s] <= 1'b1;
                    end
                    if (rd1_write[s] || fresh_second[s]) begin
                        slot_has_beat1[s] <= 1'b1;
                    end
                    if (hdr_accept && (hdr_req_slot == s[2:0])) begin
                        need_hdr[s] <= 1'b0;
                    end
                    if (rd0_accept && (rd0_req_slot == s[2:0])) begin
                        need_beat0[s] <= 1'b0;
                    end
                    if (rd1_accept && (rd1_req_slot == s[2:0])) begin
                        need_beat1[s] <= 1'b0;
                    end
                end
            end

            // Remember where the first fresh beat went
            if (fresh_alloc != {SLOTS{1'b0}}) begin
                fresh_pending <= 1'b1;
                fresh_slot <= encode(fresh_alloc);
            end else if ((fresh_v && fresh_beat) || fetch_alloc[fresh_slot]) begin
                fresh_pending <= 1'b0;
            end
        end
    end

    // Keep header fields
    always @(posedge clk) begin
        for (s = 0; s < SLOTS; s = s + 1) begin
            if (fetch_alloc[s]) begin
                slot_entry[s] <= fetch_entry;
                slot_target[s] <= fetch_target;
                slot_class[s] <= fetch_class;
                slot_reissue[s] <= fetch_reissue;
            end else if (fresh_alloc[s]) begin
                slot_entry[s] <= fresh_entry;
                slot_target[s] <= fresh_target;
                slot_class[s] <= fresh_class;
                slot_reissue[s] <= 1'b0;
            end else if (iss_match[s]) begin
                slot_target[s] <= iss_target;
                slot_class[s] <= iss_class;
                slot_reissue[s] <= iss_reissue;
            end
        end
    end

    // Order slots by allocation and by issue
    reg [SLOTS-1:0] lock_now;

    always @(*) begin
        lock_now = fetch_alloc | iss_match;
    end

    always @(posedge clk) begin
        for (s = 0; s < SLOTS; s = s + 1) begin
            for (j = 0; j < SLOTS; j = j + 1) begin
                if (j == s) begin
                    alloc_older[s][j] <= 1'b0;
                    issue_older[s][j] <= 1'b0;
                end else begin
                    if (fresh_alloc[s]) begin
                        alloc_older[s][j] <= 1'b0;
                    end else if (fetch_alloc[s]) begin
                        alloc_older[s][j] <= fresh_alloc[j];
                    end else if (fresh_alloc[j] || fetch_alloc[j]) begin
                        alloc_older[s][j] <= 1'b1;
                    end
                    // A deferred fetch was issued a cycle before a line locked with it
                    if (lock_now[s]) begin
                        issue_older[s][j] <= fetch_alloc[s] && iss_match[j];
                    end else if (lock_now[j]) begin
                        issue_older[s][j] <= 1'b1;
                    end
                end
            end
        end
    end

    // Drive the shared write buses
    reg [41:0]  addr_bus;
    reg [255:0] beat0_bus;
    reg [255:0] beat1_bus;

    always @(*) begin
        if (fresh_first_write) begin
            addr_bus = fresh_addr;
            beat0_bus = fresh_data;
        end else begin
            addr_bus = hdr_hold_v ? hdr_hold_addr : hdr_p_rsp_addr;
            beat0_bus = rd0_hold_v ? rd0_hold_data : rd_p0_data;
        end
        if (fresh_second_write) begin
            beat1_bus = fresh_data;
        end else begin
            beat1_bus = rd1_hold_v ? rd1_hold_data : rd_p1_data;
        end
    end

    // Store addresses and data through clock gates
    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin : g_slot
            wire addr_known = fetch_alloc[slot_index] && fetch_hdr_known;
            wire addr_enable = fresh_alloc[slot_index] || hdr_write[slot_index] || addr_known;
            wire beat0_enable = fresh_alloc[slot_index] || rd0_write[slot_index];
            wire beat1_enable = fresh_second[slot_index] || rd1_write[slot_index];
            wire addr_clk;
            wire beat0_clk;
            wire beat1_clk;
            reg [41:0]  addr;
            reg [255:0] beat0;
            reg [255:0] beat1;

            sfb_clock_gate u_addr_gate (
                .clk        (clk),
                .enable     (addr_enable),
                .test_enable(scan_en),
                .gated_clk  (addr_clk)
            );

            sfb_clock_gate u_beat0_gate (
                .clk        (clk),
                .enable     (beat0_enable),
                .test_enable(scan_en),
                .gated_clk  (beat0_clk)
            );

            sfb_clock_gate u_beat1_gate (
                .clk        (clk),
                .enable     (beat1_enable),
                .test_enable(scan_en),
                .gated_clk  (beat1_clk)
            );

            always @(posedge addr_clk) begin
                addr <= addr_known ? fetch_addr : addr_bus;
            end

            always @(posedge beat0_clk) begin
                beat0 <= beat0_bus;
            end

            always @(posedge beat1_clk) begin
                beat1 <= beat1_bus;
            end

            assign slot_addr[42*slot_index +: 42] = addr;
            assign slot_beat0[256*slot_index +: 256] = beat0;
            assign slot_beat1[256*slot_index +: 256] = beat1;
        end
    endgenerate

    // Offer room for one more issue, counting the one in flight
    // Up to seven slots are locked, so a fetch always finds a slot. A fresh line that arrives
    // in the cycle a fetch takes the last unlocked slot is not stored and is fetched when issued.
    // The issue of this cycle is counted whether it hits or is fetched next cycle, which keeps
    // the issue entry out of the count.
    reg [SLOTS-1:0] locked_next;
    reg [3:0]       locked_count;

    always @(*) begin
        locked_next = (slot_locked | fetch_alloc) & ~free_now;
        locked_count = {3'd0, iss_v};
        for (s = 0; s < SLOTS; s = s + 1) begin
            locked_count = locked_count + {3'd0, locked_next[s]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            room_none <= 1'b0;
            room_one <= 1'b0;
        end else begin
            room_none <= cfg_run && (locked_count < LOCK_LIMIT);
            room_one <= cfg_run && (locked_count < LOCK_LIMIT - 4'd1);
        end
    end

    assign pk_room = iss_v ? room_one : room_none;

endmodule
