// Four-state reset testbench that finds unknown control outputs after both resets have acted.
`timescale 1ns / 1ps

module iti_reset_tb;

  localparam int RESET_CYCLES = 8;   // ctl_clk cycles with both resets asserted
  localparam int SETTLE_CYCLES = 5;  // ctl_clk edges before the resets have acted
  localparam int RUN_CYCLES = 40;    // ctl_clk cycles after the release

  logic         clk = 1'b0;
  logic         ctl_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic         det_valid;
  logic         det_start;
  logic [31:0]  det_residual;
  logic [23:0]  det_variance;
  logic         fill_tready;
  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arready;
  logic         axil_rvalid;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  iti_canceller dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .smp_valid(1'b0),
    .smp_start(1'b0),
    .smp_data(32'd0),
    .det_valid(det_valid),
    .det_start(det_start),
    .det_residual(det_residual),
    .det_variance(det_variance),
    .fill_tvalid(1'b0),
    .fill_tready(fill_tready),
    .fill_tlast(1'b0),
    .fill_tdata(128'd0),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_awaddr(8'd0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_wdata(32'd0),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b0),
    .axil_bresp(axil_bresp),
    .axil_arvalid(1'b0),
    .axil_arready(axil_arready),
    .axil_araddr(8'd0),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b0),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp)
  );

  // CLOCKS
  // clk at 1 GHz and ctl_clk at 500 MHz, rising edges aligned
  always #0.5 clk = ~clk;
  always #1.0 ctl_clk = ~ctl_clk;

  // CONTROL OUTPUTS
  int unknown = 0;
  bit checking = 1'b0;

  task automatic expect_known(input string name, input bit bad);
    if (bad) begin
      if (unknown < 20) begin
        $display("%0.1f ns: %s is unknown", $realtime, name);
      end
      unknown++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("det_valid", $isunknown(det_valid));
      expect_known("det_start", $isunknown(det_start));
      expect_known("fill_tready", $isunknown(fill_tready));
      expect_known("axil_awready", $isunknown(axil_awready));
      expect_known("axil_wready", $isunknown(axil_wready));
      expect_known("axil_bvalid", $isunknown(axil_bvalid));
      expect_known("axil_bresp", $isunknown(axil_bresp));
      expect_known("axil_arready", $isunknown(axil_arready));
      expect_known("axil_rvalid", $isunknown(axil_rvalid));
      expect_known("axil_rresp", $isunknown(axil_rresp));
    end
  end

  // SEQUENCE
  initial begin
    repeat (SETTLE_CYCLES) @(posedge ctl_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge ctl_clk);
    #0.25;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge ctl_clk);
    if (unknown == 0) begin
      $display("PASS");
    end else begin
      $display("%0d unknown control output samples", unknown);
      $display("FAIL");
    end
    $finish;
  end

endmodule
