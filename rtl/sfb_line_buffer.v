// Line buffer

module sfb_line_buffer (
    input          clk,
    input          rst,
    input          scan_en,

    // writes from ingress
    input          lb_wr0_v,
    input  [7:0]   lb_wr0_entry,
    input  [255:0] lb_wr0_data,
    input          lb_wr1_v,
    input  [7:0]   lb_wr1_entry,
    input  [255:0] lb_wr1_data,

    // packer reads
    input          rd_p0_v,
    input  [7:0]   rd_p0_entry,
    output         rd_p0_r,
    output [255:0] rd_p0_data,
    output reg     rd_p0_data_v,
    input          rd_p1_v,
    input  [7:0]   rd_p1_entry,
    output         rd_p1_r,
    output [255:0] rd_p1_data,
    output reg     rd_p1_data_v,

    // decline reads
    input          rd_d0_v,
    input  [7:0]   rd_d0_entry,
    output         rd_d0_r,
    output [255:0] rd_d0_data,
    output reg     rd_d0_data_v,
    input          rd_d1_v,
    input  [7:0]   rd_d1_entry,
    output         rd_d1_r,
    output [255:0] rd_d1_data,
    output reg     rd_d1_data_v
);

    // arbitrate each group: write, then p, then d
    assign rd_p0_r = rd_p0_v & ~lb_wr0_v;
    assign rd_d0_r = rd_d0_v & ~lb_wr0_v & ~rd_p0_v;
    assign rd_p1_r = rd_p1_v & ~lb_wr1_v;
    assign rd_d1_r = rd_d1_v & ~lb_wr1_v & ~rd_p1_v;

    wire [1:0] group_write = {lb_wr1_v, lb_wr0_v};
    wire [1:0] group_read = {rd_p1_r | rd_d1_r, rd_p0_r | rd_d0_r};

    wire [7:0] group_addr [0:1];

    assign group_addr[0] = lb_wr0_v ? lb_wr0_entry : (rd_p0_v ? rd_p0_entry : rd_d0_entry);
    assign group_addr[1] = lb_wr1_v ? lb_wr1_entry : (rd_p1_v ? rd_p1_entry : rd_d1_entry);

    wire [255:0] group_wdata [0:1];
    wire [255:0] group_rdata [0:1];

    assign group_wdata[0] = lb_wr0_data;
    assign group_wdata[1] = lb_wr1_data;

    // eight macros, four per beat
    genvar ram_index;
    generate
        for (ram_index = 0; ram_index < 8; ram_index = ram_index + 1) begin : line_ram
            sfb_line_ram u_line_ram (
                .clk  (clk),
                .ce   (group_write[ram_index / 4] | group_read[ram_index / 4]),
                .we   (group_write[ram_index / 4]),
                .addr (group_addr[ram_index / 4]),
                .wdata(group_wdata[ram_index / 4][64 * (ram_index % 4) +: 64]),
                .rdata(group_rdata[ram_index / 4][64 * (ram_index % 4) +: 64])
            );
        end
    endgenerate

    // track reads one cycle to the RAM output
    reg [1:0] read_p;
    reg [1:0] read_d;

    always @(posedge clk) begin
        if (rst) begin
            read_p <= 2'b00;
            read_d <= 2'b00;
            rd_p0_data_v <= 1'b0;
            rd_p1_data_v <= 1'b0;
            rd_d0_data_v <= 1'b0;
            rd_d1_data_v <= 1'b0;
        end else begin
            read_p <= {rd_p1_r, rd_p0_r};
            read_d <= {rd_d1_r, rd_d0_r};
            rd_p0_data_v <= read_p[0];
            rd_p1_data_v <= read_p[1];
            rd_d0_data_v <= read_d[0];
            rd_d1_data_v <= read_d[1];
        end
    end

    // register the RAM output once per group, shared by both requesters
    wire [255:0] group_data [0:1];

    genvar group;
    generate
        for (group = 0; group < 2; group = group + 1) begin : output_stage
            wire         data_clk;
            reg  [255:0] data;

            sfb_clock_gate data_gate (
                .clk        (clk),
                .enable     (read_p[group] | read_d[group]),
                .test_enable(scan_en),
                .gated_clk  (data_clk)
            );

            always @(posedge data_clk) begin
                data <= group_rdata[group];
            end

            assign group_data[group] = data;
        end
    endgenerate

    assign rd_p0_data = group_data[0];
    assign rd_d0_data = group_data[0];
    assign rd_p1_data = group_data[1];
    assign rd_d1_data = group_data[1];

endmodule
