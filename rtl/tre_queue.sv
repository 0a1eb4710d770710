module tre_queue #(
  parameter int WIDTH = 96,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // The head is a register of its own, so that the consumer's decision starts at a flop.
  // The other DEPTH - 1 entries form a ring behind it.
  localparam int STORAGE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORAGE);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored_count;
  logic [WIDTH-1:0]        entry_data [2**POINTER_BITS];
  logic                    stored_any;
  logic                    head_refill;
  logic                    head_load;
  logic                    bypass;
  logic                    store;
  logic                    unload;

  assign stored_any = stored_count != '0;
  assign head_refill = !head_valid || pop;
  assign unload = head_refill && stored_any;
  assign bypass = head_refill && !stored_any && push;
  assign head_load = unload || bypass;
  assign store = push && !bypass;

  // ring entries, one clock gate each
  for (genvar entry = 0; entry < STORAGE; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    tre_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && write_pointer == POINTER_BITS'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry_data[entry] = stored;
  end

  for (genvar entry = STORAGE; entry < 2**POINTER_BITS; entry++) begin : g_unused
    assign entry_data[entry] = '0;
  end

  // head register
  logic head_clk;

  tre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= stored_any ? entry_data[read_pointer] : push_data;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer == POINTER_BITS'(STORAGE - 1) ? '0 : write_pointer + 1'b1;
      end
      if (unload) begin
        read_pointer <= read_pointer == POINTER_BITS'(STORAGE - 1) ? '0 : read_pointer + 1'b1;
      end
      if (store && !unload) begin
        stored_count <= stored_count + 1'b1;
      end else if (unload && !store) begin
        stored_count <= stored_count - 1'b1;
      end
      if (head_refill) begin
        head_valid <= stored_any || push;
      end
    end
  end

  // the senders keep credits, so the queue is never pushed when full
  always_ff @(posedge clk) begin
    if (core_reset_n) begin
      assert (!(store && !unload && 32'(stored_count) == STORAGE))
        else $error("tre_queue: push into a full queue");
      assert (!(pop && !head_valid)) else $error("tre_queue: pop from an empty queue");
    end
  end

endmodule
