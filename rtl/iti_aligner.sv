// Alignment shifter that takes the eight LLRs of two entries from two consecutive words.
module iti_aligner (
  input  logic            clk,
  input  logic [127:0]    word_low,
  input  logic [127:0]    word_high,
  input  logic [3:0]      shift,
  input  logic [7:0]      lane_inside,
  output logic [7:0][7:0] llr
);

  logic [31:0][7:0] joined;
  logic [7:0][7:0]  aligned;

  assign joined = {word_high, word_low};

  // Positions outside the sector read as LLR 0, whatever an unread bank returns
  for (genvar m = 0; m < 8; m++) begin : g_lane
    logic [4:0] pick;

    assign pick = {1'b0, shift} + 5'(m);
    assign aligned[m] = lane_inside[m] ? joined[pick] : 8'd0;
  end

  always_ff @(posedge clk) begin
    llr <= aligned;
  end

endmodule
