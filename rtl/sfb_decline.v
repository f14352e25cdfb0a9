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
    input      [7:0]   hdr_d_rsp_entry,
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
    // Entry queue

    reg [7:0] queue_entry [0:3];
    reg [1:0] queue_head;
    reg [1:0] queue_tail;
    reg [2:0] queue_count;

    wire queue_push = dcl_v & dcl_r;
    wire queue_pop;

    assign dcl_r = ~queue_count[2];

    always @(posedge clk) begin
        if (queue_push) begin
            queue_entry[queue_tail] <= dcl_entry;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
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
    // Slots are reserved in order, one beat at a time, so even slots always
    // hold beat 0 and odd slots beat 1. A slot is reserved when its line
    // buffer read is accepted and freed when it moves to the output. Each
    // slot pair has an address register, filled by a header read that is
    // issued for the head line alongside its beat 0 read.

    reg  [3:0] slot_busy;
    reg  [3:0] slot_filled;
    reg  [1:0] slot_wr;
    reg  [1:0] slot_rd;
    reg        capture0;
    reg        capture1;

    reg  [1:0] addr_busy;
    reg  [1:0] addr_filled;
    reg  [7:0] addr_entry [0:1];
    reg        header_ptr;
    reg        header_done;

    wire       queue_ready = |queue_count;
    wire [7:0] head_entry = queue_entry[queue_head];
    wire       slot_free = ~slot_busy[slot_wr];

    assign rd_d0_v = queue_ready & ~slot_wr[0] & slot_free;
    assign rd_d0_entry = head_entry;
    assign rd_d1_v = queue_ready & slot_wr[0] & slot_free & header_done;
    assign rd_d1_entry = head_entry;

    assign hdr_d_req_v = queue_ready & ~header_done & ~addr_busy[header_ptr];
    assign hdr_d_req_entry = head_entry;

    wire reserve0 = rd_d0_v & rd_d0_r;
    wire reserve1 = rd_d1_v & rd_d1_r;
    wire header_take = hdr_d_req_v & hdr_d_req_r;

    assign queue_pop = reserve1;

    // output register handshake
    wire       out_free = ~fab_wr_valid | fab_wr_ready;
    wire       head_ready = slot_busy[slot_rd] & slot_filled[slot_rd] & (slot_rd[0] | addr_filled[slot_rd[1]]);
    wire       move = head_ready & out_free;

    // header response goes to the address register waiting for its entry
    wire       addr_slot = addr_busy[1] & ~addr_filled[1] & (addr_entry[1] == hdr_d_rsp_entry);

    always @(posedge clk) begin
        if (rst) begin
            slot_busy <= 4'b0000;
            slot_filled <= 4'b0000;
            slot_wr <= 2'd0;
            slot_rd <= 2'd0;
            capture0 <= 1'b0;
            capture1 <= 1'b0;
            addr_busy <= 2'b00;
            addr_filled <= 2'b00;
            header_ptr <= 1'b0;
            header_done <= 1'b0;
        end else begin
            // reserve
            if (reserve0 | reserve1) begin
                slot_busy[slot_wr] <= 1'b1;
                slot_filled[slot_wr] <= 1'b0;
                slot_wr <= slot_wr + 2'd1;
            end

            // fill in request order
            if (rd_d0_data_v) begin
                slot_filled[{capture0, 1'b0}] <= 1'b1;
                capture0 <= ~capture0;
            end
            if (rd_d1_data_v) begin
                slot_filled[{capture1, 1'b1}] <= 1'b1;
                capture1 <= ~capture1;
            end

            // drain
            if (move) begin
                slot_busy[slot_rd] <= 1'b0;
                slot_rd <= slot_rd + 2'd1;
            end

            // header of the head line
            if (hdr_d_rsp_v) begin
                addr_filled[addr_slot] <= 1'b1;
            end
            if (move & ~slot_rd[0]) begin
                addr_busy[slot_rd[1]] <= 1'b0;
                addr_filled[slot_rd[1]] <= 1'b0;
            end
            if (header_take) begin
                addr_busy[header_ptr] <= 1'b1;
                header_ptr <= ~header_ptr;
            end
            if (queue_pop) begin
                header_done <= 1'b0;
            end else if (header_take) begin
                header_done <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (header_take) begin
            addr_entry[header_ptr] <= head_entry;
        end
    end

    // slot data and addresses
    wire [255:0] slot_data [0:3];
    wire [41:0]  slot_addr [0:1];

    wire [3:0] slot_load = {rd_d1_data_v & capture1, rd_d0_data_v & capture0, rd_d1_data_v & ~capture1, rd_d0_data_v & ~capture0};

    genvar pair;
    generate
        for (pair = 0; pair < 2; pair = pair + 1) begin : slot_pair
            wire         beat0_clk;
            wire         beat1_clk;
            wire         addr_clk;
            reg  [255:0] beat0;
            reg  [255:0] beat1;
            reg  [41:0]  addr;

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

            sfb_clock_gate addr_gate (
                .clk        (clk),
                .enable     (hdr_d_rsp_v & (addr_slot == pair)),
                .test_enable(scan_en),
                .gated_clk  (addr_clk)
            );

            always @(posedge beat0_clk) begin
                beat0 <= rd_d0_data;
            end

            always @(posedge beat1_clk) begin
                beat1 <= rd_d1_data;
            end

            always @(posedge addr_clk) begin
                addr <= hdr_d_rsp_addr;
            end

            assign slot_data[2 * pair] = beat0;
            assign slot_data[2 * pair + 1] = beat1;
            assign slot_addr[pair] = addr;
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
        out_addr <= slot_addr[slot_rd[1]];
        out_entry <= addr_entry[slot_rd[1]];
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
