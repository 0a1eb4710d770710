module tre_engine #(
  parameter int ENGINE_INDEX = 0,
  parameter int RELEASE_CREDITS = 8
) (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         op_valid,
  output logic         op_ready,
  input  logic [1:0]   op_kind,
  input  logic [5:0]   op_context,
  input  logic [31:0]  op_sequence,
  input  logic [15:0]  op_length,
  input  logic [39:0]  op_handle,

  output logic         done_valid,
  output logic [5:0]   done_context,
  output logic         done_command,
  output logic         done_refused,

  output logic         release_valid,
  output logic [103:0] release_data,
  input  logic         release_credit,

  input  logic [8:0]   pending_cap,
  output logic         sweep_done
);

  localparam logic [1:0] KIND_DESCRIPTOR = 2'd0;
  localparam logic [1:0] KIND_OPEN = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  localparam logic [1:0] JOB_INSERT = 2'd0;
  localparam logic [1:0] JOB_RELEASE = 2'd1;
  localparam logic [1:0] JOB_CLOSE = 2'd2;
  localparam logic [1:0] JOB_OPEN = 2'd3;

  localparam logic [3:0] REASON_EMPTY = 4'd1;
  localparam logic [3:0] REASON_CAP = 4'd4;
  localparam logic [3:0] REASON_NOT_OPEN = 4'd6;

  localparam logic [1:0] ENGINE = 2'(ENGINE_INDEX);
  localparam int CREDIT_BITS = $clog2(RELEASE_CREDITS + 1);

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  context_number;
    logic [31:0] sequence_start;
    logic [15:0] length;
    logic [39:0] handle;
    logic [31:0] sequence_end;
  } operation_t;

  logic test_enable;

  always_comb
    test_enable = scan_en | test_mode;

  // clear sweep
  logic [5:0] sweep_count;

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      sweep_count <= 6'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 6'd1;
      if (sweep_count == 6'd63)
        sweep_done <= 1'b1;
    end

  // slow unit
  logic              job_start;
  logic [1:0]        job_kind;
  logic              slow_idle;
  logic [1:0]        slow_claim;
  logic [1:0]        slow_request;
  logic [1:0]        slow_write;
  logic [1:0][7:0]   slow_address;
  logic [1:0][247:0] slow_write_data;
  logic              slow_context_claim;
  logic              slow_context_write;
  logic [5:0]        slow_context_address;
  logic [63:0]       slow_context_data;
  logic              slow_release_pending;
  logic [103:0]      slow_release_word;
  logic              slow_release_taken;
  logic              slow_done_pending;
  logic [5:0]        slow_done_context;
  logic              slow_done_command;

  // front stages: skid, B reads, C finishes or hands over
  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  context_number;
    logic [31:0] sequence_start;
    logic [15:0] length;
    logic [39:0] handle;
  } request_t;

  request_t    skid_op;
  logic        skid_valid;
  request_t    b_op;
  logic        b_valid;
  logic        b_data;
  operation_t  c_op;
  logic [43:0] c_entry;
  logic        c_valid;
  logic        c_fresh;

  logic        accept;
  logic        candidate_valid;
  request_t    candidate;
  logic        issue;
  logic        c_advance;
  logic        b_lands;
  logic        b_reread;
  logic        front_read;
  logic        front_bank;
  logic [5:0]  front_context;

  // op_ready is a flop that follows the skid, so the queue never waits on the classify logic.
  // An operation taken while B is held waits in the skid, which issues ahead of the input.
  always_comb begin
    accept = op_valid && op_ready;
    candidate_valid = skid_valid || accept;
    candidate = skid_valid ? skid_op : {op_kind, op_context, op_sequence, op_length, op_handle};
    b_lands = b_valid && b_data && (!c_valid || c_advance);
    issue = candidate_valid && (!b_valid || b_lands) && !slow_claim[candidate.context_number[0]];
    b_reread = b_valid && !b_lands && !slow_claim[b_op.context_number[0]];
    front_read = issue || b_reread;
    front_context = b_reread ? b_op.context_number : candidate.context_number;
    front_bank = front_context[0];
  end

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      skid_valid <= 1'b0;
      op_ready <= 1'b0;
      b_valid <= 1'b0;
      b_data <= 1'b0;
    end else begin
      skid_valid <= candidate_valid && !issue;
      op_ready <= sweep_done && !(candidate_valid && !issue);
      b_valid <= (b_valid && !b_lands) || issue;
      b_data <= front_read;
    end

  // skid
  logic skid_clock;

  tre_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock)
    skid_op <= {op_kind, op_context, op_sequence, op_length, op_handle};

  // B
  logic b_clock;

  tre_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (b_clock)
  );

  always_ff @(posedge b_clock)
    b_op <= candidate;

  // tower banks
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write_enable;
  logic [1:0][7:0]   bank_address;
  logic [1:0][255:0] bank_write_data;
  logic [1:0][255:0] bank_read_data;

  // port priority: sweep, slow unit (its writes, reads and refills), front
  // The write data is the slow unit's alone, which is zero whenever it does not write, so the
  // sweep and the reads need no gate on it.
  always_comb
    for (int bank = 0; bank < 2; bank++) begin
      bank_enable[bank] = 1'b0;
      bank_write_enable[bank] = 1'b0;
      bank_address[bank] = {3'd0, front_context[5:1]};
      bank_write_data[bank] = {8'd0, slow_write_data[bank]};
      if (!sweep_done) begin
        bank_enable[bank] = !sweep_count[5];
        bank_write_enable[bank] = 1'b1;
        bank_address[bank] = {3'd0, sweep_count[4:0]};
      end else if (slow_request[bank]) begin
        bank_enable[bank] = 1'b1;
        bank_write_enable[bank] = slow_write[bank];
        bank_address[bank] = slow_address[bank];
      end else if (front_read && (front_bank == 1'(bank))) begin
        bank_enable[bank] = 1'b1;
      end
    end

  tre_tower_bank u_bank0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  tre_tower_bank u_bank1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  // read register at the bank pins
  // One word register serves both banks. It takes the slow unit's own read ahead of a front
  // read, because every slow read is used two cycles later, and the head word of a front read
  // is used only by a job that starts then, which the slow unit cannot do after its own read.
  // Free-list refills need only the level-0 link, which each bank keeps in a small register.
  logic [1:0]       read_issued;
  logic             slow_own_read;
  logic             slow_own_bank;
  logic             word_load;
  logic             word_bank;
  logic             word_clock;
  logic [247:0]     read_word;
  logic [1:0][8:0]  refill_word;

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      read_issued <= 2'b00;
      word_load <= 1'b0;
    end else begin
      read_issued <= bank_enable & ~bank_write_enable;
      word_load <= slow_own_read || front_read;
    end

  always_ff @(posedge clk)
    word_bank <= slow_own_read ? slow_own_bank : front_bank;

  tre_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock)
    read_word <= bank_read_data[word_bank][247:0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_refill
    logic refill_clock;

    tre_clock_gate u_refill_gate (
      .clk         (clk),
      .enable      (read_issued[bank]),
      .test_enable (test_enable),
      .gated_clk   (refill_clock)
    );

    logic [8:0] link;

    always_ff @(posedge refill_clock)
      link <= bank_read_data[bank][8:0];

    always_comb
      refill_word[bank] = link;
  end

  // context table
  logic [63:0] context_read_data;
  logic        context_write_enable;
  logic [5:0]  context_write_address;
  logic [63:0] context_write_data;

  tre_context_ram u_context (
    .clk           (clk),
    .read_enable   (front_read),
    .read_address  (front_context),
    .read_data     (context_read_data),
    .write_enable  (context_write_enable),
    .write_address (context_write_address),
    .write_data    (context_write_data)
  );

  // classify on the landing words, so that C holds only its outcome
  logic [31:0] b_end;
  logic [43:0] b_entry;
  logic [31:0] b_first;
  logic [31:0] b_expected;
  logic [8:0]  b_pending;
  logic        b_open;
  logic [31:0] start_offset;
  logic [31:0] end_offset;
  logic [31:0] first_offset;
  logic        b_old;
  logic        b_in_order;
  logic        b_reaches_first;
  logic        b_fast;
  logic [1:0]  b_job;
  logic        b_release;
  logic [3:0]  b_reason;
  logic        b_deliver;
  logic        b_refused;

  always_comb begin
    b_end = b_op.sequence_start + {16'd0, b_op.length};
    b_entry = context_read_data[43:0];
    b_first = bank_read_data[b_op.context_number[0]][40:9];
    b_expected = b_entry[31:0];
    b_pending = b_entry[40:32];
    b_open = b_entry[43];

    // a is before b when bit 31 of a - b is set
    start_offset = b_op.sequence_start - b_expected;
    end_offset = b_op.sequence_start + {16'd0, b_op.length} - b_expected;
    first_offset = b_first - b_op.sequence_start - {16'd0, b_op.length};
    b_old = end_offset[31] || (b_end == b_expected);
    b_in_order = start_offset[31] || (b_op.sequence_start == b_expected);
    b_reaches_first = first_offset[31] || (b_first == b_end);

    b_fast = 1'b1;
    b_job = JOB_INSERT;
    b_release = 1'b0;
    b_reason = 4'd0;
    b_deliver = 1'b0;
    b_refused = 1'b0;

    case (b_op.kind)
      KIND_DESCRIPTOR: begin
        b_release = 1'b1;
        if (!b_open) begin
          b_reason = REASON_NOT_OPEN;
        end else if (b_old) begin
          b_reason = REASON_EMPTY;
        end else if (b_in_order) begin
          if ((b_pending == 9'd0) || !b_reaches_first) begin
            b_deliver = 1'b1;
          end else begin
            b_fast = 1'b0;
            b_job = JOB_RELEASE;
          end
        end else if (b_op.length == 16'd0) begin
          b_reason = REASON_EMPTY;
        end else if (b_pending >= pending_cap) begin
          b_reason = REASON_CAP;
        end else begin
          b_fast = 1'b0;
          b_job = JOB_INSERT;
        end
      end
      KIND_OPEN: begin
        b_refused = b_open;
        b_fast = b_open;
        b_job = JOB_OPEN;
      end
      KIND_CLOSE: begin
        b_refused = !b_open;
        b_fast = !b_open;
        b_job = JOB_CLOSE;
      end
      default:
        b_refused = 1'b1;
    endcase
  end

  // C
  logic       c_fast;
  logic       c_release;
  logic [3:0] c_reason;
  logic       c_deliver;
  logic       c_refused;
  logic       c_complete;
  logic       c_clock;

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      c_valid <= 1'b0;
      c_fresh <= 1'b0;
    end else begin
      c_valid <= (c_valid && !c_advance) || b_lands;
      c_fresh <= b_lands;
    end

  tre_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (b_lands),
    .test_enable (test_enable),
    .gated_clk   (c_clock)
  );

  always_ff @(posedge c_clock) begin
    c_op <= {b_op, b_end};
    c_entry <= b_entry;
    c_fast <= b_fast;
    job_kind <= b_job;
    c_release <= b_release;
    c_reason <= b_reason;
    c_deliver <= b_deliver;
    c_refused <= b_refused;
  end

  // fast release: in order with nothing pending in reach, or dropped as received
  logic [31:0]  c_expected;
  logic [31:0]  c_trim;
  logic [103:0] c_release_data;

  always_comb begin
    c_expected = c_entry[31:0];
    c_trim = c_expected - c_op.sequence_start;
    if (c_deliver)
      c_release_data = {8'd0, ENGINE, c_op.context_number, c_expected,
                        16'(c_op.sequence_end - c_expected),
                        c_op.handle + {8'd0, c_trim}};
    else
      c_release_data = {4'd0, c_reason, ENGINE, c_op.context_number, c_op.sequence_start,
                        c_op.length, c_op.handle};

    c_advance = c_valid && (c_fast ? c_complete : slow_idle);
    job_start = c_valid && !c_fast && slow_idle;
  end

  // a fast operation finishes in C when the release, context write and done ports are free
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_ok;

  always_comb begin
    credit_ok = (credits != '0);
    c_complete = c_valid && c_fast
                 && (!c_release || (!slow_release_pending && credit_ok))
                 && (!c_deliver || !slow_context_claim)
                 && !slow_done_pending;
  end

  // context table write port: sweep, slow unit, C
  always_comb begin
    context_write_enable = 1'b0;
    context_write_address = c_op.context_number;
    context_write_data = {20'd0, c_entry[43:32], c_op.sequence_end};
    if (!sweep_done) begin
      context_write_enable = 1'b1;
      context_write_address = sweep_count;
      context_write_data = '0;
    end else if (slow_context_write) begin
      context_write_enable = 1'b1;
      context_write_address = slow_context_address;
      context_write_data = slow_context_data;
    end else if (c_complete && c_deliver) begin
      context_write_enable = 1'b1;
    end
  end

  // releases, limited by the merge's credits
  logic release_now;

  always_comb begin
    slow_release_taken = slow_release_pending && credit_ok;
    release_now = slow_release_taken || (c_complete && c_release);
  end

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      release_valid <= 1'b0;
      credits <= CREDIT_BITS'(RELEASE_CREDITS);
    end else begin
      release_valid <= release_now;
      credits <= credits - CREDIT_BITS'(release_now) + CREDIT_BITS'(release_credit);
    end

  always_ff @(posedge clk)
    if (release_now)
      release_data <= slow_release_taken ? slow_release_word : c_release_data;

  // done
  always_ff @(posedge clk)
    if (!core_reset_n)
      done_valid <= 1'b0;
    else
      done_valid <= slow_done_pending || c_complete;

  always_ff @(posedge clk)
    if (slow_done_pending) begin
      done_context <= slow_done_context;
      done_command <= slow_done_command;
      done_refused <= 1'b0;
    end else if (c_complete) begin
      done_context <= c_op.context_number;
      done_command <= (c_op.kind != KIND_DESCRIPTOR);
      done_refused <= c_refused;
    end

  tre_slow_unit #(.ENGINE_INDEX(ENGINE)) u_slow (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .test_enable     (test_enable),
    .job_start       (job_start),
    .job_kind        (job_kind),
    .job_fresh       (c_fresh),
    .job_context     (c_op.context_number),
    .job_sequence    (c_op.sequence_start),
    .job_length      (c_op.length),
    .job_handle      (c_op.handle),
    .job_end         (c_op.sequence_end),
    .job_entry       ({20'd0, c_entry}),
    .idle            (slow_idle),
    .read_word       (read_word),
    .refill_word     (refill_word),
    .own_read        (slow_own_read),
    .own_read_bank   (slow_own_bank),
    .bank_claim      (slow_claim),
    .bank_request    (slow_request),
    .bank_write      (slow_write),
    .bank_address    (slow_address),
    .bank_write_data (slow_write_data),
    .context_claim   (slow_context_claim),
    .context_write   (slow_context_write),
    .context_address (slow_context_address),
    .context_data    (slow_context_data),
    .release_pending (slow_release_pending),
    .release_word    (slow_release_word),
    .release_taken   (slow_release_taken),
    .done_pending    (slow_done_pending),
    .done_context    (slow_done_context),
    .done_command    (slow_done_command)
  );

  // checks
  always_ff @(posedge clk)
    if (core_reset_n) begin
      assert (!(front_read && slow_request[front_bank]));
      assert (!(accept && skid_valid));
      assert ((slow_write != 2'b00) || (slow_write_data == '0));
      assert (credits <= CREDIT_BITS'(RELEASE_CREDITS));
      assert (!(release_now && !credit_ok));
    end

endmodule
