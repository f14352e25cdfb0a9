// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;
  parameter int CHAINS = 8;
  parameter int FLOPS = 0;
  parameter int MAX_LENGTH = 64;
  localparam int CYCLES = 2 * MAX_LENGTH + 64;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  int length [CHAINS];
  real reg_clock_lead = 0.0;

  `DUT dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift both clocks at 100 MHz
  // A +reg_clock_lead in ns moves reg_clk ahead of clk (behind it when
  // negative), which only chains with lockup latches survive.
  initial begin
    void'($value$plusargs("reg_clock_lead=%f", reg_clock_lead));
    if (reg_clock_lead == 0.0) begin
      forever begin
        #5;
        clk = ~clk;
        reg_clk = ~reg_clk;
      end
    end else begin
      fork
        forever begin
          #5;
          clk = ~clk;
        end
        begin
          #(5.0 - reg_clock_lead);
          forever begin
            reg_clk = ~reg_clk;
            #5;
          end
        end
      join
    end
  end

  // Check one chain against a delay in cycles
  // A chain of d flops returns bit t of scan_in at sample t + d - 1,
  // inverted when d is odd because every scan flop has only QN.
  function automatic bit returns_copy(int chain, int delay);
    for (int t = delay - 1; t < CYCLES; t++) begin
      if (seen[chain][t] != (sent[chain][t - delay + 1] ^ delay[0]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int unsigned seed;
    int total;
    int shortest;
    int longest;
    int failures;

    $display("scan: %0d chains, %0d scan flops in the netlist, %0d shift cycles, reg_clk %0.1f ns ahead",
             CHAINS, FLOPS, CYCLES, reg_clock_lead);
    seed = 32'h5fb0_0100;
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < CYCLES; t++) begin
        seed = seed * 1664525 + 1013904223;
        sent[c][t] = seed[16];
      end
    end

    // Shift the patterns through every chain at once
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = sent[c][t];
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++)
        seen[c][t] = scan_out[c];
      if (t % 1000 == 999)
        $display("scan: %0d cycles shifted", t + 1);
    end

    // Measure each chain
    failures = 0;
    total = 0;
    shortest = MAX_LENGTH + 1;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      for (int d = 1; d <= MAX_LENGTH && length[c] == 0; d++) begin
        if (returns_copy(c, d))
          length[c] = d;
      end
      if (length[c] == 0) begin
        $display("FAIL scan: chain %0d returns no shifted copy of its input within %0d cycles", c, MAX_LENGTH);
        failures++;
      end else begin
        $display("scan: chain %0d shifts through %0d flops, output %0s", c, length[c],
                 length[c][0] ? "inverted" : "true");
        total += length[c];
        shortest = length[c] < shortest ? length[c] : shortest;
        longest = length[c] > longest ? length[c] : longest;
      end
    end

    // Every scan flop on exactly one chain, chains balanced
    if (failures == 0 && total != FLOPS) begin
      $display("FAIL scan: chains hold %0d flops, the netlist has %0d", total, FLOPS);
      failures++;
    end
    if (failures == 0 && longest - shortest > 1) begin
      $display("FAIL scan: chain lengths range from %0d to %0d", shortest, longest);
      failures++;
    end

    if (failures == 0) begin
      $display("PASS scan: %0d chains of %0d to %0d flops, %0d flops in all", CHAINS, shortest, longest, total);
      $finish;
    end else begin
      $fatal(1, "FAIL scan: %0d checks failed", failures);
    end
  end
endmodule
