// Reset synchronizer

module sfb_reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output rst
);

    wire rst_synced;

    // Sample the raw reset as data because the kit's scan flops have no reset pin
    sfb_sync #(
        .WIDTH(1)
    ) u_sync (
        .clk(clk),
        .d  (~rst_n),
        .q  (rst_synced)
    );

    // Let the pin drive reset directly in scan modes
    assign rst = test_mode ? ~rst_n : rst_synced;

endmodule
