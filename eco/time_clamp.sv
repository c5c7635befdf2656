// Gates that the respin adds to limit the solver's time update to half a sample.
module time_clamp (
  input  logic [15:0] delta,    // stage12_delta as registered
  output logic [7:0]  clamped   // low byte of the limited update
);

  logic above;
  logic below;

  // The limited update is -128 to 128, so its bits 15 to 8 all equal the sign
  // of delta and need no gate. Either limit gives a low byte of 8'h80.
  assign above = !delta[15] && (delta[14:0] > 15'd128);
  assign below = delta[15] && (delta[14:0] < 15'h7f80);
  assign clamped = (above || below) ? 8'h80 : delta[7:0];

endmodule
