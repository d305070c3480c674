// Reader that steps through the sectors and issues queue entries into the buffer read pipeline.
module iti_reader #(
  parameter int TAPS = 9
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             beat_valid,
  input  logic             beat_start,
  input  logic             commit_seen,
  input  logic [11:0]      next_offset,
  input  logic [1:0]       next_scale,
  output logic             take,
  output logic             restart,
  input  logic [4:0]       sample_sector,
  input  logic             in_sector,
  input  logic [13:0]      taken,
  input  logic [3:0]       queue_count,
  input  logic [4:0]       fill_sector,
  input  logic [10:0]      fill_word,
  input  logic             fill_write,
  output logic [4:0]       reader_sector,
  output logic [11:0]      words_passed,
  output logic             read_low,
  output logic             read_high,
  output logic [10:0]      word_low,
  output logic [10:0]      word_high,
  output logic [3:0]       align_shift,
  output logic [7:0]       align_inside,
  output logic [1:0]       arrive_valid,
  output logic [4:0]       arrive_sector,
  output logic [1:0][13:0] arrive_index,
  output logic [7:0][1:0]  arrive_scale
);

  localparam int NWIN = (TAPS + 6) / 4;
  localparam int NENT = 8192 + NWIN - 1;
  localparam int CENTER = TAPS / 2;
  localparam logic [13:0] ENTRY_END = 14'(NENT);
  localparam logic [13:0] FIRST_QUEUED = 14'(NWIN + 1);

  // Positions are 17-bit two's complement, base + 4 x entry
  logic [13:0] next_entry;
  logic [13:0] position;
  logic [16:0] position_low;
  logic [16:0] position_high;
  logic [16:0] next_low;
  logic [12:0] base;
  logic [1:0]  scale;

  // ACTION

  logic same_sector;
  logic forced_begin;
  logic begin_sector;
  logic issue_cycle;

  // The reader is on the sample side's sector once that sector has started
  assign same_sector = reader_sector == sample_sector;
  assign forced_begin = beat_start & same_sector;
  assign restart = commit_seen & ~in_sector & ~beat_start;
  assign begin_sector = ~forced_begin & ~restart & (next_entry >= ENTRY_END);
  assign issue_cycle = ~forced_begin & ~restart & (next_entry < ENTRY_END);
  assign take = ~rst & (restart | begin_sector);

  // WORDS WRITTEN

  logic [4:0] fill_lead;
  logic       fill_ahead;
  logic       fill_same;
  logic [3:0] nibble;
  logic       low_inside;
  logic       high_inside;
  logic       low_written;
  logic       high_written;

  // Signed 5-bit difference: the fill is at most one sector ahead of the reader and, within the fill port's
  // limit, at most 14 behind it
  assign fill_lead = fill_sector - reader_sector;
  assign fill_ahead = ~fill_lead[4] & (fill_lead != 5'd0);
  assign fill_same = fill_lead == 5'd0;

  // The position register already holds the larger of the next entry and the first entry not taken
  assign nibble = position_low[3:0];
  assign word_low = position_low[14:4];
  assign word_high = position_high[14:4];
  assign low_inside = ~position_low[16] & ~position_low[15];
  assign high_inside = ~position_high[16] & ~position_high[15];
  assign low_written = fill_ahead | (fill_same & (fill_word > word_low));
  assign high_written = fill_ahead | (fill_same & (fill_word > word_high));

  logic first_high;
  logic second_low;
  logic second_high;
  logic first_ready;
  logic second_ready;

  assign first_high = high_inside & (nibble >= 4'd13);
  assign second_low = low_inside & (nibble <= 4'd11);
  assign second_high = high_inside & (nibble >= 4'd9);
  // The fill wins a bank, so a word in the bank that the fill writes in this cycle is read later
  logic low_free;
  logic high_free;

  assign low_free = low_written & ~(fill_write & (word_low[2:0] == fill_word[2:0]));
  assign high_free = high_written & ~(fill_write & (word_high[2:0] == fill_word[2:0]));
  assign first_ready = (~low_inside | low_free) & (~first_high | high_free);
  assign second_ready = (~second_low | low_free) & (~second_high | high_free);

  // ROOM

  logic [1:0] stage1_valid;
  logic [1:0] stage1_queue;
  logic [1:0] stage2_valid;
  logic [1:0] stage2_queue;
  logic [1:0] stage3_valid;
  logic [1:0] stage3_queue;
  logic [1:0] first_window;
  logic [4:0] queued;
  logic       room_one;
  logic       room_two;
  logic       first_room;
  logic       second_room;

  // Entries 0 to NWIN of a sector not yet started go to the first-window register
  assign first_window[0] = ~same_sector & (position <= 14'(NWIN));
  assign first_window[1] = ~same_sector & (position < 14'(NWIN));

  assign queued = {1'b0, queue_count}
                + {4'd0, stage1_valid[0] & stage1_queue[0]}
                + {4'd0, stage1_valid[1] & stage1_queue[1]}
                + {4'd0, stage2_valid[0] & stage2_queue[0]}
                + {4'd0, stage2_valid[1] & stage2_queue[1]}
                + {4'd0, stage3_valid[0] & stage3_queue[0]}
                + {4'd0, stage3_valid[1] & stage3_queue[1]};
  assign room_one = queued <= 5'd11;
  assign room_two = queued <= 5'd10;
  assign first_room = first_window[0] | room_one;
  assign second_room = first_window[1] | (first_window[0] ? room_one : room_two);

  // ISSUE

  // The state update selects with the ungated decision, because a forced begin or a restart
  // overrides it anyway. Only the reads and the pipeline valids see the action terms.
  logic ready_first;
  logic ready_second;
  logic issue_first;
  logic issue_second;

  assign ready_first = (position < ENTRY_END) & first_ready & first_room;
  assign ready_second = ready_first & (position < ENTRY_END - 14'd1) & second_ready & second_room;
  assign issue_first = issue_cycle & ready_first;
  assign issue_second = issue_cycle & ready_second;
  assign read_low = issue_first & low_inside;
  assign read_high = (issue_first & first_high) | (issue_second & second_high);

  // SECTOR STATE

  logic        take_beat;
  logic        follow_ready;
  logic [2:0]  issued;
  logic [2:0]  advance;
  logic        load_first;
  logic [12:0] new_base;
  logic [16:0] new_low;
  logic [16:0] first_low;

  // A beat that takes the entry the reader waits for moves the reader past it
  assign take_beat = beat_valid & ~beat_start & in_sector & (taken != ENTRY_END);
  assign follow_ready = same_sector & take_beat & (position == taken);

  // One-hot counts of the entries issued and of the entries advanced
  assign issued[0] = ~ready_first;
  assign issued[1] = ready_first & ~ready_second;
  assign issued[2] = ready_second;
  assign advance[0] = ~ready_first & ~follow_ready;
  assign advance[1] = issued[1] | (~ready_first & follow_ready);
  assign advance[2] = ready_second;

  // Sums are formed from the registers alone, so the issue decision only selects among them
  logic [2:0][13:0] position_step;
  logic [2:0][16:0] low_step;
  logic [2:0][16:0] high_step;
  logic [2:0]       below_first;
  logic [13:0]      issued_position;
  logic [16:0]      issued_low;
  logic [13:0]      advanced_position;
  logic [16:0]      advanced_low;
  logic [16:0]      advanced_high;

  for (genvar n = 0; n < 3; n++) begin : g_step
    assign position_step[n] = position + 14'(n);
    assign low_step[n] = position_low + 17'(4 * n);
    assign high_step[n] = position_high + 17'(4 * n);
    assign below_first[n] = position_step[n] <= 14'(NWIN);
  end

  always_comb begin
    issued_position = '0;
    issued_low = '0;
    advanced_position = '0;
    advanced_low = '0;
    advanced_high = '0;
    for (int n = 0; n < 3; n++) begin
      issued_position = issued_position | ({14{issued[n]}} & position_step[n]);
      issued_low = issued_low | ({17{issued[n]}} & low_step[n]);
      advanced_position = advanced_position | ({14{advance[n]}} & position_step[n]);
      advanced_low = advanced_low | ({17{advance[n]}} & low_step[n]);
      advanced_high = advanced_high | ({17{advance[n]}} & high_step[n]);
    end
  end

  // A start beat of the reader's sector makes NWIN + 1 the first entry not taken
  assign load_first = ~same_sector & beat_start & |(issued & below_first);

  assign new_base = 13'(signed'(next_offset)) - 13'(CENTER);
  assign new_low = 17'(signed'(new_base));
  assign first_low = 17'(signed'(base)) + 17'(4 * (NWIN + 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_sector <= 5'd31;
      next_entry <= ENTRY_END;
      position <= ENTRY_END;
      base <= '0;
      scale <= '0;
      position_low <= '0;
      position_high <= 17'd16;
      next_low <= '0;
    end else if (forced_begin) begin
      reader_sector <= reader_sector + 5'd1;
      next_entry <= FIRST_QUEUED;
      position <= FIRST_QUEUED;
      position_low <= first_low;
      position_high <= first_low + 17'd16;
      next_low <= first_low;
    end else if (restart | begin_sector) begin
      reader_sector <= restart ? sample_sector + 5'd1 : reader_sector + 5'd1;
      next_entry <= '0;
      position <= '0;
      base <= new_base;
      scale <= next_scale;
      position_low <= new_low;
      position_high <= new_low + 17'd16;
      next_low <= new_low;
    end else begin
      next_entry <= issued_position;
      next_low <= issued_low;
      if (load_first) begin
        position <= FIRST_QUEUED;
        position_low <= first_low;
        position_high <= first_low + 17'd16;
      end else begin
        position <= advanced_position;
        position_low <= advanced_low;
        position_high <= advanced_high;
      end
    end
  end

  // WORDS PASSED

  logic [12:0] next_word;

  assign next_word = 13'(next_low >>> 4);

  always_comb begin
    if (next_entry >= ENTRY_END) begin
      words_passed = 12'd2048;
    end else if (next_word[12]) begin
      words_passed = 12'd0;
    end else if (next_word[11]) begin
      words_passed = 12'd2048;
    end else begin
      words_passed = {1'b0, next_word[10:0]};
    end
  end

  // ENTRY PIPELINE

  logic [4:0]  stage1_sector;
  logic [13:0] stage1_index;
  logic [1:0]  stage1_scale;
  logic [3:0]  stage1_shift;
  logic [7:0]  stage1_inside;
  logic [4:0]  stage2_sector;
  logic [13:0] stage2_index;
  logic [1:0]  stage2_scale;
  logic [3:0]  stage2_shift;
  logic [7:0]  stage2_inside;
  logic [7:0]  lane_inside;

  // Lane m of the pair lies in the low word while nibble + m stays below 16
  for (genvar m = 0; m < 8; m++) begin : g_inside
    assign lane_inside[m] = ({1'b0, nibble} + 5'(m) <= 5'd15) ? low_inside : high_inside;
  end

  // A restart drops the entries of every stage, and those arriving in its own cycle are refused by the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
      stage3_valid <= '0;
    end else begin
      stage1_valid <= {issue_second, issue_first};
      stage2_valid <= restart ? 2'b00 : stage1_valid;
      stage3_valid <= restart ? 2'b00 : stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_queue <= ~first_window;
    stage1_sector <= reader_sector;
    stage1_index <= position;
    stage1_scale <= scale;
    stage1_shift <= nibble;
    stage1_inside <= lane_inside;
    stage2_queue <= stage1_queue;
    stage2_sector <= stage1_sector;
    stage2_index <= stage1_index;
    stage2_scale <= stage1_scale;
    stage2_shift <= stage1_shift;
    stage2_inside <= stage1_inside;
    stage3_queue <= stage2_queue;
    arrive_sector <= stage2_sector;
    arrive_index[0] <= stage2_index;
    arrive_index[1] <= stage2_index + 14'd1;
  end

  // One scale copy for each mapper, so that the table lookups do not wait on one loaded register
  for (genvar m = 0; m < 8; m++) begin : g_scale_copy
    (* keep *) logic [1:0] scale_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      scale_copy <= stage2_scale;
    end

    assign arrive_scale[m] = scale_copy;
  end

  assign align_shift = stage2_shift;
  assign align_inside = stage2_inside;
  assign arrive_valid = stage3_valid;

endmodule
