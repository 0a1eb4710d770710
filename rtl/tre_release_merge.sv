module tre_release_merge #(
  parameter int ENGINES = 4,
  parameter int RELEASE_CREDITS = 8,
  parameter int DROP_CREDITS = 8
) (
  input  logic              clk,
  input  logic              core_reset_n,
  input  logic              test_enable,

  // engine releases, credit based
  input  logic [3:0]        release_valid,
  input  logic [3:0][103:0] release_data,
  output logic [3:0]        release_credit,

  // descriptors of a missing engine, credit based
  input  logic              drop_valid,
  input  logic [103:0]      drop_data,
  output logic              drop_credit,

  // released descriptors out
  output logic              rel_out_valid,
  output logic [103:0]      rel_out_data,
  input  logic              rel_out_ready,

  // one strobe for each transfer on the output port
  output logic              taken_valid,
  output logic [3:0]        taken_status
);

  localparam int SOURCES = 5;
  localparam int DROP_SOURCE = 4;

  logic [SOURCES-1:0]        source_valid;
  logic [SOURCES-1:0][103:0] source_data;
  logic [SOURCES-1:0]        credit_out;
  logic [SOURCES-1:0]        request;
  logic [SOURCES-1:0][103:0] head_data;
  logic [SOURCES-1:0]        grant;
  logic [SOURCES-1:0]        pop;
  logic                      merge_ready;

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    if (source < 4) begin : g_engine_input
      assign source_valid[source] = release_valid[source];
      assign source_data[source] = release_data[source];
    end else begin : g_drop_input
      assign source_valid[source] = drop_valid;
      assign source_data[source] = drop_data;
    end

    if ((source < 4 && source < ENGINES) || (source == DROP_SOURCE && ENGINES < 4)) begin : g_present
      localparam bit CROSSING = source < 2 || source == DROP_SOURCE;
      localparam int DEPTH = source == DROP_SOURCE ? DROP_CREDITS : RELEASE_CREDITS;

      logic         entry_valid;
      logic [103:0] entry_data;
      logic         credit_q;

      if (CROSSING) begin : g_crossing
        // releases from the west half cross the centre with a register on each side
        logic         west_clk;
        logic         east_clk;
        logic         west_valid_q;
        logic         east_valid_q;
        logic [103:0] west_data_q;
        logic [103:0] east_data_q;
        logic         west_credit_q;

        tre_clock_gate u_west_gate (
          .clk         (clk),
          .enable      (source_valid[source]),
          .test_enable (test_enable),
          .gated_clk   (west_clk)
        );

        tre_clock_gate u_east_gate (
          .clk         (clk),
          .enable      (west_valid_q),
          .test_enable (test_enable),
          .gated_clk   (east_clk)
        );

        always_ff @(posedge west_clk) begin
          west_data_q <= source_data[source];
        end

        always_ff @(posedge east_clk) begin
          east_data_q <= west_data_q;
        end

        always_ff @(posedge clk) begin
          if (!core_reset_n) begin
            west_valid_q <= 1'b0;
            east_valid_q <= 1'b0;
            credit_q <= 1'b0;
            west_credit_q <= 1'b0;
          end else begin
            west_valid_q <= source_valid[source];
            east_valid_q <= west_valid_q;
            credit_q <= pop[source];
            west_credit_q <= credit_q;
          end
        end

        assign entry_valid = east_valid_q;
        assign entry_data = east_data_q;
        assign credit_out[source] = west_credit_q;
      end else begin : g_direct
        always_ff @(posedge clk) begin
          if (!core_reset_n) begin
            credit_q <= 1'b0;
          end else begin
            credit_q <= pop[source];
          end
        end

        assign entry_valid = source_valid[source];
        assign entry_data = source_data[source];
        assign credit_out[source] = credit_q;
      end

      tre_queue #(
        .WIDTH (104),
        .DEPTH (DEPTH)
      ) u_queue (
        .clk          (clk),
        .core_reset_n (core_reset_n),
        .test_enable  (test_enable),
        .push         (entry_valid),
        .push_data    (entry_data),
        .pop          (pop[source]),
        .head_valid   (request[source]),
        .head_data    (head_data[source])
      );
    end else begin : g_absent
      assign request[source] = 1'b0;
      assign head_data[source] = '0;
      assign credit_out[source] = 1'b0;
    end
  end

  assign release_credit = credit_out[3:0];
  assign drop_credit = credit_out[DROP_SOURCE];

  // round-robin merge
  // The mask register holds the sources after the last one served, which go first.
  logic [SOURCES-1:0] mask_q;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] candidates;

  assign masked = request & mask_q;
  assign candidates = masked != '0 ? masked : request;
  assign grant = candidates & (~candidates + 1'b1);
  assign pop = merge_ready ? grant : '0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      mask_q <= '1;
    end else if (pop != '0) begin
      mask_q <= ~((grant << 1) - 1'b1);
    end
  end

  logic         merged_valid;
  logic [103:0] merged_data;

  always_comb begin
    merged_data = '0;
    for (int source = 0; source < SOURCES; source++) begin
      merged_data = merged_data | (grant[source] ? head_data[source] : 104'd0);
    end
  end

  assign merged_valid = |pop;

  // output register and skid buffer
  logic         out_valid_q;
  logic [103:0] out_data_q;
  logic         skid_valid_q;
  logic [103:0] skid_data_q;
  logic         out_free;

  assign merge_ready = !skid_valid_q;
  assign out_free = !out_valid_q || rel_out_ready;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid_q || merged_valid;
        skid_valid_q <= 1'b0;
      end else if (merged_valid) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data_q <= skid_valid_q ? skid_data_q : merged_data;
    end
    if (!out_free && merged_valid) begin
      skid_data_q <= merged_data;
    end
  end

  assign rel_out_valid = out_valid_q && core_reset_n;
  assign rel_out_data = out_data_q;

  // transfer strobe for the counters
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      taken_valid <= 1'b0;
      taken_status <= 4'd0;
    end else begin
      taken_valid <= out_valid_q && rel_out_ready;
      taken_status <= out_data_q[99:96];
    end
  end

endmodule
