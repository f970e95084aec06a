module iwe_tx_framer
  import iwe_pkg::*;
(
  input  logic                             clock,
  input  logic                             reset_n,
  input  logic                             test_enable,

  input  logic                             frame_valid,
  output logic                             frame_ready,
  input  frame_t                           frame,

  input  logic [HEADER_BYTES*8-1:0]        header,
  output logic                             header_pop,

  input  logic                             staging_written,
  output logic                             staging_read_enable,
  output logic [$clog2(STAGING_BEATS)-1:0] staging_read_address,
  input  logic [255:0]                     staging_read_data,
  output logic                             staging_release,

  output logic                             tx_valid,
  output logic [255:0]                     tx_data,
  output logic [63:0]                      tx_side,
  input  logic                             tx_credit,
  output logic [9:0]                       credit_count
);

  localparam int FRAME_ENTRIES = 4;

  typedef struct packed {
    packet_kind_t kind;
    logic [6:0] qp;
    logic [23:0] psn;
    logic first;
    logic last;
    logic [19:0] staging_beats;
    logic [5:0] last_bytes;
  } frame_entry_t;

  typedef enum logic [2:0] {
    BEAT_HEADER_0,
    BEAT_HEADER_1,
    BEAT_BODY,
    BEAT_TAIL,
    BEAT_NAK
  } beat_kind_t;

  logic [19:0] pdu_beats;
  logic [19:0] response_beats;
  logic [4:0] tail_bytes;
  frame_entry_t frame_in;
  frame_entry_t frame_entries [FRAME_ENTRIES];
  frame_entry_t frame_head;
  logic [1:0] frame_write_pointer;
  logic [1:0] frame_read_pointer;
  logic [2:0] frame_count;
  logic [2:0] frame_count_next;
  logic frame_push;
  logic frame_available;

  packet_kind_t current_kind;
  logic [6:0] current_qp;
  logic [23:0] current_psn;
  logic current_first;
  logic current_last;
  logic [5:0] current_last_bytes;
  logic frame_active;
  beat_kind_t phase;
  logic [19:0] staging_left;
  logic packet_start;
  logic overlay;
  logic credit_return;
  logic credit_available;
  logic [6:0] staging_count;
  logic staging_available;
  logic [$clog2(STAGING_BEATS)-1:0] read_pointer;
  logic beat_commit;
  logic frame_end;
  logic frame_load;
  logic [63:0] side;

  logic beat_valid;
  beat_kind_t beat_kind;
  logic beat_overlay;
  logic [63:0] beat_side;
  logic [255:0] beat_data;
  logic tx_clock;

  // staging beats and last-beat bytes of each packet, counted on entry
  assign pdu_beats = 20'(({1'b0, frame.length} + 25'd43) >> 5);
  assign response_beats = 20'(({1'b0, frame.length} + 25'd31) >> 5);
  assign tail_bytes = (frame.kind == PACKET_PDU) ? frame.length[4:0] + 5'd12 : frame.length[4:0];

  always_comb begin
    frame_in.kind = frame.kind;
    frame_in.qp = frame.qp;
    frame_in.psn = frame.psn;
    frame_in.first = frame.first;
    frame_in.last = frame.last;
    frame_in.staging_beats = '0;
    frame_in.last_bytes = '0;
    if (frame.kind == PACKET_PDU) begin
      if (frame.length != '0) begin
        frame_in.staging_beats = pdu_beats;
      end
      frame_in.last_bytes = (tail_bytes == 5'd0) ? 6'd32 : {1'b0, tail_bytes};
    end else if (frame.kind == PACKET_RESPONSE) begin
      frame_in.staging_beats = response_beats;
      if (frame.length != '0) begin
        frame_in.last_bytes = (tail_bytes == 5'd0) ? 6'd32 : {1'b0, tail_bytes};
      end
    end
  end

  // frame queue
  assign frame_push = frame_valid & frame_ready;
  assign frame_available = frame_count != 3'd0;
  assign frame_head = frame_entries[frame_read_pointer];
  assign frame_count_next = frame_count + {2'd0, frame_push} - {2'd0, frame_load};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      frame_write_pointer <= '0;
      frame_read_pointer <= '0;
      frame_count <= '0;
      frame_ready <= 1'b0;
    end else begin
      if (frame_push) begin
        frame_write_pointer <= frame_write_pointer + 1'b1;
      end
      if (frame_load) begin
        frame_read_pointer <= frame_read_pointer + 1'b1;
      end
      frame_count <= frame_count_next;
      frame_ready <= (frame_count_next != 3'(FRAME_ENTRIES));
    end
  end

  always_ff @(posedge clock) begin
    if (frame_push) begin
      frame_entries[frame_write_pointer] <= frame_in;
    end
  end

  // credits
  assign credit_available = credit_count != 10'd0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit_return <= 1'b0;
      credit_count <= '0;
    end else begin
      credit_return <= tx_credit;
      if (credit_return & !beat_commit) begin
        credit_count <= credit_count + 1'b1;
      end else if (!credit_return & beat_commit) begin
        credit_count <= credit_count - 1'b1;
      end
    end
  end

  // beats written by the aligner and not yet read
  assign staging_available = staging_count != 7'd0;
  assign staging_read_enable = beat_commit & (phase == BEAT_BODY);
  assign staging_read_address = read_pointer;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      staging_count <= '0;
      read_pointer <= '0;
      staging_release <= 1'b0;
    end else begin
      staging_count <= staging_count + {6'd0, staging_written} - {6'd0, staging_read_enable};
      if (staging_read_enable) begin
        read_pointer <= read_pointer + 1'b1;
      end
      staging_release <= staging_read_enable;
    end
  end

  // Each beat is committed here against its credit and, for a staging beat,
  // against the aligner's count. It then reaches tx two cycles later without
  // any further stall.
  assign beat_commit = frame_active & credit_available & ((phase != BEAT_BODY) | staging_available);
  assign frame_end = (phase == BEAT_TAIL) | (phase == BEAT_NAK) | ((phase == BEAT_BODY) & (staging_left == 20'd1));
  assign frame_load = frame_available & (!frame_active | (beat_commit & frame_end));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      frame_active <= 1'b0;
      phase <= BEAT_NAK;
      staging_left <= '0;
      packet_start <= 1'b0;
      overlay <= 1'b0;
    end else if (frame_load) begin
      frame_active <= 1'b1;
      staging_left <= frame_head.staging_beats;
      packet_start <= 1'b1;
      overlay <= (frame_head.kind == PACKET_PDU);
      case (frame_head.kind)
        PACKET_PDU: phase <= BEAT_HEADER_0;
        // A READ response with no data has no staging beat to end its body,
        // so it takes the one-beat phase of a NAK.
        PACKET_RESPONSE: phase <= (frame_head.staging_beats == '0) ? BEAT_NAK : BEAT_BODY;
        default: phase <= BEAT_NAK;
      endcase
    end else if (beat_commit) begin
      packet_start <= 1'b0;
      if (frame_end) begin
        frame_active <= 1'b0;
      end
      case (phase)
        BEAT_HEADER_0: phase <= BEAT_HEADER_1;
        BEAT_HEADER_1: begin
          if (staging_left == '0) begin
            phase <= BEAT_TAIL;
          end else begin
            phase <= BEAT_BODY;
          end
        end
        BEAT_BODY: begin
          staging_left <= staging_left - 1'b1;
          overlay <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (frame_load) begin
      current_kind <= frame_head.kind;
      current_qp <= frame_head.qp;
      current_psn <= frame_head.psn;
      current_first <= frame_head.first;
      current_last <= frame_head.last;
      current_last_bytes <= frame_head.last_bytes;
    end
  end

  // sideband of the committed beat
  always_comb begin
    side = '0;
    side[0] = packet_start;
    side[1] = frame_end;
    side[7:2] = frame_end ? current_last_bytes : 6'd32;
    side[14:8] = current_qp;
    case (current_kind)
      PACKET_PDU: begin
        side[18:16] = TX_KIND_SEND;
      end
      PACKET_RESPONSE: begin
        side[18:16] = TX_KIND_READ_RESPONSE;
        side[19] = current_first;
        side[20] = current_last;
        side[47:24] = current_psn;
      end
      default: begin
        side[18:16] = TX_KIND_NAK;
        side[47:24] = current_psn;
        side[55:48] = NAK_REMOTE_ACCESS;
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_commit;
    end
  end

  always_ff @(posedge clock) begin
    if (beat_commit) begin
      beat_kind <= phase;
      beat_overlay <= overlay;
      beat_side <= side;
    end
  end

  // beat data, staging read data arrives in this cycle
  always_comb begin
    case (beat_kind)
      BEAT_HEADER_0: beat_data = header[255:0];
      BEAT_HEADER_1: beat_data = header[511:256];
      BEAT_BODY: beat_data = beat_overlay ? {staging_read_data[255:96], header[607:512]} : staging_read_data;
      BEAT_TAIL: beat_data = {160'd0, header[607:512]};
      default: beat_data = '0;
    endcase
  end

  assign header_pop = beat_valid & ((beat_kind == BEAT_TAIL) | ((beat_kind == BEAT_BODY) & beat_overlay));

  // transmit registers
  iwe_clock_gate u_tx_data_gate (
    .clock       (clock),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clock (tx_clock)
  );

  always_ff @(posedge tx_clock) begin
    tx_data <= beat_data;
    tx_side <= beat_side;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= beat_valid;
    end
  end

endmodule
