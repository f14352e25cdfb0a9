// Register port

module sfb_regs #(
    parameter TRACKER_ENTRIES    = 256,
    parameter CREDIT_LIMIT_RESET = 16
) (
    input          clk,
    input          rst,
    input          reg_rst_core,
    input          scan_en,

    input          reg_clk,
    input          reg_rst,
    input          reg_req,
    input          reg_write,
    input  [7:0]   reg_addr,
    // No register is wider than 16 bits, so the upper write data is left unread.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [31:0]  reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output         reg_ack,
    output [31:0]  reg_rdata,

    output [127:0] cfg_credit_limit,
    output [2:0]   cfg_retry_limit,
    output [15:0]  cfg_quiet_cycles,
    output         ctl_start,

    input          sts_started,
    input          sts_quiet_done,
    input  [127:0] sts_credit_count,
    input  [8:0]   sts_live_count,

    input          ev_accept,
    input          ev_issue,
    input          ev_reissue,
    input          ev_flit,
    input          ev_ack,
    input          ev_retry,
    input          ev_decline,
    input          ev_fabric_write,
    input          ev_unexpected,
    input          ev_credit_overflow,
    input          ev_drop
);

    localparam COUNTERS = 11;
    localparam [31:0] BLOCK_ID = 32'h5FB00100;
    localparam [7:0] OVERFLOW_SLOTS = 8'd96;

    reg         front_req;
    reg         front_ack;
    reg         front_write;
    reg  [7:0]  front_addr;
    reg  [15:0] front_wdata;
    reg  [31:0] front_rdata;
    reg         access_pending;
    reg         access_write;
    reg  [7:0]  access_addr;
    reg  [15:0] access_wdata;
    reg  [31:0] read_hold;
    reg  [31:0] read_value;
    reg         core_ack;
    wire        req_synced;
    reg         start_taken;
    wire        ack_synced;
    wire        front_start;
    wire        front_done;
    wire        front_capture_clk;
    wire        front_rdata_clk;

    assign front_start = reg_req & ~front_req & ~front_ack & ~ack_synced;
    assign front_done = front_req & ack_synced;

    // Hold request and response
    always @(posedge reg_clk) begin
        if (reg_rst) begin
            front_req <= 1'b0;
            front_ack <= 1'b0;
        end else if (front_start) begin
            front_req <= 1'b1;
        end else if (front_done) begin
            front_req <= 1'b0;
            front_ack <= 1'b1;
        end else if (front_ack && !reg_req) begin
            front_ack <= 1'b0;
        end
    end

    // Capture the access at the pins
    sfb_clock_gate u_front_capture_gate (
        .clk        (reg_clk),
        .enable     (front_start),
        .test_enable(scan_en),
        .gated_clk  (front_capture_clk)
    );

    always @(posedge front_capture_clk) begin
        front_write <= reg_write;
        front_addr <= reg_addr;
        front_wdata <= reg_wdata[15:0];
    end

    // Capture read data from the core
    sfb_clock_gate u_front_rdata_gate (
        .clk        (reg_clk),
        .enable     (front_done | reg_rst),
        .test_enable(scan_en),
        .gated_clk  (front_rdata_clk)
    );

    always @(posedge front_rdata_clk) begin
        if (reg_rst) begin
            front_rdata <= 32'd0;
        end else begin
            front_rdata <= read_hold;
        end
    end

    assign reg_ack = front_ack;
    assign reg_rdata = front_rdata;

    // Cross request and acknowledge
    sfb_sync #(
        .WIDTH(1)
    ) u_req_sync (
        .clk(clk),
        .d  (front_req),
        .q  (req_synced)
    );

    sfb_sync #(
        .WIDTH(1)
    ) u_ack_sync (
        .clk(reg_clk),
        .d  (core_ack),
        .q  (ack_synced)
    );

    // Core-side handshake
    // These flops sit on the register-port reset so that a core reset cannot
    // cut short an access the core has already taken.
    wire        access_take;
    wire        access_done;
    wire        access_clk;
    wire        hold_clk;

    assign access_take = req_synced & ~access_pending & ~core_ack & ~rst & ~reg_rst_core;
    assign access_done = access_pending & ~rst & ~reg_rst_core;

    always @(posedge clk) begin
        if (reg_rst_core) begin
            access_pending <= 1'b0;
            core_ack <= 1'b0;
        end else if (access_take) begin
            access_pending <= 1'b1;
        end else if (access_done) begin
            access_pending <= 1'b0;
            core_ack <= 1'b1;
        end else if (core_ack && !req_synced) begin
            core_ack <= 1'b0;
        end
    end

    // Register the crossed access
    sfb_clock_gate u_access_gate (
        .clk        (clk),
        .enable     (access_take),
        .test_enable(scan_en),
        .gated_clk  (access_clk)
    );

    always @(posedge access_clk) begin
        access_write <= front_write;
        access_addr <= front_addr;
        access_wdata <= front_wdata;
    end

    // Hold read data
    // Leave the read hold register without reset. Either reset acts in clk
    // about three cycles after its pin, while the reg_clk front end can still
    // take the read data on a later edge and would return a cleared value
    // with a valid acknowledge.
    sfb_clock_gate u_hold_gate (
        .clk        (clk),
        .enable     (access_done & ~access_write),
        .test_enable(scan_en),
        .gated_clk  (hold_clk)
    );

    always @(posedge hold_clk) begin
        read_hold <= read_value;
    end

    // Decode writes
    wire       write_strobe;
    wire [3:0] group;
    wire [3:0] index;

    assign write_strobe = access_done & access_write;
    assign group = access_addr[7:4];
    assign index = access_addr[3:0];

    wire write_control;
    wire write_quiet;
    wire write_retry;
    wire write_limit;
    wire write_counter;

    assign write_control = write_strobe & (access_addr == 8'h00);
    assign write_quiet = write_strobe & (access_addr == 8'h01);
    assign write_retry = write_strobe & (access_addr == 8'h02);
    assign write_limit = write_strobe & (group == 4'h1) & ~start_taken & ~sts_started;
    assign write_counter = write_strobe & (group == 4'h5) & (index < COUNTERS);

    // Configuration
    reg [15:0]  quiet_cycles;
    reg [2:0]   retry_limit;
    reg [127:0] credit_limit;
    reg         start_pulse;

    always @(posedge clk) begin
        if (rst) begin
            quiet_cycles <= 16'd1024;
        end else if (write_quiet) begin
            quiet_cycles <= access_wdata[15:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            retry_limit <= 3'd3;
        end else if (write_retry) begin
            retry_limit <= access_wdata[2:0];
        end
    end

    genvar target;
    generate
        for (target = 0; target < 16; target = target + 1) begin : gen_limit
            always @(posedge clk) begin
                if (rst) begin
                    credit_limit[8*target +: 8] <= CREDIT_LIMIT_RESET[7:0];
                end else if (write_limit && index == target) begin
                    credit_limit[8*target +: 8] <= access_wdata[7:0];
                end
            end
        end
    endgenerate

    // Accept START once, after the quiet period
    always @(posedge clk) begin
        if (rst) begin
            start_pulse <= 1'b0;
            start_taken <= 1'b0;
        end else if (write_control && access_wdata[0] && sts_quiet_done && !start_taken && !sts_started) begin
            start_pulse <= 1'b1;
            start_taken <= 1'b1;
        end else begin
            start_pulse <= 1'b0;
        end
    end

    assign cfg_quiet_cycles = quiet_cycles;
    assign cfg_retry_limit = retry_limit;
    assign cfg_credit_limit = credit_limit;
    assign ctl_start = start_pulse;

    // Event counters
    wire [COUNTERS-1:0] events;
    wire [32*COUNTERS-1:0] counter_bus;

    assign events[0] = ev_accept;
    assign events[1] = ev_issue;
    assign events[2] = ev_reissue;
    assign events[3] = ev_flit;
    assign events[4] = ev_ack;
    assign events[5] = ev_retry;
    assign events[6] = ev_decline;
    assign events[7] = ev_fabric_write;
    assign events[8] = ev_unexpected;
    assign events[9] = ev_credit_overflow;
    assign events[10] = ev_drop;

    genvar slot;
    generate
        for (slot = 0; slot < COUNTERS; slot = slot + 1) begin : gen_counter
            reg  [31:0] count;
            wire        clear;
            wire        count_clk;

            assign clear = write_counter & (index == slot);

            sfb_clock_gate u_gate (
                .clk        (clk),
                .enable     (events[slot] | clear | rst),
                .test_enable(scan_en),
                .gated_clk  (count_clk)
            );

            // Keep an event that lands on a clearing write, so none is lost
            always @(posedge count_clk) begin
                if (rst) begin
                    count <= 32'd0;
                end else if (clear) begin
                    count <= {31'd0, events[slot]};
                end else if (events[slot]) begin
                    count <= count + 32'd1;
                end
            end

            assign counter_bus[32*slot +: 32] = count;
        end
    endgenerate

    // Read multiplexer
    wire [8:0]  entries;
    wire [7:0]  live_entries;
    wire        tracker_empty;
    wire [31:0] status_word;
    wire [31:0] params_word;

    assign entries = TRACKER_ENTRIES;
    assign tracker_empty = (sts_live_count == 9'd0);
    assign live_entries = sts_live_count[8] ? 8'hFF : sts_live_count[7:0];
    assign status_word = {16'd0, live_entries, 5'd0, tracker_empty, sts_quiet_done, sts_started};
    assign params_word = {8'd0, OVERFLOW_SLOTS, 7'd0, entries};

    always @(*) begin
        read_value = 32'd0;
        case (group)
            4'h0: begin
                case (index)
                    4'h0: read_value = {30'd0, sts_quiet_done, sts_started};
                    4'h1: read_value = {16'd0, quiet_cycles};
                    4'h2: read_value = {29'd0, retry_limit};
                    4'h3: read_value = status_word;
                    4'h4: read_value = BLOCK_ID;
                    4'h5: read_value = params_word;
                    default: read_value = 32'd0;
                endcase
            end
            4'h1: read_value = {24'd0, credit_limit[8*index +: 8]};
            4'h2: read_value = {24'd0, sts_credit_count[8*index +: 8]};
            4'h5: begin
                if (index < COUNTERS) begin
                    read_value = counter_bus[32*index +: 32];
                end
            end
            default: read_value = 32'd0;
        endcase
    end

endmodule
