module tre_through_stage (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         test_enable,
  input  logic         pass_enable,
  input  logic         through_in_valid,
  input  logic [575:0] through_in_data,
  output logic         through_out_valid,
  output logic [575:0] through_out_data
);

  logic         data_clk;
  logic         valid_q;
  logic [575:0] data_q;

  // data flops, loaded only with a beat
  tre_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (through_in_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= through_in_data;
  end

  // The valid flop stays on the free clock, so that it falls after a single beat.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= through_in_valid && pass_enable;
    end
  end

  assign through_out_valid = valid_q && core_reset_n;
  assign through_out_data = data_q;

endmodule
