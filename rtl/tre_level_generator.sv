module tre_level_generator (
  input  logic       clk,
  input  logic       core_reset_n,
  input  logic       step,
  output logic [1:0] level
);

  logic [15:0] state;

  always_ff @(posedge clk)
    if (!core_reset_n)
      state <= 16'hACE1;
    else if (step)
      state <= {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};

  always_comb begin
    if (state[1:0] != 2'd0)
      level = 2'd0;
    else if (state[3:2] != 2'd0)
      level = 2'd1;
    else if (state[5:4] != 2'd0)
      level = 2'd2;
    else
      level = 2'd3;
  end

endmodule
