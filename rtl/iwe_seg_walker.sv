module iwe_seg_walker
  import iwe_pkg::*;
(
  input  logic            clock,
  input  logic            reset_n,

  input  logic            intake_write_fire,
  input  intake_write_t   intake_write,

  input  logic            pdu_packet_valid,
  output logic            pdu_packet_ready,
  input  packet_request_t pdu_packet,

  input  logic            response_packet_valid,
  output logic            response_packet_ready,
  input  packet_request_t response_packet,

  output logic            walk_done_valid,
  output walk_done_t      walk_done,

  output logic            frame_valid,
  input  logic            frame_ready,
  output frame_t          frame,

  output logic            host_read_valid,
  input  logic            host_read_ready,
  output host_read_t      host_read
);

  typedef enum logic [1:0] {
    WALK_IDLE = 2'd0,
    WALK_OFFER = 2'd1,
    WALK_UPDATE = 2'd2
  } walk_state_t;

  logic prefer_pdu;
  logic choose_pdu;
  packet_request_t chosen;
  logic chosen_valid;
  logic chosen_needs_frame;
  logic chosen_needs_read;
  logic frame_free;
  logic walk_free_soon;
  logic can_take;
  logic take;
  logic bank_read;

  logic bank_enable;
  logic [7:0] bank_address;
  logic [127:0] bank_read_data [4];
  segment_t bank_word [4];

  logic select_valid;
  logic [31:0] select_offset;
  logic [23:0] select_length;
  logic select_pdu;

  logic [3:0] offset_reached;
  logic [3:1] start_ordered;
  logic [3:0] segment_hit;
  logic [3:0] segment_selected;
  logic [1:0] selected_index;
  logic [31:0] selected_left;
  logic [31:0] segment_left [4];

  walk_state_t walk_state;
  logic [1:0] walk_segment;
  logic [31:0] walk_position;
  logic [31:0] walk_segment_left;
  logic [23:0] walk_packet_left;
  logic [4:0] walk_lane;
  logic walk_lane_open;
  logic walk_first;
  logic [63:0] walk_address [4];
  logic [31:0] walk_start [4];
  logic [31:0] walk_end [1:3];
  logic [31:0] upcoming_length [1:3];
  logic [31:0] next_segment_length;

  logic segment_small;
  logic packet_small;
  logic segment_ends_first;
  logic packet_ends_first;
  logic [9:0] piece_length;
  logic [4:0] piece_new_beats;
  logic piece_ends_segment;
  logic piece_ends_packet;

  logic [9:0] taken_length;
  logic taken_ends_segment;
  logic taken_ends_packet;
  logic [4:0] lane_after_piece;

  // staging beats first written by a read of the given length at the given lane
  function automatic logic [4:0] beats_opened(
    input logic [4:0] lane,
    input logic lane_open,
    input logic [9:0] length
  );
    logic [9:0] end_position;
    logic [4:0] beats_touched;
    end_position = {5'd0, lane} + length;
    beats_touched = end_position[9:5] + {4'd0, end_position[4:0] != 5'd0};
    return beats_touched - {4'd0, lane_open};
  endfunction

  // packet arbitration, alternating when both sides have work
  assign choose_pdu = pdu_packet_valid & (prefer_pdu | ~response_packet_valid);
  assign chosen = choose_pdu ? pdu_packet : response_packet;
  assign chosen_valid = pdu_packet_valid | response_packet_valid;
  assign chosen_needs_frame = (chosen.kind != PACKET_RETIRE);
  assign chosen_needs_read = ((chosen.kind == PACKET_PDU) | (chosen.kind == PACKET_RESPONSE)) & (chosen.length != 24'd0);

  // A packet that reads the banks is taken only if the walk registers will
  // be free when its select stage ends, because the bank outputs are used
  // in that one cycle only.
  assign frame_free = ~frame_valid | frame_ready;
  assign walk_free_soon = ~select_valid & ((walk_state == WALK_IDLE) | ((walk_state == WALK_UPDATE) & taken_ends_packet));
  assign can_take = (~chosen_needs_frame | frame_free) & (~chosen_needs_read | (walk_free_soon & ~intake_write_fire));
  assign take = chosen_valid & can_take;
  assign bank_read = take & chosen_needs_read;

  assign pdu_packet_ready = choose_pdu & can_take;
  assign response_packet_ready = ~choose_pdu & can_take;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      prefer_pdu <= 1'b1;
    end else if (take) begin
      prefer_pdu <= ~choose_pdu;
    end
  end

  // frame output register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= (take & chosen_needs_frame) | (frame_valid & ~frame_ready);
    end
  end

  always_ff @(posedge clock) begin
    if (take & chosen_needs_frame) begin
      frame.kind <= chosen.kind;
      frame.qp <= chosen.qp;
      frame.psn <= chosen.psn;
      frame.first <= chosen.first;
      frame.last <= chosen.last;
      frame.length <= chosen.length;
    end
  end

  // task walk notice, in take order behind every earlier bank read
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      walk_done_valid <= 1'b0;
    end else begin
      walk_done_valid <= take & (((chosen.kind == PACKET_PDU) & chosen.last) | (chosen.kind == PACKET_RETIRE));
    end
  end

  always_ff @(posedge clock) begin
    if (take) begin
      walk_done.task_index <= chosen.task_index;
      walk_done.pdu_last <= (chosen.kind == PACKET_PDU) & chosen.last;
      walk_done.retire <= (chosen.kind == PACKET_RETIRE);
    end
  end

  // segment banks, the intake write wins over the walker's read
  assign bank_enable = intake_write_fire | bank_read;
  assign bank_address = intake_write_fire ? intake_write.task_index : chosen.task_index;

  iwe_ram_1rw #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_segment_bank_0 (
    .clock      (clock),
    .enable     (bank_enable),
    .write      (intake_write_fire),
    .address    (bank_address),
    .write_data (intake_write.segments[0]),
    .read_data  (bank_read_data[0])
  );

  iwe_ram_1rw #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_segment_bank_1 (
    .clock      (clock),
    .enable     (bank_enable),
    .write      (intake_write_fire),
    .address    (bank_address),
    .write_data (intake_write.segments[1]),
    .read_data  (bank_read_data[1])
  );

  iwe_ram_1rw #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_segment_bank_2 (
    .clock      (clock),
    .enable     (bank_enable),
    .write      (intake_write_fire),
    .address    (bank_address),
    .write_data (intake_write.segments[2]),
    .read_data  (bank_read_data[2])
  );

  iwe_ram_1rw #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_segment_bank_3 (
    .clock      (clock),
    .enable     (bank_enable),
    .write      (intake_write_fire),
    .address    (bank_address),
    .write_data (intake_write.segments[3]),
    .read_data  (bank_read_data[3])
  );

  // select stage registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= bank_read;
    end
  end

  always_ff @(posedge clock) begin
    if (bank_read) begin
      select_offset <= chosen.offset;
      select_length <= chosen.length;
      select_pdu <= (chosen.kind == PACKET_PDU);
    end
  end

  // compare and select on the bank outputs
  // The intake stores each segment's end offset beside its start, so the
  // bytes left in every segment take one two-operand difference in parallel
  // with the compares. Offsets of 4 GiB or more are stored as all ones, and
  // a segment that starts there lies beyond any offset. The compares and
  // differences are built from kept carry steps, because synthesis sees no
  // delay on the bank outputs and would otherwise fold them into carry
  // chains, which do not fit behind the bank read.
  for (genvar b = 0; b < 4; b++) begin : gen_bank_word
    assign bank_word[b] = bank_read_data[b];

    iwe_offset_compare u_offset_reached (
      .a        (select_offset),
      .b        (bank_word[b].start_offset),
      .at_least (offset_reached[b])
    );

    iwe_offset_subtract u_segment_left (
      .a          (bank_word[b].end_offset),
      .b          (select_offset),
      .difference (segment_left[b])
    );
  end

  for (genvar b = 1; b < 4; b++) begin : gen_bank_order
    iwe_offset_compare u_start_order (
      .a        (bank_word[b].start_offset),
      .b        (bank_word[b-1].start_offset),
      .at_least (start_ordered[b])
    );
  end

  always_comb begin
    logic ordered;
    ordered = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (b > 0) begin
        ordered = ordered & start_ordered[b];
      end
      segment_hit[b] = ordered & (bank_word[b].end_offset != bank_word[b].start_offset) & offset_reached[b];
    end
  end

  // The last hit is the segment that holds the offset. It is found without a
  // priority chain and its fields are gathered with a one-hot and-or.
  always_comb begin
    selected_index = 2'd0;
    selected_left = 32'd0;
    for (int b = 0; b < 4; b++) begin
      segment_selected[b] = segment_hit[b] & ((segment_hit >> (b + 1)) == 4'd0);
      selected_index = selected_index | ({2{segment_selected[b]}} & 2'(b));
      selected_left = selected_left | ({32{segment_selected[b]}} & segment_left[b]);
    end
  end

  // piece of the current walk position
  assign segment_small = (walk_segment_left <= 32'd512);
  assign packet_small = (walk_packet_left <= 24'd512);
  assign segment_ends_first = (walk_segment_left <= {8'd0, walk_packet_left});
  assign packet_ends_first = ({8'd0, walk_packet_left} <= walk_segment_left);
  assign piece_ends_segment = segment_small & segment_ends_first;
  assign piece_ends_packet = packet_small & packet_ends_first;

  // The beat count is formed for each candidate length in parallel with the
  // length compare, to keep the tracker's acceptance short.
  always_comb begin
    if (segment_ends_first & segment_small) begin
      piece_length = walk_segment_left[9:0];
      piece_new_beats = beats_opened(walk_lane, walk_lane_open, walk_segment_left[9:0]);
    end else if (~segment_ends_first & packet_small) begin
      piece_length = walk_packet_left[9:0];
      piece_new_beats = beats_opened(walk_lane, walk_lane_open, walk_packet_left[9:0]);
    end else begin
      piece_length = 10'd512;
      piece_new_beats = beats_opened(walk_lane, walk_lane_open, 10'd512);
    end
  end

  assign host_read_valid = (walk_state == WALK_OFFER);

  // The segment's address is picked and added here rather than in the
  // select stage, which has no time left after the bank read.
  assign host_read.host_address = walk_address[walk_segment] + {32'd0, walk_position} - {32'd0, walk_start[walk_segment]};
  assign host_read.length = piece_length;
  assign host_read.lane = walk_lane;
  assign host_read.new_beats = piece_new_beats;
  assign host_read.packet_start = walk_first;
  assign host_read.packet_end = piece_ends_packet;

  // loaded on every offer, so that only the state follows the tracker's ready
  always_ff @(posedge clock) begin
    if (host_read_valid) begin
      taken_length <= piece_length;
      taken_ends_segment <= piece_ends_segment;
      taken_ends_packet <= piece_ends_packet;
    end
  end

  // walk state, one piece offered every other cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      walk_state <= WALK_IDLE;
    end else begin
      unique case (walk_state)
        WALK_IDLE: begin
          if (select_valid) begin
            walk_state <= WALK_OFFER;
          end
        end
        WALK_OFFER: begin
          if (host_read_ready) begin
            walk_state <= WALK_UPDATE;
          end
        end
        default: begin
          if (taken_ends_packet) begin
            walk_state <= WALK_IDLE;
          end else begin
            walk_state <= WALK_OFFER;
          end
        end
      endcase
    end
  end

  always_comb begin
    unique case (walk_segment)
      2'd0: begin
        next_segment_length = upcoming_length[1];
      end
      2'd1: begin
        next_segment_length = upcoming_length[2];
      end
      default: begin
        next_segment_length = upcoming_length[3];
      end
    endcase
  end

  assign lane_after_piece = walk_lane + taken_length[4:0];

  // The later segments' lengths are formed in the cycle after the select, from its registers, so
  // that no subtraction follows the bank read. The first update comes two cycles after the select.
  always_ff @(posedge clock) begin
    for (int b = 1; b < 4; b++) begin
      upcoming_length[b] <= walk_end[b] - walk_start[b];
    end
  end

  always_ff @(posedge clock) begin
    if (select_valid) begin
      walk_segment <= selected_index;
      walk_position <= select_offset;
      walk_segment_left <= selected_left;
      walk_packet_left <= select_length;
      walk_lane <= select_pdu ? 5'd12 : 5'd0;
      walk_lane_open <= 1'b0;
      walk_first <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        walk_address[b] <= bank_word[b].host_address;
        walk_start[b] <= bank_word[b].start_offset;
      end
      for (int b = 1; b < 4; b++) begin
        walk_end[b] <= bank_word[b].end_offset;
      end
    end else if (walk_state == WALK_UPDATE) begin
      walk_packet_left <= walk_packet_left - {14'd0, taken_length};
      walk_lane <= lane_after_piece;
      walk_lane_open <= (lane_after_piece != 5'd0);
      walk_first <= 1'b0;
      walk_position <= walk_position + {22'd0, taken_length};
      if (taken_ends_segment) begin
        walk_segment <= walk_segment + 2'd1;
        walk_segment_left <= next_segment_length;
      end else begin
        walk_segment_left <= walk_segment_left - {22'd0, taken_length};
      end
    end
  end

endmodule
