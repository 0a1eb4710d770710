module funchal_tre #(
  parameter int ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_in_valid,
  input  logic [95:0]  desc_in_data,
  output logic         desc_in_ready,

  output logic         rel_out_valid,
  output logic [103:0] rel_out_data,
  input  logic         rel_out_ready,

  input  logic         through_in_valid,
  input  logic [575:0] through_in_data,
  output logic         through_out_valid,
  output logic [575:0] through_out_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int RELEASE_CREDITS = 8;
  localparam int DROP_CREDITS = 8;

  // resets
  logic core_reset_n;
  logic apb_reset_n;

  tre_reset_sync u_clk_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .sync_reset_n (core_reset_n)
  );

  tre_reset_sync u_pclk_reset_sync (
    .clk          (pclk),
    .reset_n      (presetn),
    .sync_reset_n (apb_reset_n)
  );

  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // engines
  logic [3:0]        op_valid;
  logic [3:0]        op_ready;
  logic [3:0][1:0]   op_kind;
  logic [3:0][5:0]   op_context;
  logic [3:0][31:0]  op_sequence;
  logic [3:0][15:0]  op_length;
  logic [3:0][39:0]  op_handle;
  logic [3:0]        done_valid;
  logic [3:0][5:0]   done_context;
  logic [3:0]        done_command;
  logic [3:0]        done_refused;
  logic [3:0]        release_valid;
  logic [3:0][103:0] release_data;
  logic [3:0]        release_credit;
  logic [3:0]        sweep_done;
  logic [8:0]        pending_cap;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    tre_engine #(
      .ENGINE_INDEX    (engine),
      .RELEASE_CREDITS (RELEASE_CREDITS)
    ) u_engine (
      .clk            (clk),
      .core_reset_n   (core_reset_n),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .op_valid       (op_valid[engine]),
      .op_ready       (op_ready[engine]),
      .op_kind        (op_kind[engine]),
      .op_context     (op_context[engine]),
      .op_sequence    (op_sequence[engine]),
      .op_length      (op_length[engine]),
      .op_handle      (op_handle[engine]),
      .done_valid     (done_valid[engine]),
      .done_context   (done_context[engine]),
      .done_command   (done_command[engine]),
      .done_refused   (done_refused[engine]),
      .release_valid  (release_valid[engine]),
      .release_data   (release_data[engine]),
      .release_credit (release_credit[engine]),
      .pending_cap    (pending_cap),
      .sweep_done     (sweep_done[engine])
    );
  end

  for (genvar engine = ENGINES; engine < 4; engine++) begin : g_missing_engine
    assign op_ready[engine] = 1'b0;
    assign done_valid[engine] = 1'b0;
    assign done_context[engine] = '0;
    assign done_command[engine] = 1'b0;
    assign done_refused[engine] = 1'b0;
    assign release_valid[engine] = 1'b0;
    assign release_data[engine] = '0;
    assign sweep_done[engine] = 1'b1;
  end

  // core ready after every clear sweep
  logic core_ready;
  logic pass_enable;

  // The through stage opens one edge after core_ready, in step with desc_in_ready.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
      pass_enable <= 1'b0;
    end else begin
      core_ready <= &sweep_done;
      pass_enable <= core_ready;
    end
  end

  // distributor
  logic         command_valid;
  logic [1:0]   command_op;
  logic [7:0]   command_context;
  logic [31:0]  command_sequence;
  logic         command_ready;
  logic         command_done;
  logic         command_refused;
  logic         drop_valid;
  logic [103:0] drop_data;
  logic         drop_credit;

  tre_distributor #(
    .ENGINES      (ENGINES),
    .DROP_CREDITS (DROP_CREDITS)
  ) u_distributor (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .test_enable      (test_enable),
    .core_ready       (core_ready),
    .desc_in_valid    (desc_in_valid),
    .desc_in_data     (desc_in_data),
    .desc_in_ready    (desc_in_ready),
    .command_valid    (command_valid),
    .command_op       (command_op),
    .command_context  (command_context),
    .command_sequence (command_sequence),
    .command_ready    (command_ready),
    .command_done     (command_done),
    .command_refused  (command_refused),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_kind          (op_kind),
    .op_context       (op_context),
    .op_sequence      (op_sequence),
    .op_length        (op_length),
    .op_handle        (op_handle),
    .done_valid       (done_valid),
    .done_context     (done_context),
    .done_command     (done_command),
    .done_refused     (done_refused),
    .drop_valid       (drop_valid),
    .drop_data        (drop_data),
    .drop_credit      (drop_credit)
  );

  // release merge
  logic       taken_valid;
  logic [3:0] taken_status;

  tre_release_merge #(
    .ENGINES         (ENGINES),
    .RELEASE_CREDITS (RELEASE_CREDITS),
    .DROP_CREDITS    (DROP_CREDITS)
  ) u_release_merge (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .test_enable    (test_enable),
    .release_valid  (release_valid),
    .release_data   (release_data),
    .release_credit (release_credit),
    .drop_valid     (drop_valid),
    .drop_data      (drop_data),
    .drop_credit    (drop_credit),
    .rel_out_valid  (rel_out_valid),
    .rel_out_data   (rel_out_data),
    .rel_out_ready  (rel_out_ready),
    .taken_valid    (taken_valid),
    .taken_status   (taken_status)
  );

  // apb and core registers
  logic        request_phase;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge_phase;
  logic        response_phase;
  logic [31:0] response_rdata;
  logic        response_error;

  tre_apb #(
    .ENGINES (ENGINES)
  ) u_apb (
    .pclk              (pclk),
    .apb_reset_n       (apb_reset_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request_phase     (request_phase),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_phase (acknowledge_phase),
    .response_phase    (response_phase),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .core_ready        (core_ready)
  );

  tre_registers u_registers (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .core_ready        (core_ready),
    .request_phase     (request_phase),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_phase (acknowledge_phase),
    .response_phase    (response_phase),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .pending_cap       (pending_cap),
    .command_valid     (command_valid),
    .command_op        (command_op),
    .command_context   (command_context),
    .command_sequence  (command_sequence),
    .command_ready     (command_ready),
    .command_done      (command_done),
    .command_refused   (command_refused),
    .taken_valid       (taken_valid),
    .taken_status      (taken_status)
  );

  // through bus
  tre_through_stage u_through_stage (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .test_enable       (test_enable),
    .pass_enable       (pass_enable),
    .through_in_valid  (through_in_valid),
    .through_in_data   (through_in_data),
    .through_out_valid (through_out_valid),
    .through_out_data  (through_out_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
