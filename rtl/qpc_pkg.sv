package qpc_pkg;

  // opcodes
  localparam logic [3:0] OP_SEND = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_POST_RECV = 4'd3;
  localparam logic [3:0] OP_MODIFY = 4'd4;
  localparam logic [3:0] OP_QUERY = 4'd5;

  // result status
  localparam logic [3:0] ST_ACK = 4'd0;
  localparam logic [3:0] ST_DUPLICATE = 4'd1;
  localparam logic [3:0] ST_NAK_SEQ = 4'd2;
  localparam logic [3:0] ST_RNR_NAK = 4'd3;
  localparam logic [3:0] ST_NOT_RESIDENT = 4'd4;
  localparam logic [3:0] ST_BAD_STATE = 4'd5;
  localparam logic [3:0] ST_BAD_OPCODE = 4'd6;

  // queue-pair states
  localparam logic [2:0] QP_RESET = 3'd0;
  localparam logic [2:0] QP_INIT = 3'd1;
  localparam logic [2:0] QP_RTR = 3'd2;
  localparam logic [2:0] QP_RTS = 3'd3;
  localparam logic [2:0] QP_ERROR = 3'd4;

  // ring operations
  localparam logic [1:0] RING_IDLE = 2'd0;
  localparam logic [1:0] RING_SHIFT = 2'd1;
  localparam logic [1:0] RING_CAPTURE = 2'd2;
  localparam logic [1:0] RING_UPDATE = 2'd3;

  typedef struct packed {
    logic [17:0] unused;
    logic [2:0] new_pmtu;
    logic [2:0] new_state;
    logic [15:0] count;
    logic [31:0] length;
    logic [23:0] psn;
    logic [23:0] qpn;
    logic [1:0] spare;
    logic last;
    logic first;
    logic [3:0] opcode;
  } event_t;

  typedef struct packed {
    logic [33:0] reserved;
    logic [11:0] dup_count;
    logic [11:0] nak_count;
    logic [2:0] pmtu;
    logic [2:0] state;
    logic [15:0] credits;
    logic [23:0] msn;
    logic [23:0] epsn;
  } context_t;

  typedef struct packed {
    logic [1:0] zero;
    logic [11:0] dup_count;
    logic [11:0] nak_count;
    logic [2:0] pmtu;
    logic [2:0] state;
    logic [15:0] credits;
    logic [23:0] msn;
    logic [23:0] epsn;
    logic [3:0] status;
    logic [3:0] opcode;
    logic [23:0] qpn;
  } result_t;

endpackage
