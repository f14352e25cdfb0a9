// Decline merger

module sfb_decline (
    input              clk,
    input              rst,
    input              scan_en,

    // declined entries from the scheduler
    input              dcl_v,
    input      [7:0]   dcl_entry,
    output             dcl_r,

    // line buffer reads
    output             rd_d0_v,
    output     [7:0]   rd_d0_entry,
    input              rd_d0_r,
    input      [255:0] rd_d0_data,
    input              rd_d0_data_v,
    output             rd_d1_v,
    output     [7:0]   rd_d1_entry,
    input              rd_d1_r,
    input      [255:0] rd_d1_data,
    input              rd_d1_data_v,

    // header reads
    output             hdr_d_req_v,
    output     [7:0]   hdr_d_req_entry,
    input              hdr_d_req_r,
    input              hdr_d_rsp_v,
    // A response is matched to its grant by timing, so its entry is not read
    /* verilator lint_off UNUSEDSIGNAL */
    input      [7:0]   hdr_d_rsp_entry,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [41:0]  hdr_d_rsp_addr,

    // fabric write
    output reg         fab_wr_valid,
    input              fab_wr_ready,
    output     [41:0]  fab_wr_addr,
    output reg         fab_wr_last,
    output     [255:0] fab_wr_data,

    // completion
    output reg         dcl_done_v,
    output reg [7:0]   dcl_done_entry,
    output reg         ev_fabric_write
);

    // ------------------------------------------------------------------
    // Line queue
    //
    // A line keeps its queue position from hand-over until beat 0 moves to the
    // output. Three pointers walk the queue in order ahead of the head: the
    // header read, the beat 0 read and the beat 1 read. Each position has its
    // own address register, so header reads run ahead of the beat reads and a
    // refused grant or read does not hold up the lines behind it.

    reg [7:0] queue_entry [0:3];
    reg [2:0] queue_head;
    reg [2:0] queue_tail;
    reg [2:0] queue_count;
    reg [2:0] header_ptr;
    reg [2:0] read0_ptr;
    reg [2:0] read1_ptr;

    wire queue_push = dcl_v & dcl_r;
    wire queue_pop;

    assign dcl_r = ~queue_count[2];

    always @(posedge clk) begin
        if (queue_push) begin
            queue_entry[queue_tail[1:0]] <= dcl_entry;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_push) begin
                queue_tail <= queue_tail + 3'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 3'd1;
            end
            if (queue_push & ~queue_pop) begin
                queue_count <= queue_count + 3'd1;
            end else if (queue_pop & ~queue_push) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Beat slots
    //
    // The line at queue position p keeps its beats in slot pair p[0], beat 0
    // in the even slot and beat 1 in the odd one. A slot is reserved when its
    // line buffer read is accepted and freed when it moves to the output, so
    // the reads of a line wait for the line two places ahead to leave.

    reg  [3:0] slot_busy;
    reg  [3:0] slot_filled;
    reg  [1:0] slot_rd;
    reg        capture0;
    reg        capture1;
    reg        read1_v;
    reg        read1_pair;

    reg  [3:0] addr_valid;
    reg  [1:0] header_pos;

    wire [1:0] head_pos = queue_head[1:0];

    assign hdr_d_req_v = header_ptr != queue_tail;
    assign hdr_d_req_entry = queue_entry[header_ptr[1:0]];

    assign rd_d0_v = (read0_ptr != queue_tail) & ~slot_busy[{read0_ptr[0], 1'b0}];
    assign rd_d0_entry = queue_entry[read0_ptr[1:0]];
    assign rd_d1_v = (read1_ptr != queue_tail) & ~slot_busy[{read1_ptr[0], 1'b1}];
    assign rd_d1_entry = queue_entry[read1_ptr[1:0]];

    wire reserve0 = rd_d0_v & rd_d0_r;
    wire reserve1 = rd_d1_v & rd_d1_r;
    wire header_take = hdr_d_req_v & hdr_d_req_r;

    // Hold beat 0 until beat 1 is in, so that beat 1 follows it on fab_wr
    // without a gap. Beat 1 counts as in from the cycle in which its data
    // arrives, because it cannot move before the cycle after.
    wire       beat0_ready = slot_filled[{slot_rd[1], 1'b0}] & slot_filled[{slot_rd[1], 1'b1}] & addr_valid[head_pos];
    wire       beat1_ready = slot_filled[slot_rd];
    wire       head_ready = slot_rd[0] ? beat1_ready : beat0_ready;

    // output register handshake
    wire       out_free = ~fab_wr_valid | fab_wr_ready;
    wire       move = head_ready & out_free;

    assign queue_pop = move & ~slot_rd[0];

    always @(posedge clk) begin
        if (rst) begin
            header_ptr <= 3'd0;
            read0_ptr <= 3'd0;
            read1_ptr <= 3'd0;
            slot_busy <= 4'b0000;
            slot_filled <= 4'b0000;
            slot_rd <= 2'd0;
            capture0 <= 1'b0;
            capture1 <= 1'b0;
            read1_v <= 1'b0;
            read1_pair <= 1'b0;
            addr_valid <= 4'b0000;
            header_pos <= 2'd0;
        end else begin
            // reserve
            if (reserve0) begin
                slot_busy[{read0_ptr[0], 1'b0}] <= 1'b1;
                read0_ptr <= read0_ptr + 3'd1;
            end
            if (reserve1) begin
                slot_busy[{read1_ptr[0], 1'b1}] <= 1'b1;
                read1_ptr <= read1_ptr + 3'd1;
            end

            // fill in request order, beat 1 a cycle ahead of its data
            if (rd_d0_data_v) begin
                slot_filled[{capture0, 1'b0}] <= 1'b1;
                capture0 <= ~capture0;
            end
            if (rd_d1_data_v) begin
                capture1 <= ~capture1;
            end
            read1_v <= reserve1;
            read1_pair <= read1_ptr[0];
            if (read1_v) begin
                slot_filled[{read1_pair, 1'b1}] <= 1'b1;
            end

            // drain
            if (move) begin
                slot_busy[slot_rd] <= 1'b0;
                slot_filled[slot_rd] <= 1'b0;
                slot_rd <= slot_rd + 2'd1;
            end

            // Take each response into the position of the last grant. A
            // response comes two cycles after its grant, and grants to this
            // port are at least two cycles apart.
            if (header_take) begin
                header_ptr <= header_ptr + 3'd1;
                header_pos <= header_ptr[1:0];
            end
            if (hdr_d_rsp_v) begin
                addr_valid[header_pos] <= 1'b1;
            end
            if (queue_pop) begin
                addr_valid[head_pos] <= 1'b0;
            end
        end
    end

    // slot data
    wire [255:0] slot_data [0:3];

    wire [3:0] slot_load = {rd_d1_data_v & capture1, rd_d0_data_v & capture0, rd_d1_data_v & ~capture1, rd_d0_data_v & ~capture0};

    genvar pair;
    generate
        for (pair = 0; pair < 2; pair = pair + 1) begin : slot_pair
            wire         beat0_clk;
            wire         beat1_clk;
            reg  [255:0] beat0;
            reg  [255:0] beat1;

            sfb_clock_gate beat0_gate (
                .clk        (clk),
                .enable     (slot_load[2 * pair]),
                .test_enable(scan_en),
                .gated_clk  (beat0_clk)
            );

            sfb_clock_gate beat1_gate (
                .clk        (clk),
                .enable     (slot_load[2 * pair + 1]),
                .test_enable(scan_en),
                .gated_clk  (beat1_clk)
            );

            always @(posedge beat0_clk) begin
                beat0 <= rd_d0_data;
            end

            always @(posedge beat1_clk) begin
                beat1 <= rd_d1_data;
            end

            assign slot_data[2 * pair] = beat0;
            assign slot_data[2 * pair + 1] = beat1;
        end
    endgenerate

    // line addresses, one for each queue position
    wire [41:0] line_addr [0:3];

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : addr_reg
            wire        addr_clk;
            reg  [41:0] addr;

            sfb_clock_gate addr_gate (
                .clk        (clk),
                .enable     (hdr_d_rsp_v & (header_pos == position)),
                .test_enable(scan_en),
                .gated_clk  (addr_clk)
            );

            always @(posedge addr_clk) begin
                addr <= hdr_d_rsp_addr;
            end

            assign line_addr[position] = addr;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Fabric write output

    wire         out_data_clk;
    wire         out_addr_clk;
    reg  [255:0] out_data;
    reg  [41:0]  out_addr;
    reg  [7:0]   out_entry;

    sfb_clock_gate out_data_gate (
        .clk        (clk),
        .enable     (move),
        .test_enable(scan_en),
        .gated_clk  (out_data_clk)
    );

    sfb_clock_gate out_addr_gate (
        .clk        (clk),
        .enable     (move & ~slot_rd[0]),
        .test_enable(scan_en),
        .gated_clk  (out_addr_clk)
    );

    always @(posedge out_data_clk) begin
        out_data <= slot_data[slot_rd];
    end

    always @(posedge out_addr_clk) begin
        out_addr <= line_addr[head_pos];
        out_entry <= queue_entry[head_pos];
    end

    assign fab_wr_data = out_data;
    assign fab_wr_addr = out_addr;

    wire line_written = fab_wr_valid & fab_wr_ready & fab_wr_last;

    always @(posedge clk) begin
        if (rst) begin
            fab_wr_valid <= 1'b0;
            fab_wr_last <= 1'b0;
            dcl_done_v <= 1'b0;
            dcl_done_entry <= 8'd0;
            ev_fabric_write <= 1'b0;
        end else begin
            if (move) begin
                fab_wr_valid <= 1'b1;
                fab_wr_last <= slot_rd[0];
            end else if (fab_wr_ready) begin
                fab_wr_valid <= 1'b0;
            end
            dcl_done_v <= line_written;
            ev_fabric_write <= line_written;
            if (line_written) begin
                dcl_done_entry <= out_entry;
            end
        end
    end

endmodule
