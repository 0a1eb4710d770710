module tre_apb #(
  parameter int ENGINES = 4
) (
  input  logic        pclk,
  input  logic        apb_reset_n,

  // apb slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // handshake with the core register file
  output logic        request_phase,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_phase,
  input  logic        response_phase,
  input  logic [31:0] response_rdata,
  input  logic        response_error,

  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h5452_4501;

  logic acknowledge_sync;
  logic core_ready_sync;

  tre_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge_phase),
    .sync_out (acknowledge_sync)
  );

  tre_sync #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk      (pclk),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  // address decode
  logic [9:0]  word;
  logic        local_hit;
  logic        core_hit;
  logic [31:0] local_rdata;

  assign word = apb_paddr[11:2];
  assign local_hit = word == 10'd0 || word == 10'd1;
  assign core_hit = word == 10'd4 || word == 10'd8 || word == 10'd9
                 || (word >= 10'd16 && word <= 10'd24);
  assign local_rdata = word == 10'd0 ? ID_VALUE
                                     : {20'd0, 4'(ENGINES), 7'd0, core_ready_sync};

  // access control
  // An access starts on apb_psel alone, so that one already in its access phase when the
  // reset ends is still taken.
  logic waiting_q;
  logic issued_q;
  logic start;
  logic owed;
  logic issue;
  logic answer_matches;

  assign start = apb_psel && !apb_pready && !waiting_q;
  assign owed = request_phase != acknowledge_sync;
  assign issue = apb_reset_n && core_ready_sync && !owed
              && ((start && !local_hit && core_hit) || (waiting_q && !issued_q));
  assign answer_matches = response_phase == request_phase;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      waiting_q <= 1'b0;
      issued_q <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;

      if (start) begin
        if (local_hit) begin
          apb_pready <= 1'b1;
          apb_prdata <= apb_pwrite ? 32'd0 : local_rdata;
        end else if (!core_hit || !core_ready_sync) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else begin
          waiting_q <= 1'b1;
        end
      end

      if (issue) begin
        issued_q <= 1'b1;
      end

      // An answer whose phase is not the request's was left by a core reset that cut the
      // request, so the access ends with an error.
      if (waiting_q) begin
        if (!core_ready_sync) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          waiting_q <= 1'b0;
          issued_q <= 1'b0;
        end else if (issued_q && !owed) begin
          apb_pready <= 1'b1;
          apb_pslverr <= response_error || !answer_matches;
          apb_prdata <= answer_matches ? response_rdata : 32'd0;
          waiting_q <= 1'b0;
          issued_q <= 1'b0;
        end
      end
    end
  end

  // request phase and words
  // The phase is kept through an APB reset, so that a request cut by it is still owed its
  // answer and the next core access waits for that answer. While the core is in reset,
  // which abandons every request, the phase follows the acknowledge phase.
  always_ff @(posedge pclk) begin
    if (!core_ready_sync) begin
      request_phase <= acknowledge_sync;
    end else if (issue) begin
      request_phase <= !request_phase;
    end
  end

  always_ff @(posedge pclk) begin
    if (issue) begin
      request_write <= apb_pwrite;
      request_address <= word;
      request_wdata <= apb_pwdata;
    end
  end

endmodule
