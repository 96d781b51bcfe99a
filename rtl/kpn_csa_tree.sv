// ============================================================================
// kpn_csa_tree.sv : carry-save reduction of many addends
// ============================================================================
module kpn_csa_tree #(
  parameter int INPUTS  = 3,
  parameter int WIDTH   = 16,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  operands,
  output logic [OUTPUTS-1:0][WIDTH-1:0] vectors
);

  function automatic int count_after(input int levels);
    int count;
    count = INPUTS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = INPUTS;
    levels = 0;
    while (count > OUTPUTS) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL  = count_after(LEVELS);

  // Full adders, three vectors in, sum and carry out
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = count_after(l);

    logic [COUNT-1:0][WIDTH-1:0] vector;

    if (l == 0) begin : g_inputs
      assign vector = operands;
    end else begin : g_reduce
      localparam int PREVIOUS = count_after(l - 1);
      localparam int TRIPLES  = PREVIOUS / 3;

      for (genvar i = 0; i < TRIPLES; i++) begin : g_adder
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-1:0] majority;

        assign first    = g_level[l-1].vector[3*i];
        assign second   = g_level[l-1].vector[3*i+1];
        assign third    = g_level[l-1].vector[3*i+2];
        assign majority = (first & second) | (first & third) | (second & third);

        assign vector[2*i]   = first ^ second ^ third;
        assign vector[2*i+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar i = 0; i < PREVIOUS - 3 * TRIPLES; i++) begin : g_pass
        assign vector[2*TRIPLES+i] = g_level[l-1].vector[3*TRIPLES+i];
      end
    end
  end

  // Outputs
  for (genvar i = 0; i < OUTPUTS; i++) begin : g_output
    if (i < FINAL) begin : g_vector
      assign vectors[i] = g_level[LEVELS].vector[i];
    end else begin : g_zero
      assign vectors[i] = '0;
    end
  end

endmodule
