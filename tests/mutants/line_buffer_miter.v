// Line buffer miter

module line_buffer_miter #(
    parameter DATA_WHEN_VALID = 0
) (
    input          clk,
    input          rst,
    input          lb_wr0_v,
    input  [7:0]   lb_wr0_entry,
    input  [255:0] lb_wr0_data,
    input          lb_wr1_v,
    input  [7:0]   lb_wr1_entry,
    input  [255:0] lb_wr1_data,
    input          rd_p0_v,
    input  [7:0]   rd_p0_entry,
    input          rd_p1_v,
    input  [7:0]   rd_p1_entry,
    input          rd_d0_v,
    input  [7:0]   rd_d0_entry,
    input          rd_d1_v,
    input  [7:0]   rd_d1_entry,
    output         differ
);

    wire         gold_p0_r, gold_p1_r, gold_d0_r, gold_d1_r;
    wire         gold_p0_v, gold_p1_v, gold_d0_v, gold_d1_v;
    wire [255:0] gold_p0_data, gold_p1_data, gold_d0_data, gold_d1_data;
    wire         gate_p0_r, gate_p1_r, gate_d0_r, gate_d1_r;
    wire         gate_p0_v, gate_p1_v, gate_d0_v, gate_d1_v;
    wire [255:0] gate_p0_data, gate_p1_data, gate_d0_data, gate_d1_data;

    // Hold scan_en at 0 as in the func mode
    gold_line_buffer gold (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .lb_wr0_v    (lb_wr0_v),
        .lb_wr0_entry(lb_wr0_entry),
        .lb_wr0_data (lb_wr0_data),
        .lb_wr1_v    (lb_wr1_v),
        .lb_wr1_entry(lb_wr1_entry),
        .lb_wr1_data (lb_wr1_data),
        .rd_p0_v     (rd_p0_v),
        .rd_p0_entry (rd_p0_entry),
        .rd_p0_r     (gold_p0_r),
        .rd_p0_data  (gold_p0_data),
        .rd_p0_data_v(gold_p0_v),
        .rd_p1_v     (rd_p1_v),
        .rd_p1_entry (rd_p1_entry),
        .rd_p1_r     (gold_p1_r),
        .rd_p1_data  (gold_p1_data),
        .rd_p1_data_v(gold_p1_v),
        .rd_d0_v     (rd_d0_v),
        .rd_d0_entry (rd_d0_entry),
        .rd_d0_r     (gold_d0_r),
        .rd_d0_data  (gold_d0_data),
        .rd_d0_data_v(gold_d0_v),
        .rd_d1_v     (rd_d1_v),
        .rd_d1_entry (rd_d1_entry),
        .rd_d1_r     (gold_d1_r),
        .rd_d1_data  (gold_d1_data),
        .rd_d1_data_v(gold_d1_v)
    );

    gate_line_buffer gate (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .lb_wr0_v    (lb_wr0_v),
        .lb_wr0_entry(lb_wr0_entry),
        .lb_wr0_data (lb_wr0_data),
        .lb_wr1_v    (lb_wr1_v),
        .lb_wr1_entry(lb_wr1_entry),
        .lb_wr1_data (lb_wr1_data),
        .rd_p0_v     (rd_p0_v),
        .rd_p0_entry (rd_p0_entry),
        .rd_p0_r     (gate_p0_r),
        .rd_p0_data  (gate_p0_data),
        .rd_p0_data_v(gate_p0_v),
        .rd_p1_v     (rd_p1_v),
        .rd_p1_entry (rd_p1_entry),
        .rd_p1_r     (gate_p1_r),
        .rd_p1_data  (gate_p1_data),
        .rd_p1_data_v(gate_p1_v),
        .rd_d0_v     (rd_d0_v),
        .rd_d0_entry (rd_d0_entry),
        .rd_d0_r     (gate_d0_r),
        .rd_d0_data  (gate_d0_data),
        .rd_d0_data_v(gate_d0_v),
        .rd_d1_v     (rd_d1_v),
        .rd_d1_entry (rd_d1_entry),
        .rd_d1_r     (gate_d1_r),
        .rd_d1_data  (gate_d1_data),
        .rd_d1_data_v(gate_d1_v)
    );

    // Compare the handshakes and the group 1 data in every cycle
    wire control_differ = {gold_p0_r, gold_p1_r, gold_d0_r, gold_d1_r, gold_p0_v, gold_p1_v, gold_d0_v, gold_d1_v}
                       != {gate_p0_r, gate_p1_r, gate_d0_r, gate_d1_r, gate_p0_v, gate_p1_v, gate_d0_v, gate_d1_v};
    wire group1_differ = (gold_p1_data != gate_p1_data) || (gold_d1_data != gate_d1_data);

    // Compare the group 0 data in every cycle, or only while a group 0 read is valid
    wire group0_valid = gold_p0_v || gold_d0_v || (DATA_WHEN_VALID == 0);
    wire group0_differ = group0_valid && ((gold_p0_data != gate_p0_data) || (gold_d0_data != gate_d0_data));

    assign differ = control_differ || group1_differ || group0_differ;

endmodule
