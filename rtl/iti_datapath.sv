// Sample datapath with the input register, estimate, variance and tap adaptation.
module iti_datapath #(
  parameter int TAPS = 9,
  localparam int NWIN = (TAPS + 6) / 4,
  localparam int NPOS = 4 * NWIN
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     smp_valid,
  input  logic                     smp_start,
  input  logic [31:0]              smp_data,
  output logic                     det_valid,
  output logic                     det_start,
  output logic [31:0]              det_residual,
  output logic [23:0]              det_variance,
  output logic                     beat_valid,
  output logic                     beat_start,
  input  logic [NPOS-1:0][6:0]     win_sym,
  input  logic [NPOS-1:0][6:0]     win_var,
  input  logic [NPOS-1:0][6:0]     first_sym,
  input  logic [NPOS-1:0][6:0]     first_var,
  input  logic [TAPS-1:0][15:0]    init_tap,
  input  logic [2:0]               init_step,
  output logic [TAPS-1:0][15:0]    tap_live
);

  localparam int SPAN = TAPS + 3;  // window positions used by the four lanes

  // INPUT REGISTER

  logic             in_valid;
  (* keep *) logic  in_start;  // drives the LLR path only, apart from the start copies
  logic [3:0][7:0]  in_sample;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_start <= smp_valid & smp_start;
    end
  end

  // Each start copy drives the select of one tap or one position, so keep the copies apart in synthesis
  logic in_start_tap [TAPS];
  logic in_start_position [SPAN];

  for (genvar t = 0; t < TAPS; t++) begin : g_start_tap
    (* keep *) logic in_start_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        in_start_copy <= 1'b0;
      end else begin
        in_start_copy <= smp_valid & smp_start;
      end
    end

    assign in_start_tap[t] = in_start_copy;
  end

  for (genvar p = 0; p < SPAN; p++) begin : g_start_position
    (* keep *) logic in_start_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        in_start_copy <= 1'b0;
      end else begin
        in_start_copy <= smp_valid & smp_start;
      end
    end

    assign in_start_position[p] = in_start_copy;
  end

  always_ff @(posedge clk) begin
    in_sample <= smp_data;
  end

  assign beat_valid = in_valid;
  assign beat_start = in_start;

  // START SELECT

  logic [TAPS-1:0][9:0]  tap_value;
  logic [TAPS-1:0][9:0]  tap_select;
  logic [SPAN-1:0][6:0]  symbol_select;
  logic [SPAN-1:0][6:0]  variance_select;

  for (genvar t = 0; t < TAPS; t++) begin : g_tap_select
    assign tap_select[t] = in_start_tap[t] ? init_tap[t][15:6] : tap_value[t];
  end

  for (genvar p = 0; p < SPAN; p++) begin : g_position_select
    assign symbol_select[p] = in_start_position[p] ? first_sym[p] : win_sym[p];
    assign variance_select[p] = in_start_position[p] ? first_var[p] : win_var[p];
  end

  // BEAT VALID AND START

  logic e1_valid;
  logic e1_start;
  logic e2_valid;
  logic e2_start;
  logic residual_valid;
  logic residual_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
      e1_start <= 1'b0;
      e2_valid <= 1'b0;
      e2_start <= 1'b0;
      residual_valid <= 1'b0;
      residual_start <= 1'b0;
    end else begin
      e1_valid <= in_valid;
      e1_start <= in_start;
      e2_valid <= e1_valid;
      e2_start <= e1_start;
      residual_valid <= e2_valid;
      residual_start <= e2_start;
    end
  end

  assign det_valid = residual_valid;
  assign det_start = residual_start;

  // ESTIMATE AND RESIDUAL

  logic [3:0]       error_negative;
  logic [3:0][7:0]  residual;

  iti_estimate #(
    .TAPS(TAPS)
  ) u_estimate (
    .clk(clk),
    .rst(rst),
    .tap_select(tap_select),
    .symbol_select(symbol_select),
    .sample(in_sample),
    .e2_valid(e2_valid),
    .error_negative(error_negative),
    .residual(residual)
  );

  assign det_residual = residual;

  // VARIANCE

  logic [3:0][5:0] variance;

  iti_variance #(
    .TAPS(TAPS)
  ) u_variance (
    .clk(clk),
    .rst(rst),
    .tap_select(tap_select),
    .variance_select(variance_select),
    .e2_valid(e2_valid),
    .variance(variance)
  );

  assign det_variance = variance;

  // SYMBOL DELAY

  logic [SPAN-1:0][6:0] e1_symbol;
  logic [SPAN-1:0][6:0] e2_symbol;
  logic [SPAN-1:0][6:0] residual_symbol;

  always_ff @(posedge clk) begin
    e1_symbol <= symbol_select;
    e2_symbol <= e1_symbol;
    residual_symbol <= e2_symbol;
  end

  // TAP ADAPTATION

  iti_taps #(
    .TAPS(TAPS)
  ) u_taps (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(in_start),
    .e1_valid(e1_valid),
    .init_tap(init_tap),
    .init_step(init_step),
    .error_negative(error_negative),
    .residual_symbol(residual_symbol),
    .tap_value(tap_value),
    .tap_live(tap_live)
  );

endmodule
