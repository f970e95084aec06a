module iwe_tb_scoreboard
  import iwe_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         cmd_valid,
  input  logic         cmd_ready,
  input  logic [255:0] cmd_data,

  input  logic         host_req_valid,
  input  logic         host_req_ready,
  input  logic [127:0] host_req_data,

  input  logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  input  logic [255:0] host_rsp_data,

  input  logic         tx_valid,
  input  logic [255:0] tx_data,
  input  logic [63:0]  tx_side,
  input  logic         tx_credit,

  input  logic         rx_valid,
  input  logic         rx_ready,
  input  logic [127:0] rx_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum logic [1:0] {
    TASK_FREE = 2'd0,
    TASK_ACTIVE = 2'd1,
    TASK_RETIRING = 2'd2
  } task_state_t;

  typedef struct packed {
    command_t command;
    logic [23:0] key_tag;
    logic [31:0] unsolicited;
    logic [7:0] task_index;
    logic resolved;
    logic [31:0] pdus_left;
    logic [63:0] accept_cycle;
  } command_record_t;

  typedef struct packed {
    logic [31:0] command_number;
    logic is_command;
    logic final_bit;
    logic [31:0] data_sn;
    logic [31:0] offset;
    logic [31:0] length;
  } pdu_t;

  typedef struct packed {
    task_state_t state;
    logic [6:0] qp;
    logic [23:0] host_tag;
    logic [23:0] key_tag;
    logic [31:0] edtl;
    logic [31:0] unsolicited;
    logic [32:0] account;
    logic [63:0] base;
    logic [3:0][63:0] segment_address;
    logic [3:0][31:0] segment_length;
    logic [31:0] command_number;
    logic [63:0] retire_sequence;
  } task_record_t;

  typedef struct packed {
    logic [6:0] qp;
    logic is_nak;
    logic [23:0] psn;
    logic [31:0] offset;
    logic [31:0] remaining;
    logic first;
    logic [3:0][63:0] segment_address;
    logic [3:0][31:0] segment_length;
    logic [63:0] serial;
    logic [63:0] enqueue_cycle;
  } entry_t;

  typedef struct packed {
    logic [2:0] counter;
    logic [63:0] cycle;
  } counter_event_t;

  localparam int COUNTER_CMD_REFUSED = 0;
  localparam int COUNTER_QP_DROPPED = 1;
  localparam int COUNTER_READ_REJECTED = 2;
  localparam int COUNTER_RESPONSE_DROPPED = 3;
  localparam int COUNTER_EVENT_DROPPED = 4;

  // events reach the counters a few cycles after the port
  localparam int COUNTER_LAG = 64;

  // packets already scheduled when other work arrives still leave first
  localparam int SCHEDULE_SLACK = 400;

  // a packet the scheduler took before its QP was disabled can wait behind
  // one long PDU in the walker
  localparam int DISABLE_SLACK = 2000;

  // While beats leave, the block may already have taken the credits of the
  // beats in its transmit pipeline, so CREDITS can read this much lower.
  localparam int CREDITS_IN_FLIGHT = 4;

  // The scheduler serves QPs in turn, but a QP whose next packet is not
  // ready yet loses its turn; this many packets of one QP while another
  // waits show starvation.
  localparam int ALTERNATION_LIMIT = 8;

  // The walker alternates between PDUs and READ responses, yet a side whose
  // next packet is not ready loses its turn, and one PDU can take 2000
  // cycles; a side left out this long is starved.
  localparam int STARVATION_CYCLES = 6000;

  // An APB access in progress when the core reset asserts (interface
  // specification, Core reset): the assertion reaches the APB side through a
  // two-flop synchronizer, so an access that ends on one of the first three
  // apb_clk edges after the assertion completes normally, and one that has
  // not ended by then ends on the fourth edge with PSLVERR. This holds when
  // both resets ended at least six apb_clk periods before the assertion, and
  // the assertion does not fall on an apb_clk edge; otherwise either outcome
  // stands.
  localparam int APB_RESET_GRACE = 3;
  localparam realtime APB_RESET_SETTLED_NS = 60.0;

  int errors;
  int qp_count;
  logic reset_at_last_edge;
  logic [63:0] cycle;
  logic armed;

  // command intake
  logic [1:0] cmd_beat;
  logic [767:0] cmd_beats;
  command_record_t commands [int];
  int next_command_number;
  logic [23:0] key_counter;
  pdu_t pdu_queue [$];
  task_record_t tasks [TASKS];
  int task_by_tag [logic [23:0]];
  logic refused_tags [logic [23:0]];
  int commands_seen;

  // receive events and responder lists
  logic rx_second_beat;
  logic [127:0] rx_first_beat;

  // The lists of all QPs share one queue in arrival order; each QP's list is
  // the subsequence with its index.
  entry_t entries [$];
  int entry_count [NUM_QP];
  logic [63:0] head_cycle [NUM_QP];
  logic [63:0] entry_sequence;

  // registers
  logic [31:0] qp_config [NUM_QP];
  logic [31:0] qp_config_other [NUM_QP];
  logic qp_config_unsure [NUM_QP];
  logic [2:0] mtu_old [NUM_QP];
  logic mtu_pending [NUM_QP];
  logic [63:0] disable_cycle [NUM_QP];
  counter_event_t counter_events [$];
  logic [63:0] counter_maybe_after [5];
  logic [63:0] counter_sure_after [5];
  int credit_count;

  // host reads seen on host_req, consumed packet by packet on tx
  logic [73:0] host_reads [$];
  logic [73:0] expected_reads [$];
  logic host_req_held;
  logic [127:0] host_req_last;
  int rsp_ready_low;
  logic rsp_ready_seen;

  // transmit packet in progress
  logic in_packet;
  logic [63:0] packet_side;
  int packet_bytes;
  logic [255:0] packet_beats [$];
  logic [7:0] header [HEADER_BYTES];
  pdu_t packet_pdu;
  command_record_t packet_command;
  entry_t packet_entry;
  logic packet_valid_expectation;

  // scheduling checks
  logic [63:0] last_response_sop;
  int starve [NUM_QP][NUM_QP];
  logic [63:0] last_pdu_sop;

  // APB access in progress
  logic apb_active;
  logic apb_access_write;
  logic [11:0] apb_access_address;
  logic [31:0] apb_access_data;
  logic [63:0] apb_start_cycle;
  logic apb_core_reset_seen;
  logic apb_started_in_reset;
  int apb_grace_edges;
  int apb_reset_normal [1:APB_RESET_GRACE];
  int apb_reset_errors;
  realtime core_reset_fall_time;
  realtime reset_release_time;
  realtime core_release_time;
  realtime apb_edge_time;
  realtime apb_previous_edge_time;
  logic apb_release_in_setup;
  logic apb_reset_free;
  int credit_min;
  int credit_max;
  logic credit_window_beats;
  logic [63:0] last_beat_cycle;
  int in_use_min;
  int in_use_max;

  // figures the top reads
  int tx_beats;
  int packets_sent;
  int naks_sent;
  int reads_accepted;
  int empty_reads_accepted;
  int empty_responses_sent;
  int empty_behind_full;
  logic [63:0] full_response_end;
  int full_response_qp;

  function automatic void fail(string message);
    if (errors < 10) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    errors++;
  endfunction

  function automatic void forget();
    cmd_beat = '0;
    commands.delete();
    next_command_number = 0;
    key_counter = '0;
    task_by_tag.delete();
    refused_tags.delete();
    pdu_queue.delete();
    for (int t = 0; t < TASKS; t++) begin
      tasks[t] = '0;
      tasks[t].state = TASK_FREE;
    end
    rx_second_beat = 1'b0;
    for (int q = 0; q < qp_count; q++) begin
      entry_count[q] = 0;
      head_cycle[q] = '0;
      qp_config[q] = 32'h0000_0105;
      qp_config_other[q] = 32'h0000_0105;
      qp_config_unsure[q] = 1'b0;
      mtu_old[q] = 3'd5;
      mtu_pending[q] = 1'b0;
      disable_cycle[q] = '0;
      for (int a = 0; a < qp_count; a++) begin
        starve[q][a] = 0;
      end
    end
    entry_sequence = '0;
    entries.delete();
    counter_events.delete();
    for (int i = 0; i < 5; i++) begin
      counter_maybe_after[i] = cycle;
      counter_sure_after[i] = cycle;
    end
    credit_count = 0;
    host_reads.delete();
    host_req_held = 1'b0;
    rsp_ready_low = 0;
    rsp_ready_seen = 1'b0;
    in_packet = 1'b0;
    packet_beats.delete();
    last_beat_cycle = '0;
    last_response_sop = cycle;
    last_pdu_sop = cycle;
  endfunction

  // a variable bound keeps the simulator from unrolling the per-QP loops
  initial begin
    qp_count = NUM_QP;
    errors = 0;
    cycle = '0;
    armed = 1'b0;
    reset_at_last_edge = 1'b0;
    apb_active = 1'b0;
    apb_core_reset_seen = 1'b0;
    apb_started_in_reset = 1'b0;
    apb_grace_edges = 0;
    core_reset_fall_time = -1.0;
    reset_release_time = 0.0;
    core_release_time = -1.0;
    apb_previous_edge_time = -1.0;
    apb_release_in_setup = 1'b0;
    apb_reset_errors = 0;
    for (int e = 1; e <= APB_RESET_GRACE; e++) begin
      apb_reset_normal[e] = 0;
    end
    apb_edge_time = -1.0;
    apb_reset_free = 1'b0;
    tx_beats = 0;
    commands_seen = 0;
    packets_sent = 0;
    naks_sent = 0;
    reads_accepted = 0;
    empty_reads_accepted = 0;
    empty_responses_sent = 0;
    empty_behind_full = 0;
    full_response_end = '0;
    full_response_qp = -1;
    forget();
  end

  // model state helpers

  function automatic logic qp_enabled(int q);
    return qp_config[q][8] && !(qp_config_unsure[q] && !qp_config_other[q][8]);
  endfunction

  function automatic logic qp_maybe_enabled(int q);
    return qp_config[q][8] || (qp_config_unsure[q] && qp_config_other[q][8]);
  endfunction

  function automatic void count_event(int counter);
    counter_event_t e;
    e.counter = 3'(counter);
    e.cycle = cycle;
    counter_events.push_back(e);
  endfunction

  function automatic int tasks_active();
    int n;
    n = 0;
    for (int t = 0; t < TASKS; t++) begin
      if (tasks[t].state == TASK_ACTIVE) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic int tasks_possible();
    int n;
    n = 0;
    for (int t = 0; t < TASKS; t++) begin
      if (tasks[t].state != TASK_FREE) begin
        n++;
      end
    end
    foreach (commands[c]) begin
      if (!commands[c].resolved) begin
        n++;
      end
    end
    return n;
  endfunction

  // every expected packet has left, apart from lists of disabled QPs
  function automatic logic drained();
    if (pdu_queue.size() != 0 || in_packet || cmd_beat != 2'd0 || rx_second_beat) begin
      return 1'b0;
    end
    for (int q = 0; q < qp_count; q++) begin
      if (entry_count[q] != 0 && qp_maybe_enabled(q)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int pending_entries(int q);
    return entry_count[q];
  endfunction

  // After a drain, retire markers of enabled QPs have left their lists, so
  // their tasks are free in the block too.
  function automatic void settle();
    for (int t = 0; t < TASKS; t++) begin
      if (tasks[t].state == TASK_RETIRING && qp_enabled(int'(tasks[t].qp)) && entry_count[int'(tasks[t].qp)] == 0) begin
        tasks[t].state = TASK_FREE;
      end
    end
  endfunction

  // the task that a command with this host tag was given, or -1
  function automatic int task_of_tag(logic [23:0] host_tag);
    int t;
    if (!task_by_tag.exists(host_tag)) begin
      return -1;
    end
    t = task_by_tag[host_tag];
    if (tasks[t].state == TASK_ACTIVE && tasks[t].host_tag == host_tag) begin
      return t;
    end
    return -1;
  endfunction

  // the task of a command whose command PDU has begun, or -1
  function automatic int task_of_started_tag(logic [23:0] host_tag);
    for (int t = 0; t < TASKS; t++) begin
      if (tasks[t].state != TASK_FREE && tasks[t].host_tag == host_tag) begin
        return t;
      end
    end
    return -1;
  endfunction

  // the index that the block gives the next accepted command, once idle
  function automatic int lowest_free_task();
    for (int t = 0; t < TASKS; t++) begin
      if (tasks[t].state == TASK_FREE) begin
        return t;
      end
    end
    return -1;
  endfunction

  function automatic logic task_retiring(int t);
    return tasks[t].state == TASK_RETIRING;
  endfunction

  // PDUs of task t's command that have not yet left in full
  function automatic int pdus_left_of(int t);
    int n;
    n = int'(tasks[t].command_number);
    if (!commands.exists(n)) begin
      return 0;
    end
    return int'(commands[n].pdus_left);
  endfunction

  function automatic int entries_total();
    int n;
    n = 0;
    n = entries.size();
    return n;
  endfunction

  function automatic logic [31:0] r_key_of(int t);
    return {tasks[t].key_tag, 8'(t)};
  endfunction

  function automatic logic [31:0] itt_of(int t);
    return {tasks[t].host_tag, 8'(t)};
  endfunction

  function automatic logic [63:0] buffer_address(
    logic [3:0][63:0] segment_address,
    logic [3:0][31:0] segment_length,
    logic [31:0] offset
  );
    logic [32:0] start;
    start = '0;
    for (int b = 0; b < 4; b++) begin
      if (segment_length[b] == 0) begin
        break;
      end
      if ({1'b0, offset} < start + {1'b0, segment_length[b]}) begin
        return segment_address[b] + 64'({1'b0, offset} - start);
      end
      start = start + {1'b0, segment_length[b]};
    end
    return '0;
  endfunction

  // host reads of one packet: each ends at the nearest of 512 bytes on,
  // the segment's end and the packet's end
  function automatic void push_expected_reads(
    logic [3:0][63:0] segment_address,
    logic [3:0][31:0] segment_length,
    logic [31:0] offset,
    logic [31:0] length
  );
    logic [32:0] position;
    logic [32:0] stop;
    logic [32:0] start;
    logic [32:0] segment_end;
    logic [32:0] read_end;
    logic found;
    position = {1'b0, offset};
    stop = {1'b0, offset} + {1'b0, length};
    while (position < stop) begin
      found = 1'b0;
      start = '0;
      for (int b = 0; b < 4; b++) begin
        if (segment_length[b] == 0) begin
          break;
        end
        segment_end = start + {1'b0, segment_length[b]};
        if (position < segment_end) begin
          read_end = position + 33'd512;
          if (segment_end < read_end) begin
            read_end = segment_end;
          end
          if (stop < read_end) begin
            read_end = stop;
          end
          expected_reads.push_back({10'(read_end - position), segment_address[b] + 64'(position - start)});
          position = read_end;
          found = 1'b1;
          break;
        end
        start = segment_end;
      end
      if (!found) begin
        return;
      end
    end
  endfunction

  // intake of one descriptor (design rules in their order)
  function automatic void intake(logic [1023:0] beats);
    command_t c;
    logic [32:0] total;
    logic [31:0] u;
    logic [31:0] i;
    command_record_t r;
    int n;
    c = command_decode(beats);
    commands_seen++;
    $display("T CMD %h", beats);
    total = '0;
    for (int s = 0; s < 4; s++) begin
      if (c.segment_length[s] == 0) begin
        break;
      end
      total = total + {1'b0, c.segment_length[s]};
    end
    u = c.edtl < {8'd0, c.first_burst} ? c.edtl : {8'd0, c.first_burst};
    i = u < {8'd0, c.mdsl} ? u : {8'd0, c.mdsl};
    if (int'(c.qp) >= NUM_QP) begin
      count_event(COUNTER_QP_DROPPED);
      refused_tags[c.host_tag] = 1'b1;
      return;
    end
    if (c.host_tag == 24'hFFFFFF || total < {1'b0, c.edtl} || (u != 0 && c.mdsl == 0)) begin
      count_event(COUNTER_CMD_REFUSED);
      refused_tags[c.host_tag] = 1'b1;
      return;
    end
    r.command = c;
    r.key_tag = key_counter;
    key_counter = key_counter + 24'd1;
    r.unsolicited = u;
    r.task_index = '0;
    r.resolved = 1'b0;
    r.accept_cycle = cycle;
    n = next_command_number;
    next_command_number++;
    begin
      pdu_t p;
      logic [31:0] data_sn;
      logic [31:0] position;
      int count;
      p.command_number = 32'(n);
      p.is_command = 1'b1;
      p.final_bit = i == u;
      p.data_sn = '0;
      p.offset = '0;
      p.length = i;
      pdu_queue.push_back(p);
      count = 1;
      data_sn = '0;
      position = i;
      while (position < u) begin
        p.is_command = 1'b0;
        p.data_sn = data_sn;
        p.offset = position;
        p.length = (u - position) < {8'd0, c.mdsl} ? (u - position) : {8'd0, c.mdsl};
        p.final_bit = position + p.length == u;
        pdu_queue.push_back(p);
        position = position + p.length;
        data_sn = data_sn + 32'd1;
        count++;
      end
      r.pdus_left = 32'(count);
    end
    commands[n] = r;
  endfunction

  function automatic void enqueue(int q, entry_t e);
    if (entry_count[q] == 0) begin
      for (int a = 0; a < qp_count; a++) begin
        starve[q][a] = 0;
      end
      head_cycle[q] = cycle;
    end
    e.qp = 7'(q);
    e.serial = entry_sequence;
    e.enqueue_cycle = cycle;
    entry_sequence = entry_sequence + 64'd1;
    entries.push_back(e);
    entry_count[q]++;
  endfunction

  function automatic int head_of(int q);
    for (int i = 0; i < entries.size(); i++) begin
      if (int'(entries[i].qp) == q) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void remove_head(int q);
    int h;
    h = head_of(q);
    entries.delete(h);
    entry_count[q]--;
    for (int i = h; i < entries.size(); i++) begin
      if (int'(entries[i].qp) == q) begin
        head_cycle[q] = entries[i].enqueue_cycle;
        break;
      end
    end
  endfunction

  function automatic void receive_event(logic [127:0] beat0, logic [127:0] beat1);
    logic [3:0] event_type;
    int q;
    event_type = beat0[3:0];
    q = int'(beat0[14:8]);
    $display("T RX %h %h", beat0, beat1);
    if (q >= NUM_QP) begin
      count_event(COUNTER_QP_DROPPED);
      return;
    end
    if (event_type == 4'd1) begin
      logic repeat_bit;
      logic [23:0] psn;
      logic [31:0] r_key;
      logic [31:0] length;
      logic [63:0] address;
      logic [63:0] offset;
      int t;
      logic accept;
      entry_t e;
      repeat_bit = beat0[4];
      psn = beat0[39:16];
      r_key = beat0[71:40];
      length = beat0[103:72];
      address = beat1[63:0];
      t = int'(r_key[7:0]);
      offset = address - tasks[t].base;
      accept = tasks[t].state == TASK_ACTIVE && tasks[t].key_tag == r_key[31:8];
      accept = accept && int'(tasks[t].qp) == q;
      accept = accept && address >= tasks[t].base && offset < 64'h1_0000_0000;
      accept = accept && offset + 64'(length) <= 64'(tasks[t].edtl);
      accept = accept && offset >= 64'(tasks[t].unsolicited);
      if (accept && !repeat_bit) begin
        accept = tasks[t].account + {1'b0, length} <= {1'b0, tasks[t].edtl};
      end
      e = '0;
      e.psn = psn;

      // A READ of length 0 is answered with one empty READ response whatever
      // its key, QP, address and account, and leaves its task as it was.
      if (length == 0) begin
        e.is_nak = 1'b0;
        e.first = 1'b1;
        empty_reads_accepted++;
      end else if (accept) begin
        if (!repeat_bit) begin
          tasks[t].account = tasks[t].account + {1'b0, length};
        end
        e.is_nak = 1'b0;
        e.offset = offset[31:0];
        e.remaining = length;
        e.first = 1'b1;
        e.segment_address = tasks[t].segment_address;
        e.segment_length = tasks[t].segment_length;
        reads_accepted++;
      end else begin
        e.is_nak = 1'b1;
        count_event(COUNTER_READ_REJECTED);
      end
      enqueue(q, e);
    end else if (event_type == 4'd2) begin
      logic [31:0] itt;
      int t;
      itt = beat0[71:40];
      t = int'(itt[7:0]);
      if (tasks[t].state == TASK_ACTIVE && tasks[t].host_tag == itt[31:8] && int'(tasks[t].qp) == q) begin
        tasks[t].state = TASK_RETIRING;
        tasks[t].retire_sequence = entry_sequence;
      end else begin
        count_event(COUNTER_RESPONSE_DROPPED);
      end
    end else begin
      count_event(COUNTER_EVENT_DROPPED);
    end
  endfunction

  // A command PDU names its task in the R_Key. The block gives the lowest free
  // index; tasks whose Response was accepted may or may not be free yet.
  function automatic void resolve(int n, int t);
    command_record_t r;
    r = commands[n];
    if (tasks[t].state == TASK_ACTIVE) begin
      fail($sformatf("command %0d was given task %0d, which is still in use", n, t));
    end
    for (int f = 0; f < t; f++) begin
      if (tasks[f].state == TASK_FREE) begin
        fail($sformatf("command %0d was given task %0d although task %0d is free", n, t, f));
        break;
      end
    end
    if (tasks[t].state == TASK_RETIRING) begin
      int q;
      q = int'(tasks[t].qp);
      if (commands.exists(int'(tasks[t].command_number))) begin
        fail($sformatf("task %0d was reused before all PDUs of its previous command left", t));
      end
      if (entry_count[q] != 0 && entries[head_of(q)].serial < tasks[t].retire_sequence) begin
        fail($sformatf("task %0d was reused before the packets queued ahead of its Response on QP %0d left", t, q));
      end
    end
    r.task_index = 8'(t);
    r.resolved = 1'b1;
    commands[n] = r;
    tasks[t].state = TASK_ACTIVE;
    tasks[t].qp = r.command.qp;
    tasks[t].host_tag = r.command.host_tag;
    tasks[t].key_tag = r.key_tag;
    tasks[t].edtl = r.command.edtl;
    tasks[t].unsolicited = r.unsolicited;
    tasks[t].account = {1'b0, r.unsolicited};
    tasks[t].base = r.command.tagged_base;
    tasks[t].segment_address = r.command.segment_address;
    tasks[t].segment_length = r.command.segment_length;
    tasks[t].command_number = 32'(n);
    tasks[t].retire_sequence = '0;
  endfunction

  function automatic void put32(int position, logic [31:0] value);
    for (int k = 0; k < 4; k++) begin
      header[position + k] = value[31 - 8*k -: 8];
    end
  endfunction

  function automatic void build_header(command_record_t r, pdu_t p);
    logic [31:0] itt;
    command_t c;
    c = r.command;
    itt = {c.host_tag, r.task_index};
    for (int k = 0; k < HEADER_BYTES; k++) begin
      header[k] = 8'h00;
    end
    if (p.is_command) begin
      header[0] = 8'h18;
      put32(4, {r.key_tag, r.task_index});
      put32(8, c.tagged_base[63:32]);
      put32(12, c.tagged_base[31:0]);
      header[28] = 8'h01;
      header[29] = (p.final_bit ? 8'h80 : 8'h00) | 8'h20 | {5'd0, c.attributes};
      put32(32, p.length);
      header[32] = 8'h00;
      put32(48, c.edtl);
      put32(52, c.cmd_sn);
      put32(56, c.exp_stat_sn);
      for (int k = 0; k < 16; k++) begin
        header[60 + k] = c.cdb[8*k +: 8];
      end
    end else begin
      header[0] = 8'h10;
      header[28] = 8'h05;
      header[29] = p.final_bit ? 8'h80 : 8'h00;
      put32(32, p.length);
      header[32] = 8'h00;
      put32(48, 32'hFFFF_FFFF);
      put32(56, c.exp_stat_sn);
      put32(64, p.data_sn);
      put32(68, p.offset);
    end
    for (int k = 0; k < 8; k++) begin
      header[36 + k] = c.lun[8*k +: 8];
    end
    put32(44, itt);
  endfunction

  function automatic logic [7:0] expected_byte(int position);
    logic [2:0] kind;
    kind = packet_side[18:16];
    if (kind == 3'd1) begin
      if (position < HEADER_BYTES) begin
        return header[position];
      end
      return host_byte(buffer_address(packet_command.command.segment_address, packet_command.command.segment_length,
                                      packet_pdu.offset + 32'(position - HEADER_BYTES)));
    end
    return host_byte(buffer_address(packet_entry.segment_address, packet_entry.segment_length,
                                    packet_entry.offset + 32'(position)));
  endfunction

  function automatic string hex_beat(logic [255:0] data, int count);
    logic [255:0] reversed;
    string text;
    if (count == 32) begin
      reversed = {<<8{data}};
      return $sformatf("%h", reversed);
    end
    text = "";
    for (int k = 0; k < count; k++) begin
      text = {text, $sformatf("%h", data[8*k +: 8])};
    end
    return text;
  endfunction

  function automatic void print_packet(int last_count);
    logic [2:0] kind;
    logic is_send;
    kind = packet_side[18:16];
    is_send = kind == 3'd1;
    $write("T TX %h %h %h %0d %0d %h %h ", {1'b0, packet_side[14:8]}, {1'b0, kind}, packet_side[47:24],
           is_send ? 1'b0 : packet_side[19], is_send ? 1'b0 : packet_side[20], packet_side[55:48], 16'(packet_bytes));
    if (packet_bytes == 0) begin
      $write("-");
    end else begin
      for (int b = 0; b < packet_beats.size(); b++) begin
        $write("%s", hex_beat(packet_beats[b], b + 1 == packet_beats.size() ? last_count : 32));
      end
    end
    $write("\n");
  endfunction

  // first beat of a packet: find what it must be
  function automatic void start_packet(logic [63:0] side, logic [255:0] data);
    logic [2:0] kind;
    int q;
    kind = side[18:16];
    q = int'(side[14:8]);
    packet_side = side;
    packet_bytes = 0;
    packet_beats.delete();
    packet_valid_expectation = 1'b0;
    if (kind == 3'd1) begin
      if (side[20:19] != 2'b00 || side[47:24] != 24'd0 || side[55:48] != 8'd0) begin
        fail($sformatf("SEND packet with READ response fields set in tx_side %016h", side));
      end
      if (pdu_queue.size() == 0) begin
        fail($sformatf("SEND packet on QP %0d that no command asked for", q));
        return;
      end
      packet_pdu = pdu_queue[0];
      packet_command = commands[int'(packet_pdu.command_number)];
      if (packet_pdu.is_command && !packet_command.resolved) begin
        resolve(int'(packet_pdu.command_number), int'(data[63:56]));
        packet_command = commands[int'(packet_pdu.command_number)];
      end
      if (int'(packet_command.command.qp) != q) begin
        fail($sformatf("PDU of command %0d sent on QP %0d, expected %0d", packet_pdu.command_number, q, packet_command.command.qp));
      end
      build_header(packet_command, packet_pdu);
      packet_valid_expectation = 1'b1;
      last_pdu_sop = cycle;
      if (cycle > last_response_sop + 64'(STARVATION_CYCLES)) begin
        for (int b = 0; b < qp_count; b++) begin
          if (entry_count[b] != 0 && qp_enabled(b) && cycle > head_cycle[b] + 64'(STARVATION_CYCLES)) begin
            fail($sformatf("only PDUs left for %0d cycles while QP %0d had a READ response waiting",
                           cycle - last_response_sop, b));
            break;
          end
        end
      end
    end else if (kind == 3'd2 || kind == 3'd3) begin
      if (q >= NUM_QP) begin
        fail($sformatf("response packet on QP %0d", q));
        return;
      end
      if (entry_count[q] == 0) begin
        fail($sformatf("%s packet on QP %0d with nothing outstanding there", packet_name(kind == 3'd3), q));
        return;
      end
      packet_entry = entries[head_of(q)];
      if (packet_entry.is_nak != (kind == 3'd3)) begin
        fail($sformatf("%s packet on QP %0d where a %s is next (PSN %06h)", packet_name(kind == 3'd3), q,
                       packet_name(packet_entry.is_nak), packet_entry.psn));
        return;
      end
      if (side[47:24] != packet_entry.psn) begin
        fail($sformatf("QP %0d packet PSN %06h, expected %06h", q, side[47:24], packet_entry.psn));
      end
      if (kind == 3'd3) begin
        if (side[55:48] != 8'h62) begin
          fail($sformatf("NAK on QP %0d with syndrome %02h", q, side[55:48]));
        end
      end else begin
        if (side[55:48] != 8'h00) begin
          fail($sformatf("READ response on QP %0d with syndrome %02h", q, side[55:48]));
        end
        if (side[19] != packet_entry.first) begin
          fail($sformatf("READ response on QP %0d PSN %06h: first flag %0d", q, side[47:24], side[19]));
        end
      end
      if (!qp_maybe_enabled(q) && cycle > disable_cycle[q] + 64'(DISABLE_SLACK)) begin
        fail($sformatf("packet on QP %0d, which is disabled", q));
      end
      packet_valid_expectation = 1'b1;
      if (pdu_queue.size() != 0 && cycle > last_pdu_sop + 64'(STARVATION_CYCLES) && tasks_possible() < TASKS - 8) begin
        if (commands.exists(int'(pdu_queue[0].command_number))) begin
          if (cycle > commands[int'(pdu_queue[0].command_number)].accept_cycle + 64'(STARVATION_CYCLES)) begin
            fail($sformatf("only READ responses left for %0d cycles while a PDU was waiting", cycle - last_pdu_sop));
          end
        end
      end
      last_response_sop = cycle;
      for (int b = 0; b < qp_count; b++) begin
        if (b == q) begin
          for (int a = 0; a < qp_count; a++) begin
            starve[b][a] = 0;
          end
        end else if (entry_count[b] != 0 && qp_enabled(b) && cycle > head_cycle[b] + 64'(SCHEDULE_SLACK)) begin
          starve[b][q]++;
          if (starve[b][q] > ALTERNATION_LIMIT) begin
            fail($sformatf("QP %0d sent %0d packets while QP %0d waited", q, starve[b][q], b));
            starve[b][q] = 0;
          end
        end
      end
    end else begin
      fail($sformatf("packet of unknown kind %0d", kind));
    end
  endfunction

  function automatic void end_packet(int last_count);
    logic [2:0] kind;
    int q;
    kind = packet_side[18:16];
    q = int'(packet_side[14:8]);
    packets_sent++;
    print_packet(last_count);
    if (!packet_valid_expectation) begin
      return;
    end
    expected_reads.delete();
    if (kind == 3'd1) begin
      if (packet_bytes != HEADER_BYTES + int'(packet_pdu.length)) begin
        fail($sformatf("PDU of command %0d has %0d bytes, expected %0d", packet_pdu.command_number, packet_bytes,
                       HEADER_BYTES + int'(packet_pdu.length)));
      end
      push_expected_reads(packet_command.command.segment_address, packet_command.command.segment_length,
                          packet_pdu.offset, packet_pdu.length);
      void'(pdu_queue.pop_front());

      // the target learns the task from the whole command PDU
      if (packet_pdu.is_command) begin
        task_by_tag[packet_command.command.host_tag] = int'(packet_command.task_index);
      end
      packet_command.pdus_left = packet_command.pdus_left - 32'd1;
      if (packet_command.pdus_left == 0) begin
        commands.delete(int'(packet_pdu.command_number));
      end else begin
        commands[int'(packet_pdu.command_number)] = packet_command;
      end
    end else if (kind == 3'd3) begin
      naks_sent++;
      remove_head(q);
    end else begin
      int mtu_now;
      int mtu_before;
      int length_now;
      int length_before;
      logic last_expected;
      mtu_now = mtu_bytes(qp_config[q][2:0]);
      mtu_before = mtu_pending[q] ? mtu_bytes(mtu_old[q]) : mtu_now;
      if (qp_config_unsure[q]) begin
        mtu_before = mtu_bytes(qp_config_other[q][2:0]);
      end
      length_now = int'(packet_entry.remaining) < mtu_now ? int'(packet_entry.remaining) : mtu_now;
      length_before = int'(packet_entry.remaining) < mtu_before ? int'(packet_entry.remaining) : mtu_before;
      if (packet_bytes == length_now) begin
        if (length_now != length_before) begin
          mtu_pending[q] = 1'b0;
        end
      end else if (packet_bytes != length_before) begin
        fail($sformatf("READ response on QP %0d PSN %06h has %0d bytes, expected %0d", q, packet_entry.psn, packet_bytes,
                       length_now));
      end
      last_expected = packet_bytes == int'(packet_entry.remaining);
      if (packet_side[20] != last_expected) begin
        fail($sformatf("READ response on QP %0d PSN %06h: last flag %0d", q, packet_entry.psn, packet_side[20]));
      end
      push_expected_reads(packet_entry.segment_address, packet_entry.segment_length, packet_entry.offset,
                          32'(packet_bytes));

      // empty responses sent straight behind a full 4 KiB packet of another QP
      if (packet_bytes == 0) begin
        empty_responses_sent++;
        if (cycle == full_response_end + 64'd1 && q != full_response_qp) begin
          empty_behind_full++;
        end
      end else if (packet_bytes == 4096) begin
        full_response_end = cycle;
        full_response_qp = q;
      end
      if (packet_bytes >= int'(packet_entry.remaining)) begin
        remove_head(q);
      end else begin
        packet_entry.offset = packet_entry.offset + 32'(packet_bytes);
        packet_entry.remaining = packet_entry.remaining - 32'(packet_bytes);
        packet_entry.psn = packet_entry.psn + 24'd1;
        packet_entry.first = 1'b0;
        entries[head_of(q)] = packet_entry;
      end
    end
    foreach (expected_reads[k]) begin
      if (host_reads.size() == 0) begin
        fail($sformatf("packet on QP %0d left without host read %0d bytes at %h", q, expected_reads[k][73:64],
                       expected_reads[k][63:0]));
        break;
      end
      if (host_reads[0] != expected_reads[k]) begin
        fail($sformatf("host read %0d bytes at %h, expected %0d bytes at %h (packet on QP %0d)",
                       host_reads[0][73:64], host_reads[0][63:0], expected_reads[k][73:64], expected_reads[k][63:0], q));
      end
      void'(host_reads.pop_front());
    end
  endfunction

  function automatic void transmit_beat(logic [63:0] side, logic [255:0] data);
    logic start;
    logic stop;
    int count;
    start = side[0];
    stop = side[1];
    count = int'(side[7:2]);
    tx_beats++;
    if (side[15] || side[23:21] != 3'd0 || side[63:56] != 8'd0) begin
      fail($sformatf("reserved tx_side bits set: %016h", side));
    end
    if (!in_packet) begin
      if (!start) begin
        fail($sformatf("tx beat outside a packet, tx_side %016h", side));
        return;
      end
      in_packet = 1'b1;
      start_packet(side, data);
    end else begin
      if (start) begin
        fail($sformatf("start of packet inside a packet, tx_side %016h", side));
      end
      if (side[63:8] != packet_side[63:8]) begin
        fail($sformatf("tx_side changed inside a packet: %016h after %016h", side, packet_side));
      end
    end
    if (side[18:16] == 3'd3) begin
      if (!(start && stop) || count != 0 || data != '0) begin
        fail($sformatf("NAK beat malformed: tx_side %016h data %064h", side, data));
      end
    end else if (!stop && count != 32) begin
      fail($sformatf("beat inside a packet with %0d valid bytes", count));
    end else if (stop && count == 0 && !(side[18:16] == 3'd2 && start)) begin
      fail("last beat of a packet with 0 valid bytes, which only a one-beat READ response may have");
    end else if (stop && count > 32) begin
      fail($sformatf("last beat of a packet with %0d valid bytes", count));
    end
    if (packet_valid_expectation && side[18:16] != 3'd3) begin
      for (int k = 0; k < 32 && k < count; k++) begin
        logic [7:0] want;
        want = expected_byte(packet_bytes + k);
        if (data[8*k +: 8] != want) begin
          fail($sformatf("packet on QP %0d kind %0d byte %0d is %02h, expected %02h", side[14:8], side[18:16],
                         packet_bytes + k, data[8*k +: 8], want));
          packet_valid_expectation = 1'b0;
          break;
        end
      end
    end
    packet_beats.push_back(data);
    packet_bytes = packet_bytes + (count > 32 ? 32 : count);
    if (stop) begin
      end_packet(count);
      in_packet = 1'b0;
      packet_beats.delete();
    end
  endfunction

  // core clock monitors

  always @(posedge core_clk) begin
    cycle <= cycle + 64'd1;
    if (armed) begin
      monitor_core();
    end
  end

  // The first edge after the reset asserts can fall in the same instant; the
  // check just after the assertion covers that edge. No transfer counts in
  // reset.
  function automatic void monitor_core();
    if (!core_rst_n) begin
      if (reset_at_last_edge && (cmd_ready || host_rsp_ready || rx_ready || tx_valid || host_req_valid)) begin
        fail($sformatf("handshake output high in core reset: cmd_ready %0d host_rsp_ready %0d rx_ready %0d tx_valid %0d host_req_valid %0d",
                       cmd_ready, host_rsp_ready, rx_ready, tx_valid, host_req_valid));
      end
      reset_at_last_edge = 1'b1;
      return;
    end else begin
      if ($isunknown({cmd_ready, host_rsp_ready, rx_ready, tx_valid, host_req_valid})) begin
        fail("unknown value on a handshake output");
      end
      if (tx_valid && $isunknown(tx_side)) begin
        fail("unknown value on tx_side");
      end
      if (host_req_valid && $isunknown(host_req_data)) begin
        fail("unknown value on host_req_data");
      end
    end

    reset_at_last_edge = 1'b0;

    // commands
    if (cmd_valid && cmd_ready) begin
      if (cmd_beat == 2'd3) begin
        intake({cmd_data, cmd_beats});
      end else begin
        cmd_beats[256 * int'(cmd_beat) +: 256] = cmd_data;
      end
      cmd_beat = cmd_beat + 2'd1;
    end

    // receive events
    if (rx_valid && rx_ready) begin
      if (rx_second_beat) begin
        receive_event(rx_first_beat, rx_data);
        rx_second_beat = 1'b0;
      end else if (rx_data[3:0] == 4'd1) begin
        rx_first_beat = rx_data;
        rx_second_beat = 1'b1;
      end else begin
        receive_event(rx_data, '0);
      end
    end

    // host reads
    if (host_req_held && core_rst_n && (!host_req_valid || host_req_data != host_req_last)) begin
      fail("host_req_valid or host_req_data changed while host_req_ready was low");
    end
    host_req_held = host_req_valid && !host_req_ready;
    host_req_last = host_req_data;
    if (host_req_valid && host_req_ready) begin
      if (host_req_data[73:64] == 10'd0 || host_req_data[73:64] > 10'd512 || host_req_data[127:74] != '0) begin
        fail($sformatf("host read request %032h", host_req_data));
      end
      host_reads.push_back(host_req_data[73:0]);
    end
    if (core_rst_n) begin
      if (host_rsp_ready) begin
        rsp_ready_seen = 1'b1;
        rsp_ready_low = 0;
      end else if (rsp_ready_seen) begin
        rsp_ready_low++;
        if (rsp_ready_low == 2) begin
          fail("host_rsp_ready low for more than one cycle");
        end
      end
    end

    // transmit
    if (tx_valid) begin
      if (credit_count <= 0) begin
        fail("tx beat without a transmit credit");
      end
      transmit_beat(tx_side, tx_data);
    end
    // the block's credit count is held in reset with the core
    if (core_rst_n) begin
      credit_count = credit_count + (tx_credit ? 1 : 0) - (tx_valid ? 1 : 0);
    end
    if (credit_count > 1023) begin
      fail("the transport model returned more than 1023 credits");
    end

    // windows of the APB access in progress
    if (tx_valid) begin
      last_beat_cycle = cycle;
    end
    if (apb_active) begin
      if (tx_valid) begin
        credit_window_beats = 1'b1;
      end
      if (credit_count < credit_min) begin
        credit_min = credit_count;
      end
      if (credit_count > credit_max) begin
        credit_max = credit_count;
      end
      if (apb_access_address == 12'h008) begin
        int in_use;
        in_use = tasks_active();
        if (in_use < in_use_min) begin
          in_use_min = in_use;
        end
        in_use = tasks_possible();
        if (in_use > in_use_max) begin
          in_use_max = in_use;
        end
      end
    end
  endfunction

  // the handshake outputs fall in the instant the core reset asserts
  always @(negedge core_rst_n) begin
    $display("T RESET");
    armed = 1'b1;
    forget();
    core_reset_fall_time = $realtime;
    if (apb_active) begin
      apb_core_reset_seen = 1'b1;
      apb_grace_edges = 0;
      // an apb_clk edge in the same instant may count either way, and a
      // reset that ended shortly before may still be settling on the APB side
      apb_reset_free = apb_edge_time == $realtime || $realtime - reset_release_time < APB_RESET_SETTLED_NS;
    end
    #0.001;
    if (!core_rst_n && (cmd_ready || host_rsp_ready || rx_ready || tx_valid || host_req_valid)) begin
      fail("handshake output still high just after core reset asserted");
    end
  end

  always @(posedge core_rst_n or posedge apb_rst_n) begin
    reset_release_time = $realtime;
  end

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
  end

  always @(negedge apb_rst_n) begin
    if (apb_active) begin
      abandon_access();
    end
    apb_active = 1'b0;
    #0.001;
    if (!apb_rst_n && apb_pready) begin
      fail("apb_pready still high just after APB reset asserted");
    end
  end

  // APB accesses

  function automatic int counter_value_low(int i, logic [63:0] start);
    int n;
    n = 0;
    for (int k = 0; k < counter_events.size(); k++) begin
      if (int'(counter_events[k].counter) == i && counter_events[k].cycle > counter_sure_after[i]
          && counter_events[k].cycle + 64'(COUNTER_LAG) <= start) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic int counter_value_high(int i);
    int n;
    n = 0;
    for (int k = 0; k < counter_events.size(); k++) begin
      if (int'(counter_events[k].counter) == i && counter_events[k].cycle > counter_maybe_after[i]) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic logic mapped(logic [11:0] address);
    if (address[1:0] != 2'd0) begin
      return 1'b0;
    end
    if (address <= 12'h020) begin
      return 1'b1;
    end
    return address >= 12'h400 && int'(address - 12'h400) < 4 * NUM_QP;
  endfunction

  function automatic logic read_only(logic [11:0] address);
    return address <= 12'h00C;
  endfunction

  // An APB reset abandons the access. A write that the core side had already
  // taken may still land, so the register holds either value afterwards.
  function automatic void abandon_access();
    int q;
    if (!apb_access_write || !mapped(apb_access_address) || read_only(apb_access_address)) begin
      return;
    end
    if (apb_access_address >= 12'h400) begin
      q = int'(apb_access_address - 12'h400) / 4;
      qp_config_other[q] = qp_config[q];
      qp_config[q] = apb_access_data & 32'h0000_0107;
      qp_config_unsure[q] = 1'b1;
    end else begin
      int i;
      i = int'(apb_access_address - 12'h010) / 4;
      counter_sure_after[i] = cycle + 64'd400;
    end
  endfunction

  function automatic void check_read(logic [11:0] address, logic [31:0] value);
    if (address == 12'h000) begin
      if (value != 32'h4957_4501) begin
        fail($sformatf("ID reads %08h", value));
      end
    end else if (address == 12'h004) begin
      if (value != 32'(NUM_QP)) begin
        fail($sformatf("CONFIG reads %08h, expected %08h", value, NUM_QP));
      end
    end else if (address == 12'h008) begin
      if (value[31:9] != '0 || int'(value[8:0]) < in_use_min || int'(value[8:0]) > in_use_max) begin
        fail($sformatf("STATUS reads %08h, expected %0d to %0d tasks in use", value, in_use_min, in_use_max));
      end
    end else if (address == 12'h00C) begin
      int low;
      low = credit_min - (credit_window_beats ? CREDITS_IN_FLIGHT : 0);
      if (value[31:10] != '0 || int'(value[9:0]) < low || int'(value[9:0]) > credit_max) begin
        fail($sformatf("CREDITS reads %08h, expected %0d to %0d", value, low, credit_max));
      end
    end else if (address <= 12'h020) begin
      int i;
      int low;
      int high;
      i = int'(address - 12'h010) / 4;
      low = counter_value_low(i, apb_start_cycle);
      high = counter_value_high(i);
      if (int'(value) < low || int'(value) > high) begin
        fail($sformatf("counter at %03h reads %0d, expected %0d to %0d", address, value, low, high));
      end
    end else begin
      int q;
      q = int'(address - 12'h400) / 4;
      if (value == qp_config[q]) begin
        qp_config_unsure[q] = 1'b0;
      end else if (qp_config_unsure[q] && value == qp_config_other[q]) begin
        qp_config[q] = qp_config_other[q];
        qp_config_unsure[q] = 1'b0;
      end else begin
        fail($sformatf("QP_CONFIG[%0d] reads %08h, expected %08h", q, value, qp_config[q]));
      end
    end
  endfunction

  function automatic void write_done(logic [11:0] address, logic [31:0] value);
    if (address >= 12'h400) begin
      int q;
      logic [31:0] stored;
      q = int'(address - 12'h400) / 4;
      stored = value & 32'h0000_0107;
      $display("T QPCFG %h %h", 8'(q), value);
      if (mtu_bytes(stored[2:0]) != mtu_bytes(qp_config[q][2:0])) begin
        mtu_old[q] = qp_config[q][2:0];
        mtu_pending[q] = entry_count[q] != 0;
      end
      if (qp_config[q][8] && !stored[8]) begin
        disable_cycle[q] = cycle;
      end
      qp_config[q] = stored;
      qp_config_unsure[q] = 1'b0;
    end else begin
      int i;
      i = int'(address - 12'h010) / 4;
      counter_maybe_after[i] = apb_start_cycle > 64'(COUNTER_LAG) ? apb_start_cycle - 64'(COUNTER_LAG) : '0;
      counter_sure_after[i] = cycle;
    end
  endfunction

  always @(posedge apb_clk) begin
    apb_previous_edge_time = apb_edge_time;
    apb_edge_time = $realtime;
    if (armed) begin
      monitor_apb();
    end
  end

  function automatic void monitor_apb();
    if (apb_active && apb_core_reset_seen) begin
      if (core_reset_fall_time == $realtime) begin
        apb_reset_free = 1'b1;
      end
      apb_grace_edges++;
    end
    if (apb_rst_n && apb_psel && !apb_penable && !apb_active) begin
      apb_active = 1'b1;
      apb_access_write = apb_pwrite;
      apb_access_address = apb_paddr;
      apb_access_data = apb_pwdata;
      apb_start_cycle = cycle;
      apb_started_in_reset = !core_rst_n;
      apb_release_in_setup = core_rst_n && core_release_time > apb_previous_edge_time;
      apb_core_reset_seen = !core_rst_n;
      apb_grace_edges = APB_RESET_GRACE + 1;
      apb_reset_free = 1'b0;
      credit_min = credit_count;
      credit_max = credit_count;
      credit_window_beats = cycle < last_beat_cycle + 64'd8;
      in_use_min = tasks_active();
      in_use_max = tasks_possible();
    end else if (apb_rst_n && apb_active && apb_psel && apb_penable && apb_pready) begin
      logic expect_error;
      apb_active = 1'b0;
      expect_error = !mapped(apb_access_address) || (apb_access_write && read_only(apb_access_address));
      if (apb_core_reset_seen && !apb_started_in_reset && apb_reset_free) begin
        // the assertion fell on an apb_clk edge, which may count either way, or
        // came before the APB side had settled from the previous reset
      end else if (apb_core_reset_seen && !apb_started_in_reset && apb_grace_edges <= APB_RESET_GRACE) begin
        // Ended before the assertion reached the APB side: a normal outcome.
        // The core reset has since returned the registers to their reset
        // values, so neither the read data nor the write's effect is checked.
        if (apb_pslverr != expect_error) begin
          fail($sformatf("APB %s at %03h ended on apb_clk edge %0d after a core reset asserted with PSLVERR %0d, a normal completion gives %0d",
                         access_name(apb_access_write), apb_access_address, apb_grace_edges, apb_pslverr, expect_error));
        end
        apb_reset_normal[apb_grace_edges]++;
      end else if (apb_release_in_setup && apb_pslverr) begin
        // A setup phase that contains the core reset's release may end
        // either way, and the error has no effect.
      end else if (apb_core_reset_seen) begin
        if (!apb_pslverr) begin
          fail($sformatf("APB %s at %03h during a core reset completed without PSLVERR",
                         access_name(apb_access_write), apb_access_address));
        end
        if (!apb_started_in_reset) begin
          apb_reset_errors++;
        end
        if (!apb_started_in_reset && apb_grace_edges != APB_RESET_GRACE + 1) begin
          fail($sformatf("APB %s at %03h in progress at a core reset ended on apb_clk edge %0d after the assertion, expected edge %0d",
                         access_name(apb_access_write), apb_access_address, apb_grace_edges, APB_RESET_GRACE + 1));
        end
      end else if (apb_pslverr != expect_error) begin
        fail($sformatf("APB %s at %03h: PSLVERR %0d, expected %0d", access_name(apb_access_write),
                       apb_access_address, apb_pslverr, expect_error));
      end else if (!expect_error) begin
        if (apb_access_write) begin
          write_done(apb_access_address, apb_access_data);
        end else begin
          check_read(apb_access_address, apb_prdata);
        end
      end
    end
    if (apb_active && apb_rst_n && apb_psel && (apb_pwrite != apb_access_write || apb_paddr != apb_access_address)) begin
      fail("APB master changed its access before completion");
    end
  endfunction

  // end of run: everything expected has left and nothing else
  function automatic void final_check();
    if (apb_reset_errors != 0 || apb_reset_normal[1] + apb_reset_normal[2] + apb_reset_normal[3] != 0) begin
      $display("APB accesses in progress at a core reset: %0d, %0d and %0d completed normally on edges 1, 2 and 3, %0d ended with PSLVERR on edge %0d",
               apb_reset_normal[1], apb_reset_normal[2], apb_reset_normal[3], apb_reset_errors, APB_RESET_GRACE + 1);
    end
    if (pdu_queue.size() != 0) begin
      fail($sformatf("%0d PDUs never sent, the first of command %0d", pdu_queue.size(), pdu_queue[0].command_number));
    end
    for (int q = 0; q < qp_count; q++) begin
      if (entry_count[q] != 0 && qp_maybe_enabled(q)) begin
        fail($sformatf("QP %0d: %0d READ responses or NAKs never sent, the first PSN %06h", q, entry_count[q],
                       entries[head_of(q)].psn));
      end
    end
    if (in_packet) begin
      fail("a packet was left unfinished on tx");
    end
    if (host_reads.size() != 0) begin
      fail($sformatf("%0d host reads that no packet used, the first %0d bytes at %016h", host_reads.size(),
                     host_reads[0][73:64], host_reads[0][63:0]));
    end
  endfunction

endmodule
