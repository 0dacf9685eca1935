`timescale 1ns/1ps

module window_depth_tb #(
  parameter int DEPTH = 6
);
  import qpc_pkg::*;

  localparam longint MIN_CYCLES = 1000000;
  localparam longint MIN_EVENTS = 100000;
  localparam int PHASES = 6;
  localparam int QUIET_CYCLES = 300;
  localparam int DRAIN_LIMIT = 50000;
  localparam int READ_LIMIT = 20000;
  localparam logic [1:0] SLICE = 2'd2;

  localparam int K_HOT = 0;
  localparam int K_SQUASH = 1;
  localparam int K_MIX = 2;

  localparam int R_FAST = 0;
  localparam int R_SLOW = 1;
  localparam int R_BURST = 2;
  localparam int R_STARVE = 3;

  localparam int S_RESET = 0;
  localparam int S_TRAFFIC = 1;
  localparam int S_DRAIN = 2;
  localparam int S_READ = 3;
  localparam int S_DONE = 4;

  // clocks: 1.176 ns and 5.0 ns, the ring clock offset so that no edge of one meets an edge of the other
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.588 clk = ~clk;

  initial begin
    #0.311;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // inputs of both slices, driven as the top's registers drive them
  logic         rst_port = 1'b0;
  logic         ring_rst_port = 1'b0;
  logic [1:0]   ring_op_port = RING_IDLE;
  logic         ring_in_port = 1'b0;
  logic         evt_valid_port = 1'b0;
  logic [127:0] evt_data_port = '0;
  logic         res_credit_port = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  logic         ref_ring_out;
  logic [7:0]   ref_scan_out;
  logic         ref_evt_credit;
  logic         ref_res_valid;
  logic [127:0] ref_res_data;
  logic         dut_ring_out;
  logic [7:0]   dut_scan_out;
  logic         dut_evt_credit;
  logic         dut_res_valid;
  logic [127:0] dut_res_data;

  qpc_slice #(
    .WINDOW_DEPTH (8)
  ) u_reference (
    .clk        (clk),
    .rst_n      (rst_port),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_port),
    .ring_in    (ring_in_port),
    .ring_op    (ring_op_port),
    .ring_out   (ref_ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (ref_scan_out),
    .evt_valid  (evt_valid_port),
    .evt_data   (evt_data_port),
    .evt_credit (ref_evt_credit),
    .res_valid  (ref_res_valid),
    .res_data   (ref_res_data),
    .res_credit (res_credit_port)
  );

  qpc_slice #(
    .WINDOW_DEPTH (DEPTH)
  ) u_test (
    .clk        (clk),
    .rst_n      (rst_port),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_port),
    .ring_in    (ring_in_port),
    .ring_op    (ring_op_port),
    .ring_out   (dut_ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (dut_scan_out),
    .evt_valid  (evt_valid_port),
    .evt_data   (evt_data_port),
    .evt_credit (dut_evt_credit),
    .res_valid  (dut_res_valid),
    .res_data   (dut_res_data),
    .res_credit (res_credit_port)
  );

  longint cycle = 0;
  longint ring_cycle = 0;
  bit     failed = 1'b0;

  function automatic void fail(string message);
    $display("FAIL %s", message);
    failed = 1'b1;
  endfunction

  // fixed seeds, one generator per clock domain
  logic [63:0] core_seed = 64'h5eed_0000_0000_0001;
  logic [63:0] ring_seed = 64'h5eed_0000_0000_0002;

  function automatic logic [31:0] random_word();
    core_seed = core_seed ^ (core_seed << 13);
    core_seed = core_seed ^ (core_seed >> 7);
    core_seed = core_seed ^ (core_seed << 17);
    return core_seed[47:16];
  endfunction

  function automatic int below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [31:0] ring_word();
    ring_seed = ring_seed ^ (ring_seed << 13);
    ring_seed = ring_seed ^ (ring_seed >> 7);
    ring_seed = ring_seed ^ (ring_seed << 17);
    return ring_seed[47:16];
  endfunction

  // contexts as the specification defines them, applied in the order the events are sent
  logic [23:0] model_epsn [512];
  logic [23:0] model_msn [512];
  logic [15:0] model_credits [512];
  logic [2:0]  model_state [512];
  logic [2:0]  model_pmtu [512];
  logic [11:0] model_naks [512];
  logic [11:0] model_dups [512];
  logic [127:0] expected [513][$];

  function automatic void model_clear();
    for (int index = 0; index < 512; index++) begin
      model_epsn[index] = '0;
      model_msn[index] = '0;
      model_credits[index] = '0;
      model_state[index] = QP_RESET;
      model_pmtu[index] = '0;
      model_naks[index] = '0;
      model_dups[index] = '0;
    end
    for (int index = 0; index < 513; index++) begin
      expected[index].delete();
    end
  endfunction

  function automatic logic [127:0] model_apply(logic [127:0] event_word);
    logic [3:0]  opcode;
    logic        first;
    logic        last;
    logic [23:0] qpn;
    logic [23:0] psn;
    logic [31:0] length;
    logic [15:0] count;
    logic [2:0]  new_state;
    logic [2:0]  new_pmtu;
    logic [8:0]  index;
    logic [3:0]  status;
    logic [23:0] difference;
    logic [23:0] packets;
    logic [16:0] credit_sum;
    opcode = event_word[3:0];
    first = event_word[4];
    last = event_word[5];
    qpn = event_word[31:8];
    psn = event_word[55:32];
    length = event_word[87:56];
    count = event_word[103:88];
    new_state = event_word[106:104];
    new_pmtu = event_word[109:107];
    index = qpn[10:2];
    if (qpn[23:11] != 13'd0) begin
      return {96'd0, ST_NOT_RESIDENT, opcode, qpn};
    end
    status = ST_ACK;
    if (opcode > OP_QUERY) begin
      status = ST_BAD_OPCODE;
    end else if (opcode == OP_SEND || opcode == OP_WRITE || opcode == OP_READ) begin
      difference = psn - model_epsn[index];
      if (model_state[index] != QP_RTR && model_state[index] != QP_RTS) begin
        status = ST_BAD_STATE;
      end else if (difference == 24'd0) begin
        if (opcode == OP_SEND && first && model_credits[index] == 16'd0) begin
          status = ST_RNR_NAK;
          model_naks[index] = model_naks[index] + 12'd1;
        end else if (opcode == OP_READ) begin
          packets = (length == 32'd0) ? 24'd1 : 24'(((length - 32'd1) >> (8 + 32'(model_pmtu[index]))) + 32'd1);
          model_epsn[index] = model_epsn[index] + packets;
          model_msn[index] = model_msn[index] + 24'd1;
        end else begin
          model_epsn[index] = model_epsn[index] + 24'd1;
          if (last) begin
            model_msn[index] = model_msn[index] + 24'd1;
          end
          if (opcode == OP_SEND && first) begin
            model_credits[index] = model_credits[index] - 16'd1;
          end
        end
      end else if (difference < 24'h800000) begin
        status = ST_NAK_SEQ;
        model_naks[index] = model_naks[index] + 12'd1;
      end else begin
        status = ST_DUPLICATE;
        model_dups[index] = model_dups[index] + 12'd1;
      end
    end else if (opcode == OP_POST_RECV) begin
      if (model_state[index] == QP_INIT || model_state[index] == QP_RTR || model_state[index] == QP_RTS) begin
        credit_sum = {1'b0, model_credits[index]} + {1'b0, count};
        model_credits[index] = credit_sum[16] ? 16'hffff : credit_sum[15:0];
      end else begin
        status = ST_BAD_STATE;
      end
    end else if (opcode == OP_MODIFY) begin
      if (new_state > QP_ERROR || new_pmtu > 3'd4) begin
        status = ST_BAD_STATE;
      end else if (new_state == QP_RESET) begin
        model_epsn[index] = '0;
        model_msn[index] = '0;
        model_credits[index] = '0;
        model_state[index] = QP_RESET;
        model_pmtu[index] = '0;
        model_naks[index] = '0;
        model_dups[index] = '0;
      end else begin
        model_state[index] = new_state;
        model_epsn[index] = psn;
        model_pmtu[index] = new_pmtu;
      end
    end
    return {2'd0, model_dups[index], model_naks[index], model_pmtu[index], model_state[index], model_credits[index],
            model_msn[index], model_epsn[index], status, opcode, qpn};
  endfunction

  function automatic logic [127:0] make_event(logic [3:0] opcode, logic [8:0] index, logic [23:0] psn, bit first,
                                              bit last, logic [31:0] length, logic [15:0] count,
                                              logic [2:0] new_state, logic [2:0] new_pmtu);
    logic [127:0] event_word;
    event_word = {random_word(), random_word(), random_word(), random_word()};
    event_word[3:0] = opcode;
    event_word[4] = first;
    event_word[5] = last;
    event_word[31:8] = {13'd0, index, SLICE};
    event_word[55:32] = psn;
    if (opcode == OP_READ) begin
      event_word[87:56] = length;
    end
    if (opcode == OP_POST_RECV) begin
      event_word[103:88] = count;
    end
    if (opcode == OP_MODIFY) begin
      event_word[106:104] = new_state;
      event_word[109:107] = new_pmtu;
    end
    return event_word;
  endfunction

  // queue pairs: one hot, four for collisions (three share row 5 in different banks), and a spread set
  localparam logic [8:0] HOT_INDEX = 9'd77;
  logic [8:0] squash_set [4] = '{9'd5, 9'd6, 9'd133, 9'd261};
  logic [8:0] spread_set [16] = '{9'd77, 9'd1, 9'd2, 9'd40, 9'd127, 9'd128, 9'd129, 9'd200, 9'd255, 9'd256,
                                  9'd300, 9'd383, 9'd384, 9'd420, 9'd500, 9'd511};
  logic [8:0] last_index = HOT_INDEX;

  function automatic logic [23:0] sequence_psn(logic [8:0] index, int wrong_percent);
    logic [23:0] psn;
    psn = model_epsn[index];
    if (chance(wrong_percent)) begin
      case (below(4))
        0: psn = psn + 24'(1 + below(8));
        1: psn = psn - 24'(1 + below(8));
        2: psn = psn + 24'(random_word());
        default: psn = psn - 24'(1 + below(100000));
      endcase
    end
    return psn;
  endfunction

  function automatic logic [31:0] read_length();
    case (below(8))
      0: return 32'd0;
      1: return 32'd16384;
      2: return 32'(1 + below(256));
      3: return random_word();
      default: return 32'(below(70000));
    endcase
  endfunction

  function automatic logic [127:0] next_event(int kind);
    logic [8:0] index;
    logic [2:0] state;
    int choice;
    case (kind)
      K_HOT: index = chance(95) ? HOT_INDEX : spread_set[below(16)];
      K_SQUASH: index = chance(60) ? last_index : squash_set[below(4)];
      default: begin
        choice = below(100);
        index = (choice < 30) ? HOT_INDEX : (choice < 60) ? last_index : spread_set[below(16)];
      end
    endcase
    last_index = index;
    if (kind != K_HOT && chance(2)) begin
      logic [127:0] event_word;
      event_word = make_event(4'(below(16)), 9'(below(512)), 24'(random_word()), chance(50), chance(50),
                              random_word(), 16'(random_word()), 3'(below(8)), 3'(below(8)));
      event_word[31:19] = 13'(1 + below(8191));
      return event_word;
    end
    if (kind != K_HOT && chance(1)) begin
      return make_event(4'(6 + below(10)), index, sequence_psn(index, 0), chance(50), chance(50), random_word(),
                        16'(random_word()), 3'(below(8)), 3'(below(8)));
    end
    state = model_state[index];
    if (state != QP_RTR && state != QP_RTS && chance(95)) begin
      return make_event(OP_MODIFY, index, 24'(random_word()), 1'b0, 1'b0, '0, '0, chance(80) ? QP_RTS : QP_RTR,
                        3'(below(5)));
    end
    if (kind == K_SQUASH) begin
      choice = below(100);
      if (choice < 12) begin
        if (chance(94)) begin
          return make_event(OP_MODIFY, index, chance(70) ? model_epsn[index] : 24'(random_word()), 1'b0, 1'b0,
                            '0, '0, chance(80) ? QP_RTS : QP_RTR, 3'(below(5)));
        end
        case (below(4))
          0: state = QP_RESET;
          1: state = QP_INIT;
          2: state = QP_ERROR;
          default: state = 3'(5 + below(3));
        endcase
        return make_event(OP_MODIFY, index, model_epsn[index], 1'b0, 1'b0, '0, '0, state,
                          chance(80) ? 3'(below(5)) : 3'(5 + below(3)));
      end
      if (choice < 37) begin
        return make_event(OP_READ, index, sequence_psn(index, 20), 1'b0, 1'b0, read_length(), '0, '0, '0);
      end
      if (choice < 72) begin
        return make_event(OP_SEND, index, sequence_psn(index, 15), chance(70), chance(60), '0, '0, '0, '0);
      end
      if (choice < 82) begin
        return make_event(OP_WRITE, index, sequence_psn(index, 15), 1'b0, chance(50), '0, '0, '0, '0);
      end
      if (choice < 92) begin
        return make_event(OP_POST_RECV, index, '0, 1'b0, 1'b0, '0, 16'(below(4)), '0, '0);
      end
      return make_event(OP_QUERY, index, '0, 1'b0, 1'b0, '0, '0, '0, '0);
    end
    if (model_credits[index] < 16'd64) begin
      return make_event(OP_POST_RECV, index, '0, 1'b0, 1'b0, '0, 16'd20000, '0, '0);
    end
    choice = below(100);
    if (choice < 40) begin
      return make_event(OP_SEND, index, sequence_psn(index, kind == K_HOT ? 3 : 7), chance(70), chance(70), '0, '0,
                        '0, '0);
    end
    if (choice < 65) begin
      return make_event(OP_WRITE, index, sequence_psn(index, kind == K_HOT ? 3 : 7), 1'b0, chance(50), '0, '0, '0,
                        '0);
    end
    if (choice < 85) begin
      return make_event(OP_READ, index, sequence_psn(index, kind == K_HOT ? 3 : 7), 1'b0, 1'b0, read_length(), '0,
                        '0, '0);
    end
    if (choice < 93) begin
      return make_event(OP_QUERY, index, '0, 1'b0, 1'b0, '0, '0, '0, '0);
    end
    if (choice < 98 || kind == K_HOT) begin
      return make_event(OP_POST_RECV, index, '0, 1'b0, 1'b0, '0, 16'(below(100)), '0, '0);
    end
    return make_event(OP_MODIFY, index, model_epsn[index], 1'b0, 1'b0, '0, '0, model_state[index], 3'(below(5)));
  endfunction

  string  phase_name [PHASES] = '{"forward", "squash", "backpressure", "starvation", "resets", "random"};
  int     phase = 0;
  int     run_state = S_RESET;
  longint phase_cycles [PHASES];
  longint phase_events [PHASES];
  longint phase_results [PHASES];
  longint phase_status [PHASES][8];
  longint phase_disagree [PHASES];
  longint phase_core_resets [PHASES];
  longint phase_ring_resets [PHASES];
  longint phase_squashes [PHASES];
  longint phase_replays [PHASES];
  bit     phase_partial [PHASES];
  longint phase_reads [PHASES];
  longint phase_full_cycles [PHASES];
  longint total_events = 0;
  longint total_results = 0;
  longint phase_length = 170000;
  longint phase_start = 0;
  longint traffic_left = 0;

  int     kind = K_HOT;
  int     offer_percent = 100;
  int     result_mode = R_FAST;
  int     slow_percent = 25;
  int     segment_left = 0;
  bit     consume_on = 1'b1;
  int     consume_left = 0;
  int     core_reset_in = 0;
  int     ring_reset_in = 0;
  int     reset_left = 0;

  // the top's side of the slice port
  logic   top_reset_n = 1'b0;
  int     event_credits = 0;
  bit     credits_ready = 1'b0;
  int     landing = 0;
  int     initial_sent = 0;
  longint outstanding = 0;
  longint results_since_reset = 0;
  longint naks_since_reset = 0;
  longint dups_since_reset = 0;
  longint released_cycles = 0;
  int     quiet = 0;
  longint wait_cycles = 0;
  bit     capture_ok = 1'b0;
  bit     model_is_clear = 1'b1;

  bit     ring_reset_request = 1'b0;
  bit     ring_reset_done = 1'b0;
  bit     read_request = 1'b0;
  bit     read_done = 1'b0;
  logic [160:0] captured = '0;
  logic [31:0]  last_squashes = '0;
  logic [31:0]  last_replays = '0;
  bit     read_seen = 1'b0;
  int     read_in = 0;
  longint core_reset_count = 0;
  longint capture_reset_count = 0;
  longint last_reset_count = 0;
  int     ring_hold = 10;
  int     ring_since = 0;
  int     access_step = -1;
  logic [1:0] random_op;

  function automatic void new_segment();
    int pick;
    case (phase)
      0: begin
        kind = K_HOT;
        offer_percent = 100;
        result_mode = R_FAST;
        segment_left = 100000;
      end
      1: begin
        kind = K_SQUASH;
        offer_percent = chance(75) ? 100 : 50 + below(50);
        result_mode = chance(85) ? R_FAST : R_BURST;
        segment_left = 1000 + below(10000);
      end
      2: begin
        kind = chance(70) ? K_MIX : K_SQUASH;
        offer_percent = 100;
        result_mode = chance(50) ? R_SLOW : R_BURST;
        slow_percent = 5 + below(70);
        segment_left = 2000 + below(10000);
      end
      3: begin
        kind = chance(70) ? K_MIX : K_SQUASH;
        offer_percent = chance(80) ? 100 : 60;
        result_mode = R_STARVE;
        segment_left = 5000 + below(20000);
      end
      4: begin
        kind = chance(60) ? K_MIX : chance(50) ? K_SQUASH : K_HOT;
        offer_percent = chance(80) ? 100 : 70;
        pick = below(4);
        result_mode = (pick == 0) ? R_STARVE : (pick == 1) ? R_BURST : R_FAST;
        slow_percent = 30;
        segment_left = 3000 + below(10000);
      end
      default: begin
        kind = below(3);
        offer_percent = chance(60) ? 100 : 10 + below(90);
        result_mode = below(4);
        slow_percent = 5 + below(90);
        segment_left = 300 + below(6000);
        if (chance(8)) begin
          core_reset_in = 1 + below(200);
        end
        if (chance(8)) begin
          ring_reset_in = 1 + below(200);
        end
      end
    endcase
  endfunction

  function automatic bit consume_now();
    case (result_mode)
      R_FAST: return 1'b1;
      R_SLOW: return chance(slow_percent);
      default: begin
        if (consume_left == 0) begin
          consume_on = !consume_on;
          if (result_mode == R_BURST) begin
            consume_left = consume_on ? 1 + below(32) : 1 + below(120);
          end else begin
            consume_left = consume_on ? 50 + below(2000) : 2000 + below(18000);
          end
        end
        consume_left--;
        return consume_on;
      end
    endcase
  endfunction

  function automatic void start_phase();
    phase_start = cycle;
    traffic_left = phase_length;
    segment_left = 0;
    consume_on = 1'b1;
    consume_left = 0;
    core_reset_in = (phase == 4) ? 5000 + below(10000) : 0;
    ring_reset_in = (phase == 4) ? 2000 + below(8000) : 0;
    run_state = S_TRAFFIC;
  endfunction

  function automatic void count_result(logic [127:0] result);
    logic [8:0] index;
    int key;
    logic [127:0] want;
    index = result[10:2];
    key = (result[23:11] == 13'd0) ? int'(index) : 512;
    phase_results[phase]++;
    phase_status[phase][result[30:28]]++;
    total_results++;
    results_since_reset++;
    outstanding--;
    if (result[31:28] == ST_NAK_SEQ || result[31:28] == ST_RNR_NAK) begin
      naks_since_reset++;
    end
    if (result[31:28] == ST_DUPLICATE) begin
      dups_since_reset++;
    end
    if (expected[key].size() == 0) begin
      fail($sformatf("clk cycle %0d: result %h for queue pair %h, which has no event outstanding", cycle, result,
                     result[23:0]));
      return;
    end
    want = expected[key].pop_front();
    if (want !== result) begin
      phase_disagree[phase]++;
      if (phase_disagree[phase] <= 3) begin
        $display("note clk cycle %0d: result %h, the specification gives %h", cycle, result, want);
      end
    end
  endfunction

  // squashes and replays from each read of the ring, exact between reads and lost behind an rst_n reset
  function automatic void absorb_read();
    logic [31:0] squashes;
    logic [31:0] replays;
    squashes = captured[64:33];
    replays = captured[96:65];
    phase_reads[phase]++;
    if (capture_reset_count == last_reset_count) begin
      phase_squashes[phase] += longint'(squashes - last_squashes);
      phase_replays[phase] += longint'(replays - last_replays);
    end else begin
      phase_squashes[phase] += longint'(squashes);
      phase_replays[phase] += longint'(replays);
      phase_partial[phase] = 1'b1;
    end
    last_squashes = squashes;
    last_replays = replays;
    last_reset_count = capture_reset_count;
  endfunction

  function automatic void finish_read();
    logic [31:0] committed;
    logic [31:0] squashes;
    logic [31:0] replays;
    logic [31:0] naks;
    logic [31:0] dups;
    committed = captured[32:1];
    squashes = captured[64:33];
    replays = captured[96:65];
    naks = captured[128:97];
    dups = captured[160:129];
    if (captured[0] !== 1'b1) begin
      fail($sformatf("phase %s: the ring read count_enable %b, not 1", phase_name[phase], captured[0]));
    end
    if (longint'(committed) != results_since_reset || longint'(naks) != naks_since_reset ||
        longint'(dups) != dups_since_reset) begin
      fail($sformatf("phase %s: the ring read %0d committed, %0d NAKs, %0d duplicates, the results since reset were %0d, %0d, %0d",
                     phase_name[phase], committed, naks, dups, results_since_reset, naks_since_reset,
                     dups_since_reset));
    end
    if (replays < squashes) begin
      fail($sformatf("phase %s: %0d replays for %0d squashes", phase_name[phase], replays, squashes));
    end
    phase_cycles[phase] = cycle - phase_start;
    if (phase_events[phase] == 0 || phase_results[phase] == 0) begin
      fail($sformatf("phase %s: %0d events and %0d results, the phase did not run", phase_name[phase],
                     phase_events[phase], phase_results[phase]));
    end
  endfunction

  function automatic void report();
    string line;
    string prefix;
    for (int index = 0; index < PHASES; index++) begin
      line = $sformatf("phase %s: %0d clk cycles, %0d events, %0d results", phase_name[index], phase_cycles[index],
                       phase_events[index], phase_results[index]);
      line = {line, $sformatf(" (ACK %0d, DUPLICATE %0d, NAK_SEQ %0d, RNR_NAK %0d, NOT_RESIDENT %0d, BAD_STATE %0d, BAD_OPCODE %0d)",
                              phase_status[index][0], phase_status[index][1], phase_status[index][2],
                              phase_status[index][3], phase_status[index][4], phase_status[index][5],
                              phase_status[index][6])};
      prefix = phase_partial[index] ? "at least " : "";
      line = {line, $sformatf(", %s%0d squashes and %0d replays in %0d ring reads", prefix, phase_squashes[index],
                              phase_replays[index], phase_reads[index])};
      line = {line, $sformatf(", %0d traffic cycles without an event credit, %0d rst_n and %0d ring_rst_n resets, %0d results off the specification",
                              phase_full_cycles[index], phase_core_resets[index], phase_ring_resets[index],
                              phase_disagree[index])};
      $display("%s", line);
    end
  endfunction

  initial begin
    longint length;
    if ($value$plusargs("phase_cycles=%d", length)) begin
      phase_length = length;
    end
    model_clear();
    for (int index = 0; index < PHASES; index++) begin
      phase_cycles[index] = 0;
      phase_events[index] = 0;
      phase_results[index] = 0;
      phase_disagree[index] = 0;
      phase_core_resets[index] = 0;
      phase_ring_resets[index] = 0;
      phase_squashes[index] = 0;
      phase_partial[index] = 1'b0;
      phase_reads[index] = 0;
      phase_replays[index] = 0;
      phase_full_cycles[index] = 0;
      for (int status = 0; status < 8; status++) begin
        phase_status[index][status] = 0;
      end
    end
  end

  always @(posedge clk) begin
    bit send;
    bit take;
    logic [127:0] event_word;
    logic [127:0] want;
    cycle++;

    // the top registers the synchronized reset once for the slice port and its own logic leaves reset with the slice
    top_reset_n <= rst_port;
    if (!top_reset_n) begin
      if (!model_is_clear) begin
        model_clear();
        model_is_clear = 1'b1;
      end
      event_credits = 0;
      credits_ready = 1'b0;
      landing = 0;
      initial_sent = 0;
      outstanding = 0;
      results_since_reset = 0;
      naks_since_reset = 0;
      dups_since_reset = 0;
      evt_valid_port <= 1'b0;
      res_credit_port <= 1'b0;
    end else begin
      // landing fifo: one credit for each result that leaves it, after the 4 initial credits
      take = landing != 0 && (run_state != S_TRAFFIC || consume_now());
      res_credit_port <= initial_sent != 4 || take;
      if (initial_sent != 4) begin
        initial_sent++;
      end
      landing = landing - int'(take) + int'(ref_res_valid);
      if (landing > 4) begin
        fail($sformatf("clk cycle %0d: the slice sent a result without a result credit", cycle));
      end
      if (ref_res_valid) begin
        count_result(ref_res_data);
      end

      // dispatch: an event only against an event credit, and as in the top only once all 6 credits came back
      // after the reset, since the slice merges an issue's credit with a released one
      send = credits_ready && event_credits != 0 && run_state == S_TRAFFIC && chance(offer_percent);
      if (run_state == S_TRAFFIC && event_credits == 0) begin
        phase_full_cycles[phase]++;
      end
      event_credits = event_credits + int'(ref_evt_credit) - int'(send);
      credits_ready = credits_ready || event_credits == 6;
      if (event_credits > 6) begin
        fail($sformatf("clk cycle %0d: the slice returned more than 6 event credits", cycle));
      end
      evt_valid_port <= send;
      if (send) begin
        event_word = next_event(kind);
        want = model_apply(event_word);
        expected[(event_word[31:19] == 13'd0) ? int'(event_word[18:10]) : 512].push_back(want);
        evt_data_port <= event_word;
        model_is_clear = 1'b0;
        outstanding++;
        phase_events[phase]++;
        total_events++;
      end else begin
        evt_data_port <= {random_word(), random_word(), random_word(), random_word()};
      end
    end

    released_cycles = rst_port ? released_cycles + 1 : 0;
    capture_ok = released_cycles > QUIET_CYCLES && reset_left == 0 && (core_reset_in == 0 || core_reset_in > 100);

    // reset pin of the slice, low for at least 8 cycles
    if (reset_left > 0) begin
      reset_left--;
      rst_port <= reset_left == 0;
    end

    if (read_done != read_seen) begin
      read_seen = read_done;
      absorb_read();
    end

    case (run_state)
      S_RESET: begin
        if (cycle == 1) begin
          reset_left = 20;
        end else if (reset_left == 0 && cycle > 40) begin
          start_phase();
        end
      end
      S_TRAFFIC: begin
        if (segment_left == 0) begin
          new_segment();
        end
        segment_left--;
        if (core_reset_in > 1 || (core_reset_in == 1 && ring_reset_request == ring_reset_done && ring_since > 24)) begin
          core_reset_in--;
          if (core_reset_in == 0 && reset_left == 0) begin
            reset_left = 9 + below(40);
            core_reset_count++;
            phase_core_resets[phase]++;
            if (phase == 4) begin
              core_reset_in = 8000 + below(16000);
            end
          end
        end
        if (ring_reset_in > 1 || (ring_reset_in == 1 && capture_ok)) begin
          ring_reset_in--;
          if (ring_reset_in == 0) begin
            ring_reset_request = !ring_reset_request;
            phase_ring_resets[phase]++;
            if (phase == 4) begin
              ring_reset_in = 8000 + below(16000);
            end
          end
        end
        if (read_in > 0) begin
          read_in--;
        end else if (read_request == read_seen && capture_ok) begin
          read_request = !read_request;
          read_in = 3000 + below(8000);
        end
        traffic_left--;
        if (traffic_left == 0) begin
          run_state = S_DRAIN;
          core_reset_in = 0;
          ring_reset_in = 0;
          quiet = 0;
          wait_cycles = 0;
        end
      end
      S_DRAIN: begin
        wait_cycles++;
        if (reset_left == 0 && rst_port && top_reset_n && outstanding == 0 && landing == 0 && event_credits == 6 &&
            initial_sent == 4 && ring_reset_request == ring_reset_done && read_request == read_seen) begin
          quiet++;
        end else begin
          quiet = 0;
        end
        if (quiet == QUIET_CYCLES) begin
          read_request = !read_request;
          run_state = S_READ;
          wait_cycles = 0;
        end else if (wait_cycles > DRAIN_LIMIT) begin
          fail($sformatf("phase %s: %0d events outstanding, %0d of 6 event credits back after %0d cycles of drain",
                         phase_name[phase], outstanding, event_credits, wait_cycles));
          run_state = S_DONE;
        end
      end
      S_READ: begin
        wait_cycles++;
        if (read_seen == read_request) begin
          finish_read();
          if (phase == PHASES - 1) begin
            run_state = S_DONE;
          end else begin
            phase++;
            start_phase();
          end
        end else if (wait_cycles > READ_LIMIT) begin
          fail($sformatf("phase %s: the ring read did not finish", phase_name[phase]));
          run_state = S_DONE;
        end
      end
      default: ;
    endcase

    if (run_state == S_DONE) begin
      report();
      if (cycle < MIN_CYCLES) begin
        fail($sformatf("the run had %0d clk cycles, fewer than %0d", cycle, MIN_CYCLES));
      end
      if (total_events < MIN_EVENTS || total_results == 0) begin
        fail($sformatf("the run sent %0d events and took %0d results, at least %0d are needed", total_events,
                       total_results, MIN_EVENTS));
      end
      if (failed) begin
        $fatal(1, "window depth %0d check failed", DEPTH);
      end
      $display("PASS window depth %0d equals depth 8 on every output port over %0d clk cycles, %0d events", DEPTH,
               cycle, total_events);
      $finish;
    end
  end

  // ring side: random legal operations, and a full access on request

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_reset_request != ring_reset_done && ring_hold == 0) begin
      ring_hold = 2 + int'(ring_word() % 11);
    end
    if (ring_hold > 0) begin
      ring_hold--;
      if (ring_hold == 0) begin
        ring_reset_done = ring_reset_request;
      end
      ring_rst_port <= 1'b0;
      ring_op_port <= RING_IDLE;
      ring_in_port <= 1'b0;
      ring_since = 0;
      access_step = -1;
    end else begin
      ring_rst_port <= 1'b1;
      if (ring_since < 1000) begin
        ring_since++;
      end
      if (access_step < 0 && read_request != read_done && ring_since > 24 && capture_ok) begin
        access_step = 0;
      end
      if (access_step >= 0) begin
        // capture, 161 shifts that read the segment and write count_enable 1 first, then update
        if (access_step >= 3 && access_step <= 163) begin
          captured[access_step - 3] = ref_ring_out;
        end
        if (access_step == 0) begin
          capture_reset_count = core_reset_count;
          ring_op_port <= RING_CAPTURE;
        end else if (access_step <= 161) begin
          ring_op_port <= RING_SHIFT;
        end else if (access_step == 162) begin
          ring_op_port <= RING_UPDATE;
        end else begin
          ring_op_port <= RING_IDLE;
        end
        ring_in_port <= (access_step == 2) ? 1'b1 : 1'(ring_word());
        access_step++;
        if (access_step == 164) begin
          access_step = -1;
          read_done = read_request;
        end
      end else if (ring_since > 8) begin
        case (ring_word() % 10)
          0, 1, 2: random_op = RING_SHIFT;
          3: random_op = (ring_since > 24 && capture_ok) ? RING_CAPTURE : RING_IDLE;
          default: random_op = RING_IDLE;
        endcase
        ring_op_port <= random_op;
        ring_in_port <= 1'(ring_word());
      end else begin
        ring_op_port <= RING_IDLE;
        ring_in_port <= 1'b0;
      end
    end
  end

  // every output on every cycle of its clock, read in the middle of the cycle
  always @(negedge clk) begin
    bit differ;
    differ = 1'b0;
    if (ref_evt_credit !== dut_evt_credit) begin
      $display("FAIL clk cycle %0d port evt_credit: depth 8 %b, depth %0d %b", cycle, ref_evt_credit, DEPTH, dut_evt_credit);
      differ = 1'b1;
    end
    if (ref_res_valid !== dut_res_valid) begin
      $display("FAIL clk cycle %0d port res_valid: depth 8 %b, depth %0d %b", cycle, ref_res_valid, DEPTH, dut_res_valid);
      differ = 1'b1;
    end
    if (ref_res_data !== dut_res_data) begin
      $display("FAIL clk cycle %0d port res_data: depth 8 %h, depth %0d %h", cycle, ref_res_data, DEPTH, dut_res_data);
      differ = 1'b1;
    end
    if (ref_scan_out !== dut_scan_out) begin
      $display("FAIL clk cycle %0d port scan_out: depth 8 %h, depth %0d %h", cycle, ref_scan_out, DEPTH, dut_scan_out);
      differ = 1'b1;
    end
    if (differ) begin
      $display("FAIL window depth %0d differs from depth 8 in phase %0d (%s), %0d events sent so far", DEPTH, phase,
               phase_name[phase], total_events);
      $fatal(1, "window depth %0d differs from depth 8", DEPTH);
    end
  end

  always @(negedge ring_clk) begin
    if (ref_ring_out !== dut_ring_out) begin
      $display("FAIL ring_clk cycle %0d (clk cycle %0d) port ring_out: depth 8 %b, depth %0d %b", ring_cycle, cycle,
               ref_ring_out, DEPTH, dut_ring_out);
      $display("FAIL window depth %0d differs from depth 8 in phase %0d (%s), %0d events sent so far", DEPTH, phase,
               phase_name[phase], total_events);
      $fatal(1, "window depth %0d differs from depth 8", DEPTH);
    end
  end

endmodule
