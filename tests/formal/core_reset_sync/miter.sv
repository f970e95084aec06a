module core_reset_sync_miter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        core_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic [31:0] original_prdata;
  logic        original_pready;
  logic        original_pslverr;
  logic        original_request;
  logic        original_request_write;
  logic [11:0] original_request_address;
  logic [31:0] original_request_data;

  logic [31:0] mutant_prdata;
  logic        mutant_pready;
  logic        mutant_pslverr;
  logic        mutant_request;
  logic        mutant_request_write;
  logic [11:0] mutant_request_address;
  logic [31:0] mutant_request_data;

  iwe_apb_bridge u_original (
    .clock           (clock),
    .reset_n         (reset_n),
    .core_reset_n    (core_reset_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (original_prdata),
    .apb_pready      (original_pready),
    .apb_pslverr     (original_pslverr),
    .request         (original_request),
    .request_write   (original_request_write),
    .request_address (original_request_address),
    .request_data    (original_request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  iwe_apb_bridge_mutant u_mutant (
    .clock           (clock),
    .reset_n         (reset_n),
    .core_reset_n    (core_reset_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (mutant_prdata),
    .apb_pready      (mutant_pready),
    .apb_pslverr     (mutant_pslverr),
    .request         (mutant_request),
    .request_write   (mutant_request_write),
    .request_address (mutant_request_address),
    .request_data    (mutant_request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  // first cycle in reset
  logic proof_first = 1'b1;
  always_ff @(posedge clock) proof_first <= 1'b0;
  always_comb if (proof_first) assume (!reset_n);

  // Both copies power up in the same state outside the synchronizers, because
  // the flops without a reset would otherwise differ for a reason unrelated to
  // the mutation.
  always_comb begin
    if (proof_first) begin
      assume (u_mutant.port_select == u_original.port_select);
      assume (u_mutant.port_enable == u_original.port_enable);
      assume (u_mutant.port_write == u_original.port_write);
      assume (u_mutant.port_address == u_original.port_address);
      assume (u_mutant.port_data == u_original.port_data);
      assume (u_mutant.settle_count == u_original.settle_count);
      assume (u_mutant.pending == u_original.pending);
      assume (u_mutant.wait_for_end == u_original.wait_for_end);
      assume (u_mutant.request == u_original.request);
      assume (u_mutant.apb_pready == u_original.apb_pready);
      assume (u_mutant.apb_pslverr == u_original.apb_pslverr);
      assume (u_mutant.request_write == u_original.request_write);
      assume (u_mutant.request_address == u_original.request_address);
      assume (u_mutant.request_data == u_original.request_data);
      assume (u_mutant.apb_prdata == u_original.apb_prdata);
    end
  end

  // The interface leaves apb_prdata undefined while apb_pready is low, and the
  // request fields while request is low, so they are compared only then.
  always_comb begin
    pready_same: assert (mutant_pready == original_pready);
    pslverr_same: assert (mutant_pslverr == original_pslverr);
    request_same: assert (mutant_request == original_request);
    if (original_pready) begin
      prdata_same: assert (mutant_prdata == original_prdata);
    end
    if (original_request) begin
      request_write_same: assert (mutant_request_write == original_request_write);
      request_address_same: assert (mutant_request_address == original_request_address);
      request_data_same: assert (mutant_request_data == original_request_data);
    end
  end

  // The induction needs the state below to be equal too. It is asserted, and so
  // proved, and never assumed.

  // port registers
  always_comb begin
    port_select_same: assert (u_mutant.port_select == u_original.port_select);
    port_enable_same: assert (u_mutant.port_enable == u_original.port_enable);
    port_write_same: assert (u_mutant.port_write == u_original.port_write);
    port_address_same: assert (u_mutant.port_address == u_original.port_address);
    port_data_same: assert (u_mutant.port_data == u_original.port_data);
  end

  // acknowledge synchronizer
  always_comb begin
    acknowledge_first_same: assert (u_mutant.u_acknowledge_sync.first_stage == u_original.u_acknowledge_sync.first_stage);
    acknowledge_out_same: assert (u_mutant.u_acknowledge_sync.data_out == u_original.u_acknowledge_sync.data_out);
  end

  // The mutant's data_out keeps its value through reset, so the two outputs
  // agree only once reset has ended and the settle count is full.
  always_comb begin
    core_reset_first_same: assert (u_mutant.u_core_reset_sync.first_stage == u_original.u_core_reset_sync.first_stage);
    if (reset_n && u_original.settled) begin
      core_reset_out_same: assert (u_mutant.u_core_reset_sync.data_out == u_original.u_core_reset_sync.data_out);
    end
  end

  // transfer state
  always_comb begin
    settle_count_same: assert (u_mutant.settle_count == u_original.settle_count);
    pending_same: assert (u_mutant.pending == u_original.pending);
    wait_for_end_same: assert (u_mutant.wait_for_end == u_original.wait_for_end);
  end

endmodule
