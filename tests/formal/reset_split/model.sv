module reset_split_model
  import iwe_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            apb_clk,
  input  logic            apb_rst_n,

  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [11:0]     apb_paddr,
  input  logic [31:0]     apb_pwdata,
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,

  input  logic [4:0]      intake_events,
  input  logic [4:0]      check_events,
  input  logic [8:0]      tasks_in_use,
  input  logic [9:0]      credit_count,
  output logic [1:0][2:0] qp_mtu_code,
  output logic [1:0]      qp_enable
);

  logic core_reset_n;
  logic apb_reset_n;
  logic core_reset_n_apb;
  logic apb_pready_register;

  logic register_request;
  logic register_request_write;
  logic [11:0] register_request_address;
  logic [31:0] register_request_data;
  logic register_acknowledge;
  logic [31:0] register_response_data;
  logic register_response_error;

  // resets, as in the block top
  iwe_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (1'b0),
    .reset_n_out (core_reset_n)
  );

  iwe_reset_sync u_apb_reset_sync (
    .clock       (apb_clk),
    .reset_n_in  (apb_rst_n),
    .test_mode   (1'b0),
    .reset_n_out (apb_reset_n)
  );

  iwe_reset_sync u_core_reset_apb_sync (
    .clock       (apb_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (1'b0),
    .reset_n_out (core_reset_n_apb)
  );

  assign apb_pready = apb_pready_register & apb_reset_n;

  iwe_regs #(
    .NUM_QP (2)
  ) u_regs (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .request          (register_request),
    .request_write    (register_request_write),
    .request_address  (register_request_address),
    .request_data     (register_request_data),
    .acknowledge      (register_acknowledge),
    .response_data    (register_response_data),
    .response_error   (register_response_error),
    .intake_events    (count_events_t'(intake_events)),
    .check_events     (count_events_t'(check_events)),
    .tasks_in_use     (tasks_in_use),
    .credit_count     (credit_count),
    .qp_mtu_code      (qp_mtu_code),
    .qp_enable        (qp_enable)
  );

  iwe_apb_bridge u_apb_bridge (
    .clock            (apb_clk),
    .reset_n          (apb_reset_n),
    .core_reset_n     (core_reset_n_apb),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready_register),
    .apb_pslverr      (apb_pslverr),
    .request          (register_request),
    .request_write    (register_request_write),
    .request_address  (register_request_address),
    .request_data     (register_request_data),
    .acknowledge      (register_acknowledge),
    .response_data    (register_response_data),
    .response_error   (register_response_error)
  );

endmodule
