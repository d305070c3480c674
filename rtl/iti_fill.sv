// Fill port with its skid buffer, write pointers, framing check and slot release.
module iti_fill (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,
  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic         fill_tlast,
  input  logic [127:0] fill_tdata,
  input  logic [4:0]   reader_sector,
  input  logic [11:0]  words_passed,
  input  logic [4:0]   sample_sector,
  input  logic         write_grant,
  output logic         write_request,
  output logic [4:0]   fill_sector,
  output logic [10:0]  fill_word,
  output logic [127:0] write_data,
  output logic         framing_event
);

  // SKID BUFFER

  logic [1:0] count;
  logic [1:0] count_idle;
  logic [1:0] count_valid;
  logic [1:0] count_next;
  logic       head;
  logic       tail;
  logic       accept;

  // Both outcomes are formed from registers, so that fill_tvalid only selects between them
  assign accept = fill_tvalid & fill_tready;
  assign count_idle = count - {1'b0, write_grant};
  assign count_valid = count_idle + {1'b0, fill_tready};
  assign count_next = fill_tvalid ? count_valid : count_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      count <= count_next;
      head <= head ^ write_grant;
      tail <= tail ^ accept;
    end
  end

  // Ready falls with the early reset and rises only once the main reset has ended too
  always_ff @(posedge clk) begin
    if (rst_early | rst) begin
      fill_tready <= 1'b0;
    end else begin
      fill_tready <= fill_tvalid ? (count_valid != 2'd2) : (count_idle != 2'd2);
    end
  end

  logic [1:0][127:0] entry_data;
  logic [1:0]        entry_last;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_enable;
    logic         entry_clk;
    logic [127:0] data;
    logic         last;

    // Ready alone opens the free slot, because a gate enable behind the fill_tvalid port missed the gating check
    assign entry_enable = rst | (fill_tready & (tail == 1'(e)));

    iti_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= fill_tdata;
      last <= fill_tlast;
    end

    assign entry_data[e] = data;
    assign entry_last[e] = last;
  end

  logic head_last;

  assign write_data = entry_data[head];
  assign head_last = entry_last[head];

  // SLOT RELEASE

  logic [4:0] slot_sector;
  logic [4:0] reader_lead;
  logic       reader_past;
  logic       sample_past;
  logic [4:0] sample_lead;

  // The slots still hold the words of the sector before the one being filled. Sector numbers are 5 bits
  // and compared as signed 5-bit differences: with the fill up to 13 sectors behind the sample side and the
  // reader a sector ahead of it, the reader leads the slots' sector by at most 15.
  assign slot_sector = fill_sector - 5'd1;
  assign reader_lead = reader_sector - slot_sector;
  assign reader_past = (~reader_lead[4] & (reader_lead != 5'd0)) | ((reader_lead == 5'd0) & (words_passed > {1'b0, fill_word}));
  assign sample_lead = sample_sector - slot_sector;
  assign sample_past = ~sample_lead[4];
  assign write_request = (count != 2'd0) & reader_past & sample_past;

  // WRITE POINTERS

  logic word_end;
  logic sector_end;

  assign word_end = fill_word == 11'd2047;
  assign sector_end = head_last | word_end;
  assign framing_event = write_grant & (head_last ^ word_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_sector <= '0;
      fill_word <= '0;
    end else if (write_grant) begin
      if (sector_end) begin
        fill_sector <= fill_sector + 5'd1;
        fill_word <= '0;
      end else begin
        fill_word <= fill_word + 11'd1;
      end
    end
  end

endmodule
