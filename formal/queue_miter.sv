// Miter of the entry queue against its mutated copy, both fed by the real reader.
module queue_miter #(
  parameter  int TAPS = 9,
  parameter  int MUTATED_SLOT = 0,
  localparam int NWIN = (TAPS + 6) / 4,
  localparam int NPOS = 4 * NWIN
) (
  input logic                 any_rst,
  input logic                 any_scan_en,
  input logic                 any_beat_valid,
  input logic                 any_beat_start,
  input logic                 any_commit_seen,
  input logic [11:0]          any_next_offset,
  input logic [1:0]           any_next_scale,
  input logic [4:0]           any_fill_sector,
  input logic [10:0]          any_fill_word,
  input logic                 any_fill_write,
  input logic [1:0][3:0][6:0] any_arrive_sym,
  input logic [1:0][3:0][6:0] any_arrive_var
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  // FREE INPUTS

  // Inputs change only at the rising edge, as the registers that drive them in the block do
  logic                 rst;
  logic                 scan_en;
  logic                 beat_valid;
  logic                 beat_start;
  logic                 commit_seen;
  logic [11:0]          next_offset;
  logic [1:0]           next_scale;
  logic [4:0]           fill_sector;
  logic [10:0]          fill_word;
  logic                 fill_write;
  logic [1:0][3:0][6:0] arrive_sym;
  logic [1:0][3:0][6:0] arrive_var;

  always_ff @(posedge clk) begin
    rst <= any_rst;
    scan_en <= any_scan_en;
    beat_valid <= any_beat_valid;
    beat_start <= any_beat_start;
    commit_seen <= any_commit_seen;
    next_offset <= any_next_offset;
    next_scale <= any_next_scale;
    fill_sector <= any_fill_sector;
    fill_word <= any_fill_word;
    fill_write <= any_fill_write;
    arrive_sym <= any_arrive_sym;
    arrive_var <= any_arrive_var;
  end

  // RESET

  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= reset_done | rst;
  end

  // The first edge is a reset, and nothing is compared before it
  always_comb begin
    if (!reset_done) begin
      assume (rst);
    end
  end

  // READER

  logic             restart;
  logic [1:0]       arrive_valid;
  logic [4:0]       arrive_sector;
  logic [1:0][13:0] arrive_index;
  logic [4:0]       sample_sector;
  logic             in_sector;
  logic [13:0]      taken;
  logic [3:0]       queue_count;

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
    .take(),
    .restart(restart),
    .sample_sector(sample_sector),
    .in_sector(in_sector),
    .taken(taken),
    .queue_count(queue_count),
    .fill_sector(fill_sector),
    .fill_word(fill_word),
    .fill_write(fill_write),
    .reader_sector(),
    .words_passed(),
    .read_low(),
    .read_high(),
    .word_low(),
    .word_high(),
    .align_shift(),
    .align_inside(),
    .arrive_valid(arrive_valid),
    .arrive_sector(arrive_sector),
    .arrive_index(arrive_index),
    .arrive_scale()
  );

  // QUEUES

  // The reader follows the original queue. Once every output of the two queues is equal in every
  // cycle, a reader that followed the mutated queue would see the same values.
  typedef struct packed {
    logic [4:0]           sample_sector;
    logic                 in_sector;
    logic [13:0]          taken;
    logic [3:0]           queue_count;
    logic [NPOS-1:0][6:0] win_sym;
    logic [NPOS-1:0][6:0] win_var;
    logic [NPOS-1:0][6:0] first_sym;
    logic [NPOS-1:0][6:0] first_var;
    logic                 underrun_event;
  } queue_outputs_t;

  queue_outputs_t original;
  queue_outputs_t mutant;

  assign sample_sector = original.sample_sector;
  assign in_sector = original.in_sector;
  assign taken = original.taken;
  assign queue_count = original.queue_count;

  iti_queue #(
    .TAPS(TAPS)
  ) u_original (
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
    .sample_sector(original.sample_sector),
    .in_sector(original.in_sector),
    .taken(original.taken),
    .queue_count(original.queue_count),
    .win_sym(original.win_sym),
    .win_var(original.win_var),
    .first_sym(original.first_sym),
    .first_var(original.first_var),
    .underrun_event(original.underrun_event)
  );

  iti_queue_mutant #(
    .TAPS(TAPS)
  ) u_mutant (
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
    .sample_sector(mutant.sample_sector),
    .in_sector(mutant.in_sector),
    .taken(mutant.taken),
    .queue_count(mutant.queue_count),
    .win_sym(mutant.win_sym),
    .win_var(mutant.win_var),
    .first_sym(mutant.first_sym),
    .first_var(mutant.first_var),
    .underrun_event(mutant.underrun_event)
  );

  // INVARIANTS OF THE ORIGINAL

  // Each of these is proved with the miter. Together they make the miter inductive: the reader's
  // pipeline holds entries in issue order, and entry 0 of the next sector reaches slot 0 no later
  // than any other entry reaches its first-window slot.
  localparam int STAGES = 3;
  localparam int PLACES = 12;
  localparam logic [13:0] ENTRY_END = 14'(8192 + NWIN - 1);

  logic [4:0]              next_sector;
  logic                    reader_next;
  logic                    reader_same;
  logic [NWIN:0]           first_full;
  logic [STAGES-1:0][1:0]  stage_valid;
  logic [STAGES-1:0][1:0]  stage_queue;
  logic [STAGES-1:0][4:0]  stage_sector;
  logic [STAGES-1:0][13:0] stage_index;

  assign next_sector = sample_sector + 5'd1;
  assign reader_next = u_reader.reader_sector == next_sector;
  assign reader_same = u_reader.reader_sector == sample_sector;
  assign first_full = u_original.first_full;

  // Stage 0 is the youngest, stage STAGES-1 arrives at the queue
  assign stage_valid = {u_reader.stage3_valid, u_reader.stage2_valid, u_reader.stage1_valid};
  assign stage_queue = {u_reader.stage3_queue, u_reader.stage2_queue, u_reader.stage1_queue};
  assign stage_sector = {u_reader.arrive_sector, u_reader.stage2_sector, u_reader.stage1_sector};
  assign stage_index = {u_reader.arrive_index[0], u_reader.stage2_index, u_reader.stage1_index};

  logic [4:0]  in_flight_queued;
  logic [13:0] next_late;
  logic [13:0] next_issued_late;
  logic        entry0_pending;
  logic        pipeline_ok;

  always_comb begin
    in_flight_queued = '0;
    next_late = '0;
    pipeline_ok = 1'b1;
    for (int k = 0; k < STAGES; k++) begin
      for (int x = 0; x < 2; x++) begin
        logic       valid;
        logic       next_entry;
        logic [4:0] lag;
        logic       older_entry0;

        valid = stage_valid[k][x];
        next_entry = valid & (stage_sector[k] == next_sector);
        lag = sample_sector - stage_sector[k];
        older_entry0 = 1'b0;
        for (int o = k; o < STAGES; o++) begin
          older_entry0 |= stage_valid[o][0] & (stage_sector[o] == next_sector) & (stage_index[o] == 14'd0);
        end

        in_flight_queued += 5'(valid & stage_queue[k][x]);
        next_late += 14'(next_entry & (stage_index[k] + 14'(x) > 14'(NWIN)));

        // A pair fills its low half first
        if (x == 1 && valid && !stage_valid[k][0]) pipeline_ok = 1'b0;
        // An entry past the first window always counts against the queue's room
        if (valid && stage_index[k] + 14'(x) > 14'(NWIN) && !stage_queue[k][x]) pipeline_ok = 1'b0;
        // The sample side moves on at most one sector a cycle, and the reader leads it by at most one
        if (valid && !(stage_sector[k] == next_sector || lag <= 5'(k + 1))) pipeline_ok = 1'b0;
        if (next_entry && !reader_next) pipeline_ok = 1'b0;
        // A first-window entry of the next sector never overtakes its entry 0
        if (next_entry && stage_index[k] + 14'(x) >= 14'd1 && stage_index[k] + 14'(x) <= 14'(NWIN)
            && !(first_full[0] || older_entry0)) pipeline_ok = 1'b0;
      end
    end

    entry0_pending = 1'b0;
    for (int k = 0; k < STAGES; k++) begin
      entry0_pending |= stage_valid[k][0] & (stage_sector[k] == next_sector) & (stage_index[k] == 14'd0);
    end

    next_issued_late = (u_reader.position > 14'(NWIN + 1)) ? u_reader.position - 14'(NWIN + 1) : 14'd0;
  end

  always_comb begin
    if (reset_done) begin
      assert (pipeline_ok);
      assert (u_reader.arrive_index[1] == u_reader.arrive_index[0] + 14'd1);
      assert (reader_same || reader_next);
      assert (taken >= 14'(NWIN + 1) && taken <= ENTRY_END);
      assert (u_original.next_count <= queue_count);
      assert (5'(queue_count) + in_flight_queued <= 5'(PLACES));
      if (reader_same) begin
        assert (u_original.next_count == 4'd0);
      end else begin
        assert (u_reader.next_entry == u_reader.position);
        assert (14'(u_original.next_count) + next_late == next_issued_late);
        if (u_reader.position != 14'd0) begin
          assert (first_full[0] || entry0_pending);
        end
      end
      for (int j = 1; j <= NWIN; j++) begin
        if (first_full[j]) begin
          assert (first_full[0]);
        end
      end
    end
  end

  // MUTANT AGAINST ORIGINAL

  // Every register of the mutated copy equals its original, apart from the mutated slot's first_full,
  // which is set at least whenever the original's is
  always_comb begin
    if (reset_done) begin
      assert (u_mutant.next_count == u_original.next_count);
      assert (u_mutant.head == u_original.head);
      assert (u_mutant.tail == u_original.tail);
      for (int j = 0; j <= NWIN; j++) begin
        if (j == MUTATED_SLOT) begin
          assert (!first_full[j] || u_mutant.first_full[j]);
        end else begin
          assert (u_mutant.first_full[j] == first_full[j]);
        end
      end
    end
  end

  for (genvar j = 0; j <= NWIN; j++) begin : g_slot_equal
    always_comb begin
      if (reset_done) begin
        assert (u_mutant.g_slot[j].entry_sym == u_original.g_slot[j].entry_sym);
        assert (u_mutant.g_slot[j].entry_var == u_original.g_slot[j].entry_var);
      end
    end
  end

  for (genvar s = 0; s < PLACES; s++) begin : g_place_equal
    always_comb begin
      if (reset_done) begin
        assert (u_mutant.g_place[s].entry_sym == u_original.g_place[s].entry_sym);
        assert (u_mutant.g_place[s].entry_var == u_original.g_place[s].entry_var);
      end
    end
  end

  // OUTPUTS EQUAL

  always_comb begin
    if (reset_done) begin
      outputs_equal: assert (mutant == original);
    end
  end

  // REACHED STATES

  // The mutated slot holds a stale entry that the original has dropped, also at a start beat
  always_comb begin
    if (reset_done) begin
      stale_slot: cover (u_mutant.first_full[MUTATED_SLOT] && !first_full[MUTATED_SLOT]);
      stale_slot_at_start: cover (beat_start && u_mutant.first_full[MUTATED_SLOT] && !first_full[MUTATED_SLOT]);
      full_start: cover (beat_start && &first_full && !original.underrun_event);
    end
  end

endmodule
