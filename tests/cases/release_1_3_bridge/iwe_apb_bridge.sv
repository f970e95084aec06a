module iwe_apb_bridge (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        core_reset_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic port_select;
  logic port_enable;
  logic port_write;
  logic [11:0] port_address;
  logic [31:0] port_data;

  logic acknowledge_synchronized;
  logic core_reset_synchronized;
  logic core_running;
  logic [1:0] settle_count;
  logic settled;
  logic pending;
  logic wait_for_end;
  logic transfer_seen;
  logic launch;
  logic finish;
  logic abort;

  // port registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_select <= 1'b0;
      port_enable <= 1'b0;
    end else begin
      port_select <= apb_psel;
      port_enable <= apb_penable;
    end
  end

  always_ff @(posedge clock) begin
    port_write <= apb_pwrite;
    port_address <= apb_paddr;
    port_data <= apb_pwdata;
  end

  // handshake and core reset from the core clock domain
  iwe_sync u_acknowledge_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synchronized)
  );

  // The core reset asserts asynchronously to this clock, so its assertion
  // only counts once synchronized. Its release comes from a reset
  // synchronizer in this clock and counts at once, so that an access started
  // right after the core reset ends is not refused.
  iwe_sync u_core_reset_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (core_reset_n),
    .data_out (core_reset_synchronized)
  );

  assign core_running = core_reset_n | core_reset_synchronized | ~settled;

  // After reset the synchronizers fill for three cycles before the first
  // request, so that an acknowledge still high from before is seen.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (~settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = (settle_count == 2'd3);

  // A transfer is taken from its setup or its access phase, since the bridge
  // can leave reset after the setup phase. The port registers still show the
  // completed transfer for two cycles after apb_pready, so an access phase is
  // ignored until apb_penable has been seen low.
  assign transfer_seen = port_select & ~pending & ~(wait_for_end & port_enable);

  assign launch = pending & ~request & settled & ~acknowledge_synchronized & core_running;
  assign finish = pending & request & acknowledge_synchronized & core_running;
  assign abort = pending & ~core_running;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending <= 1'b0;
      wait_for_end <= 1'b0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (transfer_seen) begin
        pending <= 1'b1;
      end else if (finish | abort) begin
        pending <= 1'b0;
      end

      if (finish | abort) begin
        wait_for_end <= 1'b1;
      end else if (~port_enable) begin
        wait_for_end <= 1'b0;
      end

      if (launch) begin
        request <= 1'b1;
      end else if (finish | abort) begin
        request <= 1'b0;
      end

      apb_pready <= finish | abort;
      if (finish | abort) begin
        apb_pslverr <= abort | response_error;
      end
    end
  end

  // request fields held stable while request is high
  always_ff @(posedge clock) begin
    if (launch) begin
      request_write <= port_write;
      request_address <= port_address;
      request_data <= port_data;
    end
  end

  // the response is stable once the acknowledge has crossed
  always_ff @(posedge clock) begin
    if (finish | abort) begin
      apb_prdata <= abort ? 32'd0 : response_data;
    end
  end

endmodule
