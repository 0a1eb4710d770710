module tre_engine_queue #(
  parameter int CROSSING = 0
) (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        test_enable,

  // from the router, one push for each credit returned
  input  logic        push_valid,
  input  logic [95:0] push_data,
  output logic        credit_return,

  // to the engine
  output logic        op_valid,
  input  logic        op_ready,
  output logic [1:0]  op_kind,
  output logic [5:0]  op_context,
  output logic [31:0] op_sequence,
  output logic [15:0] op_length,
  output logic [39:0] op_handle,

  // from the engine
  input  logic        done_valid,
  input  logic [5:0]  done_context,
  input  logic        done_command,
  input  logic        done_refused,

  output logic        command_done,
  output logic        command_refused
);

  logic        entry_valid;
  logic [95:0] entry_data;

  // crossing register
  if (CROSSING != 0) begin : g_crossing
    logic        crossing_clk;
    logic        valid_q;
    logic [95:0] data_q;

    tre_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid),
      .test_enable (test_enable),
      .gated_clk   (crossing_clk)
    );

    always_ff @(posedge crossing_clk) begin
      data_q <= push_data;
    end

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= push_valid;
      end
    end

    assign entry_valid = valid_q;
    assign entry_data = data_q;
  end else begin : g_direct
    assign entry_valid = push_valid;
    assign entry_data = push_data;
  end

  // operation queue
  logic        head_valid;
  logic [95:0] head_data;
  logic        load;

  tre_queue #(
    .WIDTH (96),
    .DEPTH (16)
  ) u_queue (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .test_enable  (test_enable),
    .push         (entry_valid),
    .push_data    (entry_data),
    .pop          (load),
    .head_valid   (head_valid),
    .head_data    (head_data)
  );

  // returned engine completions
  logic       done_q;
  logic [5:0] done_context_q;
  logic       done_command_q;
  logic       done_refused_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_context_q <= done_context;
    done_command_q <= done_command;
    done_refused_q <= done_refused;
  end

  assign command_done = done_q && done_command_q;
  assign command_refused = done_refused_q;

  // same-context hold
  // A context turns busy when its operation enters the issue register, so that op_ready
  // reaches neither the busy vector nor the hold check.
  logic [63:0] busy_q;
  logic [63:0] busy_set;
  logic [63:0] busy_clear;
  logic [5:0]  head_context;
  logic        head_busy;
  logic        issue_free;

  assign head_context = head_data[93:88];
  assign issue_free = !op_valid || op_ready;

  // a completion registered this cycle frees its context one edge before its busy bit falls
  assign head_busy = busy_q[head_context] && !(done_q && done_context_q == head_context);
  assign load = head_valid && issue_free && !head_busy;

  assign busy_set = load ? (64'd1 << head_context) : 64'd0;
  assign busy_clear = done_q ? (64'd1 << done_context_q) : 64'd0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= (busy_q & ~busy_clear) | busy_set;
    end
  end

  // issue register
  logic issue_clk;

  tre_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    op_kind <= head_data[95:94];
    op_context <= head_data[93:88];
    op_sequence <= head_data[87:56];
    op_length <= head_data[55:40];
    op_handle <= head_data[39:0];
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      op_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      op_valid <= load || (op_valid && !op_ready);
      credit_return <= load;
    end
  end

  // every completion belongs to an operation in flight
  always_ff @(posedge clk) begin
    if (core_reset_n && done_q) begin
      assert (busy_q[done_context_q]) else $error("tre_engine_queue: completion for an idle context");
    end
    if (core_reset_n && op_valid) begin
      assert (busy_q[op_context]) else $error("tre_engine_queue: issued operation without its busy bit");
    end
  end

endmodule
