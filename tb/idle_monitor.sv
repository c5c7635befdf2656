// Bound into the main testbench to log each report and beat taken, and each reset edge.
module idle_monitor (
  input logic clk,
  input logic host_clk,
  input logic rst_n,
  input logic host_rst_n,
  input logic echo_valid,
  input logic echo_ready,
  input logic rpt_valid,
  input logic rpt_ready
);

  always @(posedge host_clk)
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) $display("MONITOR report %0.1f", $realtime);

  always @(posedge clk)
    if (echo_valid === 1'b1 && echo_ready === 1'b1) $display("MONITOR beat %0.1f", $realtime);

  always @(rst_n) $display("MONITOR rst_n %b %0.1f", rst_n, $realtime);
  always @(host_rst_n) $display("MONITOR host_rst_n %b %0.1f", host_rst_n, $realtime);

endmodule

bind srr_tb idle_monitor monitor (.*);
