module tre_free_list #(
  parameter logic BANK = 1'b0
) (
  input  logic       clk,
  input  logic       core_reset_n,
  output logic       available,
  output logic       pop_ready,
  output logic [8:0] pop_node,
  input  logic       pop,
  input  logic       push,
  input  logic [8:0] push_node,
  output logic [8:0] push_link,
  output logic       refill_request,
  output logic [7:0] refill_address,
  input  logic       refill_grant,
  input  logic [8:0] refill_data
);

  // nodes 64 to 511 of this bank, first from the counter
  logic [7:0] count_address;
  logic       count_left;

  // list head, its successor and the successor's refill read
  logic [8:0] list_head;
  logic [8:0] list_next;
  logic       next_known;
  logic [1:0] refill_stage;

  always_comb begin
    available = count_left || (list_head != 9'd0);
    pop_ready = count_left || ((list_head != 9'd0) && next_known);
    pop_node = count_left ? {count_address, BANK} : list_head;
    push_link = list_head;
    refill_request = !next_known && (refill_stage == 2'b00);
    refill_address = list_head[8:1];
  end

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      count_address <= 8'd32;
      count_left <= 1'b1;
    end else if (pop && count_left) begin
      count_address <= count_address + 8'd1;
      if (count_address == 8'd255)
        count_left <= 1'b0;
    end

  // A push makes the old head the successor, so a refill read still in flight is dropped.
  always_ff @(posedge clk)
    if (!core_reset_n) begin
      list_head <= 9'd0;
      list_next <= 9'd0;
      next_known <= 1'b1;
      refill_stage <= 2'b00;
    end else if (push) begin
      list_head <= push_node;
      list_next <= list_head;
      next_known <= 1'b1;
      refill_stage <= 2'b00;
    end else if (pop && !count_left) begin
      list_head <= list_next;
      next_known <= (list_next == 9'd0);
      refill_stage <= 2'b00;
    end else begin
      refill_stage <= {refill_stage[0], refill_grant};
      if (refill_stage[1]) begin
        list_next <= refill_data;
        next_known <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (core_reset_n) begin
      assert (!(pop && push));
      assert (!pop || pop_ready);
      assert (!refill_grant || refill_request);
    end

endmodule
