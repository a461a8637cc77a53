// =============================================================================
// yurt_dls_tb.sv   Yurt-DLS self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module yurt_dls_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int  LINKS          = 40;
  localparam int  STORE          = 1024;
  localparam int  SCRIPT_DEPTH   = 8192;
  localparam int  PIPE_NS        = 480;
  localparam int  ACK_TIMEOUT    = 400;
  localparam int  ACK_FIRST_EDGE = 10;
  localparam int  FAIL_LIMIT     = 8;
  localparam real WATCHDOG_NS    = 1500000.0;
  localparam real CORE_RESET_NS  = 76.8;
  localparam real CFG_RESET_NS   = 80.0;
  localparam real RATE_LIMIT     = 26.0;
  localparam real R11_MARGIN_NS  = 60.0;
  localparam logic [31:0] ID_VALUE = 32'h444C_0000 + LINKS;

  // Script operations
  localparam logic [7:0] OP_DESC       = 8'h01;
  localparam logic [7:0] OP_WAIT_TOD   = 8'h03;
  localparam logic [7:0] OP_READY      = 8'h04;
  localparam logic [7:0] OP_WRITE      = 8'h05;
  localparam logic [7:0] OP_READ       = 8'h06;
  localparam logic [7:0] OP_COUNTERS   = 8'h07;
  localparam logic [7:0] OP_DRAIN      = 8'h08;
  localparam logic [7:0] OP_RESET_CORE = 8'h09;
  localparam logic [7:0] OP_RESET_CFG  = 8'h0A;
  localparam logic [7:0] OP_UPPER      = 8'h0B;
  localparam logic [7:0] OP_BACKGROUND = 8'h0C;
  localparam logic [7:0] OP_FIGURES    = 8'h0D;
  localparam logic [7:0] OP_SYNC       = 8'h0F;
  localparam logic [7:0] OP_TOD_OFFSET = 8'h10;
  localparam logic [7:0] OP_SWEEP_CFG  = 8'h11;
  localparam logic [7:0] OP_SWEEP_CORE = 8'h12;
  localparam logic [7:0] OP_SWEEP_BOTH = 8'h13;
  localparam logic [7:0] OP_WRITE_AT   = 8'h14;
  localparam logic [7:0] OP_CALIBRATE  = 8'h15;
  localparam logic [7:0] OP_END        = 8'h16;
  localparam logic [7:0] OP_STALL      = 8'h17;
  localparam logic [7:0] OP_WRAP       = 8'h18;
  localparam logic [7:0] OP_INIT_RESET = 8'h19;
  localparam logic [7:0] OP_RATE       = 8'h1A;
  localparam logic [7:0] OP_PROMPT     = 8'h1B;
  localparam logic [7:0] OP_FIRST_ACK  = 8'h1C;
  localparam logic [7:0] OP_IDLE       = 8'h1D;

  // Descriptor flags
  localparam int F_WAIT    = 0;
  localparam int F_ORDERED = 1;
  localparam int F_DISCARD = 2;

  // Prompt-release watch stages
  localparam int P_ARMED    = 0;
  localparam int P_COUNTING = 1;
  localparam int P_DONE     = 2;

  // Release after contention: the first descriptor of a bucket due for six
  // cycles is at most this many cycles behind the last busy cycle of the port
  localparam int IDLE_DUE_CYCLES = 6;
  localparam int IDLE_LIMIT      = 3;

  // Handle states
  localparam int S_PENDING   = 0;
  localparam int S_ACCEPTED  = 1;
  localparam int S_RELEASED  = 2;
  localparam int S_LOST      = 3;
  localparam int S_WITHDRAWN = 4;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk_core      = 1'b0;
  logic        clk_cfg       = 1'b0;
  logic        rst_core_n    = 1'b1;
  logic        rst_cfg_n     = 1'b1;
  logic        desc_in_valid = 1'b0;
  wire         desc_in_ready;
  logic [79:0] desc_in_data  = '0;
  wire         rel_out_valid;
  logic        rel_out_ready = 1'b0;
  wire  [39:0] rel_out_data;
  logic [31:0] tod           = '0;
  logic        cfg_req       = 1'b0;
  logic        cfg_write     = 1'b0;
  logic [11:0] cfg_addr      = '0;
  logic [31:0] cfg_wdata     = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [8:0]  scan_in       = '0;
  wire  [8:0]  scan_out;

  yurt_dls dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .desc_in_valid (desc_in_valid),
    .desc_in_ready (desc_in_ready),
    .desc_in_data  (desc_in_data),
    .rel_out_valid (rel_out_valid),
    .rel_out_ready (rel_out_ready),
    .rel_out_data  (rel_out_data),
    .tod           (tod),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] offer;
    logic [31:0] slack;
    logic [7:0]  flags;
    logic [79:0] data;
  } expect_t;

  real         core_period;
  real         cfg_period;
  string       test_name;
  logic [255:0] script [SCRIPT_DEPTH];

  int          fail_count     = 0;
  bit          monitor_on     = 1'b0;
  bit          trace          = 1'b0;
  real         first_core_edge = 0.0;
  real         first_cfg_edge  = 0.0;
  bit          finished       = 1'b0;
  logic [31:0] tod_offset     = '0;
  logic [31:0] base           = '0;

  typedef struct {
    logic [31:0] start;
    int          handle;
    int          limit;
    int          stage;
    int          cycles;
  } prompt_t;

  expect_t     expect_table [int];
  int          state_table  [int];
  logic [31:0] accept_tod   [int];
  int          flow_seq     [int];
  int          flow_in      [int];
  int          flow_out     [int];
  int          drive_queue  [$];
  bit          driving      = 1'b0;

  int          sb_enqueue   = 0;
  int          sb_drop      = 0;
  int          sb_release   = 0;
  int          sb_live      = 0;
  int          sb_flags     [LINKS];
  int          sb_lost      = 0;
  int          total_accept = 0;
  int          total_release = 0;

  bit          upper_on     = 1'b0;
  int          allowance    = 0;
  int          ready_mode   = 1;
  int          accept_gap   = 1000;
  int          ready_chance = 256;

  int          core_edges_after_reset = 3;
  real         core_reset_time = 0.0;
  bit          core_in_reset = 1'b0;

  bit          cfg_lock     = 1'b0;
  int          cfg_abort    = 0;
  real         ack_rise_time = 0.0;
  real         cal_latency  = 0.0;
  bit          bg_enable    = 1'b0;
  bit          bg_running   = 1'b0;
  int          bg_count     = 0;
  real         bg_worst     = 0.0;

  int          in_count     = 0;
  real         in_first     = 0.0;
  real         in_last      = 0.0;
  int          out_count    = 0;
  real         out_first    = 0.0;
  real         out_last     = 0.0;

  bit          burst_on     = 1'b0;
  real         burst_times  [$];

  prompt_t     prompt_list  [$];
  int          prompt_passed = 0;
  int          prompt_histogram [16];
  logic [31:0] last_accept_tod  = '0;
  bit          accept_seen      = 1'b0;
  int          release_age      = 1000;

  prompt_t     idle_list    [$];
  int          idle_passed  = 0;
  int          idle_run     = 0;
  int          idle_worst   = 0;

  int          stall_run    = 0;
  int          stall_worst  = 0;
  bit          wrap_armed   = 1'b0;
  bit          wrap_seen    = 1'b0;
  int          wrap_before  = 0;
  logic [31:0] tod_last     = '0;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(input string text);
    fail_count++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL %0d errors, stopping", fail_count);
      $finish;
    end
  endfunction

  function automatic int signed_diff(input logic [31:0] a, input logic [31:0] b);
    return int'(signed'(a - b));
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and time of day
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.6;
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period))
      cfg_period = 20.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #1.3;
        forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
      end
    join_none
  end

  // The value driven here is the one sampled at the next rising edge
  always @(posedge clk_core)
    tod <= 32'($rtoi($realtime + core_period)) + tod_offset;

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Descriptor port: driver and scoreboard
  // ---------------------------------------------------------------------------

  function automatic int flow_key(input logic [79:0] data);
    return int'(data[47:42]) * 512 + int'(data[41:33]);
  endfunction

  function automatic void on_accept(input int handle);
    expect_t     entry;
    int          late;
    int          key;
    entry = expect_table[handle];
    if (trace)
      $display("TRACE %0.1f ns accept handle %0d data %h tod %h", $realtime, handle, entry.data, tod);
    if (state_table[handle] != S_PENDING)
      fail($sformatf("handle %0d accepted twice", handle));
    state_table[handle] = S_ACCEPTED;
    accept_tod[handle]  = tod;
    last_accept_tod     = tod;
    accept_seen         = 1'b1;
    late = signed_diff(tod, entry.offer);
    if (late > int'(entry.slack) || late < -60)
      fail($sformatf("handle %0d accepted %0d ns from its planned time, stimulus timing lost",
                     handle, late));
    total_accept++;
    if (entry.flags[F_DISCARD]) begin
      sb_drop++;
    end else begin
      sb_enqueue++;
      sb_live++;
      if (entry.flags[F_ORDERED]) begin
        key = flow_key(entry.data);
        if (!flow_in.exists(key))
          flow_in[key] = 0;
        flow_seq[handle] = flow_in[key];
        flow_in[key]++;
      end
    end
    if (in_count == 0)
      in_first = $realtime;
    in_last = $realtime;
    in_count++;
  endfunction

  function automatic void on_release(input logic [39:0] data);
    int          handle;
    expect_t     entry;
    logic [31:0] limit;
    int          key;
    int          klass;
    handle = int'(data[18:0]);
    if (trace)
      $display("TRACE %0.1f ns release %h tod %h", $realtime, data, tod);
    if (!expect_table.exists(handle)) begin
      fail($sformatf("release of unknown handle %0d", handle));
      return;
    end
    entry = expect_table[handle];
    case (state_table[handle])
      S_RELEASED:  fail($sformatf("handle %0d released twice", handle));
      S_LOST:      fail($sformatf("handle %0d released after the core reset", handle));
      S_ACCEPTED:  ;
      default:     fail($sformatf("handle %0d released but never accepted", handle));
    endcase
    if (state_table[handle] != S_ACCEPTED)
      return;
    state_table[handle] = S_RELEASED;
    sb_release++;
    sb_live--;
    total_release++;
    if (entry.flags[F_DISCARD])
      fail($sformatf("handle %0d released but its link discards", handle));
    if (data[38:33] != entry.data[47:42] || data[32:19] != entry.data[32:19])
      fail($sformatf("handle %0d released with link %0d length %0d, expected link %0d length %0d",
                     handle, data[38:33], data[32:19], entry.data[47:42], entry.data[32:19]));
    klass = int'(entry.flags[4:3]);
    if (klass == 0 && data[39])
      fail($sformatf("handle %0d has the horizon flag but was not clamped", handle));
    if (klass == 1 && !data[39])
      fail($sformatf("handle %0d lost its horizon flag", handle));
    if (data[39] && int'(data[38:33]) < LINKS)
      sb_flags[data[38:33]]++;
    if (signed_diff(tod, entry.low) < 0)
      fail($sformatf("handle %0d released at %0h, %0d ns before its bucket starts",
                     handle, tod, -signed_diff(tod, entry.low)));
    if (upper_on) begin
      limit = entry.high;
      if (signed_diff(accept_tod[handle] + PIPE_NS, limit) > 0)
        limit = accept_tod[handle] + PIPE_NS;
      limit = limit + allowance;
      if (signed_diff(tod, limit) > 0)
        fail($sformatf("handle %0d released %0d ns after its limit", handle, signed_diff(tod, limit)));
    end
    if (entry.flags[F_ORDERED]) begin
      key = flow_key(entry.data);
      if (!flow_out.exists(key))
        flow_out[key] = 0;
      if (flow_seq[handle] != flow_out[key])
        fail($sformatf("handle %0d of link %0d flow %0h left out of order", handle,
                       entry.data[47:42], entry.data[41:33]));
      flow_out[key] = flow_seq[handle] + 1;
    end
    if (burst_on)
      burst_times.push_back($realtime);
    if (out_count == 0)
      out_first = $realtime;
    out_last = $realtime;
    out_count++;
  endfunction

  // ---------------------------------------------------------------------------
  // Prompt release of a due bucket
  // ---------------------------------------------------------------------------

  // Cycle 0 of a watched bucket begins at the first edge whose sampled tod
  // is at or past its start, because that edge loads now. Its first
  // descriptor must be valid on rel_out in one of cycles 1 to limit, which
  // the monitor sees one edge later. A watch whose isolation is not met
  // fails rather than passes.
  function automatic void prompt_isolation(input int index);
    prompt_t watch;
    expect_t entry;
    expect_t other;
    watch = prompt_list[index];
    entry = expect_table[watch.handle];
    if (state_table[watch.handle] != S_ACCEPTED) begin
      fail($sformatf("prompt check: handle %0d not held when its bucket became due", watch.handle));
      return;
    end
    if (signed_diff(watch.start, accept_tod[watch.handle]) < PIPE_NS ||
        (accept_seen && signed_diff(tod, last_accept_tod) < PIPE_NS))
      fail($sformatf("prompt check: an enqueue may be in flight when the bucket of handle %0d became due",
                     watch.handle));
    if (release_age < 20 || rel_out_ready !== 1'b1 || cfg_req !== 1'b0 || !rst_core_n)
      fail($sformatf("prompt check: release engine, release port or register port busy for handle %0d",
                     watch.handle));
    foreach (state_table[handle]) begin
      if (state_table[handle] != S_ACCEPTED || handle == watch.handle)
        continue;
      other = expect_table[handle];
      if (other.data[47:42] == entry.data[47:42] && other.low == entry.low)
        continue;
      if (signed_diff(tod, other.low) >= 0)
        fail($sformatf("prompt check: handle %0d may be due beside handle %0d", handle, watch.handle));
    end
  endfunction

  function automatic void prompt_step();
    for (int index = 0; index < prompt_list.size(); index++) begin
      case (prompt_list[index].stage)
        P_ARMED: begin
          if (signed_diff(tod, prompt_list[index].start) >= 0) begin
            prompt_list[index].stage  = P_COUNTING;
            prompt_list[index].cycles = 0;
            prompt_isolation(index);
          end
        end
        P_COUNTING: begin
          if (rel_out_valid === 1'b1 && int'(rel_out_data[18:0]) == prompt_list[index].handle) begin
            prompt_list[index].stage = P_DONE;
            prompt_histogram[prompt_list[index].cycles]++;
            prompt_passed++;
            if (trace)
              $display("TRACE %0.1f ns handle %0d valid %0d cycles after its bucket became due",
                       $realtime, prompt_list[index].handle, prompt_list[index].cycles);
          end else if (rel_out_valid === 1'b1) begin
            fail($sformatf("prompt check: handle %0d left while handle %0d was due alone",
                           int'(rel_out_data[18:0]), prompt_list[index].handle));
          end else if (prompt_list[index].cycles >= prompt_list[index].limit) begin
            prompt_list[index].stage = P_DONE;
            fail($sformatf("handle %0d not valid on rel_out within %0d cycles of its bucket becoming due",
                           prompt_list[index].handle, prompt_list[index].limit));
          end
          prompt_list[index].cycles++;
        end
        default: ;
      endcase
    end
    while (prompt_list.size() > 0 && prompt_list[0].stage == P_DONE)
      void'(prompt_list.pop_front());
  endfunction

  task automatic prompt_report(input int expected);
    string text;
    text = "";
    for (int k = 0; k < 16; k++)
      if (prompt_histogram[k] > 0)
        text = {text, $sformatf(" %0d at %0d", prompt_histogram[k], k)};
    $display("INFO prompt check: %0d buckets, first release valid after cycles:%s", prompt_passed, text);
    if (prompt_passed != expected || prompt_list.size() != 0)
      fail($sformatf("prompt check: %0d of %0d watched buckets released in time, %0d still watched",
                     prompt_passed, expected, prompt_list.size()));
  endtask

  // ---------------------------------------------------------------------------
  // Release of a due bucket after contention
  // ---------------------------------------------------------------------------

  // idle_run counts the cycles since the port was last busy, that is since
  // rel_out_valid was high or rel_out_ready low. From cycle 6 of a watched
  // bucket until its first descriptor is valid, the run must stay below
  // IDLE_LIMIT. An idle cycle counted within 480 ns of an acceptance fails
  // the watch, because an enqueue may then hold the bucket read port.
  function automatic void idle_step();
    if (rel_out_valid === 1'b1 || rel_out_ready !== 1'b1)
      idle_run = 0;
    else
      idle_run++;
    for (int index = 0; index < idle_list.size(); index++) begin
      case (idle_list[index].stage)
        P_ARMED: begin
          if (signed_diff(tod, idle_list[index].start) >= 0) begin
            idle_list[index].stage  = P_COUNTING;
            idle_list[index].cycles = 0;
            if (state_table[idle_list[index].handle] != S_ACCEPTED)
              fail($sformatf("idle check: handle %0d not held when its bucket became due",
                             idle_list[index].handle));
          end
        end
        P_COUNTING: begin
          if (rel_out_valid === 1'b1 && int'(rel_out_data[18:0]) == idle_list[index].handle) begin
            idle_list[index].stage = P_DONE;
            idle_passed++;
            if (trace)
              $display("TRACE %0.1f ns handle %0d valid %0d cycles after its bucket became due",
                       $realtime, idle_list[index].handle, idle_list[index].cycles);
          end else if (idle_list[index].cycles >= IDLE_DUE_CYCLES && idle_run > 0) begin
            if (idle_run > idle_worst)
              idle_worst = idle_run;
            if (accept_seen && signed_diff(tod, last_accept_tod) < PIPE_NS)
              fail($sformatf("idle check: an enqueue may be in flight while handle %0d waits",
                             idle_list[index].handle));
            if (idle_run >= IDLE_LIMIT) begin
              fail($sformatf("handle %0d due for %0d cycles while rel_out idled %0d cycles with rel_out_ready high",
                             idle_list[index].handle, idle_list[index].cycles, idle_run));
              idle_list[index].stage = P_DONE;
            end
          end
          idle_list[index].cycles++;
        end
        default: ;
      endcase
    end
    while (idle_list.size() > 0 && idle_list[0].stage == P_DONE)
      void'(idle_list.pop_front());
  endfunction

  task automatic idle_report(input int expected);
    $display("INFO idle check: %0d buckets, longest idle run %0d cycles while one waited", idle_passed, idle_worst);
    if (idle_passed != expected || idle_list.size() != 0)
      fail($sformatf("idle check: %0d of %0d watched buckets released, %0d still watched",
                     idle_passed, expected, idle_list.size()));
  endtask

  function automatic logic [31:0] next_tod();
    return 32'($rtoi($realtime + core_period)) + tod_offset;
  endfunction

  always @(posedge clk_core) begin
    bit accepted;
    int handle;
    accepted = 1'b0;

    // Reset behaviour of the core ports
    if (!rst_core_n)
      core_edges_after_reset = 0;
    else if (core_edges_after_reset < 3)
      core_edges_after_reset++;
    if (!rst_core_n)
      accept_gap = 1000;
    else if (accept_gap < 1000)
      accept_gap++;
    if (monitor_on && core_edges_after_reset <= 2 && $realtime > first_core_edge) begin
      if (desc_in_ready !== 1'b0 || rel_out_valid !== 1'b0)
        fail("desc_in_ready or rel_out_valid not low in core reset");
    end

    if (monitor_on && core_edges_after_reset == 3) begin
      if ($isunknown(desc_in_ready) || $isunknown(rel_out_valid))
        fail("unknown level on desc_in_ready or rel_out_valid");
      if (desc_in_valid && desc_in_ready) begin
        if (accept_gap < 4)
          fail("two descriptors taken within four cycles");
        accept_gap = 0;
        accepted = 1'b1;
        on_accept(drive_queue[0]);
      end
      if (rel_out_valid === 1'b1 && $isunknown(rel_out_data))
        fail("unknown bits on rel_out_data while rel_out_valid is high");
      if (rel_out_valid && rel_out_ready)
        on_release(rel_out_data);
      prompt_step();
      idle_step();
      if (rel_out_valid === 1'b1)
        release_age = 0;
      else if (release_age < 1000)
        release_age++;
      if (desc_in_valid && !desc_in_ready) begin
        stall_run++;
        if (stall_run > stall_worst)
          stall_worst = stall_run;
      end else begin
        stall_run = 0;
      end
      if (wrap_armed && !wrap_seen && tod < tod_last) begin
        wrap_seen   = 1'b1;
        wrap_before = total_accept;
        $display("INFO %0.1f ns: time of day wrapped after %0d accepted descriptors",
                 $realtime, total_accept);
      end
      tod_last = tod;
    end

    // Next descriptor
    if (accepted) begin
      void'(drive_queue.pop_front());
      driving = 1'b0;
    end
    if (!rst_core_n) begin
      driving = 1'b0;
      desc_in_valid <= 1'b0;
    end else if (!driving && drive_queue.size() > 0) begin
      handle = drive_queue[0];
      if (!expect_table[handle].flags[F_WAIT] ||
          signed_diff(next_tod(), expect_table[handle].offer) >= 0) begin
        driving = 1'b1;
        desc_in_valid <= 1'b1;
        desc_in_data  <= expect_table[handle].data;
      end else begin
        desc_in_valid <= 1'b0;
      end
    end else if (!driving) begin
      desc_in_valid <= 1'b0;
    end

    // Release back-pressure
    case (ready_mode)
      0:       rel_out_ready <= 1'b0;
      1:       rel_out_ready <= 1'b1;
      default: rel_out_ready <= ($urandom_range(255) < ready_chance);
    endcase
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output real latency, output bit aborted);
    int  cycles;
    int  abort_mark;
    real start;
    while (cfg_lock)
      @(posedge clk_cfg);
    cfg_lock = 1'b1;
    aborted  = 1'b0;
    rdata    = '0;
    latency  = 0.0;
    while (!rst_cfg_n)
      @(posedge clk_cfg);
    @(posedge clk_cfg);
    abort_mark = cfg_abort;
    cfg_write <= write;
    cfg_addr  <= addr;
    cfg_wdata <= wdata;
    cfg_req   <= 1'b1;
    start  = $realtime;
    cycles = 0;
    forever begin
      @(posedge clk_cfg);
      if (cfg_abort != abort_mark) begin
        aborted = 1'b1;
        break;
      end
      if (cfg_ack === 1'b1)
        break;
      cycles++;
      if (cycles > ACK_TIMEOUT) begin
        fail($sformatf("no cfg_ack for address %03h", addr));
        break;
      end
    end
    if (!aborted) begin
      latency = $realtime - start;
      rdata   = cfg_rdata;
      cfg_req <= 1'b0;
      cycles  = 0;
      forever begin
        @(posedge clk_cfg);
        if (cfg_abort != abort_mark) begin
          aborted = 1'b1;
          break;
        end
        if (cfg_ack === 1'b0)
          break;
        cycles++;
        if (cycles > ACK_TIMEOUT) begin
          fail($sformatf("cfg_ack stuck high after address %03h", addr));
          break;
        end
      end
    end
    cfg_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    real         latency;
    bit          aborted;
    reg_access(1'b1, addr, data, rdata, latency, aborted);
    if (aborted)
      fail($sformatf("write of %03h aborted", addr));
    if (addr >= 12'h200 && addr < 12'h200 + LINKS)
      sb_flags[addr - 12'h200] = 0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    real latency;
    bit  aborted;
    reg_access(1'b0, addr, '0, data, latency, aborted);
    if (aborted)
      fail($sformatf("read of %03h aborted", addr));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expect_value,
                           input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expect_value & mask))
      fail($sformatf("%s: register %03h read %08h, expected %08h under mask %08h",
                     what, addr, data, expect_value, mask));
  endtask

  always @(posedge cfg_ack)
    ack_rise_time = $realtime;

  // The register port must not acknowledge while either domain is in reset
  always @(posedge clk_cfg) begin
    logic ack_last;
    if (monitor_on) begin
      if (!rst_cfg_n && cfg_ack !== 1'b0 && $realtime > first_cfg_edge)
        fail("cfg_ack high while rst_cfg_n is asserted");
      if (core_in_reset && cfg_ack === 1'b1 && ack_last === 1'b0 &&
          $realtime - core_reset_time > 3.0 * cfg_period)
        fail("cfg_ack rose while rst_core_n is asserted");
      if (rst_cfg_n && $isunknown(cfg_ack))
        fail("unknown level on cfg_ack");
    end
    ack_last = cfg_ack;
  end

  // ---------------------------------------------------------------------------
  // First acknowledge after rst_cfg_n
  // ---------------------------------------------------------------------------

  int          release_edges   = 0;
  bit          release_watch   = 1'b0;
  bit          release_request = 1'b0;
  real         release_phase   = 0.0;
  int          release_count   = 0;
  int          release_first   = 0;
  int          release_last    = 0;
  int          release_phases  [int];
  real         core_rise_time  = 0.0;

  always @(posedge clk_core)
    core_rise_time = $realtime;

  always @(posedge rst_cfg_n) begin
    release_edges   = 0;
    release_request = 1'b0;
    release_watch   = monitor_on;
  end

  always @(negedge rst_cfg_n)
    release_watch = 1'b0;

  // edge 1 is the first rising clk_cfg edge after the release
  always @(posedge clk_cfg) begin
    if (release_watch) begin
      release_edges++;
      if (release_edges == 1)
        release_phase = $realtime - core_rise_time;
    end
  end

  // Sampled on the falling edge, cfg_ack shows what the last rising edge loaded
  always @(negedge clk_cfg) begin
    if (release_watch) begin
      if (release_edges == 1)
        release_request = (cfg_req === 1'b1);
      if (cfg_ack !== 1'b0 && release_edges < ACK_FIRST_EDGE)
        fail($sformatf("cfg_ack rose at clk_cfg edge %0d after the release of rst_cfg_n, edge %0d at the earliest (clk_core phase %0.1f ns)",
                       release_edges, ACK_FIRST_EDGE, release_phase));
      if (cfg_ack === 1'b1 || release_edges > ACK_TIMEOUT) begin
        release_watch = 1'b0;
        if (cfg_ack === 1'b1 && release_request) begin
          if (release_count == 0 || release_edges < release_first)
            release_first = release_edges;
          if (release_edges > release_last)
            release_last = release_edges;
          release_count++;
          release_phases[$rtoi(release_phase * 10.0 + 0.5)] = 1;
          if (trace)
            $display("TRACE %0.1f ns: cfg_ack at clk_cfg edge %0d after rst_cfg_n, clk_core phase %0.1f ns",
                     $realtime, release_edges, release_phase);
        end
      end
    end
  end

  task automatic release_report(input int releases, input int phases);
    $display("INFO %0d releases of rst_cfg_n with a request in the first cycle, cfg_ack at edge %0d to %0d, %0d clk_core phases",
             release_count, release_first, release_last, release_phases.num());
    if (release_count < releases || release_phases.num() < phases)
      fail($sformatf("first acknowledge after rst_cfg_n seen for %0d releases at %0d phases, expected %0d at %0d",
                     release_count, release_phases.num(), releases, phases));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic core_reset_assert();
    fork
      begin
        #0.5;
        if (monitor_on && (desc_in_ready !== 1'b0 || rel_out_valid !== 1'b0))
          fail("desc_in_ready or rel_out_valid not low at once on rst_core_n");
      end
    join_none
    rst_core_n      = 1'b0;
    core_in_reset   = 1'b1;
    core_reset_time = $realtime;
    foreach (state_table[handle]) begin
      if (state_table[handle] == S_ACCEPTED) begin
        state_table[handle] = S_LOST;
        sb_lost++;
      end else if (state_table[handle] == S_PENDING) begin
        state_table[handle] = S_WITHDRAWN;
      end
    end
    drive_queue.delete();
    flow_in.delete();
    flow_out.delete();
    flow_seq.delete();
    sb_enqueue = 0;
    sb_drop    = 0;
    sb_release = 0;
    sb_live    = 0;
    foreach (sb_flags[n])
      sb_flags[n] = 0;
  endtask

  task automatic core_reset_release();
    rst_core_n    = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic cfg_reset_assert();
    rst_cfg_n = 1'b0;
    cfg_req   = 1'b0;
    cfg_abort++;
    #0.5;
    if (cfg_ack !== 1'b0)
      fail("cfg_ack did not fall at once on rst_cfg_n");
  endtask

  task automatic reset_core(input int cycles, input int offset_ps);
    @(posedge clk_core);
    #(offset_ps / 1000.0);
    core_reset_assert();
    repeat (cycles) @(posedge clk_core);
    #(offset_ps / 1000.0);
    core_reset_release();
  endtask

  task automatic reset_cfg(input int cycles);
    @(posedge clk_cfg);
    #2.0;
    cfg_reset_assert();
    repeat (cycles) @(posedge clk_cfg);
    #2.0;
    rst_cfg_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Handshake sweeps
  // ---------------------------------------------------------------------------

  task automatic handshake_length(input logic [11:0] addr, output int cfg_cycles, output int core_cycles);
    logic [31:0] data;
    real         start;
    start = $realtime;
    reg_read(addr, data);
    @(posedge clk_cfg);
    cfg_cycles  = $rtoi(($realtime - start) / cfg_period) + 1;
    core_cycles = $rtoi(($realtime - start) / core_period) + 1;
    $display("INFO handshake of %03h takes %0d clk_cfg or %0d clk_core cycles",
             addr, cfg_cycles, core_cycles);
  endtask

  task automatic sweep_cfg(input logic [11:0] read_addr, input logic [31:0] read_value,
                           input logic [11:0] write_addr);
    int          cfg_cycles;
    int          core_cycles;
    logic [31:0] value;
    handshake_length(12'h000, cfg_cycles, core_cycles);
    for (int k = 0; k <= cfg_cycles + 1; k++) begin
      fork
        begin
          logic [31:0] rdata;
          real         latency;
          bit          aborted;
          reg_access(1'b0, 12'h000, '0, rdata, latency, aborted);
          if (!aborted && rdata !== ID_VALUE)
            fail($sformatf("sweep %0d: old access read %08h", k, rdata));
        end
        begin
          wait (cfg_req === 1'b1);
          repeat (k) @(posedge clk_cfg);
          #2.0;
          cfg_reset_assert();
          #(CFG_RESET_NS);
          rst_cfg_n = 1'b1;
        end
      join
      if (k % 2 == 0) begin
        reg_check(read_addr, read_value, '1, $sformatf("cfg reset sweep %0d", k));
      end else begin
        value = {19'd0, 5'(4 + k % 16), 7'd0, 1'b0};
        reg_write(write_addr, value);
        reg_check(write_addr, value, 32'h1F01, $sformatf("cfg reset sweep %0d", k));
      end
    end
  endtask

  task automatic sweep_core(input logic [11:0] addr);
    int          cfg_cycles;
    int          core_cycles;
    logic [31:0] value;
    logic [31:0] data;
    real         reset_at;
    real         write_ack;
    handshake_length(addr, cfg_cycles, core_cycles);
    for (int k = 0; k <= core_cycles + 1; k++) begin
      value = {19'd0, 5'(5 + k % 8), 7'd0, 1'(k % 2)};
      ack_rise_time = 0.0;
      fork
        reg_write(addr, value);
        begin
          wait (cfg_req === 1'b1);
          repeat (k) @(posedge clk_core);
          #3.1;
          reset_at = $realtime;
          core_reset_assert();
          #(CORE_RESET_NS);
          core_reset_release();
        end
      join
      write_ack = ack_rise_time;
      reg_read(addr, data);
      if (write_ack > 0.0 && write_ack < reset_at) begin
        if ((data & 32'h1F01) !== (value & 32'h1F01) && (data & 32'h1F01) !== 32'h0400)
          fail($sformatf("core reset sweep %0d: LINK_CTRL read %08h", k, data));
      end else if ((data & 32'h1F01) !== (value & 32'h1F01)) begin
        fail($sformatf("core reset sweep %0d: reset at %0.1f ns, cfg_ack rose at %0.1f ns, write lost, read %08h",
                       k, reset_at, write_ack, data));
      end
    end
  endtask

  task automatic sweep_both(input logic [11:0] addr);
    int          cfg_cycles;
    int          core_cycles;
    logic [31:0] value;
    handshake_length(12'h000, cfg_cycles, core_cycles);
    for (int k = 0; k <= cfg_cycles + 1; k++) begin
      fork
        begin
          logic [31:0] rdata;
          real         latency;
          bit          aborted;
          reg_access(1'b0, 12'h000, '0, rdata, latency, aborted);
        end
        begin
          wait (cfg_req === 1'b1);
          repeat (k) @(posedge clk_cfg);
          #2.0;
          core_reset_assert();
          cfg_reset_assert();
          #(CORE_RESET_NS - 0.5);
          core_reset_release();
          #(CFG_RESET_NS - CORE_RESET_NS);
          rst_cfg_n = 1'b1;
        end
      join
      value = {19'd0, 5'(6 + k % 12), 7'd0, 1'b1};
      reg_write(addr, value);
      reg_check(addr, value, 32'h1F01, $sformatf("both resets sweep %0d", k));
      reg_check(12'h000, ID_VALUE, '1, $sformatf("both resets sweep %0d", k));
    end
  endtask

  // rst_cfg_n at its minimum length, each time at a new clk_core phase
  task automatic sweep_release(input int count);
    int used [int];
    int key;
    int tries;
    for (int k = 0; k < count; k++) begin
      tries = 0;
      @(posedge clk_cfg);
      key = $rtoi(($realtime - core_rise_time) * 10.0 + 0.5);
      while (used.exists(key) && tries < 2 * count) begin
        @(posedge clk_cfg);
        key = $rtoi(($realtime - core_rise_time) * 10.0 + 0.5);
        tries++;
      end
      used[key] = 1;
      #2.0;
      cfg_reset_assert();
      #(CFG_RESET_NS);
      rst_cfg_n = 1'b1;
      reg_check(12'h000, ID_VALUE, '1, $sformatf("release sweep %0d", k));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register traffic beside the workload
  // ---------------------------------------------------------------------------

  task automatic calibrate(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    real         latency;
    bit          aborted;
    cal_latency = 0.0;
    for (int k = 0; k < 16; k++) begin
      reg_access(1'b0, addr, '0, rdata, latency, aborted);
      if (rdata !== value)
        fail($sformatf("calibration read of %03h gave %08h", addr, rdata));
      if (latency > cal_latency)
        cal_latency = latency;
      repeat (k % 3) @(posedge clk_core);
    end
    $display("INFO idle register latency %0.1f ns", cal_latency);
  endtask

  task automatic check_latency(input real latency, input logic [11:0] addr);
    if (latency > bg_worst)
      bg_worst = latency;
    if (cal_latency > 0.0 && latency > cal_latency + R11_MARGIN_NS)
      fail($sformatf("access to %03h took %0.1f ns during traffic, bound %0.1f ns",
                     addr, latency, cal_latency + R11_MARGIN_NS));
  endtask

  task automatic background(input logic [11:0] read_addr, input logic [31:0] read_value,
                            input logic [11:0] spare_addr);
    logic [31:0] rdata;
    logic [31:0] pattern;
    real         latency;
    bit          aborted;
    bg_running = 1'b1;
    pattern    = 32'h1357_9BDF;
    while (bg_enable) begin
      reg_access(1'b0, read_addr, '0, rdata, latency, aborted);
      if (!aborted) begin
        check_latency(latency, read_addr);
        if (rdata !== read_value)
          fail($sformatf("background read of %03h gave %08h", read_addr, rdata));
      end
      if (!bg_enable)
        break;
      reg_access(1'b1, read_addr, read_value, rdata, latency, aborted);
      if (!aborted)
        check_latency(latency, read_addr);
      if (!bg_enable)
        break;
      pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      reg_access(1'b1, spare_addr, pattern, rdata, latency, aborted);
      if (!aborted)
        check_latency(latency, spare_addr);
      if (!bg_enable)
        break;
      reg_access(1'b0, spare_addr, '0, rdata, latency, aborted);
      if (!aborted) begin
        check_latency(latency, spare_addr);
        if (rdata !== pattern)
          fail($sformatf("background read of %03h gave %08h, expected %08h", spare_addr, rdata, pattern));
        bg_count++;
      end
    end
    bg_running = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Checks of the counters
  // ---------------------------------------------------------------------------

  task automatic check_counters(input bit final_check, input int enqueue, input int drop,
                                input int flags_low, input int flags_high);
    logic [31:0] data;
    int          flags;
    if (sb_enqueue != enqueue || sb_drop != drop)
      fail($sformatf("accepted %0d placed and %0d discarded, model has %0d and %0d",
                     sb_enqueue, sb_drop, enqueue, drop));
    reg_check(12'h003, sb_enqueue, '1, "ENQUEUE_COUNT");
    reg_check(12'h005, sb_drop, '1, "DROP_COUNT");
    if (final_check) begin
      reg_check(12'h004, sb_release, '1, "RELEASE_COUNT");
      reg_check(12'h006, STORE, '1, "FREE_COUNT");
      if (sb_release != sb_enqueue)
        fail($sformatf("%0d released of %0d placed", sb_release, sb_enqueue));
    end
    flags = 0;
    for (int n = 0; n < LINKS; n++) begin
      reg_check(12'h200 + 12'(n), sb_flags[n], '1, $sformatf("HORIZON_COUNT[%0d]", n));
      flags += sb_flags[n];
    end
    if (flags < flags_low || flags > flags_high)
      fail($sformatf("%0d horizon flags seen, model allows %0d to %0d", flags, flags_low, flags_high));
    $display("INFO counters: %0d placed, %0d released, %0d discarded, %0d flagged, %0d lost to resets",
             sb_enqueue, sb_release, sb_drop, flags, sb_lost);
  endtask

  task automatic drain(input int timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while ((drive_queue.size() > 0 || sb_live > 0) && $realtime < limit)
      @(posedge clk_core);
    if (drive_queue.size() > 0 || sb_live > 0) begin
      fail($sformatf("drain timed out with %0d waiting and %0d held", drive_queue.size(), sb_live));
      foreach (state_table[handle])
        if (state_table[handle] == S_ACCEPTED)
          $display("INFO held handle %0d link %0d window %08h..%08h", handle,
                   expect_table[handle].data[47:42], expect_table[handle].low,
                   expect_table[handle].high);
    end
    repeat (8) @(posedge clk_core);
  endtask

  task automatic figures(input bit check);
    real enqueue_rate;
    real release_rate;
    enqueue_rate = 0.0;
    release_rate = 0.0;
    if (in_count > 1 && in_last > in_first)
      enqueue_rate = (in_count - 1) * 1000.0 / (in_last - in_first);
    if (out_count > 1 && out_last > out_first)
      release_rate = (out_count - 1) * 1000.0 / (out_last - out_first);
    $display("FIGURE enqueue_mpps %0.3f", enqueue_rate);
    $display("FIGURE release_mpps %0.3f", release_rate);
    $display("INFO register accesses beside traffic: %0d, worst %0.1f ns", bg_count, bg_worst);
    if (check && (enqueue_rate < RATE_LIMIT || release_rate < RATE_LIMIT))
      fail($sformatf("throughput below %0.1f Mpps", RATE_LIMIT));
  endtask

  // Cycles per release over a burst, leaving out its first releases
  task automatic burst_check(input int limit_percent, input int skip);
    int  count;
    real cycles;
    burst_on = 1'b0;
    count    = burst_times.size() - skip;
    if (count < 2) begin
      fail($sformatf("release burst of %0d descriptors too short to measure", burst_times.size()));
      return;
    end
    cycles = (burst_times[burst_times.size() - 1] - burst_times[skip]) / core_period / (count - 1);
    $display("INFO release burst of %0d descriptors, %0.2f cycles each", burst_times.size(), cycles);
    if (cycles * 100.0 > limit_percent)
      fail($sformatf("release burst took %0.2f cycles per descriptor, limit %0.2f",
                     cycles, limit_percent / 100.0));
  endtask

  // ---------------------------------------------------------------------------
  // Script interpreter
  // ---------------------------------------------------------------------------

  task automatic push_desc(input logic [255:0] word);
    expect_t entry;
    int      handle;
    entry.flags = word[247:240];
    entry.slack = word[239:208];
    entry.offer = word[207:176] + base;
    entry.low   = word[175:144] + base;
    entry.high  = word[143:112] + base;
    entry.data  = word[79:0];
    entry.data[79:48] = word[79:48] + base;
    handle = int'(word[18:0]);
    if (expect_table.exists(handle))
      fail($sformatf("script reuses handle %0d", handle));
    expect_table[handle] = entry;
    state_table[handle]  = S_PENDING;
    drive_queue.push_back(handle);
  endtask

  task automatic write_at(input logic [11:0] addr, input logic [31:0] data, input logic [31:0] time_rel);
    logic [31:0] when;
    when = base + time_rel;
    while (signed_diff(tod, when) < 0)
      @(posedge clk_core);
    reg_write(addr, data);
  endtask

  task automatic run_script();
    logic [255:0] word;
    logic [7:0]   op;
    logic [7:0]   option;
    logic [31:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  d;
    logic [31:0]  when;
    for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
      word  = script[pc];
      op    = word[255:248];
      option = word[247:240];
      a     = word[239:208];
      b     = word[207:176];
      c     = word[175:144];
      d     = word[143:112];
      case (op)
        OP_DESC:       push_desc(word);
        OP_WAIT_TOD: begin
          when = base + a;
          while (signed_diff(tod, when) < 0)
            @(posedge clk_core);
        end
        OP_READY: begin
          ready_mode   = int'(option);
          ready_chance = int'(a);
        end
        OP_WRITE:      reg_write(a[11:0], b);
        OP_READ:       reg_check(a[11:0], b, c, $sformatf("script line %0d", pc));
        OP_COUNTERS:   check_counters(option[0], int'(a), int'(b), int'(c), int'(d));
        OP_DRAIN:      drain(int'(a));
        OP_RESET_CORE: reset_core(int'(a), int'(b));
        OP_RESET_CFG: begin
          if (option[0])
            bg_enable = 1'b0;
          reset_cfg(int'(a));
        end
        OP_UPPER: begin
          upper_on  = option[0];
          allowance = int'(a);
        end
        OP_BACKGROUND: begin
          if (option[0]) begin
            bg_enable = 1'b1;
            // The arguments are copied at the fork, before the script moves on
            fork
              automatic logic [11:0] read_addr  = a[11:0];
              automatic logic [31:0] read_value = b;
              automatic logic [11:0] spare_addr = c[11:0];
              background(read_addr, read_value, spare_addr);
            join_none
          end else begin
            bg_enable = 1'b0;
            wait (!bg_running);
            if (bg_count < 4)
              fail($sformatf("only %0d register accesses beside traffic", bg_count));
          end
        end
        OP_FIGURES:    figures(option[0]);
        OP_SYNC: begin
          base = (tod + b + (32'd1 << a) - 1) & ~((32'd1 << a) - 1);
          $display("INFO phase base %08h", base);
        end
        OP_TOD_OFFSET: begin
          tod_offset = a;
          tod        = a;
        end
        OP_SWEEP_CFG:  sweep_cfg(a[11:0], b, c[11:0]);
        OP_SWEEP_CORE: sweep_core(a[11:0]);
        OP_SWEEP_BOTH: sweep_both(a[11:0]);
        OP_WRITE_AT: begin
          fork
            automatic logic [11:0] write_addr = a[11:0];
            automatic logic [31:0] write_data = b;
            automatic logic [31:0] write_time = c;
            write_at(write_addr, write_data, write_time);
          join_none
        end
        OP_CALIBRATE:  calibrate(a[11:0], b);
        OP_STALL: begin
          if (option[0]) begin
            $display("INFO longest ingress stall %0d cycles", stall_worst);
            if (stall_worst < int'(a))
              fail($sformatf("ingress stalled at most %0d cycles, expected %0d", stall_worst, a));
          end else begin
            stall_worst = 0;
          end
        end
        OP_WRAP: begin
          if (option[0]) begin
            if (!wrap_seen || wrap_before == 0 || wrap_before == total_accept)
              fail("time of day did not wrap inside the traffic");
          end else begin
            wrap_armed = 1'b1;
          end
        end
        OP_INIT_RESET: begin
          // From a random start the first edge in reset is what clears the
          // registers in simulation, so outputs are judged from the next one.
          first_core_edge = core_period;
          first_cfg_edge  = 1.3 + 0.75 * cfg_period;
          #0.5;
          rst_core_n    = 1'b0;
          rst_cfg_n     = 1'b0;
          core_in_reset = 1'b1;
          monitor_on    = 1'b1;
          fork
            begin
              #(a / 1000.0);
              core_reset_release();
            end
            begin
              #(b / 1000.0);
              rst_cfg_n = 1'b1;
            end
          join
        end
        OP_RATE: begin
          if (option[0]) begin
            burst_check(int'(a), int'(b));
          end else begin
            burst_times.delete();
            burst_on = 1'b1;
          end
        end
        OP_PROMPT: begin
          if (option[0]) begin
            prompt_report(int'(a));
          end else begin
            prompt_t watch;
            watch.start  = base + a;
            watch.handle = int'(b);
            watch.limit  = int'(c);
            watch.stage  = P_ARMED;
            watch.cycles = 0;
            prompt_list.push_back(watch);
          end
        end
        OP_IDLE: begin
          if (option[0]) begin
            idle_report(int'(a));
          end else begin
            prompt_t watch;
            watch.start  = base + a;
            watch.handle = int'(b);
            watch.limit  = IDLE_LIMIT;
            watch.stage  = P_ARMED;
            watch.cycles = 0;
            idle_list.push_back(watch);
          end
        end
        OP_FIRST_ACK: begin
          if (option[0])
            release_report(int'(a), int'(b));
          else
            sweep_release(int'(a));
        end
        OP_END: return;
        default: begin
          fail($sformatf("unknown script operation %02h at line %0d", op, pc));
          return;
        end
      endcase
    end
    fail("script has no end");
  endtask

  initial begin
    string path;
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = '0;
    foreach (sb_flags[n])
      sb_flags[n] = 0;
    foreach (prompt_histogram[k])
      prompt_histogram[k] = 0;
    #0;
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, script);
    if (script[0][255:248] == 8'h00) begin
      fail($sformatf("no script in %s", path));
      $finish;
    end
    $display("INFO run %s from %s", test_name, path);
    run_script();
    repeat (20) @(posedge clk_core);
    $display("INFO %0d accepted, %0d released in the run", total_accept, total_release);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", fail_count);
    $finish;
  end

endmodule
