// Partial product rows of a radix-4 Booth multiplier.
module iti_booth_rows #(
  parameter int MULTIPLICAND = 10,  // multiplicand width, two's complement
  parameter int DIGITS = 4,
  parameter int WIDTH = 20
) (
  input  logic [MULTIPLICAND-1:0]      multiplicand,
  input  logic [DIGITS-1:0]            negative,
  input  logic [DIGITS-1:0]            times_one,
  input  logic [DIGITS-1:0]            times_two,
  output logic [DIGITS-1:0][WIDTH-1:0] row
);

  logic signed [MULTIPLICAND-1:0] value;
  logic        [WIDTH-1:0]        once;
  logic        [WIDTH-1:0]        twice;

  assign value = multiplicand;
  assign once = WIDTH'(value);
  assign twice = {once[WIDTH-2:0], 1'b0};

  // A negative digit takes the inverted row plus one, and the one sits in a free low bit of the next row.
  // The one of the last digit is left to the user, at bit 2 x DIGITS - 2.
  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [WIDTH-1:0] magnitude;
    logic [WIDTH-1:0] shifted;

    assign magnitude = ({WIDTH{times_one[i]}} & once) | ({WIDTH{times_two[i]}} & twice);
    assign shifted = (magnitude ^ {WIDTH{negative[i]}}) << (2 * i);

    if (i == 0) begin : g_first
      assign row[i] = shifted;
    end else begin : g_next
      assign row[i] = shifted | (WIDTH'(negative[i - 1]) << (2 * i - 2));
    end
  end

endmodule
