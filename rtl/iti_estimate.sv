// Interference estimate and residual of the four lanes of a beat.
module iti_estimate #(
  parameter int TAPS = 9,
  localparam int SPAN = TAPS + 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [TAPS-1:0][9:0]   tap_select,
  input  logic [SPAN-1:0][6:0]   symbol_select,
  input  logic [3:0][7:0]        sample,
  input  logic                   e2_valid,
  output logic [3:0]             error_negative,
  output logic [3:0][7:0]        residual
);

  // E1 PRODUCTS

  logic [SPAN-1:0][3:0] symbol_negative;
  logic [SPAN-1:0][3:0] symbol_one;
  logic [SPAN-1:0][3:0] symbol_two;

  for (genvar p = 0; p < SPAN; p++) begin : g_encoder
    iti_booth_encoder #(
      .DIGITS(4)
    ) u_encoder (
      .multiplier({symbol_select[p][6], symbol_select[p]}),
      .negative(symbol_negative[p]),
      .times_one(symbol_one[p]),
      .times_two(symbol_two[p])
    );
  end

  // Each product P' = floor(T x s / 16) is kept as two vectors and two low bits of the same sum.
  // The stage attribute makes synthesis name the flops after these registers when it flattens the hierarchy.
  (* stage = "E1" *) logic [15:0] e1_product_carry [4][TAPS];
  (* stage = "E1" *) logic [15:0] e1_product_sum [4][TAPS];
  (* stage = "E1" *) logic [1:0]  e1_product_low [4][TAPS];
  logic [7:0] e1_sample [4];

  for (genvar j = 0; j < 4; j++) begin : g_product_lane
    for (genvar t = 0; t < TAPS; t++) begin : g_product_tap
      logic [3:0][19:0] row;
      logic [1:0][19:0] pair;
      logic             nibble_carry;

      iti_booth_rows #(
        .MULTIPLICAND(10),
        .DIGITS(4),
        .WIDTH(20)
      ) u_rows (
        .multiplicand(tap_select[t]),
        .negative(symbol_negative[j + t]),
        .times_one(symbol_one[j + t]),
        .times_two(symbol_two[j + t]),
        .row(row)
      );

      iti_compressor #(
        .COUNT(4),
        .WIDTH(20),
        .OUTPUTS(2)
      ) u_compressor (
        .operand(row),
        .result(pair)
      );

      // Carry out of the four bits below the truncation
      always_comb begin
        nibble_carry = 1'b0;
        for (int b = 0; b < 4; b++) begin
          nibble_carry = (pair[0][b] & pair[1][b]) | ((pair[0][b] | pair[1][b]) & nibble_carry);
        end
      end

      always_ff @(posedge clk) begin
        e1_product_carry[j][t] <= pair[1][19:4];
        e1_product_sum[j][t] <= pair[0][19:4];
        e1_product_low[j][t] <= {symbol_negative[j + t][3], nibble_carry};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      e1_sample[j] <= sample[j];
    end
  end

  // E2 SUMS

  localparam int TERMS = 3 * TAPS;

  (* stage = "E2" *) logic [15:0] e2_sum [4][3];
  logic [7:0] e2_sample [4];

  for (genvar j = 0; j < 4; j++) begin : g_sum_lane
    logic [TERMS-1:0][15:0] term;
    logic [2:0][15:0]       partial;

    // The last Booth one of each product lands at bit 2, the nibble carry at bit 0
    for (genvar t = 0; t < TAPS; t++) begin : g_term
      assign term[2 * t] = e1_product_carry[j][t];
      assign term[2 * t + 1] = e1_product_sum[j][t];
      assign term[2 * TAPS + t] = {13'd0, e1_product_low[j][t][1], 1'b0, e1_product_low[j][t][0]};
    end

    iti_compressor #(
      .COUNT(TERMS),
      .WIDTH(16),
      .OUTPUTS(3)
    ) u_compressor (
      .operand(term),
      .result(partial)
    );

    always_ff @(posedge clk) begin
      for (int k = 0; k < 3; k++) begin
        e2_sum[j][k] <= partial[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      e2_sample[j] <= e1_sample[j];
    end
  end

  // RESIDUAL

  // 64 x - S + 32 is below 2^15 in magnitude, so it is formed modulo 2^16 with -S as the inverted vectors plus 3
  logic [9:0] rounded [4];
  logic [7:0] saturated [4];

  for (genvar j = 0; j < 4; j++) begin : g_residual_lane
    logic signed [13:0] scaled_sample;
    logic [3:0][15:0]   term;
    logic [1:0][15:0]   pair;

    assign scaled_sample = {e2_sample[j], 6'd35};
    assign term[0] = 16'(scaled_sample);
    assign term[1] = ~e2_sum[j][0];
    assign term[2] = ~e2_sum[j][1];
    assign term[3] = ~e2_sum[j][2];

    iti_compressor #(
      .COUNT(4),
      .WIDTH(16),
      .OUTPUTS(2)
    ) u_compressor (
      .operand(term),
      .result(pair)
    );

    iti_adder #(
      .WIDTH(16),
      .TRUNCATE(6)
    ) u_adder (
      .first(pair[0]),
      .second(pair[1]),
      .carry_in(1'b0),
      .sum(rounded[j])
    );
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (rounded[j][9:7] == 3'b000 || rounded[j][9:7] == 3'b111) begin
        saturated[j] = rounded[j][7:0];
      end else if (rounded[j][9]) begin
        saturated[j] = 8'h80;
      end else begin
        saturated[j] = 8'h7f;
      end
      error_negative[j] = rounded[j][9];
    end
  end

  // Output register, zero in a cycle without a beat
  (* stage = "residual" *) logic [7:0] residual_value [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (rst || !e2_valid) begin
        residual_value[j] <= '0;
      end else begin
        residual_value[j] <= saturated[j];
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_residual
    assign residual[j] = residual_value[j];
  end

endmodule
