module iwe_tb;
  import iwe_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  real period_ns;
  string test_name;
  string test_list;
  int seed;
  real watchdog_ns;
  real test_start_ns;
  logic ending;

  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;

  logic cmd_valid;
  logic cmd_ready;
  logic [255:0] cmd_data;
  logic host_req_valid;
  logic host_req_ready;
  logic [127:0] host_req_data;
  logic host_rsp_valid;
  logic host_rsp_ready;
  logic [255:0] host_rsp_data;
  logic tx_valid;
  logic [255:0] tx_data;
  logic [63:0] tx_side;
  logic tx_credit;
  logic rx_valid;
  logic rx_ready;
  logic [127:0] rx_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  iwe dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_side        (tx_side),
    .tx_credit      (tx_credit),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data        (rx_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  iwe_tb_host u_host (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data)
  );

  iwe_tb_transport u_transport (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data),
    .tx_side    (tx_side),
    .tx_credit  (tx_credit),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready),
    .rx_data    (rx_data)
  );

  iwe_tb_apb u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  iwe_tb_scoreboard u_scoreboard (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_side        (tx_side),
    .tx_credit      (tx_credit),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data        (rx_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // clocks
  initial begin
    real high;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = real'(int'(period_ns * 500.0)) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(period_ns - high);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  end

  // apb_clk starts at an odd phase so that the two clocks drift past each other
  initial begin
    apb_clk = 1'b0;
    #3.7;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  end

  function automatic logic [31:0] random32();
    return stimulus::random32();
  endfunction

  function automatic logic [63:0] random64();
    return stimulus::random64();
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus::random_range(low, high);
  endfunction

  function automatic logic chance(int percent);
    return stimulus::chance(percent);
  endfunction

  // stimulus state
  int qp_count;
  logic [23:0] next_psn [NUM_QP];
  logic [63:0] core_cycle;

  function automatic logic [255:0] event_noise();
    return stimulus::event_noise();
  endfunction

  function automatic void fail(string message);
    u_scoreboard.fail(message);
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // commands

  function automatic command_t make_command(
    int qp,
    longint edtl,
    longint first_burst,
    longint mdsl,
    int segments,
    longint slack,
    logic aligned
  );
    return stimulus::make_command(qp, edtl, first_burst, mdsl, segments, slack, aligned);
  endfunction

  function automatic void send_command(command_t c);
    u_host.send_command(c, stimulus::command_noise());
  endfunction

  task automatic wait_task(logic [23:0] tag, output int t);
    int waited;
    waited = 0;
    t = u_scoreboard.task_of_tag(tag);
    while (t < 0) begin
      @(posedge core_clk);
      t = u_scoreboard.task_of_tag(tag);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("command with host tag %h never produced its command PDU", tag));
        t = 0;
        return;
      end
    end
  endtask

  task automatic command_and_wait(command_t c, output int t);
    send_command(c);
    wait_task(c.host_tag, t);
  endtask

  // A QP index at or above NUM_QP, spread by k over the indices left. With
  // NUM_QP = 128 there is none and the last QP stands in.
  function automatic int outside_qp(int k);
    if (NUM_QP >= 128) begin
      return 127;
    end
    return NUM_QP + k % (128 - NUM_QP);
  endfunction

  // receive events

  function automatic int packets_of(int length, int q);
    int mtu;
    mtu = mtu_bytes(u_scoreboard.qp_config[q][2:0]);
    return length == 0 ? 1 : (length + mtu - 1) / mtu;
  endfunction

  function automatic void read_raw(int qp, logic [31:0] r_key, logic [63:0] address, int length, logic repeat_bit, int gap);
    int q;
    q = qp % NUM_QP;
    u_transport.send_event(stimulus::read_event(7'(qp), repeat_bit, next_psn[q], r_key, 32'(length), address, event_noise()), gap);
    next_psn[q] = next_psn[q] + 24'(packets_of(length, q));
  endfunction

  function automatic void read(int t, longint offset, int length, logic repeat_bit, int gap);
    read_raw(int'(u_scoreboard.tasks[t].qp), u_scoreboard.r_key_of(t), u_scoreboard.tasks[t].base + 64'(offset), length,
             repeat_bit, gap);
  endfunction

  function automatic void read_on(int qp, int t, longint offset, int length, int gap);
    read_raw(qp, u_scoreboard.r_key_of(t), u_scoreboard.tasks[t].base + 64'(offset), length, 1'b0, gap);
  endfunction

  function automatic void respond_raw(int qp, logic [31:0] itt, int gap);
    u_transport.send_event(stimulus::response_event(7'(qp), itt, 8'(random32()), event_noise()[127:0]), gap);
  endfunction

  function automatic void respond(int t, int gap);
    respond_raw(int'(u_scoreboard.tasks[t].qp), u_scoreboard.itt_of(t), gap);
  endfunction

  // waiting and registers

  function automatic logic busy();
    return u_host.commands_waiting() != 0 || u_host.reads_outstanding() != 0 || u_transport.events_waiting() != 0
           || !u_scoreboard.drained() || cmd_valid;
  endfunction

  // Long helpers run once each as a service process; a call only posts the
  // request, so the simulator does not copy their bodies into every caller.
  logic idle_request = 1'b0;
  int idle_limit;

  task automatic wait_idle(int limit);
    idle_limit = limit;
    idle_request = 1'b1;
    wait (!idle_request);
  endtask

  always begin
    int waited;
    int calm;
    wait (idle_request);
    waited = 0;
    calm = 0;
    while (calm < 40 && waited <= idle_limit) begin
      @(posedge core_clk);
      calm = busy() ? 0 : calm + 1;
      waited++;
    end
    if (waited > idle_limit) begin
      fail($sformatf("the block did not drain within %0d cycles (commands %0d, events %0d, host reads %0d)", idle_limit,
                     u_host.commands_waiting(), u_transport.events_waiting(), u_host.reads_outstanding()));
      u_scoreboard.final_check();
    end else begin
      cycles(60);
      u_scoreboard.settle();
    end
    idle_request = 1'b0;
  end

  logic apb_request = 1'b0;
  logic apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic apb_request_may_abandon;
  logic [31:0] apb_result_data;
  logic apb_result_error;

  task automatic apb(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data, output logic error);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_may_abandon = 1'b0;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = apb_result_data;
    error = apb_result_error;
  endtask

  always begin
    logic completed;
    logic hung;
    wait (apb_request);
    u_apb.access(apb_request_write, apb_request_address, apb_request_data, apb_result_data, apb_result_error, completed,
                 hung);
    if (hung) begin
      fail($sformatf("APB %s at %h never completed", access_name(apb_request_write), apb_request_address));
    end else if (!completed && !apb_request_may_abandon) begin
      fail($sformatf("APB %s at %h was abandoned", access_name(apb_request_write), apb_request_address));
    end
    apb_request = 1'b0;
  end

  task automatic apb_read(logic [11:0] address, output logic [31:0] value);
    logic error;
    apb(1'b0, address, '0, value, error);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    logic error;
    apb(1'b1, address, value, unused, error);
  endtask

  task automatic set_qp(int q, int mtu_code, logic enable);
    apb_write(12'h400 + 12'(4 * q), {23'd0, enable, 5'd0, 3'(mtu_code)});
  endtask

  // the scoreboard checks every value read
  task automatic check_registers();
    logic [31:0] value;
    apb_read(12'h000, value);
    apb_read(12'h004, value);
    apb_read(12'h008, value);
    apb_read(12'h00C, value);
    for (int i = 0; i < 5; i++) begin
      apb_read(12'h010 + 12'(4 * i), value);
    end
  endtask

  task automatic clear_counters();
    for (int i = 0; i < 5; i++) begin
      apb_write(12'h010 + 12'(4 * i), random32());
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    apb_read(address, value);
    if (value != expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // resets

  function automatic real core_reset_ns();
    return 72.0 * period_ns > 80.0 ? 72.0 * period_ns : 80.0;
  endfunction

  task automatic core_reset(real hold_ns);
    core_rst_n = 1'b0;
    #(hold_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(real hold_ns);
    apb_rst_n = 1'b0;
    #(hold_ns);
    apb_rst_n = 1'b1;
  endtask

  task automatic both_resets(real hold_ns);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(hold_ns);
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  // the block needs a few cycles before its ports open after a reset
  task automatic after_core_reset();
    traffic_forget();
    for (int q = 0; q < qp_count; q++) begin
      next_psn[q] = 24'(random32());
    end
    cycles(8);
  endtask

  // Round-robin turns: while a QP has packets left, no other QP sends two
  // packets between two of its own. Only valid with one READ per QP, because
  // advancing to the next list entry costs a QP its turn.
  logic turn_check = 1'b0;
  int turn_left [NUM_QP];
  logic turn_started [NUM_QP];
  int turn_since [NUM_QP][NUM_QP];

  always @(posedge core_clk) begin
    int q;
    if (turn_check && tx_valid && tx_side[0] && tx_side[18:16] == 3'd2 && int'(tx_side[14:8]) < NUM_QP) begin
      q = int'(tx_side[14:8]);
      for (int b = 0; b < NUM_QP; b++) begin
        if (b != q && turn_started[b] && turn_left[b] != 0) begin
          turn_since[b][q]++;
          if (turn_since[b][q] > 1) begin
            fail($sformatf("QP %0d sent two packets while QP %0d waited for its turn", q, b));
          end
        end
      end
      for (int a = 0; a < NUM_QP; a++) begin
        turn_since[q][a] = 0;
      end
      turn_started[q] = 1'b1;
      turn_left[q]--;
    end
  end

  // READ latency, from the last rx beat of a READ to host_req_valid
  int latency_worst;
  int latency_last;
  logic latency_armed;
  logic latency_rx_second;
  logic [63:0] latency_start;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 64'd1;
    if (rx_valid && rx_ready) begin
      if (latency_rx_second) begin
        latency_rx_second <= 1'b0;
        if (latency_armed) begin
          latency_start <= core_cycle;
        end
      end else if (rx_data[3:0] == 4'd1) begin
        latency_rx_second <= 1'b1;
      end
    end
    if (latency_armed && latency_start != '1 && host_req_valid) begin
      latency_last <= int'(core_cycle - latency_start);
      latency_armed <= 1'b0;
    end
    if (!core_rst_n) begin
      latency_rx_second <= 1'b0;
    end
  end

  // background traffic: commands, then READs of the rest of each buffer and
  // the SCSI Response once the command PDU shows the task

  logic [23:0] awaiting_tags [$];
  int traffic_qp_first;
  int traffic_qp_count;
  logic traffic_aligned;
  int traffic_awaiting_max;
  int traffic_error_percent;
  int traffic_backlog;
  logic traffic_on;

  function automatic void traffic_forget();
    awaiting_tags.delete();
  endfunction

  function automatic command_t traffic_command();
    int qp;
    longint edtl;
    longint first_burst;
    longint mdsl;
    qp = traffic_qp_first + random_range(0, traffic_qp_count - 1);
    if (traffic_aligned) begin
      edtl = 4096 * longint'(random_range(8, 16));
      first_burst = chance(50) ? 8192 : 16384;
      mdsl = 8192;
      return make_command(qp, edtl, first_burst, mdsl, 4, 0, 1'b1);
    end
    edtl = chance(20) ? longint'(random_range(0, 300)) : longint'(random_range(1, 20000));
    first_burst = chance(25) ? 0 : longint'(random_range(0, 9000));
    mdsl = chance(10) ? 0 : longint'(random_range(1, 5000));
    if (mdsl == 0 && first_burst != 0 && edtl != 0 && !chance(10)) begin
      mdsl = 1024;
    end

    // at most about 32 Data-Out PDUs, so a run stays short
    if (mdsl != 0 && mdsl < first_burst / 32) begin
      mdsl = first_burst / 32;
    end
    return make_command(qp, edtl, first_burst, mdsl, random_range(1, 4), chance(50) ? longint'(random_range(0, 3000)) : 0,
                        1'b0);
  endfunction

  // READs covering [U, EDTL) of task t, some repeated or faulty, then the Response
  function automatic void serve_task(int t);
    longint edtl;
    longint u;
    longint position;
    int length;
    edtl = longint'(u_scoreboard.tasks[t].edtl);
    u = longint'(u_scoreboard.tasks[t].unsolicited);
    position = u;
    while (position < edtl) begin
      if (traffic_aligned) begin
        length = 16384;
      end else begin
        length = chance(50) ? random_range(1, 600) : random_range(1, 6000);
      end
      if (longint'(length) > edtl - position) begin
        length = int'(edtl - position);
      end
      if (!traffic_aligned && chance(traffic_error_percent)) begin
        case (random_range(0, 7))
          0: read(t, position, length + int'(edtl - position), 1'b0, 0);
          1: read_raw(int'(u_scoreboard.tasks[t].qp), {FORGED_KEY_BASE | 24'(random32()), 8'(t)},
                      u_scoreboard.tasks[t].base + 64'(position), length, 1'b0, 0);
          2: read_on((int'(u_scoreboard.tasks[t].qp) + 1) % NUM_QP, t, position, length, 0);
          3: read(t, u > 0 ? u - 1 : edtl, 1, 1'b0, 0);
          4: read(t, position, 0, 1'b0, 0);
          5: read(t, position, length, 1'b1, random_range(0, 3));
          6: u_transport.send_event(stimulus::other_event(4'(random_range(3, 15)), 7'(random_range(0, NUM_QP - 1)),
                                                          event_noise()[127:0]), 0);
          default: respond_raw(int'(u_scoreboard.tasks[t].qp), {FORGED_TAG_BASE | 24'(random32()), 8'(t)}, 0);
        endcase
      end
      read(t, position, length, 1'b0, traffic_aligned ? 0 : (chance(70) ? 0 : random_range(0, 4)));
      if (!traffic_aligned && chance(10)) begin
        read(t, position, length, 1'b1, 0);
      end
      position = position + longint'(length);
    end
    if (!traffic_aligned && chance(traffic_error_percent)) begin
      read(t, u, 1, 1'b0, 0);
    end
    respond(t, traffic_aligned ? 0 : random_range(0, 3));
  endfunction

  function automatic void traffic_step();
    int t;
    if (traffic_on && awaiting_tags.size() < traffic_awaiting_max && u_host.commands_waiting() < 2
        && u_transport.events_waiting() < traffic_backlog && u_scoreboard.entries_total() < traffic_backlog
        && u_scoreboard.tasks_possible() < TASKS - 4) begin
      command_t c;
      c = traffic_command();
      send_command(c);
      if (c.qp < NUM_QP && c.host_tag != 24'hFFFFFF) begin
        awaiting_tags.push_back(c.host_tag);
      end
    end
    for (int i = 0; i < awaiting_tags.size(); i++) begin
      t = u_scoreboard.task_of_tag(awaiting_tags[i]);
      if (t >= 0) begin
        serve_task(t);
        awaiting_tags.delete(i);
        break;
      end
    end

    // commands that intake refused never show a task
    for (int k = 0; k < awaiting_tags.size(); k++) begin
      if (u_scoreboard.refused_tags.exists(awaiting_tags[k])) begin
        awaiting_tags.delete(k);
        break;
      end
    end
  endfunction

  logic traffic_running = 1'b0;

  always @(posedge core_clk) begin
    if (traffic_running && core_cycle[1:0] == 2'd0) begin
      traffic_step();
    end
  end

  task automatic traffic_for(int n);
    traffic_running = 1'b1;
    cycles(n);
    traffic_running = 1'b0;
  endtask

  logic drain_request = 1'b0;
  int drain_limit;

  task automatic traffic_drain(int limit);
    drain_limit = limit;
    drain_request = 1'b1;
    wait (!drain_request);
  endtask

  always begin
    int waited;
    wait (drain_request);
    traffic_on = 1'b0;
    traffic_running = 1'b1;
    waited = 0;
    while (awaiting_tags.size() != 0 && waited < drain_limit) begin
      cycles(4);
      waited += 4;
    end
    traffic_running = 1'b0;
    traffic_on = 1'b1;
    wait_idle(drain_limit);
    drain_request = 1'b0;
  end

  function automatic void traffic_defaults();
    traffic_qp_first = 0;
    traffic_qp_count = 16;
    traffic_aligned = 1'b0;
    traffic_awaiting_max = 4;
    traffic_error_percent = 0;
    traffic_backlog = 32;
    traffic_on = 1'b1;
  endfunction

  localparam real TX_GBPS_TARGET = 225.0;

  // sustained writes and READs on many QPs, credits at full rate
  task automatic measure_throughput(int window, output real gbps);
    int beats;
    logic [63:0] start;
    beats = u_scoreboard.tx_beats;
    start = core_cycle;
    traffic_for(window);
    beats = u_scoreboard.tx_beats - beats;
    gbps = 256.0 * real'(beats) / (real'(core_cycle - start) * period_ns);
  endtask

  task automatic test_workload();
    real gbps;
    real gbps_slow_host;
    watchdog_ns = 200000.0;
    traffic_defaults();
    traffic_aligned = 1'b1;
    traffic_qp_count = 24;
    traffic_awaiting_max = 6;
    traffic_backlog = 48;
    traffic_for(3000);
    measure_throughput(12000, gbps);
    $display("FIGURE tx_gbps %0.1f", gbps);
    if (gbps < TX_GBPS_TARGET) begin
      fail($sformatf("throughput %0.1f Gb/s, the target is %0.1f", gbps, TX_GBPS_TARGET));
    end

    // the staging must cover the slowest host the bench models
    u_host.latency_min = 32;
    u_host.latency_max = 32;
    traffic_for(1500);
    measure_throughput(12000, gbps_slow_host);
    $display("tx_gbps with 32 cycles of host latency: %0.1f", gbps_slow_host);
    if (gbps_slow_host < 0.98 * gbps) begin
      fail($sformatf("throughput falls from %0.1f to %0.1f Gb/s with 32 cycles of host latency", gbps, gbps_slow_host));
    end
    traffic_drain(40000);
  endtask

  localparam int READ_LATENCY = 9;

  // Host read issue rate (specification, Segment walker): the reads of one
  // packet are issued every other cycle, and the first read of the next
  // packet three cycles after the last read of the packet before, while
  // host_req_ready is high and the tracker and the framer have room. On an
  // idle block that holds for the reads that fit the empty staging of 64
  // beats, the tracker's 16 outstanding reads and the framer's queue of four
  // packets, all of which are issued before the first host data returns.
  localparam int RATE_STAGING_BEATS = 64;
  localparam int RATE_OUTSTANDING = 16;
  localparam int RATE_PACKETS = 4;

  logic request_record = 1'b0;
  logic [63:0] request_cycles [$];
  int rate_within_packet;
  int rate_between_packets;

  always @(posedge core_clk) begin
    if (request_record && host_req_valid && host_req_ready) begin
      request_cycles.push_back(core_cycle);
    end
  end

  function automatic longint segment_end_of(int t, longint position);
    longint start;
    start = 0;
    for (int b = 0; b < 4; b++) begin
      if (u_scoreboard.tasks[t].segment_length[b] == 0) begin
        break;
      end
      if (position < start + longint'(u_scoreboard.tasks[t].segment_length[b])) begin
        return start + longint'(u_scoreboard.tasks[t].segment_length[b]);
      end
      start = start + longint'(u_scoreboard.tasks[t].segment_length[b]);
    end
    return position + 512;
  endfunction

  // the spacing of the first reads of an accepted READ on an idle block
  function automatic void check_issue_rate(int t, longint offset, int length);
    int mtu;
    longint position;
    longint packet_end;
    longint piece_end;
    int remaining;
    int packet_length;
    int packet;
    int piece;
    int beats_before;
    int expected;
    int spacing;
    mtu = mtu_bytes(u_scoreboard.qp_config[int'(u_scoreboard.tasks[t].qp)][2:0]);
    position = offset;
    remaining = length;
    packet = 0;
    piece = 0;
    beats_before = 0;
    while (remaining > 0 && packet < RATE_PACKETS) begin
      packet_length = remaining < mtu ? remaining : mtu;
      packet_end = position + longint'(packet_length);
      while (position < packet_end) begin
        piece_end = position + 512;
        if (segment_end_of(t, position) < piece_end) begin
          piece_end = segment_end_of(t, position);
        end
        if (packet_end < piece_end) begin
          piece_end = packet_end;
        end
        // a READ response's data starts at staging lane 0
        if (beats_before + int'((piece_end - (packet_end - longint'(packet_length)) + 31) / 32) > RATE_STAGING_BEATS
            || piece >= RATE_OUTSTANDING) begin
          return;
        end
        if (piece >= request_cycles.size()) begin
          fail($sformatf("READ of %0d bytes at offset %0d issued %0d host reads, expected more", length, offset,
                         request_cycles.size()));
          return;
        end
        if (piece > 0) begin
          expected = position == packet_end - longint'(packet_length) ? 3 : 2;
          spacing = int'(request_cycles[piece] - request_cycles[piece - 1]);
          if (expected == 2) begin
            rate_within_packet++;
          end else begin
            rate_between_packets++;
          end
          if (spacing != expected) begin
            fail($sformatf("host read %0d of a READ on QP %0d (%0d bytes at offset %0d) came %0d cycles after the one before, expected %0d",
                           piece, u_scoreboard.tasks[t].qp, length, offset, spacing, expected));
          end
        end
        piece++;
        position = piece_end;
      end
      beats_before += (packet_length + 31) / 32;
      remaining -= packet_length;
      packet++;
    end
  endfunction

  // uncontended READs: idle block, credits held, host_req_ready high
  task automatic latency_case(int t, longint offset, int length, logic repeat_bit);
    int waited;
    wait_idle(20000);
    cycles(20);
    latency_start = '1;
    latency_armed = 1'b1;
    request_cycles.delete();
    request_record = 1'b1;
    read(t, offset, length, repeat_bit, 0);
    waited = 0;
    while (latency_armed && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (latency_armed) begin
      latency_armed = 1'b0;
      fail("READ never raised host_req_valid");
      return;
    end
    cycles(1);
    $display("read latency %0d cycles: QP %0d, offset %0d, %0d bytes, repeat %0d", latency_last, u_scoreboard.tasks[t].qp,
             offset, length, repeat_bit);
    if (latency_last != READ_LATENCY) begin
      fail($sformatf("uncontended READ on QP %0d took %0d cycles to host_req_valid, the specification gives %0d",
                     u_scoreboard.tasks[t].qp, latency_last, READ_LATENCY));
    end
    if (latency_last > latency_worst) begin
      latency_worst = latency_last;
    end
    wait_idle(20000);
    request_record = 1'b0;
    check_issue_rate(t, offset, length);
  endtask

  task automatic test_latency();
    command_t c;
    int t [4];
    int t_qp;
    watchdog_ns = 80000.0;
    c = make_command(3, 65536, 0, 8192, 4, 0, 1'b0);
    command_and_wait(c, t[0]);
    c = make_command(17, 65536, 4096, 4096, 4, 100, 1'b0);
    c.segment_length[0] = 32'd1000;
    c.segment_length[1] = 32'd3000;
    c.segment_length[2] = 32'd40000;
    c.segment_length[3] = 32'd30000;
    command_and_wait(c, t[1]);
    c = make_command(NUM_QP * 5 / 8, 16384, 0, 1024, 1, 0, 1'b1);
    command_and_wait(c, t[2]);
    c = make_command(NUM_QP - 1, 65536, 8192, 8192, 4, 0, 1'b1);
    command_and_wait(c, t[3]);
    set_qp(NUM_QP * 5 / 8, 1, 1'b1);

    latency_case(t[0], 0, 1, 1'b0);
    latency_case(t[0], 20000, 512, 1'b0);
    latency_case(t[0], 65536 - 4096, 4096, 1'b0);
    latency_case(t[1], 4096, 32, 1'b0);
    latency_case(t[1], 44000, 5000, 1'b0);
    latency_case(t[1], 65535, 1, 1'b0);
    latency_case(t[2], 100, 16000, 1'b0);
    latency_case(t[3], 8192, 4096, 1'b0);
    latency_case(t[3], 8192, 4096, 1'b1);
    latency_case(t[3], 65535, 1, 1'b0);
    for (int i = 0; i < 4; i++) begin
      respond(t[i], 0);
    end

    // every QP's head state, over four packets at MTU 256
    for (int q = 0; q < NUM_QP; q++) begin
      c = make_command(q, 4096, 0, 4096, 1, 0, 1'b0);
      command_and_wait(c, t_qp);
      set_qp(q, 1, 1'b1);
      latency_case(t_qp, 0, 1000, 1'b0);
      respond(t_qp, 0);
      set_qp(q, 5, 1'b1);
    end
    $display("FIGURE read_latency_cycles %0d", latency_worst);
    $display("issue rate checked on %0d host reads within a packet and %0d first reads of a packet",
             rate_within_packet, rate_between_packets);
    if (rate_within_packet == 0 || rate_between_packets == 0) begin
      fail("the READs of the latency test checked no issue rate within or between packets");
    end
  endtask

  // design review: READs of one task at every spacing the rx port allows
  task automatic test_read_hazards();
    command_t c;
    int t;
    int t2;
    int old_task;
    logic [31:0] old_key;
    logic [31:0] old_itt;
    logic [63:0] old_base;
    logic [23:0] early_tags [3];
    int early [3];
    int pdus_left;
    int reuse_count;
    watchdog_ns = 250000.0;

    // two READs at 8 KiB for 32 KiB against EDTL 64 KiB and first burst 8 KiB
    for (int gap = 0; gap < 4; gap++) begin
      c = make_command(5, 65536, 8192, 8192, 4, 0, 1'b0);
      command_and_wait(c, t);
      read(t, 8192, 32768, 1'b0, 0);
      read(t, 8192, 32768, 1'b0, gap);
      read(t, 40960, 24576, 1'b0, gap);
      read(t, 65535, 1, 1'b0, gap);
      read(t, 8192, 4096, 1'b1, gap);
      read(t, 12288, 1, 1'b0, gap);
      respond(t, gap);
      read(t, 8192, 16, 1'b1, gap);
      wait_idle(20000);
    end

    // Three READs in flight: the last must see both earlier updates. A READ
    // that loses the context port to a write-back waits a cycle; the next one
    // still follows it by two cycles or more, because its first beat waits
    // behind the held last beat in the rx skid buffer (see test=forwarding).
    for (int first_gap = 0; first_gap < 4; first_gap++) begin
      for (int second_gap = 0; second_gap < 4; second_gap++) begin
        c = make_command(6, 65536, 8192, 8192, 3, 0, 1'b0);
        command_and_wait(c, t);
        read(t, 8192, 16384, 1'b0, 0);
        read(t, 24576, 24576, 1'b0, first_gap);
        read(t, 8192, 16385, 1'b0, second_gap);
        read(t, 49152, 16384, 1'b0, second_gap);
        read(t, 49152, 1, 1'b0, first_gap);
        wait_idle(20000);
        read(t, 8192, 1, 1'b0, 0);
        respond(t, 0);
        wait_idle(20000);
      end
    end

    // the same with an intake write landing on the context port in between
    for (int delay = 0; delay < 14; delay++) begin
      c = make_command(6, 65536, 8192, 8192, 3, 0, 1'b0);
      command_and_wait(c, t);
      wait_idle(20000);
      c = make_command(7, 4096, 0, 4096, 1, 0, 1'b0);
      send_command(c);
      cycles(delay);
      read(t, 8192, 16384, 1'b0, 0);
      read(t, 24576, 24576, 1'b0, 0);
      read(t, 8192, 16385, 1'b0, 0);
      read(t, 49152, 16384, 1'b0, 0);
      wait_task(c.host_tag, t2);
      respond(t2, 0);
      respond(t, 0);
      wait_idle(20000);
    end

    // the account written back must be the newest, checked after idle
    for (int gap = 0; gap < 4; gap++) begin
      c = make_command(7, 65536, 8192, 8192, 2, 0, 1'b0);
      command_and_wait(c, t);
      read(t, 8192, 16384, 1'b0, 0);
      read(t, 24576, 24576, 1'b0, gap);
      wait_idle(20000);
      read(t, 8192, 16385, 1'b0, 0);
      read(t, 49152, 16384, 1'b0, 0);
      read(t, 8192, 1, 1'b0, 0);
      respond(t, 0);
      wait_idle(20000);
    end

    // forwarding must follow the task: two tasks interleaved back to back
    for (int gap = 0; gap < 4; gap++) begin
      c = make_command(8, 65536, 8192, 8192, 4, 0, 1'b0);
      command_and_wait(c, t);
      c = make_command(9, 65536, 8192, 8192, 4, 0, 1'b0);
      command_and_wait(c, t2);
      read(t, 8192, 49152, 1'b0, 0);
      read(t2, 8192, 49152, 1'b0, gap);
      read(t, 57344, 8192, 1'b0, gap);
      read(t2, 57344, 8192, 1'b0, gap);
      read(t, 8192, 1, 1'b0, gap);
      read(t2, 8192, 1, 1'b0, gap);
      respond(t, gap);
      respond(t2, gap);
      wait_idle(20000);
    end

    // a READ accepted before the Response is served, one after it is refused
    for (int gap = 0; gap < 4; gap++) begin
      c = make_command(10, 32768, 4096, 4096, 2, 0, 1'b0);
      command_and_wait(c, t);
      read(t, 4096, 4096, 1'b0, 0);
      respond(t, gap);
      read(t, 8192, 4096, 1'b0, gap);
      wait_idle(20000);
      c = make_command(10, 32768, 4096, 4096, 2, 0, 1'b0);
      command_and_wait(c, t);
      respond(t, 0);
      read(t, 8192, 100, 1'b0, gap);
      read(t, 8192, 100, 1'b1, gap);
      wait_idle(20000);
    end

    // a READ on the wrong QP is refused there, then the task is reused
    c = make_command(5, 65536, 8192, 8192, 4, 0, 1'b0);
    command_and_wait(c, t);
    read_on(9, t, 8192, 4096, 0);
    read(t, 8192, 4096, 1'b0, 0);
    read_on(9, t, 12288, 4096, 0);
    wait_idle(20000);
    old_task = t;
    old_key = u_scoreboard.r_key_of(t);
    old_itt = u_scoreboard.itt_of(t);
    old_base = u_scoreboard.tasks[t].base;
    respond(t, 0);
    wait_idle(20000);
    c = make_command(9, 65536, 8192, 8192, 4, 0, 1'b0);
    command_and_wait(c, t);
    if (t != old_task) begin
      fail($sformatf("the freed task %0d was not reused, the command got task %0d", old_task, t));
    end
    read_raw(5, old_key, old_base + 64'd12288, 4096, 1'b0, 0);
    read_raw(9, old_key, old_base + 64'd12288, 4096, 1'b0, 0);
    read_raw(9, old_key, old_base + 64'd12288, 4096, 1'b1, 0);
    read(t, 8192, 4096, 1'b0, 0);
    respond_raw(5, old_itt, 0);
    respond_raw(9, old_itt, 0);
    read(t, 12288, 4096, 1'b0, 0);
    respond(t, 0);
    wait_idle(20000);

    // a READ on the wrong QP and the Response on the right one at once
    for (int gap = 0; gap < 4; gap++) begin
      c = make_command(11, 16384, 0, 4096, 1, 0, 1'b0);
      command_and_wait(c, t);
      read_on(12, t, 0, 2048, 0);
      respond(t, gap);
      c = make_command(12, 16384, 0, 4096, 1, 0, 1'b0);
      send_command(c);
      wait_task(c.host_tag, t2);
      read(t2, 0, 2048, 1'b0, 0);
      respond(t2, 0);
      wait_idle(20000);
    end

    // The Response comes while the command PDU is still leaving, so the task
    // retires with all 7 Data-Outs queued. It must stay allocated until the
    // last of them is taken, and each Data-Out keeps its own ITT and data.
    c = make_command(13, 65536, 16384, 2048, 4, 0, 1'b0);
    send_command(c);
    t = u_scoreboard.task_of_started_tag(c.host_tag);
    while (t < 0) begin
      cycles(1);
      t = u_scoreboard.task_of_started_tag(c.host_tag);
    end
    old_task = t;
    respond(t, 0);
    while (u_transport.events_waiting() != 0) begin
      cycles(1);
    end
    pdus_left = u_scoreboard.pdus_left_of(old_task);
    if (!u_scoreboard.task_retiring(old_task)) begin
      fail($sformatf("the Response for task %0d was not accepted", old_task));
    end
    if (pdus_left < 8) begin
      fail($sformatf("the Response for task %0d came after a Data-Out had begun (%0d of 8 PDUs left)", old_task, pdus_left));
    end
    $display("read_hazards: Response for task %0d accepted with %0d of its 8 PDUs still to leave", old_task, pdus_left);

    // new commands back to back, then one at a time until the index comes back
    for (int i = 0; i < 3; i++) begin
      c = make_command(14, 8192, 8192, 2048, 2, 0, 1'b0);
      early_tags[i] = c.host_tag;
      send_command(c);
    end
    reuse_count = 0;
    for (int i = 0; i < 3; i++) begin
      wait_task(early_tags[i], early[i]);
      if (early[i] == old_task && reuse_count == 0) begin
        reuse_count = i + 1;
      end
    end
    for (int i = 0; i < 3; i++) begin
      respond(early[i], 0);
    end
    for (int i = 4; i < 12 && reuse_count == 0; i++) begin
      c = make_command(14, 8192, 8192, 2048, 2, 0, 1'b0);
      command_and_wait(c, t2);
      respond(t2, 0);
      if (t2 == old_task) begin
        reuse_count = i;
      end
    end
    if (reuse_count == 0) begin
      fail($sformatf("task %0d was never reused after its Response", old_task));
    end
    $display("read_hazards: task %0d reused by new command %0d after its last Data-Out, the first three got %0d %0d %0d",
             old_task, reuse_count, early[0], early[1], early[2]);
    wait_idle(20000);
  endtask

  // Account forwarding behind a READ that waited for the task context port.
  //
  // A command for another task arrives so that its intake write takes the
  // context port in the cycle in which READ A of task t would read it. The
  // write has priority, and A waits a cycle with its last beat held in the rx
  // skid buffer. READs B and C (and D) of task t follow at rx gaps of 0 to 3
  // cycles, which puts B 2, 2, 3 (meets A's write-back and waits a cycle) and
  // 4 cycles behind A in the check pipeline: the rows of the specification's
  // account hazard table that the rx port can produce. The scoreboard
  // processes the READs one after the other, so an account taken from the
  // wrong place shows as a READ response where a NAK is due, or the reverse.
  // Other delays make B or C wait for the intake write instead.
  //
  // Row s = 1 of the table does not arise: a READ's check read issues on its
  // last beat, and the next READ's first beat stays behind that beat in the
  // skid buffer, so two READs issue at least two cycles apart, waiting or not.
  //
  // A's wait is seen from outside: without contention its first host request
  // follows its last rx beat by 9 cycles, after the wait by 10.
  localparam int FORWARDING_DELAYS = 8;

  logic forwarding_record = 1'b0;
  logic forwarding_second = 1'b0;
  logic [63:0] forwarding_read_end;
  logic [63:0] forwarding_request;

  always @(posedge core_clk) begin
    if (forwarding_record && forwarding_read_end != '1 && forwarding_request == '1 && host_req_valid) begin
      forwarding_request <= core_cycle;
    end
    if (!core_rst_n) begin
      forwarding_second <= 1'b0;
    end else if (rx_valid && rx_ready) begin
      if (forwarding_second) begin
        forwarding_second <= 1'b0;
        if (forwarding_record && forwarding_read_end == '1) begin
          forwarding_read_end <= core_cycle;
        end
      end else if (rx_data[3:0] == 4'd1) begin
        forwarding_second <= 1'b1;
      end
    end
  end

  task automatic forwarding_case(int delay, int gap, int pattern, output int latency);
    command_t c;
    command_t other;
    int t;
    int t2;

    // EDTL 4096 and first burst 512, so the account starts at 512
    c = make_command(6, 4096, 512, 512, 2, 0, 1'b0);
    command_and_wait(c, t);
    wait_idle(20000);
    other = make_command(7, 4096, 0, 4096, 1, 0, 1'b0);
    forwarding_read_end = '1;
    forwarding_request = '1;
    forwarding_record = 1'b1;
    send_command(other);
    cycles(delay);
    if (pattern == 0) begin
      // A takes the account to 2560. B would pass on a stale account
      // (512 + 1537) and must be refused. C fills the account to 4096, which
      // B's refused sum, if it were forwarded, would block.
      read(t, 512, 2048, 1'b0, 0);
      read(t, 512, 1537, 1'b0, gap);
      read(t, 2560, 1536, 1'b0, gap);
    end else begin
      // A to 1536 and B to 3072. C would pass on A's account alone
      // (1536 + 1025) and must be refused on B's. D fills the account to 4096,
      // which C's refused sum, if it were forwarded, would block.
      read(t, 512, 1024, 1'b0, 0);
      read(t, 1536, 1536, 1'b0, gap);
      read(t, 2048, 1025, 1'b0, gap);
      read(t, 3072, 1024, 1'b0, gap);
    end
    wait_task(other.host_tag, t2);
    wait_idle(20000);
    forwarding_record = 1'b0;
    latency = forwarding_request == '1 ? -1 : int'(forwarding_request - forwarding_read_end);

    // the account written back is full: one more byte is refused, a repeat passes
    read(t, 512, 1, 1'b0, 0);
    read(t, 4095, 1, 1'b1, 0);
    respond(t2, 0);
    respond(t, 0);
    wait_idle(20000);
  endtask

  task automatic test_forwarding();
    int latency;
    int waited [4][2];
    watchdog_ns = 200000.0;
    for (int gap = 0; gap < 4; gap++) begin
      for (int pattern = 0; pattern < 2; pattern++) begin
        waited[gap][pattern] = 0;
      end
    end
    for (int delay = 0; delay < FORWARDING_DELAYS; delay++) begin
      for (int gap = 0; gap < 4; gap++) begin
        for (int pattern = 0; pattern < 2; pattern++) begin
          forwarding_case(delay, gap, pattern, latency);
          if (latency == READ_LATENCY + 1) begin
            waited[gap][pattern]++;
            $display("forwarding: READ A waited for the intake write (command delay %0d, rx gap %0d, pattern %0d)",
                     delay, gap, pattern);
          end else if (latency != READ_LATENCY) begin
            fail($sformatf("READ A's first host request came %0d cycles after its last rx beat (command delay %0d)",
                           latency, delay));
          end
        end
      end
    end
    for (int gap = 0; gap < 4; gap++) begin
      for (int pattern = 0; pattern < 2; pattern++) begin
        if (waited[gap][pattern] == 0) begin
          fail($sformatf("no command delay made READ A wait for the task context port (rx gap %0d, pattern %0d)", gap,
                         pattern));
        end
      end
    end
    check_registers();
  endtask

  // every error the block counts
  task automatic test_errors();
    command_t c;
    int limits [4];
    int t;
    int t2;
    logic [31:0] old_key;
    logic [63:0] old_base;
    watchdog_ns = 60000.0;

    // intake rules in their order; with 128 QPs no index lies outside
    if (NUM_QP < 128) begin
      c = make_command(NUM_QP, 4096, 0, 1024, 1, 0, 1'b0);
      send_command(c);
      c = make_command(127, 4096, 0, 1024, 1, 0, 1'b0);
      c.host_tag = 24'hFFFFFF;
      send_command(c);
      c = make_command(outside_qp(40), 4096, 0, 1024, 1, 0, 1'b0);
      c.segment_length[0] = 32'd1;
      send_command(c);
    end
    c = make_command(2, 4096, 0, 1024, 1, 0, 1'b0);
    c.host_tag = 24'hFFFFFF;
    send_command(c);
    c = make_command(2, 4096, 0, 1024, 2, 0, 1'b0);
    c.host_tag = 24'hFFFFFF;
    c.segment_length[1] = 32'd0;
    send_command(c);
    c = make_command(2, 8192, 0, 1024, 4, 0, 1'b0);
    c.segment_length[3] = c.segment_length[3] - 32'd1;
    send_command(c);
    c = make_command(2, 8192, 4096, 1024, 4, 8000, 1'b0);
    c.segment_length = {32'd100000, 32'd100000, 32'd0, 32'd4000};
    send_command(c);
    c = make_command(2, 8192, 4096, 0, 2, 0, 1'b0);
    send_command(c);
    c = make_command(2, 8192, 20000, 0, 2, 0, 1'b0);
    send_command(c);
    c = make_command(2, 32'hFFFF_FFFF, 0, 1024, 4, 0, 1'b0);
    c.segment_length = {32'd0, 32'd0, 32'h7FFF_FFFE, 32'h8000_0000};
    send_command(c);
    wait_idle(20000);

    // accepted at the limits of the rules; the first needs a 33-bit sum
    c = make_command(2, 32'hFFFF_FFFF, 0, 1024, 4, 0, 1'b0);
    c.segment_length = {32'd0, 32'd0, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    command_and_wait(c, limits[0]);
    c = make_command(2, 8192, 0, 0, 4, 0, 1'b0);
    command_and_wait(c, limits[1]);
    c = make_command(3, 8192, 4096, 1024, 4, 0, 1'b0);
    c.host_tag = 24'hFFFFFE;
    command_and_wait(c, limits[2]);
    c = make_command(4, 0, 4096, 0, 1, 0, 1'b0);
    command_and_wait(c, limits[3]);
    read(limits[0], 64'hFFFF_FF00, 256, 1'b0, 0);
    read(limits[0], 64'hFFFF_FE00, 256, 1'b0, 0);
    read(limits[1], 8000, 192, 1'b0, 0);
    read(limits[2], 4095, 2, 1'b0, 0);
    read(limits[2], 4096, 4096, 1'b0, 0);
    read(limits[3], 0, 1, 1'b0, 0);
    for (int i = 0; i < 4; i++) begin
      respond(limits[i], 0);
    end
    wait_idle(20000);
    check_registers();

    // READs that must be refused
    c = make_command(20, 65536, 8192, 4096, 4, 50, 1'b0);
    command_and_wait(c, t);
    read_raw(20, {u_scoreboard.tasks[t].key_tag + 24'd1, 8'(t)}, u_scoreboard.tasks[t].base + 64'd8192, 100, 1'b0, 0);
    read_raw(20, {u_scoreboard.tasks[t].key_tag, 8'(t + 1)}, u_scoreboard.tasks[t].base + 64'd8192, 100, 1'b0, 0);
    read_raw(20, {FORGED_KEY_BASE, 8'd200}, 64'd0, 100, 1'b0, 0);
    read_raw(20, u_scoreboard.r_key_of(t), u_scoreboard.tasks[t].base - 64'd1, 100, 1'b0, 0);
    read_raw(20, u_scoreboard.r_key_of(t), u_scoreboard.tasks[t].base + 64'h1_0000_2000, 100, 1'b0, 0);
    read_raw(20, u_scoreboard.r_key_of(t), u_scoreboard.tasks[t].base + 64'hFFFF_FFFF_FFFF_F000, 100, 1'b0, 0);
    read(t, 65536, 1, 1'b0, 0);
    read(t, 65000, 537, 1'b0, 0);
    read(t, 65000, 537, 1'b1, 0);
    read(t, 8191, 100, 1'b0, 0);
    read(t, 0, 100, 1'b1, 0);
    read_raw(20, u_scoreboard.r_key_of(t), u_scoreboard.tasks[t].base + 64'd8192, -1, 1'b0, 0);
    read_on(21, t, 8192, 100, 0);
    read_on(outside_qp(0), t, 8192, 100, 0);
    read_on(127, t, 8192, 100, 0);

    // READs of length 0 are served and leave the account for the whole buffer
    read(t, 8192, 0, 1'b0, 0);
    read(t, 8192, 0, 1'b1, 0);
    read(t, 8192, 57344, 1'b0, 0);
    read(t, 8192, 1, 1'b0, 0);
    read(t, 65535, 1, 1'b1, 0);
    wait_idle(20000);
    check_registers();

    // Responses that must be dropped
    respond_raw(20, {u_scoreboard.tasks[t].host_tag + 24'd1, 8'(t)}, 0);
    respond_raw(20, {u_scoreboard.tasks[t].host_tag, 8'(t + 1)}, 0);
    respond_raw(21, u_scoreboard.itt_of(t), 0);
    respond_raw(outside_qp(20), u_scoreboard.itt_of(t), 0);
    respond_raw(20, {FORGED_TAG_BASE, 8'd0}, 0);
    respond_raw(20, 32'hFFFF_FFFF, 0);
    read(t, 8192, 1, 1'b1, 0);
    old_key = u_scoreboard.r_key_of(t);
    old_base = u_scoreboard.tasks[t].base;
    respond(t, 0);
    respond_raw(20, u_scoreboard.itt_of(t), 0);
    read(t, 8192, 1, 1'b1, 0);
    wait_idle(20000);

    // stale key after the task is reused
    c = make_command(20, 65536, 8192, 4096, 4, 50, 1'b0);
    command_and_wait(c, t2);
    read_raw(20, old_key, old_base + 64'd8192, 100, 1'b0, 0);
    read(t2, 8192, 100, 1'b0, 0);
    respond(t2, 0);

    // events of other types, one beat each, also on QPs out of range
    for (int k = 0; k < 16; k++) begin
      if (k != 1 && k != 2) begin
        u_transport.send_event(stimulus::other_event(4'(k), 7'(k), event_noise()[127:0]), 0);
      end
    end
    wait_idle(20000);
    check_registers();

    // counters clear on any write and count again
    clear_counters();
    check_registers();
    read_on(21, t2, 8192, 100, 0);
    u_transport.send_event(stimulus::other_event(4'd7, 7'd1, event_noise()[127:0]), 0);
    respond_raw(30, 32'h0, 0);
    if (NUM_QP < 128) begin
      c = make_command(outside_qp(16), 4096, 0, 1024, 1, 0, 1'b0);
      send_command(c);
    end
    c = make_command(2, 4096, 0, 0, 1, 0, 1'b0);
    c.host_tag = 24'hFFFFFF;
    send_command(c);
    wait_idle(20000);
    check_registers();

    // an event of another type on a QP out of range is dropped at the port
    if (NUM_QP < 128) begin
      u_transport.send_event(stimulus::other_event(4'd0, 7'(outside_qp(0)), event_noise()[127:0]), 0);
      u_transport.send_event(stimulus::other_event(4'd9, 7'd127, event_noise()[127:0]), 0);
      wait_idle(20000);
      check_registers();
    end
  endtask

  // A READ of length 0 is answered in its QP's order with one empty READ
  // response whatever its key, as compliance statement C9-88 of the
  // InfiniBand Architecture Specification, Volume 1, asks. It leaves its task
  // and READ_REJECTED as they were.

  task automatic expect_rejected(int count);
    wait_idle(20000);
    expect_register(12'h018, 32'(count));
  endtask

  // between data READs of one task, at every rx spacing and at two MTUs
  task automatic test_zero_length_order();
    command_t c;
    int t;
    int t2;
    int rejected;
    watchdog_ns = 100000.0;
    apb_write(12'h018, '0);
    rejected = 0;
    set_qp(25, 1, 1'b1);
    for (int gap = 0; gap < 4; gap++) begin
      c = make_command(24, 65536, 8192, 8192, 4, 0, 1'b0);
      command_and_wait(c, t);
      c = make_command(25, 16384, 0, 4096, 2, 0, 1'b0);
      command_and_wait(c, t2);

      // A takes the account to 40960, B would exceed it by one byte and C
      // fills the EDTL exactly, with READs of length 0 on both QPs between
      read(t, 8192, 32768, 1'b0, 0);
      read(t2, 0, 1000, 1'b0, gap);
      read(t, 8192, 0, 1'b0, gap);
      read(t2, 1000, 0, 1'b0, gap);
      read(t, 8192, 24577, 1'b0, gap);
      read(t, 40960, 0, 1'b0, gap);
      read(t2, 1000, 3000, 1'b0, gap);
      read(t, 40960, 24576, 1'b0, gap);
      read(t, 65536, 0, 1'b0, gap);
      read(t, 65535, 1, 1'b0, gap);
      read(t2, 16384, 0, 1'b0, gap);
      read(t, 8192, 4096, 1'b1, gap);
      read(t2, 4000, 12384, 1'b0, gap);
      read(t2, 0, 1, 1'b0, gap);
      read(t2, 0, 0, 1'b0, gap);
      respond(t, gap);
      respond(t2, gap);
      rejected += 3;
      wait_idle(20000);
    end
    set_qp(25, 5, 1'b1);
    expect_rejected(rejected);
  endtask

  // forged keys, the stale key of a freed task, and the keys of a task that
  // intake is filling
  task automatic test_zero_length_keys();
    command_t c;
    int t;
    int t2;
    int filling;
    int other_qp;
    int rejected;
    logic [31:0] old_key;
    logic [63:0] old_base;
    logic [31:0] new_key;
    watchdog_ns = 150000.0;
    apb_write(12'h018, '0);
    apb_write(12'h01C, '0);
    rejected = 0;

    // forged keys naming a task in service, on its QP and on another
    c = make_command(26, 65536, 8192, 8192, 4, 0, 1'b0);
    command_and_wait(c, t);
    read(t, 8192, 16384, 1'b0, 0);
    read_raw(26, {FORGED_KEY_BASE | 24'(random32()), 8'(t)}, random64(), 0, 1'b0, 0);
    read_raw(27, {FORGED_KEY_BASE | 24'(random32()), 8'(t)}, u_scoreboard.tasks[t].base + 64'd8192, 0, 1'b0, 0);
    read_raw(26, {FORGED_KEY_BASE, 8'(t + 1)}, 64'd0, 0, 1'b1, 0);
    read(t, 24576, 40960, 1'b0, 0);
    read(t, 65535, 1, 1'b0, 0);
    rejected++;
    old_key = u_scoreboard.r_key_of(t);
    old_base = u_scoreboard.tasks[t].base;
    respond(t, 0);
    wait_idle(20000);

    // the stale key of the freed task, before and after the index is reused
    read_raw(26, old_key, old_base + 64'd8192, 0, 1'b0, 0);
    read_raw(27, old_key, old_base + 64'd8192, 0, 1'b1, 0);
    wait_idle(20000);
    c = make_command(27, 65536, 8192, 8192, 4, 0, 1'b0);
    command_and_wait(c, t2);
    if (t2 != t) begin
      fail($sformatf("the freed task %0d was not reused, the command got task %0d", t, t2));
    end
    read_raw(26, old_key, old_base + 64'd8192, 0, 1'b0, 0);
    read_raw(27, old_key, old_base + 64'd8192, 0, 1'b0, 0);
    read_raw(27, old_key, old_base + 64'd8192, 100, 1'b0, 0);
    read(t2, 8192, 57344, 1'b0, 0);
    read(t2, 8192, 1, 1'b0, 0);
    rejected += 2;
    respond(t2, 0);
    wait_idle(20000);

    // The next command takes the lowest free task. READs of length 0 with
    // that task's stale key on another QP and with the key it is about to
    // get follow the command at each delay that lets the intake write meet
    // their check read.
    for (int delay = 0; delay < 14; delay++) begin
      filling = u_scoreboard.lowest_free_task();
      old_key = u_scoreboard.r_key_of(filling);
      new_key = {u_scoreboard.key_counter, 8'(filling)};
      c = make_command(26 + delay % 2, 65536, 8192, 8192, 4, 0, 1'b0);
      other_qp = 27 - delay % 2;
      send_command(c);
      cycles(delay);
      read_raw(other_qp, old_key, random64(), 0, 1'b0, 0);
      read_raw(int'(c.qp), new_key, c.tagged_base + 64'd8192, 0, 1'b0, 0);
      read_raw(other_qp, new_key, c.tagged_base + 64'd8192, 0, 1'b0, 0);
      wait_task(c.host_tag, t2);
      if (t2 != filling) begin
        fail($sformatf("the command got task %0d, the lowest free task was %0d", t2, filling));
      end
      read(t2, 8192, 57344, 1'b0, 0);
      read(t2, 8192, 1, 1'b0, 0);
      rejected++;
      respond(t2, 0);
      wait_idle(20000);
    end
    expect_rejected(rejected);
    expect_register(12'h01C, '0);
  endtask

  // A READ of length 0 on a QP other than its task's leaves the task's QP as
  // it was, so the task's Response retires it and the index is reused.
  task automatic test_zero_length_wrong_qp();
    command_t c;
    int t;
    int t2;
    int rejected;
    watchdog_ns = 100000.0;
    apb_write(12'h018, '0);
    apb_write(12'h01C, '0);
    rejected = 0;
    for (int gap = 0; gap < 4; gap++) begin
      for (int pattern = 0; pattern < 2; pattern++) begin
        c = make_command(5, 65536, 8192, 8192, 4, 0, 1'b0);
        command_and_wait(c, t);
        read(t, 8192, 4096, 1'b0, 0);
        read_on(9, t, 12288, 0, gap);
        if (pattern == 1) begin
          read(t, 12288, 4096, 1'b0, gap);
          read_on(9, t, 16384, 4096, gap);
          read(t, 16384, 49152, 1'b0, gap);
          read(t, 16384, 1, 1'b0, gap);
          rejected += 2;
        end
        respond(t, gap);
        read_on(9, t, 12288, 0, gap);
        wait_idle(20000);
        c = make_command(9, 65536, 8192, 8192, 4, 0, 1'b0);
        command_and_wait(c, t2);
        if (t2 != t) begin
          fail($sformatf("task %0d was not retired by its Response on QP 5, the next command got task %0d", t, t2));
        end
        read(t2, 8192, 57344, 1'b0, 0);
        read(t2, 8192, 1, 1'b0, 0);
        rejected++;
        respond(t2, 0);
        wait_idle(20000);
      end
    end
    expect_rejected(rejected);
    expect_register(12'h01C, '0);
  endtask

  // the repeat bit, offsets outside the buffer, PSN 0xFFFFFF, a disabled QP
  // and a full inbound READ queue
  task automatic test_zero_length_limits();
    command_t c;
    int t;
    int t2;
    int rejected;
    int waited;
    int held;
    int length;
    longint fetched;
    watchdog_ns = 150000.0;
    apb_write(12'h018, '0);
    rejected = 0;

    // any offset, with and without the repeat bit
    c = make_command(28, 65536, 8192, 8192, 4, 0, 1'b0);
    command_and_wait(c, t);
    read(t, 8192, 0, 1'b1, 0);
    read(t, 100, 0, 1'b0, 0);
    read(t, 0, 0, 1'b1, 0);
    read(t, 8191, 0, 1'b0, 0);
    read_raw(28, u_scoreboard.r_key_of(t), u_scoreboard.tasks[t].base - 64'd1, 0, 1'b0, 0);
    read_raw(28, u_scoreboard.r_key_of(t), u_scoreboard.tasks[t].base - 64'h1_0000_0000, 0, 1'b1, 0);
    read_raw(28, u_scoreboard.r_key_of(t), u_scoreboard.tasks[t].base + 64'h1_0000_2000, 0, 1'b0, 0);
    read(t, 65537, 0, 1'b0, 0);

    // PSN 0xFFFFFF, alone and after a READ that ends there
    next_psn[28] = 24'hFFFFFF;
    read(t, 8192, 0, 1'b0, 0);
    read(t, 8192, 8192, 1'b0, 0);
    next_psn[28] = 24'hFFFFFE;
    read(t, 16384, 8192, 1'b0, 0);
    read(t, 16384, 0, 1'b1, 0);
    next_psn[28] = 24'hFFFFFF;
    read(t, 24576, 0, 1'b1, 0);
    read(t, 24576, 40960, 1'b0, 0);
    read(t, 65535, 1, 1'b0, 0);
    rejected++;
    respond(t, 0);
    wait_idle(20000);

    // a disabled QP keeps them in its list until it is enabled again
    c = make_command(29, 65536, 0, 4096, 2, 0, 1'b0);
    command_and_wait(c, t);
    set_qp(29, 5, 1'b0);
    read(t, 0, 0, 1'b0, 0);
    read(t, 0, 5000, 1'b0, 0);
    read_raw(29, {FORGED_KEY_BASE, 8'(t)}, random64(), 0, 1'b0, 0);
    read(t, 5000, 0, 1'b1, 0);
    cycles(1500);
    if (u_scoreboard.pending_entries(29) != 4) begin
      fail($sformatf("QP 29 sent %0d of its 4 packets while it was disabled", 4 - u_scoreboard.pending_entries(29)));
    end
    set_qp(29, 5, 1'b1);
    wait_idle(20000);
    read(t, 5000, 60536, 1'b0, 0);
    read(t, 5000, 1, 1'b0, 0);
    rejected++;
    respond(t, 0);
    wait_idle(20000);

    // A full inbound READ queue holds them at rx like any other READ. With
    // QP 30 disabled, 100 data READs and 28 of length 0 fill it, and 12 more
    // for QPs 30 and 31 must wait.
    c = make_command(30, 65536, 0, 4096, 2, 0, 1'b0);
    command_and_wait(c, t2);
    set_qp(30, 5, 1'b0);
    fetched = 0;
    for (int i = 0; i < 100; i++) begin
      length = random_range(1, 64);
      read(t2, longint'(i) * 64, length, 1'b0, 0);
      fetched += longint'(length);
    end
    for (int i = 0; i < 28; i++) begin
      read(t2, longint'(random_range(0, 65536)), 0, chance(30), 0);
    end
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 0) begin
        read(t2, 6400 + longint'(i) * 10, 10, 1'b0, 0);
        fetched += 10;
      end else if (i % 3 == 1) begin
        read(t2, longint'(random_range(0, 65536)), 0, 1'b0, 0);
      end else begin
        read_raw(31, {FORGED_KEY_BASE | 24'(random32()), 8'(t2)}, random64(), 0, 1'b0, 0);
      end
    end
    waited = 0;
    while (u_scoreboard.entries_total() < 128 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(100);
    held = u_scoreboard.entries_total();
    cycles(600);
    if (held < 128 || u_scoreboard.entries_total() != held || u_transport.events_waiting() == 0) begin
      fail($sformatf("rx took %0d READs with QP 30 disabled and %0d more later, the queue of 128 must hold it off", held,
                     u_scoreboard.entries_total() - held));
    end
    set_qp(30, 2, 1'b1);
    wait_idle(40000);
    read(t2, 0, 65536 - int'(fetched), 1'b0, 0);
    read(t2, 0, 1, 1'b0, 0);
    rejected++;
    respond(t2, 0);
    set_qp(30, 5, 1'b1);
    expect_rejected(rejected);
  endtask

  // READs of length 0 on QPs 16 to 31, back to back on rx, naming tasks in
  // service on other QPs or with forged keys
  function automatic void zero_length_burst(int count);
    int t;
    logic [31:0] key;
    for (int i = 0; i < count; i++) begin
      t = random_range(0, 15);
      key = chance(50) ? u_scoreboard.r_key_of(t) : {FORGED_KEY_BASE | 24'(random32()), 8'(t)};
      read_raw(16 + random_range(0, 15), key, chance(50) ? u_scoreboard.tasks[t].base + 64'(random32()) : random64(), 0,
               chance(20), 0);
    end
  endfunction

  // at full rate behind the 4 KiB packets of aligned traffic on QPs 0 to 15,
  // then in unaligned traffic with errors
  task automatic test_zero_length_traffic();
    int answered;
    int behind_full;
    watchdog_ns = 200000.0;
    answered = u_scoreboard.empty_responses_sent;
    behind_full = u_scoreboard.empty_behind_full;
    for (int q = 0; q < qp_count; q++) begin
      set_qp(q, 5, 1'b1);
    end
    traffic_defaults();
    traffic_aligned = 1'b1;
    traffic_awaiting_max = 6;
    traffic_backlog = 48;
    traffic_for(2000);
    for (int burst = 0; burst < 20; burst++) begin
      zero_length_burst(random_range(4, 8));
      traffic_for(random_range(400, 1000));
    end
    traffic_aligned = 1'b0;
    traffic_error_percent = 20;
    for (int burst = 0; burst < 20; burst++) begin
      zero_length_burst(random_range(4, 8));
      traffic_for(random_range(400, 1000));
    end
    traffic_drain(60000);
    answered = u_scoreboard.empty_responses_sent - answered;
    behind_full = u_scoreboard.empty_behind_full - behind_full;
    $display("zero_length_traffic: %0d READs of length 0 answered, %0d of them straight behind a 4 KiB packet of another QP",
             answered, behind_full);
    if (behind_full == 0) begin
      fail("no READ of length 0 was answered straight behind a 4 KiB packet of another QP");
    end
    check_registers();
  endtask

  // PDUs of every shape, the 256-task limit, and packets back to back
  task automatic pdu_case(int qp, longint edtl, longint first_burst, longint mdsl, int segments, longint slack);
    command_t c;
    int t;
    longint u;
    longint position;
    int length;
    c = make_command(qp, edtl, first_burst, mdsl, segments, slack, 1'b0);
    command_and_wait(c, t);
    u = edtl < first_burst ? edtl : first_burst;
    position = u;
    while (position < edtl) begin
      length = random_range(1, 3000);
      if (longint'(length) > edtl - position) begin
        length = int'(edtl - position);
      end
      read(t, position, length, 1'b0, random_range(0, 2));
      position += longint'(length);
    end
    respond(t, 0);
  endtask

  task automatic test_pdus();
    command_t c;
    int t;
    int t_back;
    int full [TASKS];
    logic [23:0] full_tags [TASKS];
    int late;
    logic [23:0] late_tag;
    longint start;
    longint distance;
    watchdog_ns = 100000.0;

    // unsolicited data: none, all immediate, Data-Outs of odd sizes
    pdu_case(1, 0, 0, 0, 1, 0);
    pdu_case(1, 100, 0, 0, 1, 0);
    pdu_case(2, 5000, 5000, 1000, 3, 0);
    pdu_case(3, 5000, 8000, 6000, 2, 17);
    pdu_case(4, 20000, 7777, 333, 4, 0);
    pdu_case(5, 4096, 4096, 4096, 1, 0);
    pdu_case(6, 1, 1, 1, 1, 0);
    pdu_case(7, 33, 33, 32, 2, 0);
    pdu_case(8, 2000, 1999, 1998, 4, 0);
    pdu_case(9, 60000, 60000, 60000, 4, 100);
    pdu_case(10, 70000, 16384, 8192, 4, 0);
    pdu_case(11, 513, 513, 512, 3, 3);
    wait_idle(40000);
    for (int i = 0; i < 24; i++) begin
      pdu_case(random_range(0, NUM_QP - 1), longint'(random_range(0, 12000)), longint'(random_range(0, 12000)),
               longint'(random_range(1, 4000)), random_range(1, 4), longint'(random_range(0, 500)));
    end
    wait_idle(40000);

    // tiny segments, segments across a 4 GiB boundary, a zero segment ends the list
    c = make_command(12, 1100, 1100, 700, 4, 0, 1'b0);
    c.segment_length = {32'd1067, 32'd31, 32'd1, 32'd1};
    c.segment_address[0] = 64'h0000_0001_FFFF_FFFF;
    c.segment_address[1] = 64'h8000_0000_0000_0000;
    c.segment_address[2] = 64'h0000_0000_FFFF_FFE1;
    c.segment_address[3] = 64'hFFFF_FFFF_0000_0021;
    command_and_wait(c, t);
    respond(t, 0);
    c = make_command(13, 3000, 1000, 512, 4, 0, 1'b0);
    c.segment_length = {32'd5000, 32'd6000, 32'd0, 32'd3000};
    command_and_wait(c, t);
    read(t, 1000, 2000, 1'b0, 0);
    respond(t, 0);
    c = make_command(14, 2048, 2048, 2048, 4, 0, 1'b0);
    c.segment_length = {32'd1024, 32'd512, 32'd511, 32'd1};
    command_and_wait(c, t);
    respond(t, 0);
    wait_idle(20000);

    // READs near each segment start of a 512 MiB buffer, at distances whose
    // highest bit falls in each byte of the offset
    c = make_command(16, 32'h2000_0000, 0, 4096, 4, 0, 1'b0);
    c.segment_length[0] = 32'h0123_4560;
    c.segment_length[1] = 32'h0FED_CBA0;
    c.segment_length[2] = 32'h0000_1230;
    c.segment_length[3] = 32'h2000_0000 - 32'h1111_2330;
    command_and_wait(c, t);
    start = 0;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 5; k++) begin
        case (k)
          0: distance = 5;
          1: distance = 300;
          2: distance = 64'h2_0345;
          3: distance = 64'h100_0021;
          default: distance = -7;
        endcase
        if (start + distance >= 0 && start + distance + 100 <= 64'h2000_0000) begin
          read(t, start + distance, 100, 1'b0, 0);
        end
      end
      start += longint'(c.segment_length[b]);
    end
    respond(t, 0);
    wait_idle(20000);

    // a 512-byte PDU and a 512-byte READ response whose host data meet back to back
    c = make_command(15, 65536, 0, 4096, 4, 0, 1'b0);
    command_and_wait(c, t_back);
    for (int gap = 0; gap < 10; gap++) begin
      for (int shape = 0; shape < 4; shape++) begin
        int pdu_bytes;
        int read_bytes;
        pdu_bytes = shape == 1 ? 500 : (shape == 3 ? 20 : 512);
        read_bytes = shape == 2 ? 500 : (shape == 3 ? 33 : 512);
        wait_idle(20000);
        c = make_command(16 + shape, pdu_bytes, pdu_bytes, 512, 1, 0, 1'b0);
        c.segment_address[0] = c.segment_address[0] + 64'(gap);
        send_command(c);
        read(t_back, longint'(random_range(0, 60000)), read_bytes, 1'b0, gap);
        wait_task(c.host_tag, t);
        respond(t, 0);
      end
    end
    respond(t_back, 0);
    wait_idle(20000);

    // All 256 tasks in use: the next command waits for the lowest freed task.
    // The commands arrive back to back and each sends 512 bytes of immediate
    // data, so every task is allocated while the one before it still has its
    // PDU queued and a task in that state must not look free.
    for (int i = 0; i < TASKS; i++) begin
      c = make_command(i % NUM_QP, 512, 512, 512, 1, 0, 1'b0);
      full_tags[i] = c.host_tag;
      send_command(c);
    end
    for (int i = 0; i < TASKS; i++) begin
      wait_task(full_tags[i], full[i]);
    end
    wait_idle(20000);
    check_registers();
    c = make_command(NUM_QP - 1, 64, 64, 64, 1, 0, 1'b0);
    late_tag = c.host_tag;
    send_command(c);
    cycles(400);
    if (u_scoreboard.task_of_tag(late_tag) >= 0) begin
      fail("a command was given a task while all 256 were in use");
    end
    respond(full[100], 0);
    respond(full[7], 30);
    wait_task(late_tag, late);
    if (late != full[100] && late != full[7]) begin
      fail($sformatf("the waiting command got task %0d, expected one of the freed tasks %0d and %0d", late, full[7], full[100]));
    end
    wait_idle(20000);
    check_registers();
    for (int i = 0; i < TASKS; i++) begin
      if (i != 100 && i != 7) begin
        respond(full[i], 0);
      end
    end
    respond(late, 0);
    wait_idle(40000);
    check_registers();
  endtask

  // Segments of 16 MiB and more. The walker takes the bytes left in a segment
  // as the segment's end offset less the packet's offset (specification, READ
  // service pipeline), so the READs below put packets in a lower 16 MiB block
  // than their segment's end and let them end at it or run across it, and
  // start packets 256 MiB, 1 GiB and 2 GiB short of the end.
  int large_crossing [4];
  int large_ending [4];
  int large_distant [4];

  // a READ inside the transfer, counted by the segment its packets start in
  function automatic void large_read(int t, longint offset, longint length);
    longint packet;
    longint packet_end;
    longint segment_end;
    longint read_end;
    int mtu;
    int b;
    read_end = offset + length;
    if (offset < longint'(u_scoreboard.tasks[t].unsolicited) || length <= 0
        || read_end > longint'(u_scoreboard.tasks[t].edtl)) begin
      return;
    end
    mtu = mtu_bytes(u_scoreboard.qp_config[int'(u_scoreboard.tasks[t].qp)][2:0]);
    packet = offset;
    while (packet < read_end) begin
      packet_end = packet + longint'(mtu) < read_end ? packet + longint'(mtu) : read_end;
      b = 0;
      segment_end = longint'(u_scoreboard.tasks[t].segment_length[0]);
      while (packet >= segment_end && b < 3) begin
        b++;
        segment_end += longint'(u_scoreboard.tasks[t].segment_length[b]);
      end
      if ((packet >> 24) != (segment_end >> 24) && packet_end == segment_end) begin
        large_ending[b]++;
      end else if ((packet >> 24) != (segment_end >> 24) && packet_end > segment_end) begin
        large_crossing[b]++;
      end else if (segment_end - packet >= 64'h4000_0000) begin
        large_distant[b]++;
      end
      packet = packet_end;
    end
    read(t, offset, int'(length), 1'b0, 0);
  endfunction

  function automatic void large_reads_around(int t, longint segment_start, longint segment_end, logic last);
    longint mtu;
    longint block;
    longint small_block;
    longint offset;
    longint length;
    longint distance;
    mtu = longint'(mtu_bytes(u_scoreboard.qp_config[int'(u_scoreboard.tasks[t].qp)][2:0]));
    block = (segment_end >> 24) << 24;
    small_block = (segment_end >> 16) << 16;
    for (int shape = 0; shape < 16; shape++) begin
      offset = segment_end;
      length = 0;
      case (shape)
        // ending at the segment's end
        0: begin
          offset = segment_end - mtu;
          length = mtu;
        end
        1: begin
          offset = segment_end - 3 * mtu + 17;
          length = 3 * mtu - 17;
        end

        // across the end, from the 16 MiB or 64 KiB block below it
        2: if (segment_end - block < 2 * mtu) begin
          offset = block - 1;
          length = segment_end - block + 2;
        end
        3: if (small_block != block && segment_end - small_block < 2 * mtu) begin
          offset = small_block - 1;
          length = segment_end - small_block + 2;
        end
        4: if (segment_end - block < mtu / 2) begin
          offset = block - mtu / 2 - 2 * mtu;
          length = segment_end + 300 - offset;
        end
        5: begin
          offset = segment_end - 1;
          length = mtu + 1;
        end
        6: begin
          offset = segment_end - 2 * mtu + 3;
          length = 4 * mtu - 3;
        end

        // one 64 KiB block and one 16 MiB block past the segment's start
        7: begin
          offset = segment_start + 64'h1_0123;
          length = 700;
        end
        8: begin
          offset = segment_start + 64'h100_0077;
          length = 700;
        end

        // one packet 256 MiB, 1 GiB or 2 GiB and a little more short of the end
        9, 10, 11, 12, 13, 14: begin
          distance = shape < 11 ? 64'h1000_0000 : (shape < 13 ? 64'h4000_0000 : 64'h8000_0000);
          offset = segment_end - distance - (shape % 2 == 1 ? 16 : mtu / 2);
          length = mtu;
        end

        // the transfer's last bytes, which stop short of a saturated end
        default: if (last) begin
          offset = longint'(u_scoreboard.tasks[t].edtl) - mtu - 5;
          length = mtu + 5;
        end
      endcase
      large_read(t, offset, length);
    end
  endfunction

  task automatic test_large_segments();
    command_t c;
    int t;
    int mtu_code;
    longint first_burst;
    longint segment_end [4];
    longint edtl;
    longint start;
    watchdog_ns = 400000.0;
    for (int b = 0; b < 4; b++) begin
      large_crossing[b] = 0;
      large_ending[b] = 0;
      large_distant[b] = 0;
    end
    for (int k = 0; k < 9; k++) begin
      first_burst = 0;
      case (k)
        // 16 MiB blocks below 256 MiB, with unsolicited data in segment 0
        0: begin
          mtu_code = 5;
          first_burst = 4096;
          edtl = 64'h0C00_0100;
          segment_end = '{64'h0200_0040, 64'h0500_0000, 64'h0B00_07C1, 64'h0C00_0100};
        end

        // 256 MiB and 1 GiB, the last segment longer than the transfer
        1: begin
          mtu_code = 3;
          edtl = 64'h5A00_0000;
          segment_end = '{64'h1000_0100, 64'h3700_0000, 64'h4000_01F0, 64'h5A00_1000};
        end

        // 2 GiB and 3 GiB, the last segment ending at the largest EDTL
        2: begin
          mtu_code = 0;
          edtl = 64'hFFFF_FFFF;
          segment_end = '{64'h8000_0000, 64'h8100_0400, 64'hC000_0040, 64'hFFFF_FFFF};
        end

        // the last segment's end saturates
        3: begin
          mtu_code = 1;
          edtl = 64'hFFFF_F000;
          segment_end = '{64'h2100_0010, 64'h6F00_007F, 64'hEC00_0000, 64'h1_0000_0100};
        end

        // a short segment across a 16 MiB boundary, so one packet crosses two ends
        4: begin
          mtu_code = 4;
          edtl = 64'h0A00_0000;
          segment_end = '{64'h02FF_FC00, 64'h0300_07B8, 64'h0900_0010, 64'h0A00_0000};
        end

        // each segment in turn longer than 2 GiB, some ends just past a 64 KiB boundary
        5: begin
          mtu_code = 5;
          edtl = 64'hC123_0040;
          segment_end = '{64'h8200_0040, 64'h8234_0020, 64'h8300_0000, 64'hC123_0040};
        end
        6: begin
          mtu_code = 2;
          edtl = 64'hC204_0010;
          segment_end = '{64'h0001_0000, 64'h8202_0020, 64'h8203_0000, 64'hC204_0010};
        end
        7: begin
          mtu_code = 5;
          edtl = 64'hF000_0000;
          segment_end = '{64'h0080_0000, 64'h0100_0800, 64'h8300_0040, 64'hF000_0000};
        end
        default: begin
          mtu_code = 4;
          edtl = 64'h8300_0040;
          segment_end = '{64'h0080_0000, 64'h0100_0800, 64'h0200_0000, 64'h8300_0040};
        end
      endcase
      c = make_command(20 + k, edtl, first_burst, 2048, 4, 0, 1'b0);
      c.tagged_base[63] = 1'b0;
      start = 0;
      for (int b = 0; b < 4; b++) begin
        c.segment_length[b] = 32'(segment_end[b] - start);
        start = segment_end[b];
      end
      set_qp(20 + k, mtu_code, 1'b1);
      command_and_wait(c, t);
      start = 0;
      for (int b = 0; b < 4; b++) begin
        large_reads_around(t, start, segment_end[b], b == 3);
        start = segment_end[b];
      end
      respond(t, 0);
      wait_idle(40000);
      set_qp(20 + k, 5, 1'b1);
    end
    $display("large_segments: packets by segment, from a lower 16 MiB block to the end %0d %0d %0d %0d, across it %0d %0d %0d, 1 GiB or more short of it %0d %0d %0d %0d",
             large_ending[0], large_ending[1], large_ending[2], large_ending[3], large_crossing[0], large_crossing[1],
             large_crossing[2], large_distant[0], large_distant[1], large_distant[2], large_distant[3]);
    for (int b = 0; b < 4; b++) begin
      if (large_ending[b] == 0 || (b < 3 && large_crossing[b] == 0) || large_distant[b] == 0) begin
        fail($sformatf("large_segments left a case untried in segment %0d", b));
      end
    end
    check_registers();
  endtask

  // core reset in mid-traffic and at each point of a command
  task automatic mixed_traffic(int length);
    traffic_defaults();
    traffic_qp_count = NUM_QP;
    traffic_error_percent = 5;
    traffic_for(length);
  endtask

  task automatic check_after_core_reset();
    logic [31:0] value;
    for (int q = 0; q < qp_count; q += 9) begin
      expect_register(12'h400 + 12'(4 * q), 32'h0000_0105);
    end
    check_registers();
  endtask

  task automatic test_core_reset();
    command_t c;
    int t;
    int waited;
    watchdog_ns = 400000.0;

    // reads outstanding and a packet half sent
    for (int k = 0; k < 6; k++) begin
      set_qp(random_range(0, NUM_QP - 1), random_range(1, 4), 1'b1);
      apb_write(12'h014, '0);
      mixed_traffic(random_range(300, 2000));
      waited = 0;
      while (!(u_scoreboard.in_packet && u_host.reads_outstanding() != 0) && waited < 4000) begin
        traffic_for(4);
        waited += 4;
      end
      if (waited >= 4000) begin
        fail("no packet was half sent with host reads outstanding");
      end
      #(real'(random_range(0, 999)) * period_ns / 1000.0);
      core_reset(core_reset_ns());
      after_core_reset();
      check_after_core_reset();
      mixed_traffic(1000);
      traffic_drain(40000);
    end

    // reset after each command beat: the sender restarts at beat 0
    for (int beat = 0; beat < 4; beat++) begin
      int seen;
      c = make_command(beat, 6000, 2000, 700, 3, 0, 1'b0);
      wait_idle(20000);
      waited = 0;
      seen = u_scoreboard.commands_seen;
      send_command(c);
      while ((beat == 3 ? u_scoreboard.commands_seen == seen : u_scoreboard.cmd_beat != 2'(beat + 1)) && waited < 1000) begin
        @(posedge core_clk);
        #0.05;
        waited++;
      end
      #(real'(random_range(100, 900)) * period_ns / 1000.0);
      core_reset(core_reset_ns());
      after_core_reset();
      send_command(c);
      command_and_wait(make_command(beat + 10, 3000, 3000, 1000, 2, 0, 1'b0), t);
      respond(t, 0);
      wait_task(c.host_tag, t);
      read(t, 2000, 4000, 1'b0, 0);
      respond(t, 0);
      wait_idle(20000);
    end

    // reset asserted just before an edge at which a transfer is pending
    for (int port = 0; port < 5; port++) begin
      for (int k = 0; k < 2; k++) begin
        logic pending;
        traffic_defaults();
        traffic_aligned = k == 1;
        traffic_for(random_range(200, 1500));
        waited = 0;
        pending = 1'b0;
        traffic_running = 1'b1;
        while (!pending && waited < 5000) begin
          @(posedge core_clk);
          #0.05;
          case (port)
            0: pending = cmd_valid && cmd_ready;
            1: pending = rx_valid && rx_ready;
            2: pending = host_rsp_valid && host_rsp_ready;
            3: pending = host_req_valid && host_req_ready;
            default: pending = tx_valid;
          endcase
          waited++;
        end
        traffic_running = 1'b0;
        if (!pending) begin
          fail($sformatf("no transfer became pending on port %0d", port));
        end
        #(period_ns - 0.25);
        core_reset(core_reset_ns());
        after_core_reset();
        mixed_traffic(500);
        traffic_drain(40000);
      end
    end

    // credits restart after the reset and every one counts
    for (int k = 0; k < 3; k++) begin
      u_transport.credit_limit = k == 0 ? 40 : (k == 1 ? 1 : 1023);
      #(real'(random_range(0, 99)) * 0.1);
      core_reset(core_reset_ns());
      after_core_reset();
      traffic_defaults();
      traffic_aligned = k != 1;
      traffic_for(k == 1 ? 300 : 2000);
      traffic_drain(60000);
      cycles(1100);
      expect_register(12'h00C, 32'(u_transport.credit_limit));
    end
    u_transport.defaults();
    mixed_traffic(1000);
  endtask

  // APB reset in each cycle of a transfer, and after odd and even access counts
  task automatic start_access(logic write, logic [11:0] address, logic [31:0] data);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_may_abandon = 1'b1;
    apb_request = 1'b1;
    #0.01;
  endtask

  task automatic wait_access();
    int waited;
    waited = 0;
    while (apb_request && waited < 2000) begin
      @(posedge apb_clk);
      waited++;
    end
    if (apb_request) begin
      fail("an APB access never completed");
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    int q;
    watchdog_ns = 160000.0;
    mixed_traffic(500);
    traffic_drain(40000);

    // each cycle of a transfer: a QP_CONFIG write, a counter clear and a read
    for (int kind = 0; kind < 3; kind++) begin
      for (int edge_count = 0; edge_count < 10; edge_count++) begin
        for (int phase = 0; phase < 2; phase++) begin
          q = random_range(0, NUM_QP - 1);
          if (kind == 1) begin
            u_transport.send_event(stimulus::other_event(4'd12, 7'(q), event_noise()[127:0]), 0);
            wait_idle(20000);
            start_access(1'b1, 12'h020, random32());
          end else if (kind == 0) begin
            start_access(1'b1, 12'h400 + 12'(4 * q), {23'd0, 1'b1, 5'd0, 3'(random_range(0, 7))});
          end else begin
            start_access(1'b0, 12'h000, '0);
          end
          repeat (edge_count) @(posedge apb_clk);
          #(phase == 0 ? 1.0 : 6.0);
          apb_reset(80.0);
          apb_read(kind == 1 ? 12'h020 : 12'h400 + 12'(4 * q), value);
          if (kind == 0) begin
            set_qp(q, 5, 1'b1);
          end
          if (kind == 1) begin
            apb_write(12'h020, '0);
            traffic_for(40);
          end
        end
      end
    end
    traffic_drain(40000);

    // an APB reset alone after an odd or an even number of completed accesses
    for (int accesses = 1; accesses <= 4; accesses++) begin
      for (int i = 1; i < accesses; i++) begin
        apb_read(12'h000, value);
      end
      apb_write(12'h020, random32());
      for (int i = 0; i < 3; i++) begin
        u_transport.send_event(stimulus::other_event(4'd5, 7'(i), event_noise()[127:0]), 0);
      end
      wait_idle(20000);
      #(real'(random_range(0, 90)) * 0.1);
      apb_reset(80.0);
      expect_register(12'h020, 32'd3);
      expect_register(12'h000, 32'h4957_4501);
    end

    // core registers keep their values through an APB reset
    for (int k = 0; k < 4; k++) begin
      q = random_range(0, NUM_QP - 1);
      set_qp(q, random_range(1, 5), 1'b1);
      mixed_traffic(random_range(200, 800));
      #(real'(random_range(0, 99)) * 0.1);
      apb_reset(80.0 + real'(random_range(0, 50)));
      apb_read(12'h400 + 12'(4 * q), value);
      mixed_traffic(300);
    end
    traffic_drain(40000);
    check_registers();
  endtask

  // each reset at its minimum length in each cycle of an APB transfer, alone
  // and together, and the first access after it
  task automatic test_resets();
    logic [31:0] value;
    int q;
    watchdog_ns = 160000.0;
    for (int which = 0; which < 3; which++) begin
      for (int edge_count = 0; edge_count < 12; edge_count++) begin
        q = random_range(0, NUM_QP - 1);
        mixed_traffic(random_range(20, 200));
        start_access(edge_count % 2 == 0, edge_count % 3 == 0 ? 12'h008 : 12'h400 + 12'(4 * q),
                     {23'd0, 1'b0, 5'd0, 3'(random_range(0, 7))});
        repeat (edge_count) @(posedge apb_clk);
        #(real'(random_range(1, 99)) * 0.1);
        case (which)
          0: core_reset(core_reset_ns());
          1: both_resets(core_reset_ns());
          default: begin
            fork
              core_reset(core_reset_ns());
              begin
                #(real'(random_range(0, 400)) * 0.1);
                apb_reset(80.0);
              end
            join
          end
        endcase
        if (which == 0) begin
          wait_access();
        end
        after_core_reset();
        apb_read(12'h400 + 12'(4 * q), value);
        check_registers();
      end
    end

    // an access that starts while the core is in reset fails, also once the reset ends
    for (int k = 0; k < 6; k++) begin
      q = random_range(0, NUM_QP - 1);
      mixed_traffic(random_range(20, 200));
      core_rst_n = 1'b0;
      #(10.0 + 12.0 * real'(k));
      start_access(k % 2 == 0, 12'h400 + 12'(4 * q), 32'h0000_0001);
      #(core_reset_ns() - 10.0 - 12.0 * real'(k));
      core_rst_n = 1'b1;
      wait_access();
      after_core_reset();
      expect_register(12'h400 + 12'(4 * q), 32'h0000_0105);
    end

    // A core reset at every point of an access's handshake, in steps of 1.3 ns
    // over nine apb_clk periods, six apb_clk periods or more after the last
    // reset ended: the access completes normally when it ends on one of the
    // first three apb_clk edges after the assertion, and otherwise ends with
    // PSLVERR on the fourth (the scoreboard checks which).
    for (int k = 0; k < 70; k++) begin
      q = random_range(0, NUM_QP - 1);
      #60.0;
      case (k % 3)
        0: start_access(1'b1, 12'h400 + 12'(4 * q), {23'd0, 1'b1, 5'd0, 3'(random_range(0, 7))});
        1: start_access(1'b0, 12'h400 + 12'(4 * q), '0);
        default: start_access(1'b1, 12'h000, random32());
      endcase
      #(1.3 * real'(k));
      core_reset(core_reset_ns());
      wait_access();
      after_core_reset();
    end

    // the first access starts in the first apb_clk cycle after each reset ends
    for (int which = 0; which < 3; which++) begin
      for (int k = 0; k < 4; k++) begin
        mixed_traffic(random_range(50, 600));
        #(real'(random_range(0, 99)) * 0.1);
        case (which)
          0: core_reset(core_reset_ns());
          1: apb_reset(80.0);
          default: both_resets(core_reset_ns());
        endcase
        apb_read(k % 2 == 0 ? 12'h000 : 12'h404, value);
        if (which != 1) begin
          after_core_reset();
        end
        check_registers();
      end
    end
    mixed_traffic(1000);
  endtask

  // A second core reset in each of the first six apb_clk cycles after a core
  // reset ends, while an access whose setup phase is the first cycle after the
  // release is in flight. Every access here must end within
  // RELEASE_ACCESS_CYCLES apb_clk cycles of the start of its setup phase, so
  // that a port that hangs fails at once. The interface specification (Core
  // reset) lets an access in progress at an assertion end no later than the
  // fourth apb_clk edge after it, also when the previous reset ended shortly
  // before.
  localparam int RELEASE_ACCESS_CYCLES = 16;
  localparam int RELEASE_END_EDGE = 4;

  int release_access_worst;

  task automatic begin_access(logic write, logic [11:0] address, logic [31:0] data);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_may_abandon = 1'b0;
    apb_request = 1'b1;
  endtask

  // edge 1 starts the setup phase, end_edge is the edge that sampled apb_pready
  task automatic access_end(output int end_edge, output logic ended);
    end_edge = 0;
    while (apb_request && end_edge <= RELEASE_ACCESS_CYCLES) begin
      @(posedge apb_clk);
      end_edge++;
      #0.1;
    end
    ended = !apb_request;
    if (!ended) begin
      fail($sformatf("APB %s at %03h still in progress %0d apb_clk cycles after its setup phase began",
                     access_name(apb_request_write), apb_request_address, RELEASE_ACCESS_CYCLES));
    end else if (end_edge - 1 > release_access_worst) begin
      release_access_worst = end_edge - 1;
    end
  endtask

  task automatic expect_access(logic write, logic [11:0] address, logic [31:0] data, logic [31:0] expected);
    int end_edge;
    logic ended;
    begin_access(write, address, data);
    access_end(end_edge, ended);
    if (!ended) begin
      return;
    end
    if (apb_result_error) begin
      fail($sformatf("APB %s at %03h after the second core reset ended with PSLVERR", access_name(write), address));
    end else if (!write && apb_result_data != expected) begin
      fail($sformatf("register %03h reads %08h after the second core reset, expected %08h", address, apb_result_data,
                     expected));
    end
  endtask

  task automatic test_reset_after_release();
    int normal_count [1:6];
    int error_count [1:6];
    int latest_edge [1:6];
    logic write;
    logic [11:0] address;
    logic [31:0] written;
    logic [31:0] rewritten;
    int q;
    int end_edge;
    logic ended;
    real offset;
    watchdog_ns = 200000.0;
    release_access_worst = 0;
    for (int k = 1; k <= 6; k++) begin
      normal_count[k] = 0;
      error_count[k] = 0;
      latest_edge[k] = 0;
    end

    // second reset just after an edge, mid-cycle and just before an edge of cycle k;
    // the access writes QP_CONFIG[q], reads ID, writes again, then reads QP_CONFIG[q]
    for (int k = 1; k <= 6; k++) begin
      for (int phase = 0; phase < 3; phase++) begin
        for (int kind = 0; kind < 4; kind++) begin
          offset = phase == 0 ? 0.2 : (phase == 1 ? 5.0 : 9.8);
          q = random_range(0, NUM_QP - 1);
          written = {23'd0, 1'(random32()), 5'd0, 3'(random_range(1, 4))};
          write = kind % 2 == 0;
          address = kind == 1 ? 12'h000 : 12'h400 + 12'(4 * q);
          mixed_traffic(random_range(20, 200));

          // first reset, asserted 3 or 8.5 ns after an apb_clk edge
          @(posedge apb_clk);
          #((k + phase + kind) % 2 == 0 ? 3.0 : 8.5);
          core_reset(core_reset_ns());

          begin_access(write, address, write ? written : 32'd0);
          fork
            access_end(end_edge, ended);
            begin
              repeat (k) @(posedge apb_clk);
              #(offset);
              if (!apb_request) begin
                fail($sformatf("the APB %s ended before the second core reset in cycle %0d", access_name(write), k));
              end
              core_reset(core_reset_ns());
            end
          join
          if (!ended) begin
            return;
          end
          $display("reset_after_release: second reset %0.1f ns into cycle %0d, APB %s at %03h ended on edge %0d after it with PSLVERR %0d",
                   offset, k, access_name(write), address, end_edge - k, apb_result_error);

          // the access in flight
          if (end_edge - k > RELEASE_END_EDGE) begin
            fail($sformatf("APB %s at %03h ended on apb_clk edge %0d after the second core reset asserted, at the latest edge %0d",
                           access_name(write), address, end_edge - k, RELEASE_END_EDGE));
          end
          if (k == 1 && !apb_result_error) begin
            fail($sformatf("APB %s at %03h, whose setup phase was sampled in core reset, ended without PSLVERR",
                           access_name(write), address));
          end
          if (!apb_result_error && !write) begin
            if (apb_result_data != (kind == 1 ? 32'h4957_4501 : 32'h0000_0105)) begin
              fail($sformatf("APB read at %03h in flight at the second core reset returned %08h", address,
                             apb_result_data));
            end
          end
          if (apb_result_error) begin
            error_count[k]++;
          end else begin
            normal_count[k]++;
          end
          if (end_edge - k > latest_edge[k]) begin
            latest_edge[k] = end_edge - k;
          end

          // The first access starts in cycle 1 after the release. QP_CONFIG[q]
          // must hold its reset value, with nothing of the write in flight.
          expect_access(1'b0, 12'h400 + 12'(4 * q), 32'd0, 32'h0000_0105);
          after_core_reset();
          rewritten = {23'd0, 1'b1, 5'd0, 3'(random_range(1, 4))};
          expect_access(1'b1, 12'h400 + 12'(4 * q), rewritten, 32'd0);
          expect_access(1'b0, 12'h000, 32'd0, 32'h4957_4501);
          expect_access(1'b0, 12'h400 + 12'(4 * q), 32'd0, rewritten);
          expect_access(1'b0, 12'h400 + 12'(4 * ((q + 1) % NUM_QP)), 32'd0, 32'h0000_0105);
        end
      end
    end
    for (int k = 1; k <= 6; k++) begin
      $display("reset_after_release: second reset in cycle %0d: %0d accesses completed normally, %0d with PSLVERR, the last on edge %0d",
               k, normal_count[k], error_count[k], latest_edge[k]);
    end
    $display("reset_after_release: longest access %0d apb_clk cycles, bound %0d", release_access_worst,
             RELEASE_ACCESS_CYCLES);

    // traffic again
    mixed_traffic(1000);
    traffic_drain(40000);
    check_registers();
  endtask

  // backpressure on every port
  task automatic test_backpressure();
    command_t c;
    int t;
    int waited;
    real gbps;
    real gbps_lowest;
    watchdog_ns = 200000.0;

    // host_req_ready toggles every cycle
    u_host.request_ready_mode = 1;
    mixed_traffic(2500);
    traffic_drain(40000);
    u_host.request_ready_mode = 2;
    u_host.response_gap_percent = 30;
    u_host.command_gap_percent = 30;
    u_transport.beat_gap_percent = 30;
    mixed_traffic(2500);
    traffic_drain(40000);
    u_host.defaults();
    u_transport.defaults();

    // credits at a fraction of full rate and with small limits
    for (int mode = 1; mode < 4; mode++) begin
      u_transport.credit_mode = mode;
      u_transport.credit_percent = 20;
      u_transport.credit_limit = mode == 3 ? 3 : 100;
      mixed_traffic(1500);
      traffic_drain(60000);
    end
    u_transport.defaults();

    // The slowest host the bench models, aligned traffic at the smallest
    // path MTU: short packets keep more of them in flight, yet the transmit
    // rate must still reach the target.
    for (int q = 0; q < qp_count; q++) begin
      set_qp(q, 1, 1'b1);
    end
    u_host.latency_min = 32;
    u_host.latency_max = 32;
    traffic_defaults();
    traffic_aligned = 1'b1;
    traffic_qp_count = 24;
    traffic_awaiting_max = 6;
    traffic_backlog = 48;
    traffic_for(2000);
    gbps_lowest = 1000.0;
    for (int window = 0; window < 4; window++) begin
      measure_throughput(4000, gbps);
      if (gbps < gbps_lowest) begin
        gbps_lowest = gbps;
      end
    end
    $display("tx_gbps at MTU 256 with 32 cycles of host latency, lowest of four windows: %0.1f", gbps_lowest);
    if (gbps_lowest < TX_GBPS_TARGET) begin
      fail($sformatf("throughput %0.1f Gb/s at MTU 256, the target is %0.1f", gbps_lowest, TX_GBPS_TARGET));
    end
    traffic_drain(40000);
    u_host.defaults();
    for (int q = 0; q < qp_count; q++) begin
      set_qp(q, 5, 1'b1);
    end

    // a disabled QP holds its READs until the inbound queue of 128 is full
    c = make_command(20, 65536, 0, 4096, 2, 0, 1'b0);
    command_and_wait(c, t);
    set_qp(20, 1, 1'b0);
    for (int i = 0; i < 140; i++) begin
      read(t, longint'(i) * 64, random_range(1, 64), 1'b0, 0);
    end
    waited = 0;
    while (u_scoreboard.pending_entries(20) < 128 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_scoreboard.pending_entries(20) < 128) begin
      fail($sformatf("rx was held off after %0d READs for a disabled QP, the queue holds 128", u_scoreboard.pending_entries(20)));
    end
    cycles(600);
    set_qp(20, 2, 1'b1);
    respond(t, 0);
    wait_idle(40000);
    mixed_traffic(1000);
  endtask

  // every QP with work gets one packet per turn, at MTU 256
  task automatic round_robin();
    command_t c;
    int t [NUM_QP];
    logic [23:0] tags [NUM_QP];
    int order [NUM_QP];
    int length [NUM_QP];
    int swap;
    int k;
    for (int q = 0; q < qp_count; q++) begin
      set_qp(q, 1, 1'b1);
      c = make_command(q, 16384, 0, 4096, 1, 0, 1'b0);
      tags[q] = c.host_tag;
      send_command(c);
    end
    for (int q = 0; q < qp_count; q++) begin
      wait_task(tags[q], t[q]);
      order[q] = q;
    end
    wait_idle(20000);

    // READs arrive in a shuffled order, with lengths that end at different turns
    for (int i = qp_count - 1; i > 0; i--) begin
      k = random_range(0, i);
      swap = order[i];
      order[i] = order[k];
      order[k] = swap;
    end
    for (int q = 0; q < qp_count; q++) begin
      length[q] = random_range(1500, 9000);
      turn_left[q] = packets_of(length[q], q);
      turn_started[q] = 1'b0;
      for (int a = 0; a < NUM_QP; a++) begin
        turn_since[q][a] = 0;
      end
    end
    turn_check = 1'b1;
    for (int i = 0; i < qp_count; i++) begin
      read(t[order[i]], longint'(random_range(0, 16384 - length[order[i]])), length[order[i]], 1'b0, 0);
    end
    wait_idle(40000);
    turn_check = 1'b0;
    for (int q = 0; q < qp_count; q++) begin
      if (turn_left[q] != 0) begin
        fail($sformatf("QP %0d still had %0d packets of its READ to send", q, turn_left[q]));
      end
      respond(t[q], 0);
      set_qp(q, 5, 1'b1);
    end
    wait_idle(20000);
  endtask

  // the register map, per-QP settings and the counters
  task automatic test_registers();
    command_t c;
    int t;
    logic [31:0] value;
    logic [31:0] written [NUM_QP];
    logic [23:0] tags [5];
    logic error;
    int mtu_qp;
    int disabled_qp;
    int change_qp;
    int counter_qp;
    int status_qp;
    watchdog_ns = 130000.0;
    mtu_qp = NUM_QP - 2;
    disabled_qp = NUM_QP - 1;
    change_qp = NUM_QP / 2;
    counter_qp = NUM_QP / 2 + 1;
    status_qp = NUM_QP / 2 + 3;
    check_registers();

    // read-only registers refuse writes and keep their values
    for (int a = 0; a < 16; a += 4) begin
      apb(1'b1, 12'(a), random32(), value, error);
    end
    check_registers();

    // addresses outside the map
    for (int i = 0; i < 10; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h024;
        1: address = 12'h028;
        2: address = 12'h100;
        3: address = 12'h3FC;
        4: address = 12'h400 + 12'(4 * NUM_QP);
        5: address = 12'h400 + 12'(4 * NUM_QP) + 12'h004;
        6: address = NUM_QP < 128 ? 12'h5FC : 12'h7FC;
        7: address = 12'h600;
        8: address = 12'h800;
        default: address = 12'hFFC;
      endcase
      apb(1'b0, address, '0, value, error);
      apb(1'b1, address, random32(), value, error);
    end

    // every QP_CONFIG keeps its own value, with the enable written both ways;
    // bits outside the fields read 0
    for (int pass = 0; pass < 2; pass++) begin
      for (int q = 0; q < qp_count; q++) begin
        written[q] = random32();
        written[q][8] = q % 2 != pass;
        apb_write(12'h400 + 12'(4 * q), written[q]);
      end
      for (int q = 0; q < qp_count; q++) begin
        expect_register(12'h400 + 12'(4 * q), written[q] & 32'h0000_0107);
      end
    end
    for (int q = qp_count - 1; q >= 0; q--) begin
      apb_write(12'h400 + 12'(4 * q), 32'h0000_0105);
    end

    // each MTU code on READs of 5000 bytes
    c = make_command(mtu_qp, 65536, 0, 4096, 4, 0, 1'b0);
    command_and_wait(c, t);
    for (int code = 0; code < 8; code++) begin
      set_qp(mtu_qp, code, 1'b1);
      expect_register(12'h400 + 12'(4 * mtu_qp), 32'h0000_0100 | 32'(code));
      read(t, longint'(code) * 5000, 5000, 1'b0, 0);
      wait_idle(20000);
    end
    respond(t, 0);

    // a disabled QP sends nothing until it is enabled again
    set_qp(disabled_qp, 5, 1'b0);
    c = make_command(disabled_qp, 65536, 0, 4096, 4, 0, 1'b0);
    send_command(c);
    wait_task(c.host_tag, t);
    read(t, 0, 9000, 1'b0, 0);
    read(t, 9000, 1, 1'b0, 0);
    read(t, 0, 70000, 1'b0, 0);
    respond(t, 0);
    cycles(1500);
    check_registers();
    set_qp(disabled_qp, 5, 1'b1);
    wait_idle(20000);
    check_registers();

    // a new MTU applies from the next packet of a READ in service
    c = make_command(change_qp, 65536, 0, 4096, 4, 0, 1'b0);
    command_and_wait(c, t);
    set_qp(change_qp, 1, 1'b1);
    next_psn[change_qp] = 24'hFFFFF0;
    read(t, 0, 16384, 1'b0, 0);
    read(t, 16384, 16384, 1'b0, 0);
    cycles(100);
    set_qp(change_qp, 5, 1'b1);
    wait_idle(20000);
    set_qp(change_qp, 1, 1'b1);
    read(t, 32768, 16384, 1'b0, 0);
    cycles(200);
    set_qp(change_qp, 1, 1'b0);
    cycles(1500);
    set_qp(change_qp, 3, 1'b1);
    respond(t, 0);
    wait_idle(20000);

    round_robin();

    // counters: count, clear, count again
    for (int round = 0; round < 2; round++) begin
      c = make_command(counter_qp, 4096, 0, 4096, 1, 0, 1'b0);
      command_and_wait(c, t);
      for (int i = 0; i <= round; i++) begin
        if (NUM_QP < 128) begin
          send_command(make_command(outside_qp(i), 100, 0, 100, 1, 0, 1'b0));
        end
        c = make_command(counter_qp + 1, 100, 100, 0, 1, 0, 1'b0);
        send_command(c);
        read(t, 5000, 1, 1'b0, 0);
        respond_raw(counter_qp, {FORGED_TAG_BASE, 8'd1}, 0);
        u_transport.send_event(stimulus::other_event(4'd15, 7'(counter_qp), event_noise()[127:0]), 0);
      end
      respond(t, 0);
      wait_idle(20000);
      check_registers();
      for (int i = 0; i < 5; i++) begin
        apb_write(12'h010 + 12'(4 * i), '1);
        check_registers();
      end
    end

    // tasks in use and credits held
    for (int i = 0; i < 5; i++) begin
      c = make_command(status_qp + i, 100, 0, 100, 1, 0, 1'b0);
      tags[i] = c.host_tag;
      send_command(c);
    end
    wait_idle(20000);
    check_registers();
    expect_register(12'h008, 32'd5);
    expect_register(12'h00C, 32'd1023);
    for (int i = 0; i < 5; i++) begin
      respond(u_scoreboard.task_of_tag(tags[i]), 0);
    end
    wait_idle(20000);
    expect_register(12'h008, 32'd0);
    u_transport.credit_limit = 200;
    mixed_traffic(1000);
    traffic_drain(40000);
    check_registers();
    u_transport.defaults();
  endtask

  // everything at random, with resets of either domain at any time
  task automatic test_random();
    int q;
    logic [31:0] value;
    watchdog_ns = 220000.0;
    for (int round = 0; round < 14; round++) begin
      traffic_defaults();
      traffic_qp_count = NUM_QP;
      traffic_error_percent = random_range(0, 15);
      traffic_aligned = chance(20);
      traffic_awaiting_max = random_range(1, 8);
      u_host.request_ready_mode = chance(70) ? 0 : random_range(1, 2);
      u_host.response_gap_percent = chance(70) ? 0 : random_range(1, 40);
      u_host.command_gap_percent = chance(70) ? 0 : random_range(1, 40);
      u_host.latency_min = random_range(24, 32);
      u_host.latency_max = random_range(u_host.latency_min, 32);
      u_transport.beat_gap_percent = chance(70) ? 0 : random_range(1, 40);
      u_transport.credit_mode = chance(60) ? 0 : random_range(1, 3);
      u_transport.credit_percent = random_range(10, 90);
      u_transport.credit_limit = chance(70) ? 1023 : random_range(1, 200);
      for (int k = 0; k < 4; k++) begin
        q = random_range(0, NUM_QP - 1);
        set_qp(q, random_range(0, 7), !chance(10));
      end
      traffic_for(random_range(500, 2000));
      case (random_range(0, 5))
        0: begin
          #(real'(random_range(0, 999)) * 0.01);
          core_reset(core_reset_ns() + real'(random_range(0, 20)));
          after_core_reset();
        end
        1: begin
          #(real'(random_range(0, 999)) * 0.01);
          apb_reset(80.0 + real'(random_range(0, 20)));
        end
        2: begin
          #(real'(random_range(0, 999)) * 0.01);
          both_resets(core_reset_ns());
          after_core_reset();
        end
        3: begin
          apb_read(12'h000 + 12'(4 * random_range(0, 8)), value);
        end
        default: begin
        end
      endcase
      for (int q2 = 0; q2 < qp_count; q2++) begin
        if (!u_scoreboard.qp_config[q2][8]) begin
          set_qp(q2, random_range(1, 5), 1'b1);
        end
      end
      traffic_for(random_range(200, 1000));
      if (chance(30)) begin
        traffic_drain(60000);
        check_registers();
      end
    end
    u_host.defaults();
    u_transport.defaults();
    traffic_drain(60000);
    check_registers();
  endtask


  // run selection
  initial begin
    qp_count = NUM_QP;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    ending = 1'b0;
    core_cycle = '0;
    latency_worst = 0;
    rate_within_packet = 0;
    rate_between_packets = 0;
    latency_last = -1;
    latency_armed = 1'b0;
    latency_rx_second = 1'b0;
    latency_start = '1;
    traffic_defaults();
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus::seed(seed);
    stimulus::use_noise = test_name != "workload" && test_name != "latency";
    for (int q = 0; q < qp_count; q++) begin
      next_psn[q] = 24'(random32());
    end
    watchdog_ns = 1000000.0;
    test_start_ns = 0.0;
    $display("bench run test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);

    // both resets at their minimum length to start
    #0.3;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(core_reset_ns());
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cycles(8);

    // +test= names one test, or several separated by commas, run in order
    // (the bench has at most twelve runs)
    test_list = test_name;
    while (test_list.len() != 0) begin
      int comma;
      string name;
      comma = -1;
      for (int k = 0; k < test_list.len() && comma < 0; k++) begin
        if (test_list[k] == ",") begin
          comma = k;
        end
      end
      if (comma < 0) begin
        name = test_list;
        test_list = "";
      end else begin
        name = test_list.substr(0, comma - 1);
        test_list = test_list.substr(comma + 1, test_list.len() - 1);
      end
      test_start_ns = $realtime;
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "read_hazards": test_read_hazards();
        "forwarding": test_forwarding();
        "errors": test_errors();
        "zero_length_order": test_zero_length_order();
        "zero_length_keys": test_zero_length_keys();
        "zero_length_wrong_qp": test_zero_length_wrong_qp();
        "zero_length_limits": test_zero_length_limits();
        "zero_length_traffic": test_zero_length_traffic();
        "pdus": test_pdus();
        "large_segments": test_large_segments();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "resets": test_resets();
        "reset_after_release": test_reset_after_release();
        "backpressure": test_backpressure();
        "registers": test_registers();
        "random": test_random();
        default: fail($sformatf("unknown test %s", name));
      endcase
    end

    wait_idle(40000);
    check_registers();
    u_scoreboard.final_check();
    ending = 1'b1;
    $display("bench end: %0d packets, %0d NAKs, %0d READs served and %0d of length 0, %0d tx beats, %0d core cycles",
             u_scoreboard.packets_sent, u_scoreboard.naks_sent, u_scoreboard.reads_accepted,
             u_scoreboard.empty_reads_accepted, u_scoreboard.tx_beats, core_cycle);
    if (u_scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", u_scoreboard.errors);
    end
    $finish;
  end

  // stop at the first error
  always @(posedge core_clk) begin
    if (u_scoreboard.errors != 0 && !ending) begin
      ending = 1'b1;
      $display("BENCH FAIL: stopped at the first error");
      $finish;
    end
  end

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime - test_start_ns > watchdog_ns && !ending) begin
        ending = 1'b1;
        $display("ERROR watchdog: test %s still running at %0.0f ns", test_name, $realtime);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

endmodule
