// ============================================================================
// dls_regs.sv   Register port, link control and event counters
// ============================================================================

module dls_regs #(
  parameter int NUM_LINKS = 40
) (
  input  logic                   clk_cfg,
  input  logic                   rst_cfg_n,
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_reset_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  output logic [NUM_LINKS-1:0]   link_enable,
  output logic [5*NUM_LINKS-1:0] link_width,
  input  logic [NUM_LINKS-1:0]   link_idle,

  output logic                   seed_write,
  output logic [31:0]            seed_value,
  input  logic [31:0]            seed_state,

  input  logic                   enqueue_pulse,
  input  logic                   release_pulse,
  input  logic                   drop_pulse,
  input  logic                   horizon_pulse,
  input  logic [5:0]             horizon_link,
  input  logic [10:0]            free_count,

  input  logic                   sample_port_enable,
  input  logic                   sample_port_write,
  input  logic [7:0]             sample_port_addr,
  input  logic [31:0]            sample_port_wdata,
  output logic                   link_port0_enable,
  output logic                   link_port0_write,
  output logic [7:0]             link_port0_addr,
  output logic [31:0]            link_port0_wdata,
  input  logic [31:0]            link_port0_rdata,

  output logic                   profile_port0_enable,
  output logic                   profile_port0_write,
  output logic [8:0]             profile_port0_addr,
  output logic [31:0]            profile_port0_wdata,
  input  logic [31:0]            profile_port0_rdata,

  input  logic                   link_read_enable,
  input  logic [7:0]             link_read_addr,
  input  logic                   profile_read_enable,
  input  logic [8:0]             profile_read_addr
);

  localparam logic [31:0] ID_VALUE    = 32'h444C_0000 + 32'(NUM_LINKS);
  localparam logic [6:0]  LINK_LIMIT  = 7'(NUM_LINKS);
  localparam logic [4:0]  WIDTH_RESET = 5'd4;
  localparam logic [4:0]  WIDTH_MIN   = 5'd4;
  localparam logic [4:0]  WIDTH_MAX   = 5'd24;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h001;
  localparam logic [11:0] ADDR_SEED    = 12'h002;
  localparam logic [11:0] ADDR_ENQUEUE = 12'h003;
  localparam logic [11:0] ADDR_RELEASE = 12'h004;
  localparam logic [11:0] ADDR_DROP    = 12'h005;
  localparam logic [11:0] ADDR_FREE    = 12'h006;

  // --------------------------------------------------------------------------
  // Handshake, clk_cfg side
  // --------------------------------------------------------------------------

  logic        request_forward;
  logic        armed;
  logic        done_seen;
  logic        idle_seen;
  logic        alive_seen;
  logic        completion_seen;
  logic        acknowledge;
  logic        completion;
  logic        core_idle;
  logic        core_alive;
  logic [31:0] read_data;

  dls_sync u_done_sync (
    .clk      (clk_cfg),
    .rst_n    (rst_cfg_n),
    .async_in (completion),
    .sync_out (done_seen)
  );

  dls_sync u_idle_sync (
    .clk      (clk_cfg),
    .rst_n    (rst_cfg_n),
    .async_in (core_idle),
    .sync_out (idle_seen)
  );

  // The core's reset port clears this at once, so cfg_ack cannot rise in the
  // two clk_cfg cycles that a synchronized copy of the core's state would take.
  dls_reset_sync u_alive_sync (
    .clk         (clk_cfg),
    .rst_async_n (core_reset_n),
    .test_mode   (test_mode),
    .rst_sync_n  (alive_seen)
  );

  // After its own reset this side forwards no request and takes no completion
  // until it has seen the core idle with its completion low. The idle
  // synchronizer resets to 0, so its reset value never arms this side, and an
  // access that the core was still making ends before a new request goes out.
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      armed <= 1'b0;
    end else if (idle_seen && !done_seen) begin
      armed <= 1'b1;
    end
  end

  // The forwarded request falls and the read data loads as soon as the
  // completion is seen, from synchronized levels alone, so the core leaves the
  // access while the user still holds cfg_req. A completion therefore never
  // outlives its request. alive_seen falls at any phase of clk_cfg, so it
  // withholds only cfg_ack, one flop. A completion seen with the core in reset
  // is not acknowledged, and the request goes out again once the completion
  // has fallen. cfg_ack stays high until cfg_req falls.
  logic        forward_start;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  assign completion_seen = request_forward && done_seen;
  assign acknowledge     = completion_seen && alive_seen;
  assign forward_start   = cfg_req && armed && !cfg_ack && !done_seen && !request_forward;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      request_forward <= 1'b0;
    end else if (completion_seen) begin
      request_forward <= 1'b0;
    end else if (forward_start) begin
      request_forward <= 1'b1;
    end
  end

  // Held request, stable while the forwarded request is high. These flops
  // have no reset, because rst_cfg_n alone can arrive while the core is
  // already taking the request, and a cleared bit would then redirect the
  // access to another register.
  always_ff @(posedge clk_cfg) begin
    if (forward_start) begin
      held_write <= cfg_write;
      held_addr  <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_ack <= 1'b0;
    end else if (acknowledge) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req) begin
      cfg_ack <= 1'b0;
    end
  end

  // read data, held by the core while its completion is high
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_rdata <= '0;
    end else if (completion_seen) begin
      cfg_rdata <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake, clk_core side
  // --------------------------------------------------------------------------

  logic        request_seen;
  logic        accessing;
  logic        reading;
  logic        copying;
  logic        start;
  logic        memory_target;
  logic        memory_grant;
  logic        register_cycle;
  logic        register_write;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  dls_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_forward),
    .sync_out (request_seen)
  );

  assign start = core_idle && request_seen;

  // Access sequence: idle, access, then done. A memory read also passes a
  // read and a copy cycle, because the wrapper's capture register holds the
  // word from the second edge after the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_idle  <= 1'b1;
      accessing  <= 1'b0;
      reading    <= 1'b0;
      copying    <= 1'b0;
      completion <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      core_idle  <= (core_idle && !request_seen) || (completion && !request_seen);
      accessing  <= start || (accessing && memory_target && !memory_grant);
      reading    <= accessing && memory_grant && !access_write;
      copying    <= reading;
      completion <= (accessing && (!memory_target || (memory_grant && access_write)))
                    || copying || (completion && request_seen);
      core_alive <= 1'b1;
    end
  end

  // request taken into the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr  <= '0;
    end else if (start) begin
      access_write <= held_write;
      access_addr  <= held_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_wdata <= held_wdata;
    end
  end

  assign register_cycle = accessing && !memory_target;
  assign register_write = register_cycle && access_write;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [5:0] access_link;
  logic       link_in_range;
  logic       select_link_ctrl;
  logic       select_horizon;
  logic       target_link_word;
  logic       target_profile;

  assign access_link      = access_addr[5:0];
  assign link_in_range    = (access_addr[7:6] == 2'b00) && ({1'b0, access_link} < LINK_LIMIT);
  assign select_link_ctrl = (access_addr[11:8] == 4'h1) && link_in_range;
  assign select_horizon   = (access_addr[11:8] == 4'h2) && link_in_range;
  assign target_link_word = (access_addr[11:8] == 4'h4) && ({1'b0, access_addr[7:2]} < LINK_LIMIT);
  assign target_profile   = (access_addr[11:9] == 3'b100);
  assign memory_target    = target_link_word || target_profile;

  // --------------------------------------------------------------------------
  // Memory ports
  // --------------------------------------------------------------------------

  logic link_request;
  logic link_collision;
  logic link_grant;
  logic profile_request;
  logic profile_collision;
  logic profile_grant;

  // A write waits while the sampler reads the same word on port 1, because
  // the macro gives no defined result for a read and a write of one address.
  assign link_request   = accessing && target_link_word;
  assign link_collision = access_write && link_read_enable && (link_read_addr == access_addr[7:0]);
  assign link_grant     = link_request && !sample_port_enable && !link_collision;

  assign profile_request   = accessing && target_profile;
  assign profile_collision = access_write && profile_read_enable && (profile_read_addr == access_addr[8:0]);
  assign profile_grant     = profile_request && !profile_collision;

  assign memory_grant = link_grant || profile_grant;

  // u_link port 0, the last-sample traffic first
  assign link_port0_enable = sample_port_enable || link_grant;
  assign link_port0_write  = sample_port_enable ? sample_port_write : access_write;
  assign link_port0_addr   = sample_port_enable ? sample_port_addr  : access_addr[7:0];
  assign link_port0_wdata  = sample_port_enable ? sample_port_wdata : access_wdata;

  // u_profile port 0
  assign profile_port0_enable = profile_grant;
  assign profile_port0_write  = access_write;
  assign profile_port0_addr   = access_addr[8:0];
  assign profile_port0_wdata  = access_wdata;

  // --------------------------------------------------------------------------
  // Link control
  // --------------------------------------------------------------------------

  logic       link_ctrl_write;
  logic [4:0] requested_width;
  logic       width_in_range;
  logic [4:0] current_width;
  logic       current_enable;
  logic       current_idle;
  logic       width_refused;

  assign link_ctrl_write = register_write && select_link_ctrl;
  assign requested_width = access_wdata[12:8];
  assign width_in_range  = (requested_width >= WIDTH_MIN) && (requested_width <= WIDTH_MAX);

  always_comb begin
    current_width  = WIDTH_RESET;
    current_enable = 1'b0;
    current_idle   = 1'b0;
    for (int n = 0; n < NUM_LINKS; n++) begin
      if (access_link == 6'(n)) begin
        current_width  = link_width[5*n +: 5];
        current_enable = link_enable[n];
        current_idle   = link_idle[n];
      end
    end
  end

  // The width is taken only while the link holds nothing and none is on its
  // way in. The enable bit is always taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= '0;
      for (int n = 0; n < NUM_LINKS; n++) begin
        link_width[5*n +: 5] <= WIDTH_RESET;
      end
    end else if (link_ctrl_write) begin
      for (int n = 0; n < NUM_LINKS; n++) begin
        if (access_link == 6'(n)) begin
          link_enable[n] <= access_wdata[0];
          if (link_idle[n] && width_in_range) begin
            link_width[5*n +: 5] <= requested_width;
          end
        end
      end
    end
  end

  // refusal status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_refused <= 1'b0;
    end else if (link_ctrl_write) begin
      width_refused <= (requested_width != current_width) && !(current_idle && width_in_range);
    end
  end

  // --------------------------------------------------------------------------
  // Random seed
  // --------------------------------------------------------------------------

  logic seed_load;

  assign seed_load = register_write && (access_addr == ADDR_SEED);

  // zero would lock the xorshift generator, so it loads as one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_write <= 1'b0;
      seed_value <= '0;
    end else begin
      seed_write <= seed_load;
      if (seed_load) begin
        seed_value <= (access_wdata == '0) ? 32'd1 : access_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [31:0] enqueue_count;
  logic [31:0] release_count;
  logic [31:0] drop_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueue_count <= '0;
      release_count <= '0;
      drop_count    <= '0;
    end else begin
      if (enqueue_pulse) begin
        enqueue_count <= enqueue_count + 32'd1;
      end
      if (release_pulse) begin
        release_count <= release_count + 32'd1;
      end
      if (drop_pulse) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Horizon counters
  // --------------------------------------------------------------------------

  logic        horizon_write;
  logic [31:0] horizon_count [NUM_LINKS];

  assign horizon_write = register_write && select_horizon;

  // Each counter is clocked only when it counts or is cleared, and a clear in
  // the same cycle as a clamp on that link wins. The gates also open while
  // core_alive is low (in reset and one cycle after it) and load zero. The
  // hardware needs no clock to reset, but a simulation that starts with the
  // reset already low sees no reset edge and would keep a random count.
  for (genvar n = 0; n < NUM_LINKS; n++) begin : g_horizon
    logic        increment;
    logic        clear;
    logic        count_enable;
    logic        count_clock;
    logic [31:0] count;

    assign increment    = horizon_pulse && (horizon_link == 6'(n));
    assign clear        = (horizon_write && (access_link == 6'(n))) || !core_alive;
    assign count_enable = increment || clear;

    dls_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign horizon_count[n] = count;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] register_value;

  always_comb begin
    case (access_addr)
      ADDR_ID:      register_value = ID_VALUE;
      ADDR_STATUS:  register_value = {31'd0, width_refused};
      ADDR_SEED:    register_value = seed_state;
      ADDR_ENQUEUE: register_value = enqueue_count;
      ADDR_RELEASE: register_value = release_count;
      ADDR_DROP:    register_value = drop_count;
      ADDR_FREE:    register_value = {21'd0, free_count};
      default:      register_value = '0;
    endcase
    if (select_link_ctrl) begin
      register_value = {19'd0, current_width, 7'd0, current_enable};
    end
    for (int n = 0; n < NUM_LINKS; n++) begin
      if (select_horizon && (access_link == 6'(n))) begin
        register_value = horizon_count[n];
      end
    end
  end

  // held from the access until the next request
  always_ff @(posedge clk) begin
    if (register_cycle) begin
      read_data <= register_value;
    end else if (copying) begin
      read_data <= target_profile ? profile_port0_rdata : link_port0_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic link_waiting;

  assign link_waiting = link_request && !link_grant;

  // The properties sample the asynchronous resets in disable iff, which lint
  // reports as a synchronous use of a reset net.
  // verilator lint_off SYNCASYNCNET

  // granted after at most four cycles of waiting
  link_wait_bound: assert property (@(posedge clk) disable iff (!rst_n)
    !(link_waiting && $past(link_waiting, 1) && $past(link_waiting, 2)
      && $past(link_waiting, 3) && $past(link_waiting, 4)));

  read_data_held: assert property (@(posedge clk) disable iff (!rst_n)
    completion |=> (!completion || $stable(read_data)));

  link_write_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(link_grant && access_write && link_read_enable && (link_read_addr == link_port0_addr)));

  profile_write_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(profile_port0_enable && profile_port0_write && profile_read_enable
      && (profile_read_addr == profile_port0_addr)));

  // cfg_ack rises only for a forwarded request, with the core seen out of
  // reset, and together with the fall of the forwarded request
  ack_needs_core: assert property (@(posedge clk_cfg) disable iff (!rst_cfg_n)
    !alive_seen |=> (!cfg_ack || $past(cfg_ack)));

  ack_needs_request: assert property (@(posedge clk_cfg) disable iff (!rst_cfg_n)
    $rose(cfg_ack) |-> $past(completion_seen));

  completion_ends_request: assert property (@(posedge clk_cfg) disable iff (!rst_cfg_n)
    completion_seen |=> !request_forward);

  request_needs_arming: assert property (@(posedge clk_cfg) disable iff (!rst_cfg_n)
    !armed |=> !request_forward);

  // verilator lint_on SYNCASYNCNET

endmodule
