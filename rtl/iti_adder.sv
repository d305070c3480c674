// Kogge-Stone carry-propagate adder.
module iti_adder #(
  parameter int WIDTH = 16,
  parameter int TRUNCATE = 0  // low sum bits that are not needed
) (
  input  logic [WIDTH-1:0]          first,
  input  logic [WIDTH-1:0]          second,
  input  logic                      carry_in,
  output logic [WIDTH-1:TRUNCATE]   sum
);

  function automatic int depth();
    int levels;
    levels = 0;
    for (int l = 0; l < 32; l++) begin
      if ((1 << l) < WIDTH) begin
        levels = l + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry_generate;

  assign half_sum = first ^ second;
  assign carry_generate = (first & second) | WIDTH'(half_sum[0] & carry_in);

  // Level l joins groups that lie 2^l bits apart
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    logic [WIDTH-1:0] previous_generate;
    logic [WIDTH-1:0] previous_propagate;
    logic [WIDTH-1:0] group_generate;

    if (l == 0) begin : g_first
      assign previous_generate = carry_generate;
      assign previous_propagate = half_sum;
    end else begin : g_next
      assign previous_generate = g_level[l - 1].group_generate;
      assign previous_propagate = g_level[l - 1].g_propagate.group_propagate;
    end

    assign group_generate = previous_generate | (previous_propagate & (previous_generate << (1 << l)));

    if (l < LEVELS - 1) begin : g_propagate
      logic [WIDTH-1:0] group_propagate;

      assign group_propagate = previous_propagate & (previous_propagate << (1 << l));
    end
  end

  logic [WIDTH-1:0] carry;

  if (LEVELS == 0) begin : g_single
    assign carry = WIDTH'(carry_in);
  end else begin : g_prefix
    assign carry = (g_level[LEVELS - 1].group_generate << 1) | WIDTH'(carry_in);
  end

  assign sum = (WIDTH - TRUNCATE)'((half_sum ^ carry) >> TRUNCATE);

endmodule
