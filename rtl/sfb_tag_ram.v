// Tag RAM wrapper

module sfb_tag_ram (
    input          clk,
    input          rd,
    input          wr,
    input  [5:0]   addr,
    input  [255:0] wdata,
    output [255:0] rdata
);

    // The macro has one port, so a cycle carries a read or a write, never both
    always @(posedge clk) begin
        assert (!(rd && wr));
    end

    fakeram7_64x256 ram (
        .rd_out (rdata),
        .addr_in(addr),
        .we_in  (wr),
        .wd_in  (wdata),
        .clk    (clk),
        .ce_in  (rd | wr)
    );

endmodule
