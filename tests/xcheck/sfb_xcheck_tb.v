// Four-state reset check

`timescale 1ns / 1ps

module sfb_xcheck_tb;

    localparam RESET_CYCLES = 64;
    localparam IDLE_CYCLES = 400;
    localparam ACCESS_CYCLES = 400;

    reg          clk = 1'b0;
    reg          reg_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          reg_rst_n = 1'b0;
    reg          reg_req = 1'b0;
    reg          reg_write = 1'b0;
    reg  [7:0]   reg_addr = 8'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    reg  [31:0]  expected_id;
    wire         fab_req_ready;
    wire         fab_wr_valid;
    wire [41:0]  fab_wr_addr;
    wire         fab_wr_last;
    wire [255:0] fab_wr_data;
    wire         d2d_tx_valid;
    wire         d2d_tx_start;
    wire [255:0] d2d_tx_data;
    wire [7:0]   scan_out;

    integer samples = 0;
    integer failures = 0;
    integer cycle;
    reg     checking = 1'b0;

    // Run clk at 1 GHz and reg_clk at 100 MHz with an offset phase
    always #0.5 clk = ~clk;

    initial begin
        #3.3;
        forever #5 reg_clk = ~reg_clk;
    end

    shkhara_sfb dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .fab_req_valid (1'b0),
        .fab_req_ready (fab_req_ready),
        .fab_req_addr  (42'd0),
        .fab_req_target(4'd0),
        .fab_req_class (1'b0),
        .fab_req_last  (1'b0),
        .fab_req_data  (256'd0),
        .fab_wr_valid  (fab_wr_valid),
        .fab_wr_ready  (1'b1),
        .fab_wr_addr   (fab_wr_addr),
        .fab_wr_last   (fab_wr_last),
        .fab_wr_data   (fab_wr_data),
        .d2d_tx_valid  (d2d_tx_valid),
        .d2d_tx_ready  (1'b1),
        .d2d_tx_start  (d2d_tx_start),
        .d2d_tx_data   (d2d_tx_data),
        .d2d_rx_valid  (1'b0),
        .d2d_rx_data   (64'd0),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

`ifdef XCHECK_BREAK
    // Leave the reg_ack flop without reset to prove the check can fail
    initial begin
        force dut.u_regs.front_ack = 1'bx;
        wait (reg_rst_n === 1'b1);
        wait (dut.reg_rst === 1'b0);
        release dut.u_regs.front_ack;
    end
`endif

    // Sample every control output once per clk cycle
    task report_unknown;
        input [8*16-1:0] name;
        input            value;
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                failures = failures + 1;
                if (failures <= 20) begin
                    $display("xcheck: cycle %0d after release, %0s is %b", samples, name, value);
                end
            end
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            report_unknown("fab_req_ready", fab_req_ready);
            report_unknown("fab_wr_valid", fab_wr_valid);
            report_unknown("fab_wr_last", fab_wr_last);
            report_unknown("d2d_tx_valid", d2d_tx_valid);
            report_unknown("d2d_tx_start", d2d_tx_start);
            report_unknown("reg_ack", reg_ack);
            samples = samples + 1;
        end
    end

    initial begin
        // Take the revision's ID from the command line
        if (!$value$plusargs("expected_id=%h", expected_id)) begin
            $display("xcheck: no +expected_id given");
            $display("XCHECK FAIL");
            $finish;
        end

        $display("xcheck: holding both resets for %0d clk cycles", RESET_CYCLES);
        repeat (RESET_CYCLES) @(posedge clk);

        // Release both resets and start sampling
        @(negedge clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        checking = 1'b1;
        $display("xcheck: resets released, sampling %0d idle cycles", IDLE_CYCLES);
        repeat (IDLE_CYCLES) @(posedge clk);

        // Read the ID register so reg_ack is seen to toggle
        $display("xcheck: reading ID through the register port");
        @(negedge reg_clk);
        reg_addr = 8'h04;
        reg_req = 1'b1;
        cycle = 0;
        while (reg_ack !== 1'b1 && cycle < ACCESS_CYCLES) begin
            @(posedge clk);
            cycle = cycle + 1;
        end
        if (reg_ack !== 1'b1) begin
            failures = failures + 1;
            $display("xcheck: reg_ack did not rise within %0d cycles", ACCESS_CYCLES);
        end else if (reg_rdata !== expected_id) begin
            failures = failures + 1;
            $display("xcheck: ID read %h, expected %h", reg_rdata, expected_id);
        end
        @(negedge reg_clk);
        reg_req = 1'b0;
        repeat (ACCESS_CYCLES) @(posedge clk);

        // Report
        $display("xcheck: %0d samples, %0d failures", samples, failures);
        if (failures == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
