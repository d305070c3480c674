// LLR path from the fill port through the LLR buffer and the reader to the window registers.
module iti_llr_path #(
  parameter  int TAPS = 9,
  localparam int NWIN = (TAPS + 6) / 4,
  localparam int NPOS = 4 * NWIN
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_early,
  input  logic                 scan_en,
  input  logic                 fill_tvalid,
  output logic                 fill_tready,
  input  logic                 fill_tlast,
  input  logic [127:0]         fill_tdata,
  input  logic                 beat_valid,
  input  logic                 beat_start,
  output logic [NPOS-1:0][6:0] win_sym,
  output logic [NPOS-1:0][6:0] win_var,
  output logic [NPOS-1:0][6:0] first_sym,
  output logic [NPOS-1:0][6:0] first_var,
  input  logic                 commit_seen,
  input  logic [11:0]          next_offset,
  input  logic [1:0]           next_scale,
  output logic                 take,
  output logic                 underrun_event,
  output logic                 framing_event
);

  // FILL

  logic [4:0]   reader_sector;
  logic [11:0]  words_passed;
  logic [4:0]   sample_sector;
  logic         write_request;
  logic         write_grant;
  logic [4:0]   fill_sector;
  logic [10:0]  fill_word;
  logic [127:0] write_data;

  iti_fill u_fill (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .scan_en(scan_en),
    .fill_tvalid(fill_tvalid),
    .fill_tready(fill_tready),
    .fill_tlast(fill_tlast),
    .fill_tdata(fill_tdata),
    .reader_sector(reader_sector),
    .words_passed(words_passed),
    .sample_sector(sample_sector),
    .write_grant(write_grant),
    .write_request(write_request),
    .fill_sector(fill_sector),
    .fill_word(fill_word),
    .write_data(write_data),
    .framing_event(framing_event)
  );

  // READER

  logic             restart;
  logic             in_sector;
  logic [13:0]      taken;
  logic [3:0]       queue_count;
  logic             read_low;
  logic             read_high;
  logic [10:0]      word_low;
  logic [10:0]      word_high;
  logic [3:0]       align_shift;
  logic [7:0]       align_inside;
  logic [1:0]       arrive_valid;
  logic [4:0]       arrive_sector;
  logic [1:0][13:0] arrive_index;
  logic [7:0][1:0]  arrive_scale;

  iti_reader #(
    .TAPS(TAPS)
  ) u_reader (
    .clk(clk),
    .rst(rst),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .commit_seen(commit_seen),
    .next_offset(next_offset),
    .next_scale(next_scale),
    .take(take),
    .restart(restart),
    .sample_sector(sample_sector),
    .in_sector(in_sector),
    .taken(taken),
    .queue_count(queue_count),
    .fill_sector(fill_sector),
    .fill_word(fill_word),
    .fill_write(write_request),
    .reader_sector(reader_sector),
    .words_passed(words_passed),
    .read_low(read_low),
    .read_high(read_high),
    .word_low(word_low),
    .word_high(word_high),
    .align_shift(align_shift),
    .align_inside(align_inside),
    .arrive_valid(arrive_valid),
    .arrive_sector(arrive_sector),
    .arrive_index(arrive_index),
    .arrive_scale(arrive_scale)
  );

  // BUFFER

  logic [127:0] data_low;
  logic [127:0] data_high;

  iti_llr_buffer u_buffer (
    .clk(clk),
    .read_low(read_low),
    .read_high(read_high),
    .word_low(word_low),
    .word_high(word_high),
    .write_request(write_request),
    .write_word(fill_word),
    .write_data(write_data),
    .write_grant(write_grant),
    .data_low(data_low),
    .data_high(data_high)
  );

  // ALIGNMENT AND MAPPING

  logic [7:0][7:0]       aligned_llr;
  logic [1:0][3:0][6:0] arrive_sym;
  logic [1:0][3:0][6:0] arrive_var;

  iti_aligner u_aligner (
    .clk(clk),
    .word_low(data_low),
    .word_high(data_high),
    .shift(align_shift),
    .lane_inside(align_inside),
    .llr(aligned_llr)
  );

  for (genvar m = 0; m < 8; m++) begin : g_mapper
    iti_mapper u_mapper (
      .llr(aligned_llr[m]),
      .scale(arrive_scale[m]),
      .symbol(arrive_sym[m / 4][m % 4]),
      .variance(arrive_var[m / 4][m % 4])
    );
  end

  // SAMPLE SIDE

  iti_queue #(
    .TAPS(TAPS)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .restart(restart),
    .arrive_valid(arrive_valid),
    .arrive_sector(arrive_sector),
    .arrive_index(arrive_index),
    .arrive_sym(arrive_sym),
    .arrive_var(arrive_var),
    .sample_sector(sample_sector),
    .in_sector(in_sector),
    .taken(taken),
    .queue_count(queue_count),
    .win_sym(win_sym),
    .win_var(win_var),
    .first_sym(first_sym),
    .first_var(first_var),
    .underrun_event(underrun_event)
  );

endmodule
