// Sample side with the entry queue, the first-window register, the window and the beat count.
module iti_queue #(
  parameter  int TAPS = 9,
  localparam int NWIN = (TAPS + 6) / 4,
  localparam int NPOS = 4 * NWIN
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 beat_valid,
  input  logic                 beat_start,
  input  logic                 restart,
  input  logic [1:0]           arrive_valid,
  input  logic [4:0]           arrive_sector,
  input  logic [1:0][13:0]     arrive_index,
  input  logic [1:0][3:0][6:0] arrive_sym,
  input  logic [1:0][3:0][6:0] arrive_var,
  output logic [4:0]           sample_sector,
  output logic                 in_sector,
  output logic [13:0]          taken,
  output logic [3:0]           queue_count,
  output logic [NPOS-1:0][6:0] win_sym,
  output logic [NPOS-1:0][6:0] win_var,
  output logic [NPOS-1:0][6:0] first_sym,
  output logic [NPOS-1:0][6:0] first_var,
  output logic                 underrun_event
);

  localparam int NENT = 8192 + NWIN - 1;
  localparam int PLACES = 12;
  localparam logic [13:0] ENTRY_END = 14'(NENT);
  localparam logic [13:0] FIRST_QUEUED = 14'(NWIN + 1);
  localparam logic [27:0] ZERO_SYM = '0;
  localparam logic [27:0] ZERO_VAR = {4{7'd64}};

  // BEAT

  logic [3:0]  next_count;
  logic        step_beat;
  logic        last_beat;
  logic        have_entry;
  logic        pop;
  logic [NWIN:0] first_full;

  // Beats 1 to 8190 take an entry, beat 8191 only clears the window
  assign step_beat = beat_valid & ~beat_start & in_sector & (taken != ENTRY_END);
  assign last_beat = beat_valid & ~beat_start & in_sector & (taken == ENTRY_END);
  assign have_entry = queue_count != next_count;
  assign pop = step_beat & have_entry;
  assign underrun_event = (beat_start & ~&first_full) | (step_beat & ~have_entry);

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_sector <= 5'd31;
      in_sector <= 1'b0;
      taken <= ENTRY_END;
    end else if (beat_start) begin
      sample_sector <= sample_sector + 5'd1;
      in_sector <= 1'b1;
      taken <= FIRST_QUEUED;
    end else begin
      in_sector <= in_sector & ~last_beat;
      taken <= taken + {13'd0, step_beat};
    end
  end

  // ARRIVAL

  // Entries are placed with the sample side's state after this cycle's beat. Every comparison
  // is made against the registers for each outcome of the beat, and the beat only selects.
  logic       accept;
  logic       next_match;
  logic       current_match;
  logic [1:0] to_first;
  logic [1:0] to_queue;
  logic [1:0] to_next;

  assign accept = ~rst & ~restart;
  assign next_match = (arrive_sector == sample_sector + (beat_start ? 5'd2 : 5'd1));
  assign current_match = (arrive_sector == sample_sector + (beat_start ? 5'd1 : 5'd0));

  for (genvar x = 0; x < 2; x++) begin : g_arrival
    logic early;
    logic fresh;

    assign early = arrive_index[x] <= 14'(NWIN);

    always_comb begin
      if (beat_start) begin
        fresh = ~early;
      end else if (step_beat) begin
        fresh = arrive_index[x] > taken;
      end else begin
        fresh = arrive_index[x] >= taken;
      end
    end

    assign to_first[x] = accept & arrive_valid[x] & next_match & early;
    assign to_next[x] = accept & arrive_valid[x] & next_match & ~early;
    assign to_queue[x] = to_next[x] | (accept & arrive_valid[x] & current_match & fresh);
  end

  // QUEUE POINTERS

  logic [3:0]       head;
  logic [3:0]       tail;
  logic [1:0]       added;
  logic [1:0]       added_next;
  logic [2:0][3:0]  tail_step;
  logic [3:0]       count_base;
  logic [3:0]       next_base;

  function automatic logic [3:0] wrap(input logic [4:0] place);
    wrap = (place >= 5'(PLACES)) ? 4'(place - 5'(PLACES)) : place[3:0];
  endfunction

  for (genvar n = 0; n < 3; n++) begin : g_tail
    assign tail_step[n] = wrap({1'b0, tail} + 5'(n));
  end

  assign added = {1'b0, to_queue[0]} + {1'b0, to_queue[1]};
  assign added_next = {1'b0, to_next[0]} + {1'b0, to_next[1]};

  // A start beat drops the old sector's entries, which lie ahead of the new sector's
  assign count_base = beat_start ? next_count : queue_count - {3'd0, pop};
  assign next_base = beat_start ? 4'd0 : next_count;

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      head <= '0;
      tail <= '0;
      queue_count <= '0;
      next_count <= '0;
    end else begin
      tail <= tail_step[added];
      queue_count <= count_base + {2'd0, added};
      next_count <= next_base + {2'd0, added_next};
      if (beat_start) begin
        head <= wrap({1'b0, tail} + 5'(PLACES) - {1'b0, next_count});
      end else begin
        head <= wrap({1'b0, head} + {4'd0, pop});
      end
    end
  end

  // QUEUE ENTRIES

  logic [PLACES-1:0][3:0][6:0] place_sym;
  logic [PLACES-1:0][3:0][6:0] place_var;

  for (genvar s = 0; s < PLACES; s++) begin : g_place
    logic            write_first;
    logic            write_second;
    logic            place_enable;
    logic            place_clk;
    logic [3:0][6:0] entry_sym;
    logic [3:0][6:0] entry_var;

    assign write_first = to_queue[0] & (tail_step[0] == 4'(s));
    assign write_second = to_queue[1] & (to_queue[0] ? tail_step[1] == 4'(s) : tail_step[0] == 4'(s));
    assign place_enable = rst | write_first | write_second;

    iti_clock_gate u_gate (
      .clk(clk),
      .enable(place_enable),
      .test_enable(scan_en),
      .gclk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      if (write_first) begin
        entry_sym <= arrive_sym[0];
        entry_var <= arrive_var[0];
      end else begin
        entry_sym <= arrive_sym[1];
        entry_var <= arrive_var[1];
      end
    end

    assign place_sym[s] = entry_sym;
    assign place_var[s] = entry_var;
  end

  // FIRST WINDOW

  logic                    first_clear;
  logic [NWIN:0][3:0][6:0] slot_sym;
  logic [NWIN:0][3:0][6:0] slot_var;

  assign first_clear = beat_start | restart;

  // Empty slots hold LLR 0, so a start beat can use them as they are
  for (genvar j = 0; j <= NWIN; j++) begin : g_slot
    logic            hit_first;
    logic            hit_second;
    logic            slot_enable;
    logic            slot_clk;
    logic [3:0][6:0] entry_sym;
    logic [3:0][6:0] entry_var;

    assign hit_first = to_first[0] & (arrive_index[0] == 14'(j));
    assign hit_second = to_first[1] & (arrive_index[1] == 14'(j));
    assign slot_enable = rst | first_clear | hit_first | hit_second;

    iti_clock_gate u_gate (
      .clk(clk),
      .enable(slot_enable),
      .test_enable(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (hit_first) begin
        entry_sym <= arrive_sym[0];
        entry_var <= arrive_var[0];
      end else if (hit_second) begin
        entry_sym <= arrive_sym[1];
        entry_var <= arrive_var[1];
      end else begin
        entry_sym <= ZERO_SYM;
        entry_var <= ZERO_VAR;
      end
    end

    assign slot_sym[j] = entry_sym;
    assign slot_var[j] = entry_var;

    always_ff @(posedge clk) begin
      if (rst) begin
        first_full[j] <= 1'b0;
      end else begin
        first_full[j] <= hit_first | hit_second | (first_full[j] & ~first_clear);
      end
    end
  end

  assign first_sym = slot_sym[NWIN-1:0];
  assign first_var = slot_var[NWIN-1:0];

  // WINDOW

  logic [NWIN-1:0][3:0][6:0] window_sym;
  logic [NWIN-1:0][3:0][6:0] window_var;
  logic [3:0][6:0]           incoming_sym;
  logic [3:0][6:0]           incoming_var;
  logic                      window_enable;
  logic                      window_clk;

  assign incoming_sym = have_entry ? place_sym[head] : ZERO_SYM;
  assign incoming_var = have_entry ? place_var[head] : ZERO_VAR;
  assign window_enable = rst | beat_start | (beat_valid & in_sector);

  iti_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_enable),
    .test_enable(scan_en),
    .gclk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst | last_beat) begin
      window_sym <= {NWIN{ZERO_SYM}};
      window_var <= {NWIN{ZERO_VAR}};
    end else if (beat_start) begin
      window_sym <= slot_sym[NWIN:1];
      window_var <= slot_var[NWIN:1];
    end else begin
      window_sym <= {incoming_sym, window_sym[NWIN-1:1]};
      window_var <= {incoming_var, window_var[NWIN-1:1]};
    end
  end

  assign win_sym = window_sym;
  assign win_var = window_var;

endmodule
