module tre_slow_unit #(
  parameter logic [1:0] ENGINE_INDEX = 2'd0
) (
  input  logic              clk,
  input  logic              core_reset_n,
  input  logic              test_enable,

  input  logic              job_start,
  input  logic [1:0]        job_kind,
  input  logic              job_fresh,
  input  logic [5:0]        job_context,
  input  logic [31:0]       job_sequence,
  input  logic [15:0]       job_length,
  input  logic [39:0]       job_handle,
  input  logic [31:0]       job_end,
  input  logic [63:0]       job_entry,
  output logic              idle,

  input  logic [247:0]      read_word,
  input  logic [1:0][8:0]   refill_word,
  output logic              own_read,
  output logic              own_read_bank,
  output logic [1:0]        bank_claim,
  output logic [1:0]        bank_request,
  output logic [1:0]        bank_write,
  output logic [1:0][7:0]   bank_address,
  output logic [1:0][247:0] bank_write_data,

  output logic              context_claim,
  output logic              context_write,
  output logic [5:0]        context_address,
  output logic [63:0]       context_data,

  output logic              release_pending,
  output logic [103:0]      release_word,
  input  logic              release_taken,

  output logic              done_pending,
  output logic [5:0]        done_context,
  output logic              done_command
);

  localparam logic [1:0] JOB_INSERT = 2'd0;
  localparam logic [1:0] JOB_RELEASE = 2'd1;
  localparam logic [1:0] JOB_CLOSE = 2'd2;
  localparam logic [1:0] JOB_OPEN = 2'd3;

  localparam int NEXT_LENGTH_LSB = 164;
  localparam int HANDLE_LSB = 180;
  localparam int OWN_LENGTH_LSB = 220;
  localparam int CLIPPED_BIT = 236;
  localparam int TAIL_LSB = 180;
  localparam int TAIL_END_LSB = 216;

  localparam logic [3:0] REASON_EMPTY = 4'd1;
  localparam logic [3:0] REASON_NO_NODE = 4'd3;
  localparam logic [3:0] REASON_HOPS = 4'd5;
  localparam logic [3:0] REASON_FLUSHED = 4'd8;

  localparam int SLOT_HEAD = 4;
  localparam int SLOT_NEW = 5;

  typedef enum logic [4:0] {
    IDLE,
    HEAD_READ,
    HEAD_WAIT,
    HEAD_LOAD,
    START,
    SEARCH_WAIT,
    SEARCH,
    APPEND_READ,
    APPEND_WAIT,
    APPEND_DATA,
    PREPARE,
    WRITE,
    DROP,
    DELIVER,
    NODE_READ,
    NODE_WAIT,
    NODE_DATA,
    FINISH,
    OPEN_WRITE
  } state_t;

  function automatic logic [8:0] link(input logic [247:0] word, input int level);
    link = word[41 * level +: 9];
  endfunction

  function automatic logic [31:0] link_start(input logic [247:0] word, input int level);
    link_start = word[41 * level + 9 +: 32];
  endfunction

  function automatic logic [8:0] tail(input logic [247:0] word, input int level);
    tail = word[TAIL_LSB + 9 * level +: 9];
  endfunction

  function automatic logic is_head(input logic [8:0] node);
    is_head = (node[8:6] == 3'd0);
  endfunction

  state_t state;

  // job
  logic [1:0]  kind;
  logic [5:0]  context_number;
  logic [31:0] segment_start;
  logic [15:0] segment_length;
  logic [39:0] segment_handle;
  logic [31:0] segment_end;
  logic [31:0] expected;
  logic [8:0]  pending;
  logic [1:0]  top_level;
  logic [3:0]  drop_reason;

  // tower registers
  logic [247:0]      head_word;
  logic [3:0][8:0]   pred_node;
  logic [3:0][236:0] pred_word;

  // search position
  logic [8:0]  current_node;
  logic [1:0]  current_level;
  logic [31:0] current_gap;
  logic [3:0]  reads;
  logic [1:0]  append_level;

  // insert plan
  logic [15:0] trim;
  logic [15:0] cut;
  logic [15:0] new_length;
  logic        clipped;
  logic [5:0]  slot_pending;
  logic        new_bank;
  logic [8:0]  new_node;
  logic [1:0]  new_level;
  logic [3:0]  new_last;
  logic        first_write;

  logic [8:0] head_node;
  logic       head_bank;
  logic [7:0] head_address;

  always_comb begin
    head_node = {3'd0, context_number};
    head_bank = context_number[0];
    head_address = {3'd0, context_number[5:1]};
  end

  // free lists and level generator
  logic [1:0]      free_available;
  logic [1:0]      free_pop_ready;
  logic [1:0][8:0] free_pop_node;
  logic [1:0]      free_pop;
  logic [1:0]      free_push;
  logic [1:0][8:0] free_push_link;
  logic [1:0]      refill_request;
  logic [1:0][7:0] refill_address;
  logic [1:0]      refill_grant;
  logic [1:0]      bank_busy;
  logic            level_step;
  logic [1:0]      level;
  logic [8:0]      freed_node;

  tre_free_list #(.BANK(1'b0)) u_free_list0 (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .available      (free_available[0]),
    .pop_ready      (free_pop_ready[0]),
    .pop_node       (free_pop_node[0]),
    .pop            (free_pop[0]),
    .push           (free_push[0]),
    .push_node      (freed_node),
    .push_link      (free_push_link[0]),
    .refill_request (refill_request[0]),
    .refill_address (refill_address[0]),
    .refill_grant   (refill_grant[0]),
    .refill_data    (refill_word[0])
  );

  tre_free_list #(.BANK(1'b1)) u_free_list1 (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .available      (free_available[1]),
    .pop_ready      (free_pop_ready[1]),
    .pop_node       (free_pop_node[1]),
    .pop            (free_pop[1]),
    .push           (free_push[1]),
    .push_node      (freed_node),
    .push_link      (free_push_link[1]),
    .refill_request (refill_request[1]),
    .refill_address (refill_address[1]),
    .refill_grant   (refill_grant[1]),
    .refill_data    (refill_word[1])
  );

  tre_level_generator u_level_generator (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .step         (level_step),
    .level        (level)
  );

  // START and SEARCH have flops of their own, because they select wide words in the search
  // step and a decode of the state register would reach them only through a long fan-out tree.
  logic starting;
  logic searching;

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      starting <= 1'b0;
      searching <= 1'b0;
    end else begin
      starting <= ((state == IDLE) && job_start && (job_kind != JOB_OPEN) && job_fresh)
                  || (state == HEAD_LOAD);
      searching <= (state == SEARCH_WAIT);
    end

  // search step
  logic [247:0] step_word;
  logic [1:0]   step_level;
  logic [3:0][31:0] step_difference;
  logic [3:0]   step_half;
  logic [3:0]   step_advance;
  logic         step_found;
  logic [1:0]   step_pick;
  logic [8:0]   step_next;
  logic [31:0]  step_next_gap;
  logic [31:0]  front_overlap;
  logic [31:0]  front_behind;
  logic [31:0]  back_overlap;
  logic [31:0]  back_ahead;
  logic [31:0]  trim_value;
  logic [31:0]  cut_value;
  logic         back_clipped;
  logic [16:0]  overlap_sum;
  logic         step_empty;
  logic [15:0]  step_length;

  always_comb begin
    step_word = starting ? head_word : read_word;
    step_level = starting ? top_level : current_level;

    // A link at or before the start (bit 31 of link - start set, or the two equal) is one
    // whose start - link lies in 0 to 2^31. The 2^31 end is matched on both word sources
    // ahead of their select, to keep it off the search hop's path.
    for (int level_index = 0; level_index < 4; level_index++) begin
      step_half[level_index] = starting
          ? link_start(head_word, level_index) == {!segment_start[31], segment_start[30:0]}
          : link_start(read_word, level_index) == {!segment_start[31], segment_start[30:0]};
      step_difference[level_index] = segment_start - link_start(step_word, level_index);
      step_advance[level_index] = (level_index <= step_level)
                                  && (link(step_word, level_index) != 9'd0)
                                  && (!step_difference[level_index][31] || step_half[level_index]);
    end

    step_found = |step_advance;
    step_pick = 2'd0;
    for (int level_index = 0; level_index < 4; level_index++)
      if (step_advance[level_index])
        step_pick = 2'(level_index);
    step_next = link(step_word, int'(step_pick));
    step_next_gap = step_difference[step_pick];

    // clip against the node where the search stops and its level-0 successor
    if (starting) begin
      front_overlap = expected - segment_start;
      front_behind = segment_start - expected;
    end else begin
      front_overlap = {16'd0, step_word[OWN_LENGTH_LSB +: 16]} - current_gap;
      front_behind = current_gap - {16'd0, step_word[OWN_LENGTH_LSB +: 16]};
    end
    back_overlap = segment_end - link_start(step_word, 0);
    back_ahead = link_start(step_word, 0) - segment_end;
    back_clipped = (link(step_word, 0) != 9'd0) && back_ahead[31];
    trim_value = front_behind[31] ? front_overlap : 32'd0;
    cut_value = back_clipped ? back_overlap : 32'd0;
    overlap_sum = {1'b0, trim_value[15:0]} + {1'b0, cut_value[15:0]};
    step_empty = (trim_value[31:16] != 16'd0) || (cut_value[31:16] != 16'd0)
                 || (overlap_sum >= {1'b0, segment_length});
    step_length = segment_length - trim_value[15:0] - cut_value[15:0];
  end

  // job dispatch at the head
  logic        any_available;
  logic [31:0] tail_distance;
  logic        append_case;
  logic search_ends;
  logic hop_limit;

  always_comb begin
    any_available = |free_available;
    tail_distance = segment_start - head_word[TAIL_END_LSB +: 32];
    append_case = (pending == 9'd0) || !tail_distance[31];
    search_ends = (kind == JOB_INSERT) && !step_found
                  && ((starting && any_available && !append_case) || searching);
    hop_limit = searching && step_found && (reads == 4'd8);
  end

  // write plan, taken where the search stops or after the append reads
  logic [3:0][8:0] plan_node;
  logic [3:0]      plan_last;
  logic [3:0]      plan_head;
  logic [3:0]      plan_slot;
  logic            plan_head_write;
  logic [2:0]      plan_count0;
  logic [2:0]      plan_count1;
  logic            plan_bank;

  always_comb begin
    for (int level_index = 0; level_index < 4; level_index++) begin
      if (starting || (searching && (level_index <= current_level))) begin
        plan_node[level_index] = starting ? head_node : current_node;
        plan_last[level_index] = (link(step_word, level_index) == 9'd0);
      end else begin
        plan_node[level_index] = pred_node[level_index];
        if (is_head(pred_node[level_index]))
          plan_last[level_index] = (link(head_word, level_index) == 9'd0);
        else
          plan_last[level_index] = (link({11'd0, pred_word[level_index]}, level_index) == 9'd0);
      end
      plan_head[level_index] = is_head(plan_node[level_index]);
    end

    plan_head_write = 1'b0;
    for (int level_index = 0; level_index < 4; level_index++) begin
      plan_slot[level_index] = (level_index <= level) && !plan_head[level_index];
      if (level_index > 0)
        if (plan_node[level_index] == plan_node[level_index - 1])
          plan_slot[level_index] = 1'b0;
      if ((level_index <= level) && (plan_head[level_index] || plan_last[level_index]))
        plan_head_write = 1'b1;
    end

    plan_count0 = {2'd0, plan_head_write && !head_bank};
    plan_count1 = {2'd0, plan_head_write && head_bank};
    for (int level_index = 0; level_index < 4; level_index++) begin
      if (plan_slot[level_index] && !plan_node[level_index][0])
        plan_count0 = plan_count0 + 3'd1;
      if (plan_slot[level_index] && plan_node[level_index][0])
        plan_count1 = plan_count1 + 3'd1;
    end

    plan_bank = (plan_count1 < plan_count0);
    if (!free_available[plan_bank])
      plan_bank = !plan_bank;
  end

  // write words
  logic [31:0]     new_start;
  logic [31:0]     new_end;
  logic [39:0]     new_handle;
  logic [4:0][3:0] slot_levels;
  logic [247:0]    new_word;
  logic [247:0]    link_word;

  always_comb begin
    new_start = segment_start + {16'd0, trim};
    new_end = segment_end - {16'd0, cut};
    new_handle = segment_handle + {24'd0, trim};

    // levels at which each predecessor slot, and the head, points to the new node
    for (int level_index = 0; level_index < 4; level_index++) begin
      for (int slot = 0; slot < 4; slot++)
        slot_levels[slot][level_index] = (level_index <= new_level)
                                         && (pred_node[level_index] == pred_node[slot]);
      slot_levels[SLOT_HEAD][level_index] = (level_index <= new_level) && is_head(pred_node[level_index]);
    end

    // new node takes over its predecessors' links
    new_word = '0;
    for (int level_index = 0; level_index < 4; level_index++)
      if (level_index <= new_level) begin
        if (is_head(pred_node[level_index]))
          new_word[41 * level_index +: 41] = head_word[41 * level_index +: 41];
        else
          new_word[41 * level_index +: 41] = pred_word[level_index][41 * level_index +: 41];
      end
    if (is_head(pred_node[0]))
      new_word[NEXT_LENGTH_LSB +: 16] = head_word[NEXT_LENGTH_LSB +: 16];
    else
      new_word[NEXT_LENGTH_LSB +: 16] = pred_word[0][NEXT_LENGTH_LSB +: 16];
    new_word[HANDLE_LSB +: 40] = new_handle;
    new_word[OWN_LENGTH_LSB +: 16] = new_length;
    new_word[CLIPPED_BIT] = clipped;

    link_word = '0;
    link_word[8:0] = free_push_link[freed_node[0]];
  end

  // write slots per bank, lowest slot first
  logic [5:0]      slot_bank;
  logic            write_go;
  logic [1:0]      slot_found;
  logic [1:0][5:0] slot_pick;
  logic [5:0]      slot_issued;

  always_comb begin
    for (int slot = 0; slot < 4; slot++)
      slot_bank[slot] = pred_node[slot][0];
    slot_bank[SLOT_HEAD] = head_bank;
    slot_bank[SLOT_NEW] = new_bank;

    write_go = (state == WRITE) && (!first_write || free_pop_ready[new_bank]);

    slot_issued = 6'd0;
    for (int bank = 0; bank < 2; bank++) begin
      slot_found[bank] = 1'b0;
      slot_pick[bank] = 6'd0;
      for (int slot = 0; slot < 6; slot++)
        if (slot_pending[slot] && (slot_bank[slot] == 1'(bank)) && !slot_found[bank]) begin
          slot_found[bank] = 1'b1;
          slot_pick[bank][slot] = 1'b1;
        end
      if (write_go)
        slot_issued = slot_issued | slot_pick[bank];
    end
  end

  // one write word per bank: the picked slot's word, then its links to the new node
  logic [1:0][247:0] write_word;
  logic [1:0][7:0]   write_address;

  always_comb
    for (int bank = 0; bank < 2; bank++) begin
      logic [3:0] levels;

      write_word[bank] = '0;
      write_address[bank] = '0;
      levels = 4'd0;
      for (int slot = 0; slot < 4; slot++) begin
        write_word[bank] = write_word[bank] | ({248{slot_pick[bank][slot]}} & {11'd0, pred_word[slot]});
        write_address[bank] = write_address[bank] | ({8{slot_pick[bank][slot]}} & pred_node[slot][8:1]);
        levels = levels | ({4{slot_pick[bank][slot]}} & slot_levels[slot]);
      end
      write_word[bank] = write_word[bank] | ({248{slot_pick[bank][SLOT_HEAD]}} & head_word);
      write_address[bank] = write_address[bank] | ({8{slot_pick[bank][SLOT_HEAD]}} & head_address);
      levels = levels | ({4{slot_pick[bank][SLOT_HEAD]}} & slot_levels[SLOT_HEAD]);
      write_word[bank] = write_word[bank] | ({248{slot_pick[bank][SLOT_NEW]}} & new_word);
      write_address[bank] = write_address[bank] | ({8{slot_pick[bank][SLOT_NEW]}} & new_node[8:1]);

      for (int level_index = 0; level_index < 4; level_index++)
        if (levels[level_index]) begin
          write_word[bank][41 * level_index +: 9] = new_node;
          write_word[bank][41 * level_index + 9 +: 32] = new_start;
        end
      if (levels[0])
        write_word[bank][NEXT_LENGTH_LSB +: 16] = new_length;

      // the head also takes the tail shortcut where the new node becomes last
      if (slot_pick[bank][SLOT_HEAD]) begin
        for (int level_index = 0; level_index < 4; level_index++)
          if ((level_index <= new_level) && new_last[level_index])
            write_word[bank][TAIL_LSB + 9 * level_index +: 9] = new_node;
        if (new_last[0])
          write_word[bank][TAIL_END_LSB +: 32] = new_end;
      end
    end

  // release node at the head of the list
  logic [8:0]   first_node;
  logic [31:0]  first_start;
  logic [247:0] first_word;
  logic [31:0]  first_end;
  logic         first_follows;
  logic [247:0] released_head;
  logic [1:0]   remaining_top;

  always_comb begin
    first_node = link(head_word, 0);
    first_start = link_start(head_word, 0);
    first_word = read_word;
    first_end = first_start + {16'd0, first_word[OWN_LENGTH_LSB +: 16]};
    first_follows = (link(first_word, 0) != 9'd0)
                    && ((kind == JOB_CLOSE) || (link_start(first_word, 0) == first_end));

    released_head = head_word;
    for (int level_index = 0; level_index < 4; level_index++) begin
      if (link(head_word, level_index) == first_node)
        released_head[41 * level_index +: 41] = first_word[41 * level_index +: 41];
      if (tail(head_word, level_index) == first_node)
        released_head[TAIL_LSB + 9 * level_index +: 9] = 9'd0;
    end
    released_head[NEXT_LENGTH_LSB +: 16] = first_word[NEXT_LENGTH_LSB +: 16];

    remaining_top = 2'd0;
    for (int level_index = 1; level_index < 4; level_index++)
      if (link(head_word, level_index) != 9'd0)
        remaining_top = 2'(level_index);
  end

  logic release_can_load;

  always_comb begin
    release_can_load = !release_pending || release_taken;
    freed_node = first_node;
  end

  // bank requests: writes, then reads, then free-list refills
  always_comb begin
    bank_request = 2'b00;
    bank_write = 2'b00;
    bank_address = '0;
    bank_write_data = '0;

    case (state)
      HEAD_READ: begin
        bank_request[head_bank] = 1'b1;
        bank_address[head_bank] = head_address;
      end
      START, SEARCH: begin
        if ((kind == JOB_INSERT) && step_found && !hop_limit
            && (searching || (any_available && !append_case))) begin
          bank_request[step_next[0]] = 1'b1;
          bank_address[step_next[0]] = step_next[8:1];
        end
      end
      APPEND_READ: begin
        if (!is_head(pred_node[append_level])) begin
          bank_request[pred_node[append_level][0]] = 1'b1;
          bank_address[pred_node[append_level][0]] = pred_node[append_level][8:1];
        end
      end
      NODE_READ: begin
        if (release_can_load) begin
          bank_request[first_node[0]] = 1'b1;
          bank_address[first_node[0]] = first_node[8:1];
        end
      end
      NODE_DATA: begin
        bank_request[first_node[0]] = 1'b1;
        bank_write[first_node[0]] = 1'b1;
        bank_address[first_node[0]] = first_node[8:1];
        bank_write_data[first_node[0]] = link_word;
      end
      FINISH, OPEN_WRITE: begin
        bank_request[head_bank] = 1'b1;
        bank_write[head_bank] = 1'b1;
        bank_address[head_bank] = head_address;
        if ((state == FINISH) && (kind == JOB_RELEASE))
          bank_write_data[head_bank] = head_word;
      end
      WRITE: begin
        for (int bank = 0; bank < 2; bank++)
          if (write_go && slot_found[bank]) begin
            bank_request[bank] = 1'b1;
            bank_write[bank] = 1'b1;
            bank_address[bank] = write_address[bank];
            bank_write_data[bank] = write_word[bank];
          end
      end
      default: ;
    endcase

    own_read = (bank_request != 2'b00) && (bank_write == 2'b00);
    own_read_bank = bank_request[1];

    bank_busy = bank_request;
    for (int bank = 0; bank < 2; bank++) begin
      refill_grant[bank] = refill_request[bank] && !bank_busy[bank];
      if (refill_grant[bank]) begin
        bank_request[bank] = 1'b1;
        bank_address[bank] = refill_address[bank];
      end
    end
  end

  // claims from registered state, so that the front can plan its reads early
  always_comb begin
    bank_claim = refill_request;
    case (state)
      START, SEARCH:
        bank_claim = 2'b11;
      HEAD_READ, FINISH, OPEN_WRITE:
        bank_claim[head_bank] = 1'b1;
      NODE_READ, NODE_DATA:
        bank_claim[first_node[0]] = 1'b1;
      APPEND_READ:
        bank_claim[pred_node[append_level][0]] = 1'b1;
      WRITE:
        for (int slot = 0; slot < 6; slot++)
          if (slot_pending[slot])
            bank_claim[slot_bank[slot]] = 1'b1;
      default: ;
    endcase
  end

  // context table
  always_comb begin
    context_claim = ((state == WRITE) && first_write) || (state == FINISH) || (state == OPEN_WRITE);
    context_write = 1'b0;
    context_address = context_number;
    context_data = '0;
    case (state)
      WRITE: begin
        context_write = write_go && first_write;
        context_data = {20'd0, 1'b1, (new_level > top_level) ? new_level : top_level,
                        pending + 9'd1, expected};
      end
      FINISH: begin
        context_write = 1'b1;
        if (kind == JOB_RELEASE)
          context_data = {20'd0, 1'b1, remaining_top, pending, expected};
      end
      OPEN_WRITE: begin
        context_write = 1'b1;
        context_data = {20'd0, 1'b1, 2'd0, 9'd0, segment_start};
      end
      default: ;
    endcase
  end

  always_comb begin
    free_pop = 2'b00;
    free_pop[new_bank] = write_go && first_write;
    free_push = 2'b00;
    free_push[first_node[0]] = (state == NODE_DATA);
    level_step = write_go && first_write;
    idle = (state == IDLE);
    done_context = context_number;
    done_command = (kind == JOB_CLOSE) || (kind == JOB_OPEN);
  end

  // state machine
  logic finishing;

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      state <= IDLE;
      done_pending <= 1'b0;
    end else begin
      done_pending <= finishing;
      case (state)
        IDLE:
          if (job_start) begin
            if (job_kind == JOB_OPEN)
              state <= OPEN_WRITE;
            else if (job_fresh)
              state <= START;
            else
              state <= HEAD_READ;
          end
        HEAD_READ:
          state <= HEAD_WAIT;
        HEAD_WAIT:
          state <= HEAD_LOAD;
        HEAD_LOAD:
          state <= START;
        START:
          case (kind)
            JOB_INSERT:
              if (!any_available)
                state <= DROP;
              else if (append_case)
                state <= APPEND_READ;
              else if (step_found)
                state <= SEARCH_WAIT;
              else
                state <= step_empty ? DROP : WRITE;
            JOB_RELEASE:
              state <= DELIVER;
            default:
              state <= (first_node != 9'd0) ? NODE_READ : FINISH;
          endcase
        SEARCH_WAIT:
          state <= SEARCH;
        SEARCH:
          if (hop_limit)
            state <= DROP;
          else if (step_found)
            state <= SEARCH_WAIT;
          else
            state <= step_empty ? DROP : WRITE;
        APPEND_READ:
          if (!is_head(pred_node[append_level]))
            state <= APPEND_WAIT;
          else if (append_level == 2'd0)
            state <= PREPARE;
        APPEND_WAIT:
          state <= APPEND_DATA;
        APPEND_DATA:
          state <= (append_level == 2'd0) ? PREPARE : APPEND_READ;
        PREPARE:
          state <= WRITE;
        WRITE:
          if (write_go && ((slot_pending & ~slot_issued) == 6'd0))
            state <= IDLE;
        DROP, DELIVER:
          if (release_can_load)
            state <= (state == DROP) ? IDLE : NODE_READ;
        NODE_READ:
          if (release_can_load)
            state <= NODE_WAIT;
        NODE_WAIT:
          state <= NODE_DATA;
        NODE_DATA:
          state <= first_follows ? NODE_READ : FINISH;
        FINISH, OPEN_WRITE:
          state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

  always_comb
    finishing = ((state == WRITE) && write_go && ((slot_pending & ~slot_issued) == 6'd0))
                || ((state == DROP) && release_can_load)
                || (state == FINISH)
                || (state == OPEN_WRITE);

  // job fields
  always_ff @(posedge clk) begin
    if (idle && job_start) begin
      kind <= job_kind;
      context_number <= job_context;
      segment_start <= job_sequence;
      segment_length <= job_length;
      segment_handle <= job_handle;
      segment_end <= job_end;
      expected <= job_entry[31:0];
      pending <= job_entry[40:32];
      top_level <= job_entry[42:41];
    end else if (state == DELIVER) begin
      if (release_can_load)
        expected <= first_start;
    end else if (state == NODE_DATA) begin
      expected <= first_end;
      pending <= pending - 9'd1;
    end
  end

  // drop reason
  always_ff @(posedge clk)
    if (starting)
      drop_reason <= any_available ? REASON_EMPTY : REASON_NO_NODE;
    else if (hop_limit)
      drop_reason <= REASON_HOPS;

  // search position
  always_ff @(posedge clk) begin
    if ((starting || searching) && step_found) begin
      current_node <= step_next;
      current_level <= step_pick;
      current_gap <= step_next_gap;
    end
    if (starting)
      reads <= 4'd2;
    else if (searching && step_found)
      reads <= reads + 4'd1;
  end

  // predecessor nodes
  always_ff @(posedge clk) begin
    if (starting && append_case) begin
      for (int level_index = 0; level_index < 4; level_index++)
        pred_node[level_index] <= (tail(head_word, level_index) != 9'd0) ? tail(head_word, level_index) : head_node;
      append_level <= level;
    end else if (starting) begin
      for (int level_index = 0; level_index < 4; level_index++)
        pred_node[level_index] <= head_node;
    end else if (searching) begin
      for (int level_index = 0; level_index < 4; level_index++)
        if ((level_index <= current_level) && (!step_found || (level_index > step_pick)))
          pred_node[level_index] <= current_node;
    end else if ((state == APPEND_DATA) || ((state == APPEND_READ) && is_head(pred_node[append_level]))) begin
      if (append_level != 2'd0)
        append_level <= append_level - 2'd1;
    end
  end

  // predecessor words, clock-gated per level
  logic [3:0] pred_load;
  logic [3:0] pred_clock;

  always_comb
    for (int level_index = 0; level_index < 4; level_index++)
      pred_load[level_index] = (searching && (level_index <= current_level)
                                && (!step_found || (level_index > step_pick)))
                               || ((state == APPEND_DATA) && (append_level == 2'(level_index)));

  for (genvar level_index = 0; level_index < 4; level_index++) begin : g_pred
    tre_clock_gate u_pred_gate (
      .clk         (clk),
      .enable      (pred_load[level_index]),
      .test_enable (test_enable),
      .gated_clk   (pred_clock[level_index])
    );

    logic [236:0] word;

    always_ff @(posedge pred_clock[level_index])
      word <= read_word[236:0];

    always_comb
      pred_word[level_index] = word;
  end

  // head word, clock-gated
  logic         head_load;
  logic         head_clock;
  logic [247:0] head_next;

  always_comb begin
    head_load = (idle && job_start && job_fresh && (job_kind != JOB_OPEN))
                || (state == HEAD_LOAD) || (state == NODE_DATA);
    if (state == NODE_DATA)
      head_next = released_head;
    else
      head_next = read_word;
  end

  tre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock)
    head_word <= head_next;

  // insert plan
  always_ff @(posedge clk) begin
    if (starting && append_case) begin
      trim <= 16'd0;
      cut <= 16'd0;
      new_length <= segment_length;
      clipped <= 1'b0;
    end else if (search_ends) begin
      trim <= trim_value[15:0];
      cut <= cut_value[15:0];
      new_length <= step_length;
      clipped <= back_clipped;
    end
  end

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      slot_pending <= 6'd0;
      first_write <= 1'b0;
    end else if (search_ends || (state == PREPARE)) begin
      slot_pending <= {1'b1, plan_head_write, plan_slot};
      first_write <= 1'b1;
    end else if (write_go) begin
      slot_pending <= slot_pending & ~slot_issued;
      first_write <= 1'b0;
    end

  always_ff @(posedge clk)
    if (search_ends || (state == PREPARE)) begin
      new_bank <= plan_bank;
      new_node <= free_pop_node[plan_bank];
      new_level <= level;
      new_last <= plan_last;
    end

  // release register
  always_ff @(posedge clk)
    if (!core_reset_n)
      release_pending <= 1'b0;
    else if (((state == DROP) || (state == DELIVER)) && release_can_load)
      release_pending <= 1'b1;
    else if (state == NODE_DATA)
      release_pending <= 1'b1;
    else if (release_taken)
      release_pending <= 1'b0;

  always_ff @(posedge clk)
    if ((state == DROP) && release_can_load)
      release_word <= {4'd0, drop_reason, ENGINE_INDEX, context_number,
                       segment_start, segment_length, segment_handle};
    else if ((state == DELIVER) && release_can_load)
      release_word <= {3'd0, segment_end != first_start, 4'd0, ENGINE_INDEX, context_number,
                       expected, 16'(first_start - expected),
                       segment_handle + {8'd0, expected - segment_start}};
    else if (state == NODE_DATA)
      release_word <= {(kind == JOB_CLOSE) ? {4'd0, REASON_FLUSHED} : {3'd0, first_word[CLIPPED_BIT], 4'd0},
                       ENGINE_INDEX, context_number, first_start,
                       first_word[OWN_LENGTH_LSB +: 16], first_word[HANDLE_LSB +: 40]};

  // checks
  always_ff @(posedge clk)
    if (core_reset_n) begin
      assert (!(job_start && !idle));
      assert (starting == (state == START));
      assert (searching == (state == SEARCH));
      assert (!((state == NODE_DATA) && !release_can_load));
      if ((state == WRITE) && first_write)
        assert (free_available[new_bank]);
    end

  // An insert that starts from the head word read by the front and never waits for a
  // refill must land its last write 20 cycles after the hand-over.
  logic [4:0] insert_age;
  logic       insert_timed;

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      insert_age <= 5'd0;
      insert_timed <= 1'b0;
    end else begin
      if (idle && job_start) begin
        insert_age <= 5'd0;
        insert_timed <= (job_kind == JOB_INSERT) && job_fresh;
      end else if (insert_age != 5'd31) begin
        insert_age <= insert_age + 5'd1;
      end
      if ((state == WRITE) && first_write && !write_go)
        insert_timed <= 1'b0;
      if ((state == WRITE) && finishing && insert_timed)
        assert (insert_age <= 5'd19);
    end

endmodule
