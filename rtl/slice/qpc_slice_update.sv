module qpc_slice_update
  import qpc_pkg::*;
(
  input  logic        resident,
  input  logic [3:0]  opcode,
  input  logic        first,
  input  logic        last,
  input  logic [31:0] length,
  input  logic [15:0] count,
  input  logic        modify_ok,
  input  logic        in_sequence,
  input  logic        duplicate,
  input  logic        bypass,
  input  logic [23:0] source_epsn,
  input  logic [2:0]  source_state,
  input  logic [2:0]  source_pmtu,
  input  logic [23:0] source_msn,
  input  logic [15:0] source_credits,
  input  logic [11:0] source_naks,
  input  logic [11:0] source_dups,
  input  logic [23:0] prior_msn,
  input  logic [15:0] prior_credits,
  input  logic [11:0] prior_naks,
  input  logic [11:0] prior_dups,
  input  logic [23:0] forward_epsn,
  input  logic [2:0]  forward_state,
  input  logic [2:0]  forward_pmtu,
  output logic [3:0]  status,
  output logic [23:0] epsn,
  output logic [23:0] msn,
  output logic [15:0] credits,
  output logic [2:0]  state,
  output logic [2:0]  pmtu,
  output logic [11:0] nak_count,
  output logic [11:0] dup_count
);

  logic [23:0] base_msn;
  logic [15:0] base_credits;
  logic [11:0] base_naks;
  logic [11:0] base_dups;
  logic        send;
  logic        write;
  logic        read;
  logic        sequence_opcode;
  logic        state_ok;
  logic        receive_state_ok;
  logic        receiver_not_ready;
  logic        acknowledged;
  logic [31:0] length_less_one;
  logic [23:0] read_step;
  logic [23:0] read_epsn;
  logic [16:0] credit_sum;
  logic        clear;

  // counters of the event one ahead on the same queue pair
  assign base_msn = bypass ? prior_msn : source_msn;
  assign base_credits = bypass ? prior_credits : source_credits;
  assign base_naks = bypass ? prior_naks : source_naks;
  assign base_dups = bypass ? prior_dups : source_dups;

  assign send = opcode == OP_SEND;
  assign write = opcode == OP_WRITE;
  assign read = opcode == OP_READ;
  assign sequence_opcode = send | write | read;
  assign state_ok = (source_state == QP_RTR) | (source_state == QP_RTS);
  assign receive_state_ok = (source_state == QP_INIT) | state_ok;
  assign receiver_not_ready = send & first & (base_credits == 16'd0);

  // status
  always_comb begin
    if (!resident) begin
      status = ST_NOT_RESIDENT;
    end else if (opcode > OP_QUERY) begin
      status = ST_BAD_OPCODE;
    end else if (sequence_opcode) begin
      if (!state_ok) begin
        status = ST_BAD_STATE;
      end else if (in_sequence) begin
        status = receiver_not_ready ? ST_RNR_NAK : ST_ACK;
      end else if (duplicate) begin
        status = ST_DUPLICATE;
      end else begin
        status = ST_NAK_SEQ;
      end
    end else if (opcode == OP_POST_RECV) begin
      status = receive_state_ok ? ST_ACK : ST_BAD_STATE;
    end else if (opcode == OP_MODIFY) begin
      status = modify_ok ? ST_ACK : ST_BAD_STATE;
    end else begin
      status = ST_ACK;
    end
  end

  assign acknowledged = status == ST_ACK;

  // response packets from the pmtu that f2 used
  assign length_less_one = length - 32'd1;
  assign read_step = (length == 32'd0) ? 24'd0 : 24'(length_less_one >> (8 + 32'(source_pmtu)));
  assign read_epsn = source_epsn + read_step + 24'd1;
  assign credit_sum = {1'b0, base_credits} + {1'b0, count};
  assign clear = modify_ok & (forward_state == QP_RESET);

  always_comb begin
    epsn = forward_epsn;
    msn = base_msn;
    credits = base_credits;
    state = forward_state;
    pmtu = forward_pmtu;
    nak_count = base_naks;
    dup_count = base_dups;

    if (status == ST_RNR_NAK) begin
      epsn = source_epsn;
    end else if (acknowledged && read) begin
      epsn = read_epsn;
    end

    if (acknowledged && (((send || write) && last) || read)) begin
      msn = base_msn + 24'd1;
    end

    if (acknowledged && send && first) begin
      credits = base_credits - 16'd1;
    end else if (acknowledged && opcode == OP_POST_RECV) begin
      credits = credit_sum[16] ? 16'hffff : credit_sum[15:0];
    end

    if (status == ST_NAK_SEQ || status == ST_RNR_NAK) begin
      nak_count = base_naks + 12'd1;
    end

    if (status == ST_DUPLICATE) begin
      dup_count = base_dups + 12'd1;
    end

    if (clear) begin
      msn = '0;
      credits = '0;
      nak_count = '0;
      dup_count = '0;
    end

    if (!resident) begin
      epsn = '0;
      msn = '0;
      credits = '0;
      state = '0;
      pmtu = '0;
      nak_count = '0;
      dup_count = '0;
    end
  end

endmodule
