// Detector variance of the four lanes of a beat.
module iti_variance #(
  parameter int TAPS = 9,
  localparam int SPAN = TAPS + 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [TAPS-1:0][9:0]   tap_select,
  input  logic [SPAN-1:0][6:0]   variance_select,
  input  logic                   e2_valid,
  output logic [3:0][5:0]        variance
);

  // V1 SQUARES

  // T^2 = F^2 + T[9] x (2F + 1) with F = T[8:0] xor T[9], so the squarer sees a 9-bit magnitude.
  // The stage attribute makes synthesis name the flops after these registers when it flattens the hierarchy.
  (* stage = "V1" *) logic [18:0] v1_square [TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_square
    logic [8:0]       folded;
    logic [5:0][18:0] term;
    logic [1:0][18:0] pair;

    assign folded = tap_select[t][8:0] ^ {9{tap_select[t][9]}};

    always_comb begin
      term = '0;
      for (int i = 0; i < 9; i++) begin
        term[4][2 * i] = folded[i];
      end
      // Cross products of row i and row i + 4 do not overlap, so they share a vector
      for (int i = 0; i < 8; i++) begin
        for (int k = i + 1; k < 9; k++) begin
          term[i % 4] = term[i % 4] | (19'(folded[i] & folded[k]) << (i + k + 1));
        end
      end
      term[5] = 19'({folded, 1'b1} & {10{tap_select[t][9]}});
    end

    iti_compressor #(
      .COUNT(6),
      .WIDTH(19),
      .OUTPUTS(2)
    ) u_compressor (
      .operand(term),
      .result(pair)
    );

    logic [18:0] square;

    iti_adder #(
      .WIDTH(19)
    ) u_adder (
      .first(pair[0]),
      .second(pair[1]),
      .carry_in(1'b0),
      .sum(square)
    );

    always_ff @(posedge clk) begin
      v1_square[t] <= square;
    end
  end

  // V1 TERMS

  // The variance terms are registered as Booth digits, v being 0 to 64 so the top digit is never negative
  (* stage = "V1" *) logic [3:0] v1_negative [SPAN];
  (* stage = "V1" *) logic [3:0] v1_one [SPAN];
  (* stage = "V1" *) logic [3:0] v1_two [SPAN];

  for (genvar p = 0; p < SPAN; p++) begin : g_term
    logic [3:0] negative;
    logic [3:0] times_one;
    logic [3:0] times_two;

    iti_booth_encoder #(
      .DIGITS(4)
    ) u_encoder (
      .multiplier({1'b0, variance_select[p]}),
      .negative(negative),
      .times_one(times_one),
      .times_two(times_two)
    );

    always_ff @(posedge clk) begin
      v1_negative[p] <= negative;
      v1_one[p] <= times_one;
      v1_two[p] <= times_two;
    end
  end

  // V2 PRODUCTS

  // R' above 255 saturates q anyway, so each product keeps R'[7:0] and an overflow bit
  (* stage = "V2" *) logic [7:0] v2_product [4][TAPS];
  (* stage = "V2" *) logic       v2_overflow [4][TAPS];

  for (genvar j = 0; j < 4; j++) begin : g_product_lane
    for (genvar t = 0; t < TAPS; t++) begin : g_product_tap
      logic [3:0][24:0] row;
      logic [1:0][24:0] pair;
      logic [14:0]      product;

      iti_booth_rows #(
        .MULTIPLICAND(20),
        .DIGITS(4),
        .WIDTH(25)
      ) u_rows (
        .multiplicand({1'b0, v1_square[t]}),
        .negative(v1_negative[j + t]),
        .times_one(v1_one[j + t]),
        .times_two(v1_two[j + t]),
        .row(row)
      );

      iti_compressor #(
        .COUNT(4),
        .WIDTH(25),
        .OUTPUTS(2)
      ) u_compressor (
        .operand(row),
        .result(pair)
      );

      iti_adder #(
        .WIDTH(25),
        .TRUNCATE(10)
      ) u_adder (
        .first(pair[0]),
        .second(pair[1]),
        .carry_in(1'b0),
        .sum(product)
      );

      always_ff @(posedge clk) begin
        v2_product[j][t] <= product[7:0];
        v2_overflow[j][t] <= |product[14:8];
      end
    end
  end

  // VARIANCE

  logic [5:0] rounded [4];

  for (genvar j = 0; j < 4; j++) begin : g_sum_lane
    logic [TAPS-1:0][11:0] term;
    logic [1:0][11:0]      pair;
    logic [9:0]            total;
    logic                  overflow;

    for (genvar t = 0; t < TAPS; t++) begin : g_term
      assign term[t] = 12'(v2_product[j][t]);
    end

    iti_compressor #(
      .COUNT(TAPS),
      .WIDTH(12),
      .OUTPUTS(2)
    ) u_compressor (
      .operand(term),
      .result(pair)
    );

    // (V + 2) / 4, with the +2 as the carry in and bit 0 of the carry vector, which is always zero
    iti_adder #(
      .WIDTH(12),
      .TRUNCATE(2)
    ) u_adder (
      .first(pair[0]),
      .second(pair[1] | 12'd1),
      .carry_in(1'b1),
      .sum(total)
    );

    always_comb begin
      overflow = |total[9:6];
      for (int t = 0; t < TAPS; t++) begin
        overflow = overflow | v2_overflow[j][t];
      end
      rounded[j] = overflow ? 6'd63 : total[5:0];
    end
  end

  // Output register, zero in a cycle without a beat
  (* stage = "variance" *) logic [5:0] variance_value [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (rst || !e2_valid) begin
        variance_value[j] <= '0;
      end else begin
        variance_value[j] <= rounded[j];
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_variance
    assign variance[j] = variance_value[j];
  end

endmodule
