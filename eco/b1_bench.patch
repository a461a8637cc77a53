diff -ru a/model/dls_model.py b/model/dls_model.py
--- a/model/dls_model.py
+++ b/model/dls_model.py
@@ -25,6 +25,7 @@
 PIPE_NS    = 480
 SCRUB_NS   = 21000
 FREE_TOTAL = 1024
+ID_VALUE   = 0x444CB100 + NUM_LINKS
 
 
 def xorshift(state):
@@ -90,6 +91,8 @@
         self.enqueue = 0
         self.drop    = 0
         self.horizon = [[0, 0] for _ in range(NUM_LINKS)]
+        self.full    = False
+        self.held    = False
         for link in self.links:
             link.enable = False
             link.widths = {4}
@@ -99,7 +102,10 @@
 
     def write(self, addr, data):
         data &= MASK32
-        if addr == 0x002:
+        if addr == 0x001:
+            if data & 2 and not self.held:
+                self.full = False
+        elif addr == 0x002:
             self.seed = data if data else 1
         elif 0x100 <= addr < 0x100 + NUM_LINKS:
             link = self.links[addr - 0x100]
@@ -126,6 +132,19 @@
     def allow_widths(self, link, widths):
         self.links[link].widths = set(widths)
 
+    # Store-full flag, STATUS[1]. The script marks where the store ran out,
+    # and where it stays full, so that a clear there leaves the flag set.
+
+    def store_full(self, held=False):
+        self.full = True
+        self.held = held
+
+    def store_free(self):
+        self.held = False
+
+    def status(self, refused=0):
+        return (int(self.full) << 1) | refused
+
     # Delay of one descriptor
 
     def _sample(self, link, draw):
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,7 +9,7 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from dls_model import DlsModel, MASK32, NUM_LINKS  # noqa: E402
+from dls_model import DlsModel, ID_VALUE, MASK32, NUM_LINKS  # noqa: E402
 
 ROOT     = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASE_DIR = os.path.join(ROOT, "tests", "cases")
@@ -45,6 +45,9 @@
 OP_PROMPT     = 0x1B
 OP_FIRST_ACK  = 0x1C
 OP_IDLE       = 0x1D
+OP_FULL_SWEEP = 0x1E
+OP_REFILL     = 0x1F
+OP_LAST_FREE  = 0x20
 
 # Register addresses
 ID            = 0x000
@@ -179,7 +182,7 @@
     # where a late acceptance changes nothing but the latest release, which
     # the testbench already takes from the acceptance itself.
     def desc(self, offer, link, flow, length, arrival=None, slack=200, wait=True, strict=False,
-             allowance=None, in_order=False):
+             allowance=None, in_order=False, refill=False):
         if arrival is None:
             arrival = offer
         if allowance is None:
@@ -191,7 +194,7 @@
             raise SystemExit("%s: clamp of handle %d depends on timing" % (self.name, handle))
         ordered = result.ordered or in_order
         flags = int(wait) | (int(ordered) << 1) | (int(result.discard) << 2)
-        flags |= result.clamp << 3
+        flags |= (result.clamp << 3) | (int(refill) << 5)
         low, high = (0, 0) if result.discard else result.window
         data = ((arrival & MASK32) << 48) | (link << 42) | (flow << 33)
         data |= (length << 19) | handle
@@ -271,6 +274,7 @@
     script.op(OP_FIGURES, small=1)
     script.counters()
     script.state(active)
+    script.read(STATUS, script.model.status(), 0x2)
     script.end()
     return script
 
@@ -354,7 +358,7 @@
 
     # First cycle after the reset
     script.read(SEED, 0, 0)
-    script.read(ID, 0x444C0000 + NUM_LINKS)
+    script.read(ID, ID_VALUE)
     script.read(base_delay(3), 1000 + 250 * 3)
     script.drain()
     script.counters()
@@ -371,7 +375,7 @@
     script = Script("reset_min", "minimum reset lengths, random start, handshake sweeps")
     script.tod_offset(0x40000000)
     script.init_reset(76800, 80000)
-    script.read(ID, 0x444C0000 + NUM_LINKS)
+    script.read(ID, ID_VALUE)
     script.read(FREE_COUNT, 1024)
     script.read(ENQUEUE_COUNT, 0)
     script.profiles({0: PROFILE_WIDE})
