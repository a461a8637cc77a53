// ============================================================================
// dls_sampler.sv   Random draw, link settings and profile interpolation
// ============================================================================

module dls_sampler (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ingress_valid,
  output logic        ingress_ready,
  input  logic [31:0] ingress_arrival,
  input  logic [5:0]  ingress_link,
  input  logic [8:0]  ingress_hash,
  input  logic [13:0] ingress_length,
  input  logic [18:0] ingress_handle,

  output logic        link_read_enable,
  output logic [7:0]  link_read_addr,
  input  logic [31:0] link_read_data,
  output logic        profile_read_enable,
  output logic [8:0]  profile_read_addr,
  input  logic [31:0] profile_read_data,

  input  logic        seed_write,
  input  logic [31:0] seed_value,
  output logic [31:0] seed_state,

  output logic        draw_valid,
  input  logic        draw_ready,
  output logic [31:0] draw_arrival,
  output logic [5:0]  draw_link,
  output logic [8:0]  draw_hash,
  output logic [13:0] draw_length,
  output logic [18:0] draw_handle,
  output logic [31:0] draw_sample,
  output logic [32:0] draw_fixed_delay,
  output logic [7:0]  draw_factor,
  output logic        draw_ordered
);

  localparam logic [31:0] SEED_RESET = 32'h2545F491;

  localparam logic [1:0] WORD_BASE_DELAY = 2'd0;
  localparam logic [1:0] WORD_SETTINGS   = 2'd1;
  localparam logic [1:0] WORD_BYTE_TIME  = 2'd2;

  // --------------------------------------------------------------------------
  // Intake and spacing
  // --------------------------------------------------------------------------

  // Descriptors in flight plus those held at the output never exceed the
  // two output slots, so the fixed-latency steps below never stall.
  logic       take;
  logic       pop;
  logic [1:0] gap;
  logic [1:0] occupancy;
  logic [5:0] step;

  assign ingress_ready = (gap == 2'd0) && (occupancy != 2'd2);
  assign take          = ingress_valid & ingress_ready;
  assign pop           = draw_valid & draw_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap       <= 2'd0;
      occupancy <= 2'd0;
      step      <= '0;
    end else begin
      if (take) begin
        gap <= 2'd3;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      occupancy <= occupancy + 2'(take) - 2'(pop);
      step      <= {step[4:0], take};
    end
  end

  // --------------------------------------------------------------------------
  // Random draw
  // --------------------------------------------------------------------------

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  logic [31:0] draw_next;

  assign draw_next = xorshift(seed_state);

  // a seed write wins over a step in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_state <= SEED_RESET;
    end else if (seed_write) begin
      seed_state <= (seed_value == '0) ? 32'd1 : seed_value;
    end else if (take) begin
      seed_state <= draw_next;
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor registers
  // --------------------------------------------------------------------------

  // The intake registers hold until the next take, four cycles at the
  // earliest, so the fields are carried once more for the last two steps.
  logic [31:0] arrival;
  logic [5:0]  link;
  logic [8:0]  hash;
  logic [13:0] length;
  logic [18:0] handle;
  logic [4:0]  point;
  logic [7:0]  fraction;

  always_ff @(posedge clk) begin
    if (take) begin
      arrival  <= ingress_arrival;
      link     <= ingress_link;
      hash     <= ingress_hash;
      length   <= ingress_length;
      handle   <= ingress_handle;
      point    <= draw_next[31:27];
      fraction <= draw_next[26:19];
    end
  end

  logic [31:0] carry_arrival;
  logic [5:0]  carry_link;
  logic [8:0]  carry_hash;
  logic [13:0] carry_length;
  logic [18:0] carry_handle;
  logic [7:0]  carry_fraction;

  always_ff @(posedge clk) begin
    if (step[3]) begin
      carry_arrival  <= arrival;
      carry_link     <= link;
      carry_hash     <= hash;
      carry_length   <= length;
      carry_handle   <= handle;
      carry_fraction <= fraction;
    end
  end

  // --------------------------------------------------------------------------
  // Memory reads
  // --------------------------------------------------------------------------

  // Read data arrives two cycles after the request. u_link port 1 reads
  // settings at take, base delay at step 0 and byte time at step 1;
  // u_profile port 1 reads point a at step 1 and point b at step 2.
  logic [3:0] profile;
  logic [4:0] point_next;

  assign point_next = (point == 5'd31) ? 5'd31 : point + 5'd1;

  always_comb begin
    link_read_enable = take | step[0] | step[1];
    if (take) begin
      link_read_addr = {ingress_link, WORD_SETTINGS};
    end else if (step[0]) begin
      link_read_addr = {link, WORD_BASE_DELAY};
    end else begin
      link_read_addr = {link, WORD_BYTE_TIME};
    end
  end

  always_comb begin
    profile_read_enable = step[1] | step[2];
    if (step[1]) begin
      profile_read_addr = {link_read_data[3:0], point};
    end else begin
      profile_read_addr = {profile, point_next};
    end
  end

  // --------------------------------------------------------------------------
  // Interpolation and fixed delay
  // --------------------------------------------------------------------------

  // sample = a + floor((b - a) * f / 256) = floor((a * (256 - f) + b * f) / 256),
  // which keeps every term unsigned.
  logic [7:0]  factor;
  logic        ordered;
  logic [8:0]  fraction_weight;
  logic [39:0] weight_a;
  logic [39:0] weight_b;
  logic [31:0] base_delay;
  logic [21:0] serialization;
  logic [31:0] sample;
  logic [32:0] fixed_delay;

  assign fraction_weight = 9'd256 - 9'(fraction);

  always_ff @(posedge clk) begin
    if (step[1]) begin
      profile <= link_read_data[3:0];
      factor  <= link_read_data[15:8];
      ordered <= link_read_data[16];
    end
    if (step[2]) begin
      base_delay <= link_read_data;
    end
    if (step[3]) begin
      serialization <= 22'((30'(length) * 30'(link_read_data[15:0])) >> 8);
      weight_a      <= 40'(profile_read_data) * 40'(fraction_weight);
    end
    if (step[4]) begin
      weight_b <= 40'(profile_read_data) * 40'(carry_fraction);
    end
  end

  assign sample      = 32'((weight_a + weight_b) >> 8);
  assign fixed_delay = 33'(base_delay) + 33'(serialization);

  // --------------------------------------------------------------------------
  // Output slots
  // --------------------------------------------------------------------------

  localparam int ENTRY_WIDTH = 32 + 6 + 9 + 14 + 19 + 32 + 33 + 8 + 1;

  logic                   push;
  logic [ENTRY_WIDTH-1:0] entry;
  logic [ENTRY_WIDTH-1:0] slot_head;
  logic [ENTRY_WIDTH-1:0] slot_next;
  logic [1:0]             count;

  assign push  = step[5];
  assign entry = {carry_arrival, carry_link, carry_hash, carry_length, carry_handle,
                  sample, fixed_delay, factor, ordered};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push && (count == 2'd0 || (count == 2'd1 && pop))) begin
      slot_head <= entry;
    end else if (pop && count == 2'd2) begin
      slot_head <= slot_next;
    end
    if (push && count == 2'd1 && !pop) begin
      slot_next <= entry;
    end
  end

  assign draw_valid = count != 2'd0;
  assign {draw_arrival, draw_link, draw_hash, draw_length, draw_handle, draw_sample,
          draw_fixed_delay, draw_factor, draw_ordered} = slot_head;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  no_slot_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (count != 2'd2) && (occupancy != 2'd0));

  reads_not_overlapped: assert property (@(posedge clk) disable iff (!rst_n)
    take |-> (step[2:0] == '0));

endmodule
