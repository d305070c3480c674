// Scaling and symbol lookup of one LLR.
module iti_mapper (
  input  logic [7:0] llr,
  input  logic [1:0] scale,
  output logic [6:0] symbol,
  output logic [6:0] variance
);

  // SATURATION

  logic signed [7:0] level;
  logic              negative;

  // -128 is taken as -127 so that the scale is symmetric
  assign level = (llr == 8'h80) ? 8'sh81 : llr;
  assign negative = level[7];

  // SCALING

  logic signed [11:0] extended;
  logic signed [11:0] part;
  logic signed [11:0] sum;
  logic signed [7:0]  scaled;
  logic [6:0]         magnitude;

  assign extended = 12'(level);

  // Code 0 uses 8L + 4L + 4L, so every code is one three-term sum
  always_comb begin
    case (scale)
      2'd0: part = extended <<< 2;
      2'd1: part = extended <<< 1;
      2'd2: part = extended;
      default: part = '0;
    endcase
  end

  assign sum = (extended <<< 3) + (extended <<< 2) + part;
  assign scaled = 8'(sum >>> 4);
  assign magnitude = negative ? 7'(-scaled) : 7'(scaled);

  // TABLE

  logic [5:0] table_symbol;

  iti_symbol_table u_table (
    .magnitude(magnitude),
    .symbol(table_symbol),
    .variance(variance)
  );

  // A negative LLR always scales to a negative value, so its sign selects the negation
  assign symbol = negative ? -{1'b0, table_symbol} : {1'b0, table_symbol};

endmodule
