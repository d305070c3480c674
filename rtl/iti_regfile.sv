// AXI4-Lite register file with the shadow set and the command toggles.
module iti_regfile #(
  parameter int TAPS = 9
) (
  input  logic                  ctl_clk,
  input  logic                  ctl_rst_early,
  input  logic                  ctl_rst,
  input  logic                  scan_en,

  input  logic                  axil_awvalid,
  output logic                  axil_awready,
  input  logic [7:0]            axil_awaddr,
  input  logic                  axil_wvalid,
  output logic                  axil_wready,
  input  logic [31:0]           axil_wdata,
  output logic                  axil_bvalid,
  input  logic                  axil_bready,
  output logic [1:0]            axil_bresp,
  input  logic                  axil_arvalid,
  output logic                  axil_arready,
  input  logic [7:0]            axil_araddr,
  output logic                  axil_rvalid,
  input  logic                  axil_rready,
  output logic [31:0]           axil_rdata,
  output logic [1:0]            axil_rresp,

  output logic                  commit_toggle,
  output logic                  snapshot_toggle,
  output logic                  clear_underrun_toggle,
  output logic                  clear_framing_toggle,
  output logic [11:0]           shadow_offset,
  output logic [1:0]            shadow_scale,
  output logic [2:0]            shadow_step,
  output logic [TAPS-1:0][15:0] shadow_tap,

  input  logic                  commit_copy,
  input  logic                  snapshot_copy,
  input  logic                  clear_underrun_copy,
  input  logic                  clear_framing_copy,
  input  logic                  commit_held,
  input  logic                  snapshot_held,
  input  logic                  flag_underrun,
  input  logic                  flag_framing,
  input  logic [TAPS-1:0][15:0] snapshot_tap
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word addresses
  localparam logic [5:0] WORD_TAP_COUNT = 6'h00;
  localparam logic [5:0] WORD_COMMAND = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_OFFSET = 6'h03;
  localparam logic [5:0] WORD_SCALE = 6'h04;
  localparam logic [5:0] WORD_STEP = 6'h05;
  localparam logic [1:0] BLOCK_INIT_TAP = 2'b01;
  localparam logic [1:0] BLOCK_SNAP_TAP = 2'b10;

  localparam logic [2:0] STEP_DEFAULT = 3'd4;

  // WRITE CHANNEL

  logic            write_ready;
  logic            write_fire;
  logic [5:0]      write_word;
  logic            write_tap_block;
  logic            write_error;
  logic            command_write;
  logic            status_write;
  logic            offset_write;
  logic            scale_write;
  logic            step_write;
  logic [TAPS-1:0] tap_write;

  assign axil_awready = write_ready;
  assign axil_wready = write_ready;

  assign write_fire = write_ready & axil_awvalid & axil_wvalid;
  assign write_word = axil_awaddr[7:2];
  assign write_tap_block = write_word[5:4] == BLOCK_INIT_TAP;

  // Ready for one cycle, never while either reset is asserted
  always_ff @(posedge ctl_clk) begin
    write_ready <= axil_awvalid & axil_wvalid & ~axil_bvalid & ~write_ready & ~ctl_rst_early & ~ctl_rst;
  end

  // Address decode
  assign command_write = write_fire & (write_word == WORD_COMMAND);
  assign status_write = write_fire & (write_word == WORD_STATUS);
  assign offset_write = write_fire & (write_word == WORD_OFFSET);
  assign scale_write = write_fire & (write_word == WORD_SCALE);
  assign step_write = write_fire & (write_word == WORD_STEP);

  always_comb begin
    case (write_word)
      WORD_COMMAND, WORD_STATUS, WORD_OFFSET, WORD_SCALE, WORD_STEP: write_error = 1'b0;
      default: write_error = 1'b1;
    endcase
    for (int t = 0; t < TAPS; t++) begin
      if (write_tap_block && write_word[3:0] == 4'(t)) begin
        write_error = 1'b0;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      tap_write[t] = write_fire & write_tap_block & (write_word[3:0] == 4'(t));
    end
  end

  // Write response
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      axil_bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      axil_bvalid <= 1'b1;
      axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  // COMMAND TOGGLES

  // A command sets its toggle to the inverse of the core's copy, so that two commands given before the core
  // sees the first (as during a core reset) are acted on once rather than cancelling
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      commit_toggle <= 1'b0;
      snapshot_toggle <= 1'b0;
      clear_underrun_toggle <= 1'b0;
      clear_framing_toggle <= 1'b0;
    end else begin
      if (command_write & axil_wdata[0]) begin
        commit_toggle <= ~commit_copy;
      end
      if (command_write & axil_wdata[1]) begin
        snapshot_toggle <= ~snapshot_copy;
      end
      if (status_write & axil_wdata[0]) begin
        clear_underrun_toggle <= ~clear_underrun_copy;
      end
      if (status_write & axil_wdata[1]) begin
        clear_framing_toggle <= ~clear_framing_copy;
      end
    end
  end

  // SHADOW SET

  // The gates open during the reset so that the defaults are loaded
  logic offset_clk;
  logic scale_clk;
  logic step_clk;

  iti_clock_gate u_offset_gate (
    .clk(ctl_clk),
    .enable(offset_write | ctl_rst),
    .test_enable(scan_en),
    .gclk(offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (ctl_rst) begin
      shadow_offset <= '0;
    end else begin
      shadow_offset <= axil_wdata[11:0];
    end
  end

  iti_clock_gate u_scale_gate (
    .clk(ctl_clk),
    .enable(scale_write | ctl_rst),
    .test_enable(scan_en),
    .gclk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (ctl_rst) begin
      shadow_scale <= '0;
    end else begin
      shadow_scale <= axil_wdata[1:0];
    end
  end

  iti_clock_gate u_step_gate (
    .clk(ctl_clk),
    .enable(step_write | ctl_rst),
    .test_enable(scan_en),
    .gclk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (ctl_rst) begin
      shadow_step <= STEP_DEFAULT;
    end else begin
      shadow_step <= axil_wdata[2:0];
    end
  end

  // Initial taps
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic        tap_clk;
    logic [15:0] tap_value;

    iti_clock_gate u_tap_gate (
      .clk(ctl_clk),
      .enable(tap_write[t] | ctl_rst),
      .test_enable(scan_en),
      .gclk(tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (ctl_rst) begin
        tap_value <= '0;
      end else begin
        tap_value <= axil_wdata[15:0];
      end
    end

    assign shadow_tap[t] = tap_value;
  end

  // READ CHANNEL

  logic        read_ready;
  logic        read_fire;
  logic [5:0]  read_word;
  logic [31:0] read_data;
  logic        read_error;
  logic        pending;
  logic        busy;

  assign axil_arready = read_ready;

  assign read_fire = read_ready & axil_arvalid;
  assign read_word = axil_araddr[7:2];

  always_ff @(posedge ctl_clk) begin
    read_ready <= axil_arvalid & ~axil_rvalid & ~read_ready & ~ctl_rst_early & ~ctl_rst;
  end

  // Pending from the command until the reader takes the set
  assign pending = (commit_toggle ^ commit_copy) | commit_held;
  assign busy = (snapshot_toggle ^ snapshot_copy) | snapshot_held;

  // Read mux, core levels included
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (read_word)
      WORD_TAP_COUNT: read_data[7:0] = 8'(TAPS);
      WORD_COMMAND: read_data[1:0] = {busy, pending};
      WORD_STATUS: read_data[1:0] = {flag_framing, flag_underrun};
      WORD_OFFSET: read_data[11:0] = shadow_offset;
      WORD_SCALE: read_data[1:0] = shadow_scale;
      WORD_STEP: read_data[2:0] = shadow_step;
      default: read_error = 1'b1;
    endcase
    for (int t = 0; t < TAPS; t++) begin
      if (read_word[5:4] == BLOCK_INIT_TAP && read_word[3:0] == 4'(t)) begin
        read_data[15:0] = shadow_tap[t];
        read_error = 1'b0;
      end
      if (read_word[5:4] == BLOCK_SNAP_TAP && read_word[3:0] == 4'(t)) begin
        read_data[15:0] = snapshot_tap[t];
        read_error = 1'b0;
      end
    end
  end

  // Read response
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      axil_rvalid <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= RESP_OKAY;
    end else if (read_fire) begin
      axil_rvalid <= 1'b1;
      axil_rdata <= read_data;
      axil_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

endmodule