@@ -420,7 +424,7 @@
     script.init_reset(200000, 200000)
     full = MASK32
 
-    script.read(ID, 0x444C0000 + NUM_LINKS)
+    script.read(ID, ID_VALUE)
     script.read(STATUS, 0, 1)
     for addr in (ENQUEUE_COUNT, RELEASE_COUNT, DROP_COUNT):
         script.read(addr, 0)
@@ -436,7 +440,7 @@
     script.read(SEED, 0xDEADBEEF)
 
     # Read-only registers ignore writes
-    for addr, value in ((ID, 0x444C0000 + NUM_LINKS), (ENQUEUE_COUNT, 0),
+    for addr, value in ((ID, ID_VALUE), (ENQUEUE_COUNT, 0),
                         (RELEASE_COUNT, 0), (DROP_COUNT, 0), (FREE_COUNT, 1024)):
         script.op(OP_WRITE, a=addr, b=0x5A5A5A5A)
         script.read(addr, value)
@@ -483,6 +487,8 @@
     script.read(STATUS, 0, 1)
     script.write(link_ctrl(7), ctrl_word(False, 3))
     script.read(STATUS, 1, 1)
+    script.write(STATUS, 0x3)
+    script.read(STATUS, script.model.status(1))
     script.read(link_ctrl(7), ctrl_word(False, 9), 0x1F01)
     script.write(link_ctrl(7), ctrl_word(True, 25))
     script.read(STATUS, 1, 1)
@@ -730,8 +736,22 @@
 # Store full at a long delay
 # =============================================================================
 
+# Store held full for the flag sweep. The fill puts one descriptor every
+# 1.5 us on each of 39 links with 1,024 ns buckets, so each has a bucket of its
+# own and every release frees one. It ends before its first descriptor is
+# due. The refills go to the last link, due only after the sweep.
+FILL_LINKS    = NUM_LINKS - 1
+FILL_DELAY    = 45000
+FILL_SLACK    = 4000
+REFILL_LINK   = NUM_LINKS - 1
+REFILL_DELAY  = 200000
+SWEEP_FIRST   = -92000
+SWEEP_STEP    = 4000
+SWEEP_LEADS   = 30
+
+
 def run_store():
-    script = Script("store", "store full at a long delay, back-pressure on ingress")
+    script = Script("store", "store full at a long delay, back-pressure on ingress, store-full flag")
     rng    = script.random
     script.tod_offset(0x08000000)
     script.init_reset(200000, 200000)
@@ -741,6 +761,7 @@
         script.link(n, width=10, base=42000 + 16 * n, profile=0, per_byte=4)
     script.upper(False)
     script.sync()
+    script.read(STATUS, script.model.status())
     script.op(OP_STALL, small=0)
     count = 1150
     for index in range(count):
@@ -749,10 +770,76 @@
                     slack=100000, wait=(index == 0))
     script.wait_tod(40300)
     script.read(FREE_COUNT, 0)
+    script.model.store_full()
+    script.read(STATUS, script.model.status(), 0x2)
     script.drain()
     script.op(OP_STALL, small=1, a=100)
     script.counters()
     script.state(range(4))
