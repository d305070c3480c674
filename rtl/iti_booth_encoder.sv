// Radix-4 Booth recoding of a two's complement multiplier.
module iti_booth_encoder #(
  parameter int DIGITS = 4
) (
  input  logic [2*DIGITS-1:0] multiplier,
  output logic [DIGITS-1:0]   negative,
  output logic [DIGITS-1:0]   times_one,
  output logic [DIGITS-1:0]   times_two
);

  // Digit i is -2 x high + middle + low
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    if (i == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = multiplier[2 * i - 1];
    end
    assign middle = multiplier[2 * i];
    assign high = multiplier[2 * i + 1];

    assign negative[i] = high & ~(middle & low);
    assign times_one[i] = middle ^ low;
    assign times_two[i] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
