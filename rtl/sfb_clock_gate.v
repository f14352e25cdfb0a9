// Clock gate

module sfb_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    reg enable_latched;

    // Hold the enable while clk is high so the gated clock cannot glitch
    always_latch begin
        if (!clk) begin
            enable_latched = enable | test_enable;
        end
    end

    assign gated_clk = clk & enable_latched;

endmodule