+
+    # The flag stays set after the drain and through a reset of the register
+    # port. Only a write with bit 1 at 1 clears it.
+    script.read(STATUS, script.model.status())
+    for value in (0x00000000, 0xFFFFFFFD):
+        script.write(STATUS, value)
+        script.read(STATUS, script.model.status())
+    script.op(OP_RESET_CFG, a=10)
+    script.read(STATUS, script.model.status())
+    script.write(STATUS, 0x2)
+    script.read(STATUS, script.model.status())
+
+    # Fill with releases held
+    if 1024 * 384 // 10 + FILL_SLACK >= FILL_DELAY:
+        raise SystemExit("store: the fill outlasts its delay")
+    for n in range(FILL_LINKS):
+        script.link(n, width=10, base=FILL_DELAY, profile=0, per_byte=0)
+    script.link(REFILL_LINK, width=12, base=REFILL_DELAY, profile=0, per_byte=0)
+    start = 140000
+    script.wait_tod(start - 500)
+    script.ready(0)
+    for index in range(1024):
+        offer = start + (index * 384) // 10
+        script.desc(offer, index % FILL_LINKS, rng.randrange(512), 64, slack=FILL_SLACK,
+                    wait=(index == 0))
+    due = start + 1024 * 384 // 10 + FILL_DELAY + 2000
+    script.wait_tod(due)
+    script.model.store_full()
+    script.read(STATUS, script.model.status())
+
+    # One refill for each trial, and some for the read-ahead of the release
+    # engine and the check of the last free descriptor
+    refills = 2 * SWEEP_LEADS + 10
+    for _ in range(refills):
+        script.desc(due, REFILL_LINK, rng.randrange(512), 64, slack=REFILL_DELAY,
+                    wait=False, refill=True)
+    script.op(OP_REFILL, small=0)
+    script.model.store_full(held=True)
+    script.read(FREE_COUNT, 0)
+    script.read(STATUS, script.model.status())
+
+    # A clear while the store stays full leaves the flag set
+    for _ in range(6):
+        script.write(STATUS, 0x2)
+        script.read(STATUS, script.model.status())
+
+    # A descriptor in flight counts against the store
+    script.op(OP_LAST_FREE)
+
+    # Clears around the release that ends a full store
+    script.op(OP_FULL_SWEEP, a=SWEEP_FIRST, b=SWEEP_STEP, c=SWEEP_LEADS)
+    script.read(STATUS, script.model.status())
+    script.op(OP_REFILL, small=1)
+    script.model.store_free()
+    script.ready(1)
+    script.drain(timeout_us=400)
+    script.counters()
+    script.state(range(NUM_LINKS))
+
+    # rst_core_n clears the flag
+    script.read(STATUS, script.model.status())
+    script.reset_core(8)
+    script.read(STATUS, script.model.status())
+    script.read(FREE_COUNT, 1024)
     script.end()
     return script
 
diff -ru a/tb/yurt_dls_tb.sv b/tb/yurt_dls_tb.sv
--- a/tb/yurt_dls_tb.sv
+++ b/tb/yurt_dls_tb.sv
@@ -22,7 +22,7 @@
   localparam real CFG_RESET_NS   = 80.0;
   localparam real RATE_LIMIT     = 26.0;
   localparam real R11_MARGIN_NS  = 60.0;
-  localparam logic [31:0] ID_VALUE = 32'h444C_0000 + LINKS;
+  localparam logic [31:0] ID_VALUE = 32'h444C_B100 + LINKS;
 
   // Script operations
   localparam logic [7:0] OP_DESC       = 8'h01;
@@ -52,11 +52,15 @@
   localparam logic [7:0] OP_PROMPT     = 8'h1B;
   localparam logic [7:0] OP_FIRST_ACK  = 8'h1C;
   localparam logic [7:0] OP_IDLE       = 8'h1D;
+  localparam logic [7:0] OP_FULL_SWEEP = 8'h1E;
+  localparam logic [7:0] OP_REFILL     = 8'h1F;
+  localparam logic [7:0] OP_LAST_FREE  = 8'h20;
 
   // Descriptor flags
   localparam int F_WAIT    = 0;
   localparam int F_ORDERED = 1;
   localparam int F_DISCARD = 2;
+  localparam int F_REFILL  = 5;
 
   // Prompt-release watch stages
   localparam int P_ARMED    = 0;
@@ -141,6 +145,7 @@
   real         core_period;
   real         cfg_period;
   string       test_name;
+  string       case_dir;
   logic [255:0] script [SCRIPT_DEPTH];
 
   int          fail_count     = 0;
@@ -214,6 +219,13 @@
   bit          accept_seen      = 1'b0;
   int          release_age      = 1000;
 
+  bit          ready_watch      = 1'b0;
+  real         ready_rise       = 0.0;
+  real         pulse_at         = 0.0;
+  real         release_time     = 0.0;
+  int          refills_open     = 0;
+  int          refills_offered  = 0;
+
   prompt_t     idle_list    [$];
   int          idle_passed  = 0;
   int          idle_run     = 0;
@@ -254,6 +266,8 @@
       cfg_period = 20.0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_dir))
+      case_dir = "tests/cases/";
     trace = $test$plusargs("trace");
     fork
       forever #(core_period / 2.0) clk_core = ~clk_core;
