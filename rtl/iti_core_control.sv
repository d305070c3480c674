// Core-side command detection, committed and taken sets, snapshot and sticky flags.
module iti_core_control #(
  parameter int TAPS = 9
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  ctl_rst,
  input  logic                  scan_en,

  input  logic                  commit_toggle,
  input  logic                  snapshot_toggle,
  input  logic                  clear_underrun_toggle,
  input  logic                  clear_framing_toggle,
  input  logic [11:0]           shadow_offset,
  input  logic [1:0]            shadow_scale,
  input  logic [2:0]            shadow_step,
  input  logic [TAPS-1:0][15:0] shadow_tap,

  output logic                  commit_copy,
  output logic                  snapshot_copy,
  output logic                  clear_underrun_copy,
  output logic                  clear_framing_copy,
  output logic                  commit_held,
  output logic                  snapshot_held,
  output logic                  flag_underrun,
  output logic                  flag_framing,
  output logic [TAPS-1:0][15:0] snapshot_tap,

  output logic                  commit_seen,
  output logic [11:0]           next_offset,
  output logic [1:0]            next_scale,
  input  logic                  take,
  input  logic                  underrun_event,
  input  logic                  framing_event,

  output logic [TAPS-1:0][15:0] init_tap,
  output logic [2:0]            init_step,
  input  logic [TAPS-1:0][15:0] tap_live
);

  localparam logic [2:0] STEP_DEFAULT = 3'd4;

  // COMMAND DETECTION

  logic detect;
  logic ctl_rst_last;
  logic commit_detect;
  logic snapshot_detect;
  logic snapshot_act;
  logic clear_underrun_seen;
  logic clear_framing_seen;

  // The control reset as it was in the previous core cycle
  always_ff @(posedge clk) begin
    ctl_rst_last <= ctl_rst;
  end

  // Detection acts in the first core cycle of a control reset, so that a command written at the control
  // edge before the reset is seen, and is masked from the second: the copies clear at the first core edge
  // of the reset and the toggles only at the next control edge.
  assign detect = ~(ctl_rst & ctl_rst_last);

  // A commit seen during a core reset still loads the committed set, which the reader takes after the reset
  assign commit_detect = detect & (commit_toggle ^ commit_copy);
  assign commit_seen = commit_detect & ~rst;
  assign snapshot_detect = detect & (snapshot_toggle ^ snapshot_copy);
  assign snapshot_act = ~rst & (snapshot_detect | snapshot_held);
  assign clear_underrun_seen = detect & ~rst & (clear_underrun_toggle ^ clear_underrun_copy);
  assign clear_framing_seen = detect & ~rst & (clear_framing_toggle ^ clear_framing_copy);

  // Last-seen copies follow the toggles through a core reset
  always_ff @(posedge clk) begin
    if (ctl_rst) begin
      commit_copy <= 1'b0;
      snapshot_copy <= 1'b0;
      clear_underrun_copy <= 1'b0;
      clear_framing_copy <= 1'b0;
    end else begin
      commit_copy <= commit_toggle;
      snapshot_copy <= snapshot_toggle;
      clear_underrun_copy <= clear_underrun_toggle;
      clear_framing_copy <= clear_framing_toggle;
    end
  end

  // COMMITTED SET

  logic                  both_reset;
  logic                  committed_clk;
  logic [11:0]           committed_offset;
  logic [1:0]            committed_scale;
  logic [2:0]            committed_step;
  logic [TAPS-1:0][15:0] committed_tap;
  logic [2:0]            next_step;
  logic [TAPS-1:0][15:0] next_tap;

  // Defaults only under both resets, as at power-on
  assign both_reset = rst & ctl_rst;

  iti_clock_gate u_committed_gate (
    .clk(clk),
    .enable(commit_detect | both_reset),
    .test_enable(scan_en),
    .gclk(committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (both_reset) begin
      committed_offset <= '0;
      committed_scale <= '0;
      committed_step <= STEP_DEFAULT;
      committed_tap <= '0;
    end else begin
      committed_offset <= shadow_offset;
      committed_scale <= shadow_scale;
      committed_step <= shadow_step;
      committed_tap <= shadow_tap;
    end
  end

  // Committed set as updated this cycle
  assign next_offset = commit_detect ? shadow_offset : committed_offset;
  assign next_scale = commit_detect ? shadow_scale : committed_scale;
  assign next_step = commit_detect ? shadow_step : committed_step;
  assign next_tap = commit_detect ? shadow_tap : committed_tap;

  // TAKEN SET

  // The taken set follows the committed set during a core reset, so the first sector after it has that set
  logic taken_clk;

  iti_clock_gate u_taken_gate (
    .clk(clk),
    .enable(take | rst),
    .test_enable(scan_en),
    .gclk(taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    init_step <= next_step;
    init_tap <= next_tap;
  end

  // A seen commit is held until the reader takes the set, and a take in the same cycle wins
  always_ff @(posedge clk) begin
    if (both_reset) begin
      commit_held <= 1'b0;
    end else if (take) begin
      commit_held <= 1'b0;
    end else if (commit_detect) begin
      commit_held <= 1'b1;
    end
  end

  // SNAPSHOT

  logic snapshot_clk;

  // A snapshot seen during a core reset waits for the first cycle after it
  always_ff @(posedge clk) begin
    if (ctl_rst) begin
      snapshot_held <= 1'b0;
    end else begin
      snapshot_held <= rst & (snapshot_held | snapshot_detect);
    end
  end

  iti_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_act | rst),
    .test_enable(scan_en),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      snapshot_tap <= '0;
    end else begin
      snapshot_tap <= tap_live;
    end
  end

  // STICKY FLAGS

  // An event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_underrun <= 1'b0;
      flag_framing <= 1'b0;
    end else begin
      flag_underrun <= underrun_event | (flag_underrun & ~clear_underrun_seen);
      flag_framing <= framing_event | (flag_framing & ~clear_framing_seen);
    end
  end

endmodule
