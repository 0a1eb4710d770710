module tre_registers (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_ready,

  // handshake with the apb slave
  input  logic        request_phase,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge_phase,
  output logic        response_phase,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // settings
  output logic [8:0]  pending_cap,

  // context commands
  output logic        command_valid,
  output logic [1:0]  command_op,
  output logic [7:0]  command_context,
  output logic [31:0] command_sequence,
  input  logic        command_ready,
  input  logic        command_done,
  input  logic        command_refused,

  // transfers on the output port
  input  logic        taken_valid,
  input  logic [3:0]  taken_status
);

  localparam logic [8:0] CAP_LIMIT = 9'd448;

  localparam logic [9:0] PENDING_CAP_WORD = 10'd4;
  localparam logic [9:0] OPEN_SEQ_WORD = 10'd8;
  localparam logic [9:0] COMMAND_WORD = 10'd9;
  localparam logic [9:0] FIRST_COUNT_WORD = 10'd16;
  localparam logic [9:0] LAST_COUNT_WORD = 10'd24;

  // request from the apb clock
  logic request_sync;
  logic armed_q;
  logic act;

  tre_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request_phase),
    .sync_out (request_sync)
  );

  // A request counts only once the two phases have been seen equal after this reset,
  // because one still owed from before the reset belongs to an access that the apb side
  // abandons.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      armed_q <= 1'b0;
    end else if (request_sync == acknowledge_phase) begin
      armed_q <= 1'b1;
    end
  end

  logic command_wait_q;

  assign act = core_ready && armed_q && (request_sync != acknowledge_phase) && !command_wait_q;

  // decode
  logic       counter_hit;
  logic [3:0] counter_index;
  logic       known;
  logic       command_busy_q;
  logic       command_refused_q;
  logic [9:0] command_last_q;
  logic       command_write;
  logic       command_start;

  assign counter_hit = request_address >= FIRST_COUNT_WORD && request_address <= LAST_COUNT_WORD;
  assign counter_index = 4'(request_address - FIRST_COUNT_WORD);
  assign known = counter_hit || request_address == PENDING_CAP_WORD
              || request_address == OPEN_SEQ_WORD || request_address == COMMAND_WORD;
  assign command_write = request_write && request_address == COMMAND_WORD;
  assign command_start = act && command_write && !command_busy_q
                      && (request_wdata[9:8] == 2'd1 || request_wdata[9:8] == 2'd2);

  // settings
  logic [8:0]  cap_q;
  logic [31:0] open_seq_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cap_q <= CAP_LIMIT;
      open_seq_q <= '0;
      pending_cap <= CAP_LIMIT;
    end else begin
      if (act && request_write && request_address == PENDING_CAP_WORD) begin
        cap_q <= request_wdata[8:0];
      end
      if (act && request_write && request_address == OPEN_SEQ_WORD) begin
        open_seq_q <= request_wdata;
      end
      pending_cap <= cap_q > CAP_LIMIT ? CAP_LIMIT : cap_q;
    end
  end

  // context command
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      command_valid <= 1'b0;
      command_wait_q <= 1'b0;
      command_busy_q <= 1'b0;
      command_refused_q <= 1'b0;
      command_last_q <= '0;
      command_op <= '0;
      command_context <= '0;
      command_sequence <= '0;
    end else begin
      if (command_start) begin
        command_valid <= 1'b1;
        command_wait_q <= 1'b1;
        command_busy_q <= 1'b1;
        command_refused_q <= 1'b0;
        command_last_q <= request_wdata[9:0];
        command_op <= request_wdata[9:8];
        command_context <= request_wdata[7:0];
        command_sequence <= open_seq_q;
      end
      if (command_valid && command_ready) begin
        command_valid <= 1'b0;
        command_wait_q <= 1'b0;
      end
      if (command_done) begin
        command_busy_q <= 1'b0;
        command_refused_q <= command_refused;
      end
    end
  end

  // counters
  logic [8:0][31:0] count_q;

  for (genvar counter = 0; counter < 9; counter++) begin : g_counter
    logic        clear_q;
    logic        count;
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic        low_full_q;
    logic        high_full_q;
    logic        step;
    logic        carry;

    // the clear is registered to keep the decode off the counters' enables
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        clear_q <= 1'b0;
      end else begin
        clear_q <= act && request_write && counter_hit && counter_index == 4'(counter);
      end
    end

    assign count = taken_valid && taken_status == 4'(counter);

    // Each half keeps a registered all-ones flag, so that the carry and the saturation
    // need no compare across the whole word.
    assign step = count && !(low_full_q && high_full_q);
    assign carry = step && low_full_q;

    always_ff @(posedge clk) begin
      if (!core_reset_n || clear_q) begin
        low_q <= '0;
        high_q <= '0;
        low_full_q <= 1'b0;
        high_full_q <= 1'b0;
      end else begin
        if (step) begin
          low_q <= low_q + 16'd1;
          low_full_q <= low_q == 16'hFFFE;
        end
        if (carry) begin
          high_q <= high_q + 16'd1;
          high_full_q <= high_q == 16'hFFFE;
        end
      end
    end

    assign count_q[counter] = {high_q, low_q};
  end

  // response
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_address)
      PENDING_CAP_WORD: read_value = {23'd0, cap_q};
      OPEN_SEQ_WORD:    read_value = open_seq_q;
      COMMAND_WORD:     read_value = {command_busy_q, command_refused_q, 20'd0, command_last_q};
      default: begin
        for (int counter = 0; counter < 9; counter++) begin
          if (counter_hit && counter_index == 4'(counter)) begin
            read_value = count_q[counter];
          end
        end
      end
    endcase
  end

  // answer
  // The response words change only in the cycle that toggles the acknowledge phase, and a
  // core reset leaves them as they are, so that they never change while the slave may take
  // them and a phase that a reset makes equal never carries a fresh response phase.
  logic answer;
  logic command_queued;

  assign command_queued = command_valid && command_ready;
  assign answer = core_reset_n && ((act && !command_start) || command_queued);

  always_ff @(posedge clk) begin
    if (answer) begin
      response_phase <= request_sync;
      response_rdata <= '0;
      response_error <= 1'b0;
      if (act && (!known || (command_write && command_busy_q))) begin
        response_error <= 1'b1;
      end else if (act && !request_write) begin
        response_rdata <= read_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      acknowledge_phase <= 1'b0;
    end else if (answer) begin
      acknowledge_phase <= !acknowledge_phase;
    end
  end

endmodule
