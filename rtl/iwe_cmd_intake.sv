module iwe_cmd_intake
  import iwe_pkg::*;
#(
  parameter int NUM_QP = 64
) (
  input  logic          clock,
  input  logic          reset_n,

  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [255:0]  cmd_data,

  output logic          intake_write_valid,
  input  logic          intake_write_grant,
  output intake_write_t intake_write,

  input  logic          pdu_job_ready,
  output pdu_job_t      pdu_job,

  input  logic          walk_done_valid,
  input  walk_done_t    walk_done,

  output logic [8:0]    tasks_in_use,
  output count_events_t events
);

  typedef enum logic [1:0] {
    TASK_FREE,
    TASK_ACTIVE,
    TASK_FINAL_PDU_TAKEN,
    TASK_RETIRE_TAKEN
  } task_state_t;

  logic beat_valid;
  logic beat_ready;
  logic [255:0] beat;
  logic beat_take;
  logic [1:0] beat_index;

  logic descriptor_complete;
  logic [6:0] command_qp;
  logic [2:0] command_attributes;
  logic [23:0] command_host_tag;
  logic [63:0] command_lun;
  logic [127:0] command_cdb;
  logic [31:0] command_edtl;
  logic [31:0] command_cmd_sn;
  logic [31:0] command_exp_stat_sn;
  logic [23:0] command_first_burst;
  logic [23:0] command_max_segment_length;
  logic [63:0] command_tagged_base;
  logic [23:0] command_unsolicited;
  segment_t [3:0] command_segments;

  logic [31:0] beat_edtl;
  logic [23:0] beat_first_burst;
  logic [31:0] low_length;
  logic [31:0] high_length;
  logic low_length_used;
  logic high_length_used;
  logic [31:0] low_length_kept;
  logic [31:0] high_length_kept;
  logic later_segments_used;
  logic [32:0] leading_total;
  logic [33:0] trailing_start;
  logic [33:0] trailing_end;
  logic [32:0] trailing_total;
  logic [33:0] edtl_shortfall;

  logic qp_out_of_range;
  logic segments_short;
  logic command_refused;
  logic command_accepted;

  logic command_pending;
  logic task_allocated;
  logic allocate;
  logic release_task;
  logic intake_write_fire;
  logic [7:0] command_task_index;
  logic [23:0] key_tag;

  task_state_t task_state [TASKS];
  task_state_t done_state;
  task_state_t done_next_state;
  logic [TASKS-1:0] free_tasks;
  logic [15:0] free_groups;
  logic [3:0] free_group_low [16];
  logic [3:0] free_group;
  logic [7:0] free_index;
  logic [7:0] next_free_task;
  logic free_task_found;

  logic done_valid;
  walk_done_t done;
  logic final_pdu_now;
  logic retire_now;

  logic qp_dropped_event;
  logic cmd_refused_event;

  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    lowest_set = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 4'(i);
      end
    end
  endfunction

  function automatic logic [31:0] saturated(input logic [33:0] offset);
    return (offset[33:32] != 2'b00) ? '1 : offset[31:0];
  endfunction

  // command port
  iwe_skid_buffer #(
    .WIDTH (256)
  ) u_cmd_buffer (
    .clock     (clock),
    .reset_n   (reset_n),
    .in_valid  (cmd_valid),
    .in_ready  (cmd_ready),
    .in_data   (cmd_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  // Every beat loads the write registers directly, so the next descriptor
  // waits in the buffer until this one is written or dropped.
  assign beat_ready = ~descriptor_complete & ~command_pending;
  assign beat_take = beat_valid & beat_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_index <= '0;
      descriptor_complete <= 1'b0;
    end else begin
      if (beat_take) begin
        beat_index <= beat_index + 2'd1;
      end
      descriptor_complete <= beat_take & (beat_index == 2'd3);
    end
  end

  // beat 0 and beat 1 fields
  assign beat_edtl = beat[31:0];
  assign beat_first_burst = beat[119:96];

  always_ff @(posedge clock) begin
    if (beat_take && beat_index == 2'd0) begin
      command_qp <= beat[6:0];
      command_attributes <= beat[10:8];
      command_host_tag <= beat[47:24];
      command_lun <= beat[127:64];
      command_cdb <= beat[255:128];
    end
    if (beat_take && beat_index == 2'd1) begin
      command_edtl <= beat_edtl;
      command_cmd_sn <= beat[63:32];
      command_exp_stat_sn <= beat[95:64];
      command_first_burst <= beat_first_burst;
      command_max_segment_length <= beat[151:128];
      command_tagged_base <= beat[223:160];
      command_unsolicited <= (beat_edtl < {8'd0, beat_first_burst}) ? beat_edtl[23:0] : beat_first_burst;
    end
  end

  // segment lengths and start offsets
  assign low_length = beat[95:64];
  assign high_length = beat[223:192];
  assign low_length_used = (beat_index == 2'd2) | later_segments_used;
  assign high_length_used = low_length_used & (low_length != '0);
  assign low_length_kept = low_length_used ? low_length : '0;
  assign high_length_kept = high_length_used ? high_length : '0;

  // Offsets at or beyond 2^32 are stored as all ones. No buffer offset
  // reaches them, so the walker never selects a segment that starts there,
  // and a segment that ends there is never read to its stored end.
  assign trailing_start = {1'b0, leading_total} + {2'b00, low_length_kept};
  assign trailing_end = trailing_start + {2'b00, high_length_kept};

  always_ff @(posedge clock) begin
    if (beat_take && beat_index == 2'd2) begin
      later_segments_used <= high_length_used & (high_length != '0);
      leading_total <= {1'b0, low_length_kept} + {1'b0, high_length_kept};
      command_segments[0].start_offset <= '0;
      command_segments[0].end_offset <= low_length_kept;
      command_segments[0].host_address <= beat[63:0];
      command_segments[1].start_offset <= low_length_kept;
      command_segments[1].end_offset <= saturated(34'({1'b0, low_length_kept} + {1'b0, high_length_kept}));
      command_segments[1].host_address <= beat[191:128];
    end
    if (beat_take && beat_index == 2'd3) begin
      trailing_total <= {1'b0, low_length_kept} + {1'b0, high_length_kept};
      edtl_shortfall <= {2'b00, command_edtl} - {1'b0, leading_total};
      command_segments[2].start_offset <= saturated({1'b0, leading_total});
      command_segments[2].end_offset <= saturated(trailing_start);
      command_segments[2].host_address <= beat[63:0];
      command_segments[3].start_offset <= saturated(trailing_start);
      command_segments[3].end_offset <= saturated(trailing_end);
      command_segments[3].host_address <= beat[191:128];
    end
  end

  // intake rules, in order
  assign qp_out_of_range = {1'b0, command_qp} >= 8'(NUM_QP);
  assign segments_short = ~edtl_shortfall[33] & ({1'b0, trailing_total} < edtl_shortfall);
  assign command_refused = (command_host_tag == '1) | segments_short | ((command_unsolicited != '0) & (command_max_segment_length == '0));
  assign command_accepted = descriptor_complete & ~qp_out_of_range & ~command_refused;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      qp_dropped_event <= 1'b0;
      cmd_refused_event <= 1'b0;
    end else begin
      qp_dropped_event <= descriptor_complete & qp_out_of_range;
      cmd_refused_event <= descriptor_complete & ~qp_out_of_range & command_refused;
    end
  end

  assign events.cmd_refused = cmd_refused_event;
  assign events.qp_dropped = qp_dropped_event;
  assign events.read_rejected = 1'b0;
  assign events.response_dropped = 1'b0;
  assign events.event_dropped = 1'b0;

  // task allocation and the intake write
  assign allocate = (command_accepted | (command_pending & ~task_allocated)) & free_task_found;
  assign intake_write_fire = intake_write_valid & intake_write_grant;

  always_ff @(posedge clock) begin
    if (allocate) begin
      command_task_index <= next_free_task;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      command_pending <= 1'b0;
      task_allocated <= 1'b0;
      intake_write_valid <= 1'b0;
      key_tag <= '0;
    end else begin
      if (command_accepted) begin
        command_pending <= 1'b1;
      end
      if (allocate) begin
        task_allocated <= 1'b1;
        intake_write_valid <= pdu_job_ready;
      end else if (task_allocated && pdu_job_ready) begin
        intake_write_valid <= 1'b1;
      end
      if (intake_write_fire) begin
        command_pending <= 1'b0;
        task_allocated <= 1'b0;
        intake_write_valid <= 1'b0;
        key_tag <= key_tag + 24'd1;
      end
    end
  end

  // lowest free task, as 16 groups of 16
  always_comb begin
    for (int t = 0; t < TASKS; t++) begin
      free_tasks[t] = task_state[t] == TASK_FREE;
    end
    for (int group = 0; group < 16; group++) begin
      free_groups[group] = |free_tasks[16*group +: 16];
      free_group_low[group] = lowest_set(free_tasks[16*group +: 16]);
    end
    free_group = lowest_set(free_groups);
    free_index = {free_group, free_group_low[free_group]};
  end

  // The next free task is registered, so it still shows a task in the cycle
  // after that task is allocated. Allocations are at least six cycles apart
  // (one per four-beat descriptor), so the stale value is never used.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free_task_found <= 1'b0;
    end else begin
      free_task_found <= |free_groups;
    end
    next_free_task <= free_index;
  end

  // task release after both the final PDU and the retire marker were walked
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= walk_done_valid;
    end
    done <= walk_done;
  end

  assign done_state = task_state[done.task_index];
  assign final_pdu_now = (done_state == TASK_FINAL_PDU_TAKEN) | done.pdu_last;
  assign retire_now = (done_state == TASK_RETIRE_TAKEN) | done.retire;
  assign release_task = done_valid & final_pdu_now & retire_now;

  always_comb begin
    if (final_pdu_now && retire_now) begin
      done_next_state = TASK_FREE;
    end else if (final_pdu_now) begin
      done_next_state = TASK_FINAL_PDU_TAKEN;
    end else if (retire_now) begin
      done_next_state = TASK_RETIRE_TAKEN;
    end else begin
      done_next_state = done_state;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int t = 0; t < TASKS; t++) begin
        task_state[t] <= TASK_FREE;
      end
      tasks_in_use <= '0;
    end else begin
      if (done_valid) begin
        task_state[done.task_index] <= done_next_state;
      end
      if (allocate) begin
        task_state[next_free_task] <= TASK_ACTIVE;
      end
      tasks_in_use <= tasks_in_use + {8'd0, allocate} - {8'd0, release_task};
    end
  end

  // intake write
  assign intake_write.task_index = command_task_index;
  assign intake_write.context_word.reserved = '0;
  assign intake_write.context_word.unsolicited = command_unsolicited;
  assign intake_write.context_word.burst_account = {8'd0, command_unsolicited};
  assign intake_write.context_word.edtl = command_edtl;
  assign intake_write.context_word.reserved_qp = 1'b0;
  assign intake_write.context_word.qp = command_qp;
  assign intake_write.context_word.host_tag = command_host_tag;
  assign intake_write.key_word0.reserved = '0;
  assign intake_write.key_word0.bound_length = command_edtl;
  assign intake_write.key_word0.key_tag = key_tag;
  assign intake_write.key_word1 = command_tagged_base;
  assign intake_write.segments = command_segments;

  // PDU job
  assign pdu_job.task_index = command_task_index;
  assign pdu_job.qp = command_qp;
  assign pdu_job.attributes = command_attributes;
  assign pdu_job.host_tag = command_host_tag;
  assign pdu_job.key_tag = key_tag;
  assign pdu_job.lun = command_lun;
  assign pdu_job.cdb = command_cdb;
  assign pdu_job.edtl = command_edtl;
  assign pdu_job.cmd_sn = command_cmd_sn;
  assign pdu_job.exp_stat_sn = command_exp_stat_sn;
  assign pdu_job.first_burst = command_first_burst;
  assign pdu_job.max_segment_length = command_max_segment_length;
  assign pdu_job.tagged_base = command_tagged_base;

endmodule
