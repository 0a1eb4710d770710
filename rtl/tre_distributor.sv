module tre_distributor #(
  parameter int ENGINES = 4,
  parameter int DROP_CREDITS = 8
) (
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             test_enable,
  input  logic             core_ready,

  // descriptors in
  input  logic             desc_in_valid,
  input  logic [95:0]      desc_in_data,
  output logic             desc_in_ready,

  // context commands from the register file
  input  logic             command_valid,
  input  logic [1:0]       command_op,
  input  logic [7:0]       command_context,
  input  logic [31:0]      command_sequence,
  output logic             command_ready,
  output logic             command_done,
  output logic             command_refused,

  // engine operations
  output logic [3:0]       op_valid,
  input  logic [3:0]       op_ready,
  output logic [3:0][1:0]  op_kind,
  output logic [3:0][5:0]  op_context,
  output logic [3:0][31:0] op_sequence,
  output logic [3:0][15:0] op_length,
  output logic [3:0][39:0] op_handle,
  input  logic [3:0]       done_valid,
  input  logic [3:0][5:0]  done_context,
  input  logic [3:0]       done_command,
  input  logic [3:0]       done_refused,

  // descriptors of a missing engine, to the release merge
  output logic             drop_valid,
  output logic [103:0]     drop_data,
  input  logic             drop_credit
);

  localparam logic [7:0] STATUS_NO_ENGINE = 8'd7;

  // input register and skid buffer
  logic        ready_q;
  logic        main_valid_q;
  logic [95:0] main_data_q;
  logic        skid_valid_q;
  logic [95:0] skid_data_q;
  logic        accept;
  logic        take_main;
  logic        skid_valid_next;
  logic        command_waiting;

  assign accept = desc_in_valid && ready_q;
  assign skid_valid_next = main_valid_q && !take_main && (skid_valid_q || accept);

  // A queued command closes the input so that the descriptors already taken drain
  // ahead of it. It then enters the stream in the first cycle without a descriptor.
  assign command_waiting = command_valid && !command_ready;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ready_q <= 1'b0;
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= core_ready && !skid_valid_next && !command_waiting;
      main_valid_q <= (main_valid_q && !take_main) || skid_valid_q || accept;
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid_q || take_main) begin
      main_data_q <= skid_valid_q ? skid_data_q : desc_in_data;
    end
    if (accept && main_valid_q && !take_main) begin
      skid_data_q <= desc_in_data;
    end
  end

  assign desc_in_ready = ready_q && core_reset_n;

  // stream head, a descriptor or a command
  logic        head_valid;
  logic [1:0]  head_engine;
  logic [95:0] head_entry;
  logic        head_present;
  logic        head_take;

  assign head_valid = main_valid_q || command_valid;
  assign head_engine = main_valid_q ? main_data_q[95:94] : command_context[7:6];
  assign head_entry = main_valid_q ? {2'b00, main_data_q[93:0]}
                                   : {command_op, command_context[5:0], command_sequence, 16'd0, 40'd0};
  assign head_present = 32'(head_engine) < ENGINES;

  assign take_main = main_valid_q && head_take;
  assign command_ready = !main_valid_q && command_valid && head_take;

  // engine lanes
  logic [3:0] lane_push;
  logic [3:0] lane_credit_return;
  logic [3:0] lane_has_credit;
  logic [3:0] lane_command_done;
  logic [3:0] lane_command_refused;

  for (genvar engine = 0; engine < 4; engine++) begin : g_lane
    if (engine < ENGINES) begin : g_present
      logic [4:0] credits_q;

      assign lane_has_credit[engine] = credits_q != 5'd0;
      assign lane_push[engine] = head_valid && head_present && head_engine == 2'(engine)
                              && credits_q != 5'd0;

      always_ff @(posedge clk) begin
        if (!core_reset_n) begin
          credits_q <= 5'd16;
        end else begin
          credits_q <= credits_q - 5'(lane_push[engine]) + 5'(lane_credit_return[engine]);
        end
      end

      // engines 2 and 3 lie east of the centre, one register away
      tre_engine_queue #(
        .CROSSING (engine >= 2 ? 1 : 0)
      ) u_queue (
        .clk             (clk),
        .core_reset_n    (core_reset_n),
        .test_enable     (test_enable),
        .push_valid      (lane_push[engine]),
        .push_data       (head_entry),
        .credit_return   (lane_credit_return[engine]),
        .op_valid        (op_valid[engine]),
        .op_ready        (op_ready[engine]),
        .op_kind         (op_kind[engine]),
        .op_context      (op_context[engine]),
        .op_sequence     (op_sequence[engine]),
        .op_length       (op_length[engine]),
        .op_handle       (op_handle[engine]),
        .done_valid      (done_valid[engine]),
        .done_context    (done_context[engine]),
        .done_command    (done_command[engine]),
        .done_refused    (done_refused[engine]),
        .command_done    (lane_command_done[engine]),
        .command_refused (lane_command_refused[engine])
      );
    end else begin : g_absent
      assign lane_has_credit[engine] = 1'b0;
      assign lane_push[engine] = 1'b0;
      assign lane_credit_return[engine] = 1'b0;
      assign lane_command_done[engine] = 1'b0;
      assign lane_command_refused[engine] = 1'b0;
      assign op_valid[engine] = 1'b0;
      assign op_kind[engine] = '0;
      assign op_context[engine] = '0;
      assign op_sequence[engine] = '0;
      assign op_length[engine] = '0;
      assign op_handle[engine] = '0;
    end
  end

  // contexts of a missing engine
  logic absent_take;
  logic absent_refuse;

  if (ENGINES < 4) begin : g_drop
    logic [3:0]   drop_credits_q;
    logic         drop_valid_q;
    logic [103:0] drop_data_q;
    logic         drop_push;

    assign drop_push = main_valid_q && !head_present && drop_credits_q != 4'd0;

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        drop_credits_q <= 4'(DROP_CREDITS);
        drop_valid_q <= 1'b0;
      end else begin
        drop_credits_q <= drop_credits_q - 4'(drop_push) + 4'(drop_credit);
        drop_valid_q <= drop_push;
      end
    end

    always_ff @(posedge clk) begin
      if (drop_push) begin
        drop_data_q <= {STATUS_NO_ENGINE, main_data_q};
      end
    end

    assign drop_valid = drop_valid_q;
    assign drop_data = drop_data_q;

    // a command for a missing engine is refused without entering a queue
    assign absent_refuse = !main_valid_q && command_valid && !head_present;
    assign absent_take = drop_push || absent_refuse;
  end else begin : g_no_drop
    assign drop_valid = 1'b0;
    assign drop_data = '0;
    assign absent_refuse = 1'b0;
    assign absent_take = 1'b0;
  end

  assign head_take = head_present ? lane_has_credit[head_engine] : absent_take;

  // command completion
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      command_done <= 1'b0;
      command_refused <= 1'b0;
    end else begin
      command_done <= (|lane_command_done) || absent_refuse;
      command_refused <= (|(lane_command_done & lane_command_refused)) || absent_refuse;
    end
  end

endmodule
