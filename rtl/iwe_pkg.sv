package iwe_pkg;

  localparam int TASKS = 256;
  localparam int STAGING_BEATS = 64;
  localparam int HEADER_BYTES = 76;
  localparam int HOST_READ_MAX = 512;

  // receive event types
  localparam logic [3:0] EVENT_READ = 4'd1;
  localparam logic [3:0] EVENT_RESPONSE = 4'd2;

  // transmit packet kinds on tx_side[18:16]
  localparam logic [2:0] TX_KIND_SEND = 3'd1;
  localparam logic [2:0] TX_KIND_READ_RESPONSE = 3'd2;
  localparam logic [2:0] TX_KIND_NAK = 3'd3;

  localparam logic [7:0] NAK_REMOTE_ACCESS = 8'h62;

  // task context word
  typedef struct packed {
    logic [7:0] reserved;
    logic [23:0] unsolicited;
    logic [31:0] burst_account;
    logic [31:0] edtl;
    logic reserved_qp;
    logic [6:0] qp;
    logic [23:0] host_tag;
  } task_context_t;

  // key table words
  typedef struct packed {
    logic [7:0] reserved;
    logic [31:0] bound_length;
    logic [23:0] key_tag;
  } key_word0_t;

  // segment bank word
  typedef struct packed {
    logic [31:0] start_offset;
    logic [31:0] end_offset;
    logic [63:0] host_address;
  } segment_t;

  // intake write of one new task, all seven single-port macros in one cycle
  typedef struct packed {
    logic [7:0] task_index;
    task_context_t context_word;
    key_word0_t key_word0;
    logic [63:0] key_word1;
    segment_t [3:0] segments;
  } intake_write_t;

  // command fields kept for the PDU headers
  typedef struct packed {
    logic [7:0] task_index;
    logic [6:0] qp;
    logic [2:0] attributes;
    logic [23:0] host_tag;
    logic [23:0] key_tag;
    logic [63:0] lun;
    logic [127:0] cdb;
    logic [31:0] edtl;
    logic [31:0] cmd_sn;
    logic [31:0] exp_stat_sn;
    logic [23:0] first_burst;
    logic [23:0] max_segment_length;
    logic [63:0] tagged_base;
  } pdu_job_t;

  // check pipeline result handed to the responder
  typedef enum logic [1:0] {
    SERVICE_READ = 2'd0,
    SERVICE_NAK = 2'd1,
    SERVICE_RETIRE = 2'd2
  } service_kind_t;

  typedef struct packed {
    service_kind_t kind;
    logic [6:0] qp;
    logic [7:0] task_index;
    logic [31:0] offset;
    logic [31:0] length;
    logic [23:0] psn;
  } service_request_t;

  // one packet for the walker, from the PDU builder or the responder
  typedef enum logic [1:0] {
    PACKET_PDU = 2'd0,
    PACKET_RESPONSE = 2'd1,
    PACKET_NAK = 2'd2,
    PACKET_RETIRE = 2'd3
  } packet_kind_t;

  typedef struct packed {
    packet_kind_t kind;
    logic [6:0] qp;
    logic [7:0] task_index;
    logic [31:0] offset;
    logic [23:0] length;
    logic [23:0] psn;
    logic first;
    logic last;
  } packet_request_t;

  // walker to intake, after the packet's segment bank read
  typedef struct packed {
    logic [7:0] task_index;
    logic pdu_last;
    logic retire;
  } walk_done_t;

  // walker to framer, one per packet in transmit order (retire markers excluded)
  typedef struct packed {
    packet_kind_t kind;
    logic [6:0] qp;
    logic [23:0] psn;
    logic first;
    logic last;
    logic [23:0] length;
  } frame_t;

  // walker to host tracker, one host read
  typedef struct packed {
    logic [63:0] host_address;
    logic [9:0] length;
    logic [4:0] lane;
    logic [4:0] new_beats;
    logic packet_start;
    logic packet_end;
  } host_read_t;

  // host tracker to byte aligner, one returning beat
  typedef struct packed {
    logic [255:0] data;
    logic [5:0] bytes;
    logic [4:0] lane;
    logic read_first;
    logic packet_start;
    logic packet_end;
  } host_beat_t;

  // single-cycle event pulses for the counters
  typedef struct packed {
    logic cmd_refused;
    logic qp_dropped;
    logic read_rejected;
    logic response_dropped;
    logic event_dropped;
  } count_events_t;

endpackage
