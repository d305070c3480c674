// Inter-track interference canceller top level.
module iti_canceller #(
  parameter int TAPS = 9
) (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         smp_valid,
  input  logic         smp_start,
  input  logic [31:0]  smp_data,
  output logic         det_valid,
  output logic         det_start,
  output logic [31:0]  det_residual,
  output logic [23:0]  det_variance,

  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic         fill_tlast,
  input  logic [127:0] fill_tdata,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [7:0]   axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  localparam int NWIN = (TAPS + 3 + 3) / 4;
  localparam int NPOS = 4 * NWIN;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // RESETS

  logic rst_early;
  logic rst;
  logic ctl_rst_early;
  logic ctl_rst;

  iti_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_early(rst_early),
    .rst(rst)
  );

  iti_reset_sync u_control_reset (
    .clk(ctl_clk),
    .rst_n(ctl_rst_n),
    .test_mode(test_mode),
    .rst_early(ctl_rst_early),
    .rst(ctl_rst)
  );

  // CONTROL

  logic                  commit_toggle;
  logic                  snapshot_toggle;
  logic                  clear_underrun_toggle;
  logic                  clear_framing_toggle;
  logic [11:0]           shadow_offset;
  logic [1:0]            shadow_scale;
  logic [2:0]            shadow_step;
  logic [TAPS-1:0][15:0] shadow_tap;
  logic                  commit_copy;
  logic                  snapshot_copy;
  logic                  clear_underrun_copy;
  logic                  clear_framing_copy;
  logic                  commit_held;
  logic                  snapshot_held;
  logic                  flag_underrun;
  logic                  flag_framing;
  logic [TAPS-1:0][15:0] snapshot_tap;

  iti_regfile #(
    .TAPS(TAPS)
  ) u_regfile (
    .ctl_clk(ctl_clk),
    .ctl_rst_early(ctl_rst_early),
    .ctl_rst(ctl_rst),
    .scan_en(scan_en),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .commit_toggle(commit_toggle),
    .snapshot_toggle(snapshot_toggle),
    .clear_underrun_toggle(clear_underrun_toggle),
    .clear_framing_toggle(clear_framing_toggle),
    .shadow_offset(shadow_offset),
    .shadow_scale(shadow_scale),
    .shadow_step(shadow_step),
    .shadow_tap(shadow_tap),
    .commit_copy(commit_copy),
    .snapshot_copy(snapshot_copy),
    .clear_underrun_copy(clear_underrun_copy),
    .clear_framing_copy(clear_framing_copy),
    .commit_held(commit_held),
    .snapshot_held(snapshot_held),
    .flag_underrun(flag_underrun),
    .flag_framing(flag_framing),
    .snapshot_tap(snapshot_tap)
  );

  logic                  commit_seen;
  logic [11:0]           next_offset;
  logic [1:0]            next_scale;
  logic                  take;
  logic                  underrun_event;
  logic                  framing_event;
  logic [TAPS-1:0][15:0] init_tap;
  logic [2:0]            init_step;
  logic [TAPS-1:0][15:0] tap_live;

  iti_core_control #(
    .TAPS(TAPS)
  ) u_core_control (
    .clk(clk),
    .rst(rst),
    .ctl_rst(ctl_rst),
    .scan_en(scan_en),
    .commit_toggle(commit_toggle),
    .snapshot_toggle(snapshot_toggle),
    .clear_underrun_toggle(clear_underrun_toggle),
    .clear_framing_toggle(clear_framing_toggle),
    .shadow_offset(shadow_offset),
    .shadow_scale(shadow_scale),
    .shadow_step(shadow_step),
    .shadow_tap(shadow_tap),
    .commit_copy(commit_copy),
    .snapshot_copy(snapshot_copy),
    .clear_underrun_copy(clear_underrun_copy),
    .clear_framing_copy(clear_framing_copy),
    .commit_held(commit_held),
    .snapshot_held(snapshot_held),
    .flag_underrun(flag_underrun),
    .flag_framing(flag_framing),
    .snapshot_tap(snapshot_tap),
    .commit_seen(commit_seen),
    .next_offset(next_offset),
    .next_scale(next_scale),
    .take(take),
    .underrun_event(underrun_event),
    .framing_event(framing_event),
    .init_tap(init_tap),
    .init_step(init_step),
    .tap_live(tap_live)
  );

  // LLR PATH

  logic                  beat_valid;
  logic                  beat_start;
  logic [NPOS-1:0][6:0]  win_sym;
  logic [NPOS-1:0][6:0]  win_var;
  logic [NPOS-1:0][6:0]  first_sym;
  logic [NPOS-1:0][6:0]  first_var;

  iti_llr_path #(
    .TAPS(TAPS)
  ) u_llr_path (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .scan_en(scan_en),
    .fill_tvalid(fill_tvalid),
    .fill_tready(fill_tready),
    .fill_tlast(fill_tlast),
    .fill_tdata(fill_tdata),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .win_sym(win_sym),
    .win_var(win_var),
    .first_sym(first_sym),
    .first_var(first_var),
    .commit_seen(commit_seen),
    .next_offset(next_offset),
    .next_scale(next_scale),
    .take(take),
    .underrun_event(underrun_event),
    .framing_event(framing_event)
  );

  // DATAPATH

  iti_datapath #(
    .TAPS(TAPS)
  ) u_datapath (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_start(smp_start),
    .smp_data(smp_data),
    .det_valid(det_valid),
    .det_start(det_start),
    .det_residual(det_residual),
    .det_variance(det_variance),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .win_sym(win_sym),
    .win_var(win_var),
    .first_sym(first_sym),
    .first_var(first_var),
    .init_tap(init_tap),
    .init_step(init_step),
    .tap_live(tap_live)
  );

endmodule
