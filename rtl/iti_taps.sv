// Tap accumulators with their sign-error LMS update and the error-sign copies.
module iti_taps #(
  parameter int TAPS = 9,
  localparam int SPAN = TAPS + 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   e1_valid,
  input  logic [TAPS-1:0][15:0]  init_tap,
  input  logic [2:0]             init_step,
  input  logic [3:0]             error_negative,
  input  logic [SPAN-1:0][6:0]   residual_symbol,
  output logic [TAPS-1:0][9:0]   tap_value,
  output logic [TAPS-1:0][15:0]  tap_live
);

  localparam int COPIES = TAPS;  // error-sign copies per lane, one for every tap

  // UPDATE VALID

  // A start beat drops the updates of the beats behind it in E1, E2 and the residual stage, and its load wins
  // over the update leaving U1
  logic e2_update;
  logic residual_update;
  logic u1_update;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_update <= 1'b0;
      residual_update <= 1'b0;
      u1_update <= 1'b0;
    end else begin
      e2_update <= e1_valid & ~start;
      residual_update <= e2_update & ~start;
      u1_update <= residual_update & ~start;
    end
  end

  // ERROR-SIGN COPIES

  // Each copy drives the update of one tap, so keep the copies apart in synthesis
  logic error_sign [4][COPIES];

  for (genvar j = 0; j < 4; j++) begin : g_sign_lane
    for (genvar k = 0; k < COPIES; k++) begin : g_sign_copy
      (* keep *) logic err_sign_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        err_sign_copy <= error_negative[j];
      end

      assign error_sign[j][k] = err_sign_copy;
    end
  end

  // U1 SUMS

  // -s is taken as the inverted symbol plus one, and the ones of all lanes enter as one count.
  // The stage attribute makes synthesis name the flops after these registers when it flattens the hierarchy.
  logic [2:0] negative_count;

  always_comb begin
    negative_count = '0;
    for (int j = 0; j < 4; j++) begin
      negative_count = negative_count + 3'(error_sign[j][0]);
    end
  end

  (* stage = "U1" *) logic signed [8:0] u1_sum [TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_sum
    logic [4:0][8:0] term;
    logic [1:0][8:0] pair;

    for (genvar j = 0; j < 4; j++) begin : g_lane
      logic signed [6:0] symbol;

      assign symbol = residual_symbol[j + t];
      assign term[j] = 9'(symbol) ^ {9{error_sign[j][t]}};
    end
    assign term[4] = 9'(negative_count);

    iti_compressor #(
      .COUNT(5),
      .WIDTH(9),
      .OUTPUTS(2)
    ) u_compressor (
      .operand(term),
      .result(pair)
    );

    logic [8:0] total;

    iti_adder #(
      .WIDTH(9)
    ) u_adder (
      .first(pair[0]),
      .second(pair[1]),
      .carry_in(1'b0),
      .sum(total)
    );

    always_ff @(posedge clk) begin
      u1_sum[t] <= total;
    end
  end

  // U2 ACCUMULATORS

  logic accumulator_enable;
  logic accumulator_clk;

  assign accumulator_enable = rst | start | u1_update;

  iti_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(accumulator_enable),
    .test_enable(scan_en),
    .gclk(accumulator_clk)
  );

  (* stage = "U2" *) logic signed [22:0] u2_accumulator [TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_accumulator
    logic signed [15:0] increment;
    logic signed [23:0] total;
    logic signed [22:0] saturated;

    // One step copy for each tap's shifter, since one register would drive every tap's 16 shift selects
    (* keep *) logic [2:0] active_step;

    (* keep *)
    always_ff @(posedge accumulator_clk) begin
      if (rst) begin
        active_step <= '0;
      end else if (start) begin
        active_step <= init_step;
      end
    end

    assign increment = 16'(u1_sum[t]) <<< (3'd7 - active_step);

    iti_adder #(
      .WIDTH(24)
    ) u_adder (
      .first(24'(u2_accumulator[t])),
      .second(24'(increment)),
      .carry_in(1'b0),
      .sum(total)
    );

    always_comb begin
      if (total[23] != total[22]) begin
        saturated = total[23] ? 23'h400000 : 23'h3fffff;
      end else begin
        saturated = 23'(total);
      end
    end

    // The gate opens only for a reset, a load or an update, so the update needs no hold path
    always_ff @(posedge accumulator_clk) begin
      if (rst) begin
        u2_accumulator[t] <= '0;
      end else if (start) begin
        u2_accumulator[t] <= {init_tap[t], 7'd0};
      end else begin
        u2_accumulator[t] <= saturated;
      end
    end

    assign tap_value[t] = u2_accumulator[t][22:13];
    assign tap_live[t] = u2_accumulator[t][22:7];
  end

endmodule
