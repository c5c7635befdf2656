// Gates that the respin adds to flag an update of more than a sixteenth of a sample.
module update_flag (
  input  logic       sign,      // bit 15 of the limited update
  input  logic [7:0] update,    // low byte of the limited update
  output logic       flag       // D of the flag flop
);

  // The limited update is {sign, update} in nine bits. Its magnitude exceeds
  // 16 above 16 or below 240 - 256.
  assign flag = sign ? (update[7:4] != 4'hf) : ((update[7:5] != 3'd0) || (update[4] && (update[3:0] != 4'd0)));

endmodule
