module reset_split (
  input         core_clk,
  input         apb_clk,
  input         core_rst_n,
  input         apb_rst_n,

  input         start,
  input         write,
  input  [11:0] address,
  input  [31:0] data,

  input  [4:0]  intake_events,
  input  [4:0]  check_events,
  input  [8:0]  tasks_in_use,
  input  [9:0]  credit_count
);

  // Global steps per clock level. core_clk runs 2 to 3.5 times faster than
  // apb_clk, against about 9 times in the clock plan. The block needs the
  // faster core_clk: after a core reset the core side must arm before the
  // bridge's first request crosses, which it does here about one apb_clk
  // period ahead. With both clocks at 6 to 8 steps a period an access hangs.
  localparam CORE_HALF_MIN = 2;
  localparam CORE_HALF_MAX = 3;
  localparam APB_HALF_MIN = 6;
  localparam APB_HALF_MAX = 7;

  // Counting edges rather than periods lets a reset last just over seven
  // periods, which only widens the check.
  localparam RESET_EDGES = 8;

  // Edges are counted from the one that samples the setup phase as edge 1. An
  // access that the master starts on the first edge after an APB reset is the
  // longest. The bridge leaves reset after edge 2, fills its settle count on
  // edges 3 to 5 and raises the request on edge 6. The core side answers
  // within four core_clk edges, under two apb_clk periods, the first
  // synchronizer stage takes the acknowledge on edge 8, and pready is
  // registered on edge 10 and sampled on edge 11.
  localparam ACCESS_EDGES = 11;

  // The bridge's core reset synchronizer takes the assertion on edge 1, or on
  // edge 2 when the assertion falls in the step before edge 1. Its second
  // stage follows one edge later, and the abort's pready is registered on the
  // next edge and sampled on edge 4 or 5.
  localparam ABORT_EDGES = 5;

  // An access set up in a core reset right after an APB reset is refused when
  // core_rst_n rises three or more apb_clk periods after apb_rst_n. A release
  // of apb_rst_n in the step before an edge reaches the bridge one edge late,
  // and such an access is then still performed when core_rst_n rises just
  // after three periods, so the claim covers core resets that last past the
  // fourth edge after apb_rst_n rises.
  localparam REFUSAL_EDGES = 4;

  wire        psel;
  wire        penable;
  wire        pready;
  wire        pslverr;
  wire [1:0]  qp_enable;

  reg         select = 1'b0;
  reg         enable = 1'b0;
  reg         direction;
  reg  [11:0] target;
  reg  [31:0] payload;

  reset_split_model u_model (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (psel),
    .apb_penable   (penable),
    .apb_pwrite    (direction),
    .apb_paddr     (target),
    .apb_pwdata    (payload),
    .apb_prdata    (),
    .apb_pready    (pready),
    .apb_pslverr   (pslverr),
    .intake_events (intake_events),
    .check_events  (check_events),
    .tasks_in_use  (tasks_in_use),
    .credit_count  (credit_count),
    .qp_mtu_code   (),
    .qp_enable     (qp_enable)
  );

  // clocks
  reg       core_clk_past;
  reg       apb_clk_past;
  reg [2:0] core_level_steps = CORE_HALF_MIN;
  reg [2:0] apb_level_steps = APB_HALF_MIN;

  always @($global_clock) begin
    core_clk_past <= core_clk;
    apb_clk_past <= apb_clk;
    core_level_steps <= (core_clk == core_clk_past) ? core_level_steps + 3'd1 : 3'd1;
    apb_level_steps <= (apb_clk == apb_clk_past) ? apb_level_steps + 3'd1 : 3'd1;
  end

  always @* begin
    if (core_clk != core_clk_past) assume (core_level_steps >= CORE_HALF_MIN);
    else assume (core_level_steps < CORE_HALF_MAX);
    if (apb_clk != apb_clk_past) assume (apb_level_steps >= APB_HALF_MIN);
    else assume (apb_level_steps < APB_HALF_MAX);
  end

  wire apb_edge = apb_clk && !apb_clk_past;

  // both resets start low
  reg       core_rst_n_past = 1'b0;
  reg       apb_rst_n_past = 1'b0;
  reg [3:0] core_reset_edges = 4'd0;
  reg [3:0] apb_reset_edges = 4'd0;

  always @($global_clock) begin
    core_rst_n_past <= core_rst_n;
    apb_rst_n_past <= apb_rst_n;
    if (core_rst_n) core_reset_edges <= 4'd0;
    else if (apb_edge && core_reset_edges != RESET_EDGES) core_reset_edges <= core_reset_edges + 4'd1;
    if (apb_rst_n) apb_reset_edges <= 4'd0;
    else if (apb_edge && apb_reset_edges != RESET_EDGES) apb_reset_edges <= apb_reset_edges + 4'd1;
  end

  always @* begin
    if (core_rst_n && !core_rst_n_past) assume (core_reset_edges == RESET_EDGES);
    if (apb_rst_n && !apb_rst_n_past) assume (apb_reset_edges == RESET_EDGES);
  end

  // The APB master sees pready and pslverr from the step before its edge, as
  // the flops do. It drives its outputs from the step after the edge.
  reg pready_past;
  reg pslverr_past;

  assign psel = select && apb_rst_n;
  assign penable = enable && apb_rst_n;

  wire ending = apb_edge && select && enable && pready_past;

  always @($global_clock) begin
    pready_past <= pready;
    pslverr_past <= pslverr;
    if (!apb_rst_n) begin
      select <= 1'b0;
      enable <= 1'b0;
    end else if (apb_edge) begin
      if (!select || ending) begin
        select <= start;
        enable <= 1'b0;
        direction <= write;
        target <= address;
        payload <= data;
      end else begin
        enable <= 1'b1;
      end
    end
  end

  // access length, core resets within the access and edges since apb_rst_n rose
  reg [2:0] apb_running_edges = 3'd0;
  reg [4:0] waited = 5'd0;
  reg       setup_in_core_reset = 1'b0;
  reg       refusal_due = 1'b0;
  reg       core_reset_seen = 1'b0;
  reg       abort_due = 1'b0;
  reg [2:0] abort_waited = 3'd0;

  // The interface times an access that a core reset ends once apb_rst_n has
  // been high for six periods.
  wire apb_running = apb_running_edges == 3'd6;
  wire apb_late = apb_running_edges >= REFUSAL_EDGES;
  wire access_start = apb_edge && (!select || ending);

  always @($global_clock) begin
    if (!apb_rst_n) apb_running_edges <= 3'd0;
    else if (apb_edge && apb_rst_n_past && !apb_running) apb_running_edges <= apb_running_edges + 3'd1;

    if (!apb_rst_n || !select) waited <= 5'd0;
    else if (apb_edge) waited <= ending ? 5'd0 : waited + 5'd1;

    // An assertion in the same step as an edge can count from either edge.
    if (apb_edge && select && !enable) begin
      setup_in_core_reset <= !core_rst_n_past && !core_rst_n;
      refusal_due <= !core_rst_n_past && !core_rst_n && apb_late;
    end else if (core_rst_n) begin
      setup_in_core_reset <= 1'b0;
    end else if (setup_in_core_reset && apb_late) begin
      refusal_due <= 1'b1;
    end

    if (access_start) begin
      core_reset_seen <= 1'b0;
      abort_due <= 1'b0;
      abort_waited <= 3'd0;
    end else begin
      if (!core_rst_n) core_reset_seen <= 1'b1;
      if (!core_rst_n && select && apb_running) abort_due <= 1'b1;
      if (apb_edge && abort_due) abort_waited <= abort_waited + 3'd1;
    end
  end

  // claims
  always @* begin
    access_ends: assert (waited < ACCESS_EDGES);
    core_reset_ends_access: assert (abort_waited < ABORT_EDGES);
    if (ending && refusal_due) begin
      refused_in_core_reset: assert (pslverr_past);
    end
    // The written value is free, so a lost write shows in the enable bit alone.
    if (ending && direction && target == 12'h400 && !pslverr_past && !core_reset_seen) begin
      write_takes_effect: assert (qp_enable[0] == payload[8]);
    end
  end

endmodule
