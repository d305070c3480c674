// Carry-save reduction of a set of vectors to fewer vectors of the same sum.
module iti_compressor #(
  parameter int COUNT = 3,
  parameter int WIDTH = 16,
  parameter int OUTPUTS = 2
) (
  input  logic [COUNT-1:0][WIDTH-1:0]   operand,
  output logic [OUTPUTS-1:0][WIDTH-1:0] result
);

  // Vectors left after a number of full-adder levels
  function automatic int remaining(int levels);
    int count;
    count = COUNT;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int depth();
    int levels;
    levels = 0;
    for (int l = 0; l < COUNT; l++) begin
      if (remaining(l) > OUTPUTS) begin
        levels = l + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  // Sums are taken modulo 2^WIDTH, so every operand must be sign-extended to WIDTH by the user
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int GROUPS = remaining(l) / 3;
    localparam int REST = remaining(l) % 3;

    logic [WIDTH-1:0] current [remaining(l)];
    logic [WIDTH-1:0] next [remaining(l + 1)];

    for (genvar i = 0; i < remaining(l); i++) begin : g_input
      if (l == 0) begin : g_operand
        assign current[i] = operand[i];
      end else begin : g_previous
        assign current[i] = g_level[l - 1].next[i];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = current[3 * g];
      assign second = current[3 * g + 1];
      assign third = current[3 * g + 2];
      assign next[2 * g] = first ^ second ^ third;
      assign next[2 * g + 1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign next[2 * GROUPS + r] = current[3 * GROUPS + r];
    end
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_result
    if (o >= remaining(LEVELS)) begin : g_zero
      assign result[o] = '0;
    end else if (LEVELS == 0) begin : g_operand
      assign result[o] = operand[o];
    end else begin : g_vector
      assign result[o] = g_level[LEVELS - 1].next[o];
    end
  end

endmodule