@@ -564,8 +578,14 @@
       end
       if (rel_out_valid === 1'b1 && $isunknown(rel_out_data))
         fail("unknown bits on rel_out_data while rel_out_valid is high");
-      if (rel_out_valid && rel_out_ready)
+      if (rel_out_valid && rel_out_ready) begin
+        release_time = $realtime;
         on_release(rel_out_data);
+      end
+      if (ready_watch && desc_in_ready === 1'b1) begin
+        ready_rise  = $realtime;
+        ready_watch = 1'b0;
+      end
       prompt_step();
       idle_step();
       if (rel_out_valid === 1'b1)
@@ -598,11 +618,17 @@
       desc_in_valid <= 1'b0;
     end else if (!driving && drive_queue.size() > 0) begin
       handle = drive_queue[0];
-      if (!expect_table[handle].flags[F_WAIT] ||
-          signed_diff(next_tod(), expect_table[handle].offer) >= 0) begin
+      if (expect_table[handle].flags[F_REFILL] && refills_open == 0) begin
+        desc_in_valid <= 1'b0;
+      end else if (!expect_table[handle].flags[F_WAIT] ||
+                   signed_diff(next_tod(), expect_table[handle].offer) >= 0) begin
         driving = 1'b1;
         desc_in_valid <= 1'b1;
         desc_in_data  <= expect_table[handle].data;
+        if (expect_table[handle].flags[F_REFILL]) begin
+          refills_open--;
+          refills_offered++;
+        end
       end else begin
         desc_in_valid <= 1'b0;
       end
@@ -614,6 +640,8 @@
     case (ready_mode)
       0:       rel_out_ready <= 1'b0;
       1:       rel_out_ready <= 1'b1;
+      3:       rel_out_ready <= ($realtime + core_period > pulse_at - 1.0 &&
+                                 $realtime + core_period < pulse_at + 1.0);
       default: rel_out_ready <= ($urandom_range(255) < ready_chance);
     endcase
   end
@@ -1149,6 +1177,234 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Store-full flag at the end of a full store
+  // ---------------------------------------------------------------------------
+
+  // Distance from a time to the nearest clk_core rising edge, in ns
+  function automatic real core_edge_offset(input real when);
+    real cycles;
+    cycles = (when - core_rise_time) / core_period;
+    return (cycles - $rtoi(cycles + 0.5)) * core_period;
+  endfunction
+
+  // A trial starts with the store full, releases held and no descriptor
+  // offered. One release at a clk_core edge frees one descriptor, and a
+  // register access is requested at the clk_cfg edge that lies closest to the
+  // given lead after it. Leads that differ by a multiple of 0.8 ns, the step
+  // of the two clocks' phases, keep their spacing exactly. A refill
+  // descriptor then makes the store full again.
+  task automatic full_trial(input bit write, input real lead, output real used_lead,
+                            output logic [31:0] result, output real ack_delay,
+                            output real free_delay);
+    logic [31:0] data;
+    logic [31:0] rdata;
+    real         latency;
+    bit          aborted;
+    real         request;
+    real         pulse;
+    real         offset;
+    real         best;
+    int          tries;
+    string       what;
+    result     = '1;
+    used_lead  = lead;
+    ack_delay  = -1.0;
+    free_delay = -1.0;
+    if (write)
+      what = $sformatf("flag sweep, write at lead %0.1f ns", lead);
+    else
+      what = $sformatf("flag sweep, read at lead %0.1f ns", lead);
+
+    // Store full and flag set
+    reg_check(12'h006, 32'd0, '1, what);
+    reg_check(12'h001, 32'h2, 32'h2, what);
+    if (desc_in_valid !== 1'b0)
+      fail($sformatf("%s: a descriptor is offered to the full store", what));
+
+    // Request and release edges
+    @(posedge clk_cfg);
+    request = 0.0;
+    pulse   = 0.0;
+    best    = core_period;
+    for (tries = 12; tries < 37; tries++) begin
+      offset = core_edge_offset($realtime + tries * cfg_period - lead);
+      if (offset < best && offset > -best) begin
+        best    = (offset < 0.0) ? -offset : offset;
+        request = $realtime + tries * cfg_period;
+        pulse   = request - lead - offset;
+      end
+    end
+    used_lead = request - pulse;
+    if (pulse < $realtime + 4.0 * core_period) begin
+      fail($sformatf("%s: release edge %0.1f ns lies too close", what, pulse));
+      return;
+    end
+
+    pulse_at     = pulse;
+    release_time = 0.0;
+    ready_rise   = 0.0;
+    ready_watch  = 1'b1;
+    ready_mode   = 3;
+    #(request - 0.5 * cfg_period - $realtime);
+    reg_access(write, write ? 12'h001 : 12'h006, write ? 32'h2 : 32'h0, rdata, latency, aborted);
+    while ($realtime < pulse + 40.0 * core_period)
+      @(posedge clk_core);
+    ready_mode  = 0;
+    ready_watch = 1'b0;
+    if (aborted)
+      fail($sformatf("%s: access aborted", what));
+    if (release_time < pulse - 0.01 || release_time > pulse + 0.01)
+      fail($sformatf("%s: no release at %0.1f ns", what, pulse));
+    if (ready_rise < pulse + 0.5)
+      fail($sformatf("%s: desc_in_ready did not rise in the 40 cycles after the release", what));
+    ack_delay  = latency;
+    free_delay = ready_rise - pulse;
+
+    if (write) begin
+      reg_read(12'h001, data);
+      result = data;
+    end else begin
+      result = rdata;
+    end
+
+    // Refill
+    refills_open++;
+    for (tries = 0; tries < 16; tries++) begin
+      repeat (16) @(posedge clk_core);
+      reg_read(12'h006, data);
+      if (data === 32'd0)
+        break;
+    end
+    if (data !== 32'd0)
+      fail($sformatf("%s: FREE_COUNT read %0d after the refill", what, data));
+  endtask
+
+  // Refill descriptors until the store is full. The release engine frees the
+  // descriptors that it has read ahead while releases are held.
+  task automatic top_up();
+    logic [31:0] data;
+    for (int round = 0; round < 8; round++) begin
+      reg_read(12'h006, data);
+      if (data === 32'd0)
+        break;
+      refills_open += int'(data);
+      repeat (100) @(posedge clk_core);
+    end
+    reg_read(12'h006, data);
+    if (data !== 32'd0 || refills_open != 0 || desc_in_valid !== 1'b0)
+      fail($sformatf("store not full after the refills: FREE_COUNT read %0d, %0d refills not offered, desc_in_valid %b",
+                     data, refills_open, desc_in_valid));
+    $display("INFO store full with releases held, %0d refills offered", refills_offered);
+  endtask
+
+  // A descriptor taken into the last free descriptor counts against the store
+  // until it is placed. A release two cycles after the acceptance frees
+  // another before the placement, so FREE_COUNT alone never reaches zero, yet
+  // the flag must be set.
+  task automatic last_free_trial();
+    logic [31:0] data;
+    int          taken;
+    string       what;
+    what = "last free descriptor";
+    reg_check(12'h006, 32'd0, '1, what);
+
+    // One free descriptor and the flag clear
+    @(posedge clk_core);
+    pulse_at     = $realtime + 4.0 * core_period;
+    release_time = 0.0;
+    ready_mode   = 3;
+    repeat (40) @(posedge clk_core);
+    if (release_time < pulse_at - 0.01 || release_time > pulse_at + 0.01)
+      fail($sformatf("%s: no release at %0.1f ns", what, pulse_at));
+    reg_check(12'h006, 32'd1, '1, what);
+    reg_write(12'h001, 32'h2);
+    reg_check(12'h001, 32'h0, 32'h2, {what, ", flag cleared"});
+
+    // A refill, and a release two cycles after its acceptance
+    taken = total_accept;
+    refills_open++;
+    wait (total_accept != taken);
+    pulse_at     = $realtime + 2.0 * core_period;
+    release_time = 0.0;
+    repeat (100) @(posedge clk_core);
+    ready_mode = 0;
+    if (release_time < pulse_at - 0.01 || release_time > pulse_at + 0.01)
+      fail($sformatf("%s: no release at %0.1f ns", what, pulse_at));
+    reg_check(12'h006, 32'd1, '1, what);
+    reg_check(12'h001, 32'h2, 32'h2, {what, ", taken before a release"});
+
+    // Full again
+    refills_open++;
+    for (int tries = 0; tries < 16; tries++) begin
+      repeat (16) @(posedge clk_core);
+      reg_read(12'h006, data);
+      if (data === 32'd0)
+        break;
+    end
+    if (data !== 32'd0)
+      fail($sformatf("%s: FREE_COUNT read %0d after the refill", what, data));
+  endtask
+
+  // The read and the write of one lead meet the same clock phases, so their
+  // accesses fall in the same clk_core cycle. Their acknowledge and
+  // desc_in_ready timing must match. Leads step by less than a clk_core
+  // period, so the last lead whose read saw no free descriptor made its write
+  // in the last cycle of the full store, where the set must win.
+  task automatic full_sweep(input int first_ps, input int step_ps, input int count);
+    logic [31:0] free_value;
+    logic [31:0] status_value;
+    real         lead;
+    real         read_lead;
+    real         write_lead;
+    real         read_ack;
+    real         write_ack;
+    real         read_free;
+    real         write_free;
+    int          full_trials;
+    int          free_trials;
+    real         last_full;
+    bit          order_broken;
+    full_trials  = 0;
+    free_trials  = 0;
+    last_full    = 0.0;
+    order_broken = 1'b0;
+    for (int k = 0; k < count; k++) begin
+      lead = (first_ps + k * step_ps) / 1000.0;
+      full_trial(1'b0, lead, read_lead, free_value, read_ack, read_free);
+      full_trial(1'b1, lead, write_lead, status_value, write_ack, write_free);
+      lead = read_lead;
+      if (trace)
+        $display("TRACE flag sweep lead %0.1f ns: FREE_COUNT %0d, STATUS %08h, acknowledge %0.1f and %0.1f ns, desc_in_ready %0.1f and %0.1f ns",
+                 lead, free_value, status_value, read_ack, write_ack, read_free, write_free);
+      if (read_lead - write_lead > 0.01 || write_lead - read_lead > 0.01 ||
+          read_ack - write_ack > 0.01 || write_ack - read_ack > 0.01 ||
+          read_free - write_free > 0.01 || write_free - read_free > 0.01) begin
+        fail($sformatf("flag sweep at lead %0.1f ns: leads %0.1f and %0.1f ns, acknowledge after %0.1f and %0.1f ns, desc_in_ready after %0.1f and %0.1f ns, trials differ",
+                       lead, read_lead, write_lead, read_ack, write_ack, read_free, write_free));
+      end else if (free_value === 32'd0) begin
+        full_trials++;
+        last_full = lead;
+        if (free_trials > 0)
+          order_broken = 1'b1;
+        if (status_value[1] !== 1'b1)
+          fail($sformatf("flag sweep at lead %0.1f ns: write of 1 in a cycle with no free descriptor, STATUS[1] read %b",
+                         lead, status_value[1]));
+      end else if (free_value === 32'd1) begin
+        free_trials++;
+        if (status_value[1] !== 1'b0)
+          fail($sformatf("flag sweep at lead %0.1f ns: write of 1 after the store left full, STATUS[1] read %b",
+                         lead, status_value[1]));
+      end else begin
+        fail($sformatf("flag sweep at lead %0.1f ns: FREE_COUNT read %0d, expected 0 or 1", lead, free_value));
+      end
+    end
+    $display("INFO flag sweep: %0d leads, no free descriptor at the access up to lead %0.1f ns (%0d leads), one free after it (%0d leads)",
+             count, last_full, full_trials, free_trials);
+    if (full_trials < 2 || free_trials < 2 || order_broken)
+      fail("flag sweep did not cross the end of the full store exactly once");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Script interpreter
   // ---------------------------------------------------------------------------
 
@@ -1317,6 +1573,14 @@
             prompt_list.push_back(watch);
           end
         end
+        OP_FULL_SWEEP: full_sweep(int'(a), int'(b), int'(c));
+        OP_LAST_FREE:  last_free_trial();
+        OP_REFILL: begin
+          if (option[0])
+            refills_open = SCRIPT_DEPTH;
+          else
+            top_up();
+        end
         OP_IDLE: begin
           if (option[0]) begin
             idle_report(int'(a));
@@ -1355,7 +1619,7 @@
     foreach (prompt_histogram[k])
       prompt_histogram[k] = 0;
     #0;
-    path = {"tests/cases/", test_name, ".hex"};
+    path = {case_dir, test_name, ".hex"};
     $readmemh(path, script);
     if (script[0][255:248] == 8'h00) begin
       fail($sformatf("no script in %s", path));
