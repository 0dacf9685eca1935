module qpc_slice_pipeline
  import qpc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 6,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 sweep_active,
  input  logic [6:0]           sweep_row,

  input  logic                 new_valid,
  input  logic [107:0]         new_descriptor,
  input  logic [6:0]           new_log_index,
  output logic                 new_accept,

  output logic                 log_read_enable,
  output logic [6:0]           log_read_address,
  input  logic [107:0]         log_read_descriptor,

  output logic [3:0]           bank_read_enable,
  output logic [6:0]           bank_read_address,
  input  logic [3:0][93:0]     bank_read_data,
  output logic [3:0]           bank_write_enable,
  output logic [6:0]           bank_write_address,
  output logic [127:0]         bank_write_data,

  input  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count,
  output logic                 commit_valid,
  output result_t              commit_result,

  output logic                 squash_pulse,
  output logic                 replay_pulse
);

  localparam int ENTRY_BITS = $clog2(WINDOW_DEPTH);
  localparam int COUNT_BITS = $clog2(WINDOW_DEPTH + QUEUE_DEPTH + 1);

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_LIVE = 2'd1;
  localparam logic [1:0] ENTRY_REPLAY = 2'd2;

  typedef struct packed {
    logic [11:0] dup_count;
    logic [11:0] nak_count;
    logic [2:0]  pmtu;
    logic [2:0]  state;
    logic [15:0] credits;
    logic [23:0] msn;
    logic [23:0] epsn;
  } queue_context_t;

  typedef struct packed {
    logic [2:0]  new_pmtu;
    logic [2:0]  new_state;
    logic [15:0] count;
    logic [31:0] length;
    logic [23:0] psn;
    logic [23:0] qpn;
    logic        last;
    logic        first;
    logic [3:0]  opcode;
  } descriptor_t;

  // window entries
  logic [1:0]                    entry_state [WINDOW_DEPTH];
  logic [8:0]                    entry_index [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0]       entry_resident;
  logic [6:0]                    entry_log_index [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0]       entry_version;
  logic [WINDOW_DEPTH-1:0]       entry_older [WINDOW_DEPTH];
  queue_context_t                entry_context [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0]       entry_live;
  logic [WINDOW_DEPTH-1:0]       entry_replay;
  logic [COUNT_BITS-1:0]         flight_count;

  // replay fetch
  logic                          fetch_valid;
  logic [ENTRY_BITS-1:0]         fetch_entry;
  logic [WINDOW_DEPTH-1:0]       fetch_candidates;
  logic [WINDOW_DEPTH-1:0]       fetch_oldest;
  logic                          fetch_found;
  logic [ENTRY_BITS-1:0]         fetch_next;
  logic                          fetch_advance;
  logic                          replay_pending;

  // issue
  logic                          free_found;
  logic [ENTRY_BITS-1:0]         free_entry;
  logic                          room;
  logic                          issue_new;
  logic                          issue_replay;
  logic                          issue_any;
  descriptor_t                   issue_descriptor;
  logic [ENTRY_BITS-1:0]         issue_entry;
  logic                          issue_resident;
  logic [8:0]                    issue_index;

  // stage i0
  logic                          i0_valid;
  logic [ENTRY_BITS-1:0]         i0_entry;
  descriptor_t                   i0_descriptor;
  logic                          i0_resident;
  logic [8:0]                    i0_index;

  // stage r1
  logic [WINDOW_DEPTH-1:0]       match;
  logic [WINDOW_DEPTH-1:0]       youngest;
  logic                          match_found;
  logic [ENTRY_BITS-1:0]         match_entry;
  queue_context_t                bank_context;
  logic [31:0]                   length_less_one;
  logic [23:0]                   read_step;
  logic                          r1_valid;
  logic [ENTRY_BITS-1:0]         r1_entry;
  descriptor_t                   r1_descriptor;
  logic                          r1_resident;
  logic [8:0]                    r1_index;
  logic                          r1_take_updated;
  logic                          r1_take_window;
  logic [ENTRY_BITS-1:0]         r1_source_entry;
  logic [WINDOW_DEPTH-1:0]       r1_source_select;
  queue_context_t                r1_bank_context;
  logic [23:0]                   r1_read_step;
  logic                          r1_modify_ok;

  // stage f2
  queue_context_t                window_context;
  queue_context_t                source_context;
  logic                          source_state_ok;
  logic                          in_sequence;
  logic                          sequence_opcode;
  logic                          advance;
  logic [23:0]                   advanced_epsn;
  logic [23:0]                   forward_epsn;
  logic [2:0]                    forward_state;
  logic [2:0]                    forward_pmtu;
  logic                          f2_valid;
  logic [ENTRY_BITS-1:0]         f2_entry;
  logic [3:0]                    f2_opcode;
  logic                          f2_first;
  logic                          f2_last;
  logic [31:0]                   f2_length;
  logic [15:0]                   f2_count;
  logic [23:0]                   f2_qpn;
  logic                          f2_resident;
  logic [8:0]                    f2_index;
  logic                          f2_take_updated;
  logic [ENTRY_BITS-1:0]         f2_source_entry;
  logic                          f2_read_version;
  queue_context_t                f2_source;
  logic                          f2_in_sequence;
  logic                          f2_duplicate;
  logic                          f2_modify_ok;
  logic [23:0]                   f2_epsn;
  logic [2:0]                    f2_state;
  logic [2:0]                    f2_pmtu;

  // stage c3
  queue_context_t                final_context;
  logic [3:0]                    final_status;
  logic                          version_bump;
  logic [WINDOW_DEPTH-1:0]       context_write;
  logic                          c3_valid;
  logic [ENTRY_BITS-1:0]         c3_entry;
  logic                          c3_resident;
  logic [8:0]                    c3_index;
  logic [23:0]                   c3_qpn;
  logic [3:0]                    c3_opcode;
  logic [3:0]                    c3_status;
  queue_context_t                c3_context;
  logic                          c3_take_updated;
  logic [ENTRY_BITS-1:0]         c3_source_entry;
  logic                          c3_read_version;

  // stage w4
  logic                          check_failed;
  logic [WINDOW_DEPTH-1:0]       c3_younger;
  logic [WINDOW_DEPTH-1:0]       squash;
  logic                          w4_valid;
  logic [ENTRY_BITS-1:0]         w4_entry;
  result_t                       w4_result;

  // entry numbers become one-hot selects, so that a depth other than a power of two reads no entry past the last
  function automatic logic [WINDOW_DEPTH-1:0] entry_bit(input logic [ENTRY_BITS-1:0] number);
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      entry_bit[entry] = number == ENTRY_BITS'(entry);
    end
  endfunction

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_flags
    assign entry_live[entry] = entry_state[entry] == ENTRY_LIVE;
    assign entry_replay[entry] = entry_state[entry] == ENTRY_REPLAY;
  end

  // replay fetch, oldest pending entry first
  assign fetch_candidates = entry_replay & ~(fetch_valid ? entry_bit(fetch_entry) : '0);

  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      fetch_oldest[entry] = fetch_candidates[entry] & ~|(fetch_candidates & ~entry_older[entry] & ~(WINDOW_DEPTH'(1) << entry));
    end
  end

  always_comb begin
    fetch_found = 1'b0;
    fetch_next = '0;
    log_read_address = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      if (fetch_oldest[entry]) begin
        fetch_found = 1'b1;
        fetch_next = ENTRY_BITS'(entry);
      end
      log_read_address = log_read_address | (entry_log_index[entry] & {7{fetch_oldest[entry]}});
    end
  end

  assign fetch_advance = ~fetch_valid | issue_replay;
  assign log_read_enable = fetch_advance & fetch_found & ~check_failed;
  assign replay_pending = fetch_valid | (|entry_replay);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_entry <= '0;
    end else if (check_failed) begin
      fetch_valid <= 1'b0;
    end else if (fetch_advance) begin
      fetch_valid <= fetch_found;
      fetch_entry <= fetch_next;
    end
  end

  // issue
  always_comb begin
    free_found = 1'b0;
    free_entry = '0;
    for (int entry = WINDOW_DEPTH - 1; entry >= 0; entry--) begin
      if (entry_state[entry] == ENTRY_FREE) begin
        free_found = 1'b1;
        free_entry = ENTRY_BITS'(entry);
      end
    end
  end

  assign room = free_found & ((flight_count + COUNT_BITS'(queue_count)) < COUNT_BITS'(QUEUE_DEPTH));
  // a failed check holds issue for that cycle, so the replays go ahead of any event behind it
  assign issue_replay = fetch_valid & ~check_failed & ~sweep_active;
  assign issue_new = new_valid & ~replay_pending & room & ~check_failed & ~sweep_active;
  assign issue_any = issue_replay | issue_new;
  assign new_accept = issue_new;
  assign replay_pulse = issue_replay;

  assign issue_descriptor = fetch_valid ? log_read_descriptor : new_descriptor;
  assign issue_entry = fetch_valid ? fetch_entry : free_entry;

  assign issue_resident = issue_descriptor.qpn[23:11] == 13'd0;
  assign issue_index = issue_descriptor.qpn[10:2];

  // the read is not held back by a failed check, which only wastes the access
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read_enable[bank] = (fetch_valid | (new_valid & ~replay_pending & room)) & ~sweep_active & issue_resident & (issue_index[8:7] == 2'(bank));
    end
  end

  assign bank_read_address = issue_index[6:0];

  // window state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        entry_state[entry] <= ENTRY_FREE;
      end
      flight_count <= '0;
    end else begin
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        if (issue_any && issue_entry == ENTRY_BITS'(entry)) begin
          entry_state[entry] <= ENTRY_LIVE;
        end else if (squash[entry]) begin
          entry_state[entry] <= ENTRY_REPLAY;
        end else if (w4_valid && w4_entry == ENTRY_BITS'(entry)) begin
          entry_state[entry] <= ENTRY_FREE;
        end
      end
      flight_count <= flight_count + COUNT_BITS'(issue_new) - COUNT_BITS'(w4_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_new) begin
      entry_index[free_entry] <= issue_index;
      entry_resident[free_entry] <= issue_resident;
      entry_log_index[free_entry] <= new_log_index;
    end
  end

  // new entries are the youngest, and replays keep the age of their first issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        entry_older[entry] <= '0;
      end
    end else if (issue_new) begin
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        if (ENTRY_BITS'(entry) == free_entry) begin
          entry_older[entry] <= '0;
        end else begin
          entry_older[entry][free_entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i0_valid <= 1'b0;
    end else begin
      i0_valid <= issue_any;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      i0_entry <= issue_entry;
      i0_descriptor <= issue_descriptor;
      i0_resident <= issue_resident;
      i0_index <= issue_index;
    end
  end

  // r1 match, youngest older live entry of the queue pair
  // an entry that frees in c5 this cycle can still be the source, because a new occupant writes its context no earlier than its own c3
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      match[entry] = entry_live[entry] & entry_resident[entry] & i0_resident & (entry_index[entry] == i0_index) & |(entry_older[entry] & entry_bit(i0_entry));
    end
  end

  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      youngest[entry] = match[entry] & ~|(match & entry_older[entry]);
    end
  end

  always_comb begin
    match_found = 1'b0;
    match_entry = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      if (youngest[entry]) begin
        match_found = 1'b1;
        match_entry = ENTRY_BITS'(entry);
      end
    end
  end

  assign bank_context = bank_read_data[i0_index[8:7]];
  assign length_less_one = i0_descriptor.length - 32'd1;

  // response packets less one, added with a carry in f2
  always_comb begin
    read_step = 24'(length_less_one >> (8 + 32'(bank_context.pmtu)));
    if (i0_descriptor.opcode != OP_READ || i0_descriptor.length == 32'd0) begin
      read_step = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= i0_valid & ~|(squash & entry_bit(i0_entry));
    end
  end

  always_ff @(posedge clk) begin
    if (i0_valid) begin
      r1_entry <= i0_entry;
      r1_descriptor <= i0_descriptor;
      r1_resident <= i0_resident;
      r1_index <= i0_index;
      r1_take_updated <= match_found & r1_valid & (match_entry == r1_entry);
      r1_take_window <= match_found & ~(r1_valid & (match_entry == r1_entry));
      r1_source_entry <= match_entry;
      r1_source_select <= youngest;
      r1_bank_context <= bank_context;
      r1_read_step <= read_step;
      r1_modify_ok <= (i0_descriptor.opcode == OP_MODIFY) & (i0_descriptor.new_state <= QP_ERROR) & (i0_descriptor.new_pmtu <= 3'd4);
    end
  end

  // f2 forwarding select and sequence update
  always_comb begin
    window_context = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      window_context = window_context | (entry_context[entry] & {$bits(queue_context_t){r1_source_select[entry]}});
    end
  end

  always_comb begin
    source_context = r1_take_window ? window_context : r1_bank_context;
    if (r1_take_updated) begin
      source_context.epsn = f2_epsn;
      source_context.state = f2_state;
      source_context.pmtu = f2_pmtu;
    end
  end

  assign sequence_opcode = (r1_descriptor.opcode == OP_SEND) | (r1_descriptor.opcode == OP_WRITE) | (r1_descriptor.opcode == OP_READ);
  assign source_state_ok = (source_context.state == QP_RTR) | (source_context.state == QP_RTS);
  assign in_sequence = r1_descriptor.psn == source_context.epsn;
  assign advance = r1_resident & sequence_opcode & source_state_ok & in_sequence;
  assign advanced_epsn = source_context.epsn + r1_read_step + 24'd1;

  always_comb begin
    forward_epsn = source_context.epsn;
    forward_state = source_context.state;
    forward_pmtu = source_context.pmtu;
    if (r1_modify_ok) begin
      forward_state = r1_descriptor.new_state;
      if (r1_descriptor.new_state == QP_RESET) begin
        forward_epsn = '0;
        forward_pmtu = '0;
      end else begin
        forward_epsn = r1_descriptor.psn;
        forward_pmtu = r1_descriptor.new_pmtu;
      end
    end else if (advance) begin
      forward_epsn = advanced_epsn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= r1_valid & ~|(squash & entry_bit(r1_entry));
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      f2_entry <= r1_entry;
      f2_opcode <= r1_descriptor.opcode;
      f2_first <= r1_descriptor.first;
      f2_last <= r1_descriptor.last;
      f2_length <= r1_descriptor.length;
      f2_count <= r1_descriptor.count;
      f2_qpn <= r1_descriptor.qpn;
      f2_resident <= r1_resident;
      f2_index <= r1_index;
      f2_take_updated <= r1_take_updated;
      f2_source_entry <= r1_source_entry;
      f2_read_version <= |(entry_version & entry_bit(f2_entry));
      f2_source <= source_context;
      f2_in_sequence <= in_sequence;
      f2_duplicate <= (r1_descriptor.psn - source_context.epsn) >= 24'h800000;
      f2_modify_ok <= r1_modify_ok;
      f2_epsn <= forward_epsn;
      f2_state <= forward_state;
      f2_pmtu <= forward_pmtu;
    end
  end

  // c3 counters, credits and status
  qpc_slice_update u_update (
    .resident      (f2_resident),
    .opcode        (f2_opcode),
    .first         (f2_first),
    .last          (f2_last),
    .length        (f2_length),
    .count         (f2_count),
    .modify_ok     (f2_modify_ok),
    .in_sequence   (f2_in_sequence),
    .duplicate     (f2_duplicate),
    .bypass        (f2_take_updated),
    .source_epsn   (f2_source.epsn),
    .source_state  (f2_source.state),
    .source_pmtu   (f2_source.pmtu),
    .source_msn    (f2_source.msn),
    .source_credits(f2_source.credits),
    .source_naks   (f2_source.nak_count),
    .source_dups   (f2_source.dup_count),
    .prior_msn     (c3_context.msn),
    .prior_credits (c3_context.credits),
    .prior_naks    (c3_context.nak_count),
    .prior_dups    (c3_context.dup_count),
    .forward_epsn  (f2_epsn),
    .forward_state (f2_state),
    .forward_pmtu  (f2_pmtu),
    .status        (final_status),
    .epsn          (final_context.epsn),
    .msn           (final_context.msn),
    .credits       (final_context.credits),
    .state         (final_context.state),
    .pmtu          (final_context.pmtu),
    .nak_count     (final_context.nak_count),
    .dup_count     (final_context.dup_count)
  );

  // a final epsn other than the forwarded one leaves the event behind with a stale copy
  assign version_bump = f2_valid & f2_resident & (final_context.epsn != f2_epsn);

  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      context_write[entry] = f2_valid & f2_resident & (f2_entry == ENTRY_BITS'(entry));
    end
  end

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_context
    logic context_clock;
    queue_context_t stored;

    qpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (context_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (context_clock)
    );

    always_ff @(posedge context_clock) begin
      stored <= final_context;
    end

    assign entry_context[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_version <= '0;
    end else if (version_bump) begin
      entry_version <= entry_version ^ entry_bit(f2_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= f2_valid & ~|(squash & entry_bit(f2_entry));
    end
  end

  always_ff @(posedge clk) begin
    if (f2_valid) begin
      c3_entry <= f2_entry;
      c3_resident <= f2_resident;
      c3_index <= f2_index;
      c3_qpn <= f2_qpn;
      c3_opcode <= f2_opcode;
      c3_status <= final_status;
      c3_context <= final_context;
      c3_take_updated <= f2_take_updated;
      c3_source_entry <= f2_source_entry;
      c3_read_version <= f2_read_version;
    end
  end

  // w4 version check against the predecessor in c5
  assign check_failed = c3_valid & c3_take_updated & (|(entry_version & entry_bit(c3_source_entry)) != c3_read_version);

  always_comb begin
    c3_younger = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      c3_younger = c3_younger | (entry_older[entry] & {WINDOW_DEPTH{c3_entry == ENTRY_BITS'(entry)}});
    end
  end
  assign squash_pulse = check_failed;

  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      squash[entry] = check_failed & ((c3_entry == ENTRY_BITS'(entry)) | (entry_live[entry] & entry_resident[entry] & (entry_index[entry] == c3_index) & c3_younger[entry]));
    end
  end

  always_comb begin
    bank_write_enable = '0;
    bank_write_address = c3_index[6:0];
    bank_write_data = {34'd0, c3_context};
    if (sweep_active) begin
      bank_write_enable = 4'b1111;
      bank_write_address = sweep_row;
      bank_write_data = '0;
    end else if (c3_valid && c3_resident && !check_failed) begin
      bank_write_enable[c3_index[8:7]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w4_valid <= 1'b0;
    end else begin
      w4_valid <= c3_valid & ~check_failed;
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid) begin
      w4_entry <= c3_entry;
      w4_result.zero <= '0;
      w4_result.qpn <= c3_qpn;
      w4_result.opcode <= c3_opcode;
      w4_result.status <= c3_status;
      w4_result.epsn <= c3_context.epsn;
      w4_result.msn <= c3_context.msn;
      w4_result.credits <= c3_context.credits;
      w4_result.state <= c3_context.state;
      w4_result.pmtu <= c3_context.pmtu;
      w4_result.nak_count <= c3_context.nak_count;
      w4_result.dup_count <= c3_context.dup_count;
    end
  end

  // c5 commit
  assign commit_valid = w4_valid;
  assign commit_result = w4_result;

endmodule
