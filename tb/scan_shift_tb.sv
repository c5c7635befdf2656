`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam real PERIOD      = 40.0;
  localparam int  MIN_COMPARE = 128;    // cycles of output that must follow the input

  // DESIGN
  logic              clk      = 1'b0;
  logic              host_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;
  logic              echo_ready;
  logic              rpt_valid;
  logic [63:0]       rpt_data;

  srr dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .host_clk   (host_clk),
    .host_rst_n (1'b1),
    .echo_valid (1'b0),
    .echo_data  (64'd0),
    .echo_ready (echo_ready),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (1'b0),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT
  // Both clocks rise together at 20 ns into each cycle. The input changes at
  // 5 ns and the output is sampled at 10 ns, so seen[k] holds the chain ends
  // after k edges and a chain of n flops gives seen[k] = sent[k - n].
  int                cycles = 1400;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    sent = new[cycles];
    seen = new[cycles];
    foreach (sent[k]) sent[k] = CHAINS'($urandom);

    for (int k = 0; k < cycles; k++) begin
      #(PERIOD / 8.0);
      scan_in = sent[k];
      #(PERIOD / 8.0);
      seen[k] = scan_out;
      #(PERIOD / 4.0);
      clk = 1'b1;
      host_clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      host_clk = 1'b0;
    end

    check_chains();
    $finish;
  end

  // LENGTHS
  // A chain's length is the one delay at which every later output bit equals
  // the input bit that many cycles before, X and Z never matching.
  task automatic check_chains();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int hits = 0;
      int length  = 0;
      for (int delay = 1; delay <= cycles - MIN_COMPARE; delay++) begin
        bit same = 1'b1;
        for (int k = delay; k < cycles && same; k++) begin
          if (seen[k][chain] !== sent[k - delay][chain]) same = 1'b0;
        end
        if (same) begin
          hits++;
          length = delay;
        end
      end
      if (hits == 1) begin
        $display("chain %0d length %0d", chain, length);
      end else begin
        $error("chain %0d returns its pattern at %0d delays up to %0d cycles", chain, hits, cycles - MIN_COMPARE);
        failed++;
      end
    end
    if (failed) $display("SHIFT FAIL");
    else $display("SHIFT PASS");
  endtask

endmodule
