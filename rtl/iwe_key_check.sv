module iwe_key_check
  import iwe_pkg::*;
#(
  parameter int NUM_QP = 64
) (
  input  logic             clock,
  input  logic             reset_n,

  input  logic             rx_valid,
  output logic             rx_ready,
  input  logic [127:0]     rx_data,

  input  logic             intake_write_valid,
  output logic             intake_write_grant,
  input  intake_write_t    intake_write,

  output logic             service_valid,
  output service_request_t service_request,
  input  logic [7:0]       service_slots,

  output count_events_t    events
);

  logic beat_valid;
  logic beat_ready;
  logic [127:0] beat;
  logic [3:0] beat_type;
  logic [6:0] beat_qp;
  logic beat_qp_known;
  logic beat_is_read;
  logic beat_is_response;
  logic beat_opens_event;
  logic beat_completes_event;
  logic beat_starts_read;

  logic header_valid;
  logic discard_next;
  logic header_repeat;
  logic [6:0] header_qp;
  logic [23:0] header_psn;
  logic [7:0] header_task;
  logic [23:0] header_tag;
  logic [31:0] header_length;

  logic [1:0] events_in_flight;
  logic admit;
  logic write_back;
  logic intake_write_fire;
  logic port_free;
  logic issue;
  logic [7:0] check_task;

  logic context_enable;
  logic context_write;
  logic [7:0] context_address;
  task_context_t context_write_data;
  task_context_t context_read_data;
  task_context_t write_back_word;
  logic key_enable;
  logic [7:0] key_address;
  key_word0_t key_word0_read_data;
  logic [63:0] key_word1_read_data;

  logic [TASKS-1:0] key_valid;

  logic stage2_valid;
  logic stage2_read;
  logic stage2_repeat;
  logic [6:0] stage2_qp;
  logic [7:0] stage2_task;
  logic [23:0] stage2_tag;
  logic [23:0] stage2_psn;
  logic [31:0] stage2_length;
  logic [63:0] stage2_address;
  logic [31:0] stage2_address_high_less_one;
  logic [32:0] stage2_offset;
  logic stage2_tag_match;
  logic stage2_key_accepted;
  logic response_accepted;

  logic stage3_valid;
  logic stage3_read;
  logic stage3_repeat;
  logic stage3_key_accepted;
  logic [6:0] stage3_qp;
  logic [7:0] stage3_task;
  logic [23:0] stage3_psn;
  logic [31:0] stage3_length;
  logic [31:0] stage3_offset;
  logic stage3_offset_borrow;
  logic stage3_high_same;
  logic stage3_high_next;
  logic offset_in_range;
  logic [32:0] stage3_bound_room;
  logic [31:0] stage3_account_room;
  logic [31:0] stage3_account;
  logic [23:0] stage3_unsolicited;
  logic [31:0] stage3_edtl;
  logic [23:0] stage3_host_tag;
  logic [31:0] current_account;
  logic within_bound;
  logic beyond_unsolicited;
  logic within_account;
  logic read_accepted;
  logic read_empty;

  logic stage4_write_back;
  logic [31:0] stage4_account;
  logic [23:0] stage4_unsolicited;
  logic [31:0] stage4_edtl;
  logic [23:0] stage4_host_tag;

  logic stage5_valid;
  logic [7:0] stage5_task;
  logic [31:0] stage5_account;

  logic qp_dropped_event;
  logic event_dropped_event;
  logic read_rejected_event;
  logic response_dropped_event;

  // receive port
  iwe_skid_buffer #(
    .WIDTH (128)
  ) u_rx_buffer (
    .clock     (clock),
    .reset_n   (reset_n),
    .in_valid  (rx_valid),
    .in_ready  (rx_ready),
    .in_data   (rx_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  // event assembly
  assign beat_type = beat[3:0];
  assign beat_qp = beat[14:8];
  assign beat_qp_known = {1'b0, beat_qp} < 8'(NUM_QP);
  assign beat_is_read = beat_type == EVENT_READ;
  assign beat_is_response = beat_type == EVENT_RESPONSE;
  assign beat_opens_event = ~discard_next & ~header_valid;
  assign beat_completes_event = ~discard_next & (header_valid | (beat_is_response & beat_qp_known));
  assign beat_starts_read = beat_opens_event & beat_is_read & beat_qp_known;

  // A beat that completes an event leaves the buffer only when the check read
  // issues. Every other beat is taken at once.
  assign beat_ready = ~beat_completes_event | issue;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      header_valid <= 1'b0;
      discard_next <= 1'b0;
      qp_dropped_event <= 1'b0;
      event_dropped_event <= 1'b0;
    end else begin
      if (beat_valid && beat_starts_read) begin
        header_valid <= 1'b1;
      end else if (issue && header_valid) begin
        header_valid <= 1'b0;
      end
      if (beat_valid && beat_opens_event && beat_is_read && !beat_qp_known) begin
        discard_next <= 1'b1;
      end else if (beat_valid && discard_next) begin
        discard_next <= 1'b0;
      end
      qp_dropped_event <= beat_valid & beat_opens_event & ~beat_qp_known;
      event_dropped_event <= beat_valid & beat_opens_event & beat_qp_known & ~beat_is_read & ~beat_is_response;
    end
  end

  always_ff @(posedge clock) begin
    if (beat_valid && beat_starts_read) begin
      header_repeat <= beat[4];
      header_qp <= beat_qp;
      header_psn <= beat[39:16];
      header_task <= beat[47:40];
      header_tag <= beat[71:48];
      header_length <= beat[103:72];
    end
  end

  // admission and port arbitration
  assign events_in_flight = {1'b0, stage2_valid} + {1'b0, stage3_valid} + {1'b0, service_valid};
  assign admit = {6'd0, events_in_flight} < service_slots;
  assign write_back = stage4_write_back;
  assign intake_write_grant = ~write_back;
  assign intake_write_fire = intake_write_valid & ~write_back;
  assign port_free = ~write_back & ~intake_write_valid;
  assign issue = beat_valid & beat_completes_event & admit & port_free;
  assign check_task = header_valid ? header_task : beat[47:40];

  // stage 1: task context and key table read
  assign context_enable = write_back | intake_write_fire | issue;
  assign context_write = write_back | intake_write_fire;
  assign context_address = write_back ? service_request.task_index : (intake_write_valid ? intake_write.task_index : check_task);
  assign context_write_data = write_back ? write_back_word : intake_write.context_word;
  assign key_enable = intake_write_fire | issue;
  assign key_address = intake_write_valid ? intake_write.task_index : check_task;

  assign write_back_word.reserved = '0;
  assign write_back_word.unsolicited = stage4_unsolicited;
  assign write_back_word.burst_account = stage4_account;
  assign write_back_word.edtl = stage4_edtl;
  assign write_back_word.reserved_qp = 1'b0;
  assign write_back_word.qp = service_request.qp;
  assign write_back_word.host_tag = stage4_host_tag;

  iwe_ram_1rw #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_task_context (
    .clock      (clock),
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_write_data),
    .read_data  (context_read_data)
  );

  iwe_ram_1rw #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_key_table_0 (
    .clock      (clock),
    .enable     (key_enable),
    .write      (intake_write_fire),
    .address    (key_address),
    .write_data (intake_write.key_word0),
    .read_data  (key_word0_read_data)
  );

  iwe_ram_1rw #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_key_table_1 (
    .clock      (clock),
    .enable     (key_enable),
    .write      (intake_write_fire),
    .address    (key_address),
    .write_data (intake_write.key_word1),
    .read_data  (key_word1_read_data)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= issue;
    end
    stage2_read <= header_valid;
    stage2_repeat <= header_repeat;
    stage2_qp <= header_valid ? header_qp : beat_qp;
    stage2_task <= check_task;
    stage2_tag <= header_valid ? header_tag : beat[71:48];
    stage2_psn <= header_psn;
    stage2_length <= header_length;
    stage2_address <= beat[63:0];
    stage2_address_high_less_one <= beat[63:32] - 32'd1;
  end

  // stage 2: key, owner and tag checks, offset
  // Only the low half of address - base is subtracted after the RAM read. The
  // offset is below 2^32 when the high halves are equal, or, when the low half
  // borrows, when the address high half is one above the base high half.
  assign stage2_offset = {1'b0, stage2_address[31:0]} - {1'b0, key_word1_read_data[31:0]};
  assign stage2_tag_match = stage2_read ? (stage2_tag == key_word0_read_data.key_tag) : (stage2_tag == context_read_data.host_tag);
  assign stage2_key_accepted = key_valid[stage2_task] & (stage2_qp == context_read_data.qp) & stage2_tag_match;
  assign response_accepted = stage2_valid & ~stage2_read & stage2_key_accepted;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      key_valid <= '0;
    end else begin
      if (response_accepted) begin
        key_valid[stage2_task] <= 1'b0;
      end
      if (intake_write_fire) begin
        key_valid[intake_write.task_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
    stage3_read <= stage2_read;
    stage3_repeat <= stage2_repeat;
    stage3_key_accepted <= stage2_key_accepted;
    stage3_qp <= stage2_qp;
    stage3_task <= stage2_task;
    stage3_psn <= stage2_psn;
    stage3_length <= stage2_length;
    stage3_offset <= stage2_offset[31:0];
    stage3_offset_borrow <= stage2_offset[32];
    stage3_high_same <= stage2_address[63:32] == key_word1_read_data[63:32];
    stage3_high_next <= (stage2_address_high_less_one == key_word1_read_data[63:32]) & (stage2_address[63:32] != '0);
    stage3_bound_room <= {1'b0, key_word0_read_data.bound_length} - {1'b0, stage2_length};
    stage3_account_room <= context_read_data.edtl - stage2_length;
    stage3_account <= context_read_data.burst_account;
    stage3_unsolicited <= context_read_data.unsolicited;
    stage3_edtl <= context_read_data.edtl;
    stage3_host_tag <= context_read_data.host_tag;
  end

  // stage 3: bounds and burst account, newest forwarded account first
  always_comb begin
    if (stage4_write_back && service_request.task_index == stage3_task) begin
      current_account = stage4_account;
    end else if (stage5_valid && stage5_task == stage3_task) begin
      current_account = stage5_account;
    end else begin
      current_account = stage3_account;
    end
  end

  assign offset_in_range = stage3_offset_borrow ? stage3_high_next : stage3_high_same;
  assign within_bound = offset_in_range & ~stage3_bound_room[32] & (stage3_offset <= stage3_bound_room[31:0]) & (stage3_length != '0);
  assign beyond_unsolicited = stage3_offset >= {8'd0, stage3_unsolicited};

  // A length above the EDTL wraps the account room, but such a READ already
  // fails the bound check, because the bound length is the EDTL.
  assign within_account = current_account <= stage3_account_room;

  assign read_accepted = stage3_key_accepted & within_bound & beyond_unsolicited & (stage3_repeat | within_account);

  // A READ of length 0 is served without any check, as the InfiniBand
  // specification's compliance statement C9-88 asks. It is not accepted in
  // the sense above, so it writes back no task context and forwards no
  // account.
  assign read_empty = stage3_length == '0;

  // stage 4: request to the responder and account write-back
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      service_valid <= 1'b0;
      stage4_write_back <= 1'b0;
      read_rejected_event <= 1'b0;
      response_dropped_event <= 1'b0;
    end else begin
      service_valid <= stage3_valid & (stage3_read | stage3_key_accepted);
      stage4_write_back <= stage3_valid & stage3_read & ~stage3_repeat & read_accepted;
      read_rejected_event <= stage3_valid & stage3_read & ~read_accepted & ~read_empty;
      response_dropped_event <= stage3_valid & ~stage3_read & ~stage3_key_accepted;
    end
    if (!stage3_read) begin
      service_request.kind <= SERVICE_RETIRE;
    end else if (read_accepted | read_empty) begin
      service_request.kind <= SERVICE_READ;
    end else begin
      service_request.kind <= SERVICE_NAK;
    end
    service_request.qp <= stage3_qp;
    service_request.task_index <= stage3_task;
    service_request.offset <= stage3_offset;
    service_request.length <= stage3_length;
    service_request.psn <= stage3_psn;
    stage4_account <= current_account + stage3_length;
    stage4_unsolicited <= stage3_unsolicited;
    stage4_edtl <= stage3_edtl;
    stage4_host_tag <= stage3_host_tag;
  end

  // stage 5: account forwarding only
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_write_back;
    end
    stage5_task <= service_request.task_index;
    stage5_account <= stage4_account;
  end

  assign events.cmd_refused = 1'b0;
  assign events.qp_dropped = qp_dropped_event;
  assign events.read_rejected = read_rejected_event;
  assign events.response_dropped = response_dropped_event;
  assign events.event_dropped = event_dropped_event;

endmodule
