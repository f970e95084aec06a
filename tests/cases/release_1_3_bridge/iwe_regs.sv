module iwe_regs
  import iwe_pkg::*;
#(
  parameter int NUM_QP = 64
) (
  input  logic                   clock,
  input  logic                   reset_n,

  input  logic                   request,
  input  logic                   request_write,
  input  logic [11:0]            request_address,
  input  logic [31:0]            request_data,
  output logic                   acknowledge,
  output logic [31:0]            response_data,
  output logic                   response_error,

  input  count_events_t          intake_events,
  input  count_events_t          check_events,
  input  logic [8:0]             tasks_in_use,
  input  logic [9:0]             credit_count,

  output logic [NUM_QP-1:0][2:0] qp_mtu_code,
  output logic [NUM_QP-1:0]      qp_enable
);

  localparam int COUNTERS = 5;
  localparam int CMD_REFUSED = 0;
  localparam int QP_DROPPED = 1;
  localparam int READ_REJECTED = 2;
  localparam int RESPONSE_DROPPED = 3;
  localparam int EVENT_DROPPED = 4;

  localparam logic [31:0] ID_VALUE = 32'h49574501;

  logic request_synchronized;
  logic [1:0] settle_count;
  logic armed;
  logic access;

  logic mapped;
  logic read_only;
  logic [31:0] read_data;
  logic [COUNTERS-1:0] counter_select;
  logic qp_region;
  logic [6:0] qp_index;
  logic [NUM_QP-1:0] qp_select;
  logic [2:0] selected_mtu_code;
  logic selected_enable;
  logic error;
  logic write_accepted;

  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][1:0] increment;
  logic [COUNTERS-1:0] counter_clear;

  // request from the APB clock domain
  iwe_sync u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_synchronized)
  );

  // A request still high from before the reset is never served: after reset
  // the synchronizer fills for three cycles and must then show request low.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      settle_count <= '0;
      armed <= 1'b0;
    end else begin
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      if ((settle_count == 2'd3) & ~request_synchronized) begin
        armed <= 1'b1;
      end
    end
  end

  assign access = armed & request_synchronized & ~acknowledge;

  // Address, write and data are held by the bridge while request is high,
  // so they are sampled here without synchronizers.
  assign qp_region = (request_address[11:9] == 3'b010) & (request_address[1:0] == 2'b00);
  assign qp_index = request_address[8:2];

  for (genvar q = 0; q < NUM_QP; q++) begin : gen_qp_select
    assign qp_select[q] = qp_region & (qp_index == 7'(q));
  end

  always_comb begin
    selected_mtu_code = '0;
    selected_enable = 1'b0;
    for (int q = 0; q < NUM_QP; q++) begin
      selected_mtu_code = selected_mtu_code | (qp_mtu_code[q] & {3{qp_select[q]}});
      selected_enable = selected_enable | (qp_enable[q] & qp_select[q]);
    end
  end

  // register map
  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_data = '0;
    counter_select = '0;
    case (request_address)
      12'h000: begin
        read_only = 1'b1;
        read_data = ID_VALUE;
      end
      12'h004: begin
        read_only = 1'b1;
        read_data = 32'(NUM_QP);
      end
      12'h008: begin
        read_only = 1'b1;
        read_data = {23'd0, tasks_in_use};
      end
      12'h00C: begin
        read_only = 1'b1;
        read_data = {22'd0, credit_count};
      end
      12'h010: begin
        counter_select[CMD_REFUSED] = 1'b1;
        read_data = counter[CMD_REFUSED];
      end
      12'h014: begin
        counter_select[QP_DROPPED] = 1'b1;
        read_data = counter[QP_DROPPED];
      end
      12'h018: begin
        counter_select[READ_REJECTED] = 1'b1;
        read_data = counter[READ_REJECTED];
      end
      12'h01C: begin
        counter_select[RESPONSE_DROPPED] = 1'b1;
        read_data = counter[RESPONSE_DROPPED];
      end
      12'h020: begin
        counter_select[EVENT_DROPPED] = 1'b1;
        read_data = counter[EVENT_DROPPED];
      end
      default: begin
        mapped = |qp_select;
        read_data = {23'd0, selected_enable, 5'd0, selected_mtu_code};
      end
    endcase
  end

  assign error = ~mapped | (request_write & read_only);
  assign write_accepted = access & request_write & ~error;

  // four-phase handshake, response held while acknowledge is high
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (~request_synchronized) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (access) begin
      response_data <= (request_write | error) ? 32'd0 : read_data;
      response_error <= error;
    end
  end

  // per-QP settings
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int q = 0; q < NUM_QP; q++) begin
        qp_mtu_code[q] <= 3'd5;
        qp_enable[q] <= 1'b1;
      end
    end else begin
      for (int q = 0; q < NUM_QP; q++) begin
        if (write_accepted & qp_select[q]) begin
          qp_mtu_code[q] <= request_data[2:0];
          qp_enable[q] <= request_data[8];
        end
      end
    end
  end

  // event counters, both sources may pulse in one cycle
  assign increment[CMD_REFUSED] = {1'b0, intake_events.cmd_refused} + {1'b0, check_events.cmd_refused};
  assign increment[QP_DROPPED] = {1'b0, intake_events.qp_dropped} + {1'b0, check_events.qp_dropped};
  assign increment[READ_REJECTED] = {1'b0, intake_events.read_rejected} + {1'b0, check_events.read_rejected};
  assign increment[RESPONSE_DROPPED] = {1'b0, intake_events.response_dropped} + {1'b0, check_events.response_dropped};
  assign increment[EVENT_DROPPED] = {1'b0, intake_events.event_dropped} + {1'b0, check_events.event_dropped};

  assign counter_clear = counter_select & {COUNTERS{write_accepted}};

  // a clear wins over an increment in the same cycle
  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic [32:0] sum;

    assign sum = {1'b0, counter[i]} + {31'd0, increment[i]};

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        counter[i] <= '0;
      end else if (counter_clear[i]) begin
        counter[i] <= '0;
      end else if (sum[32]) begin
        counter[i] <= '1;
      end else begin
        counter[i] <= sum[31:0];
      end
    end
  end

endmodule
