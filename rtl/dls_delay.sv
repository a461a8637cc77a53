// ============================================================================
// dls_delay.sv   Correlation, delay sum and release time
// ============================================================================

module dls_delay (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        draw_valid,
  output logic        draw_ready,
  input  logic [31:0] draw_arrival,
  input  logic [5:0]  draw_link,
  input  logic [8:0]  draw_hash,
  input  logic [13:0] draw_length,
  input  logic [18:0] draw_handle,
  input  logic [31:0] draw_sample,
  input  logic [32:0] draw_fixed_delay,
  input  logic [7:0]  draw_factor,
  input  logic        draw_ordered,

  output logic        sample_port_enable,
  output logic        sample_port_write,
  output logic [7:0]  sample_port_addr,
  output logic [31:0] sample_port_wdata,
  input  logic [31:0] link_port0_rdata,

  output logic        delay_valid,
  input  logic        delay_ready,
  output logic [31:0] delay_time,
  output logic [5:0]  delay_link,
  output logic [8:0]  delay_hash,
  output logic [13:0] delay_length,
  output logic [18:0] delay_handle,
  output logic        delay_ordered
);

  localparam logic [1:0]  WORD_LAST_SAMPLE = 2'd3;
  localparam logic [33:0] DELAY_LIMIT      = 34'h0_6000_0000;

  // --------------------------------------------------------------------------
  // Intake and spacing
  // --------------------------------------------------------------------------

  // No take in the cycle of a last-sample write, because port 0 carries
  // one access a cycle.
  logic       take;
  logic       pop;
  logic [1:0] gap;
  logic [1:0] occupancy;
  logic [4:0] step;

  assign draw_ready = (gap == 2'd0) && (occupancy != 2'd2) && !step[4];
  assign take       = draw_valid & draw_ready;
  assign pop        = delay_valid & delay_ready;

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
      step      <= {step[3:0], take};
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor registers
  // --------------------------------------------------------------------------

  logic [31:0] arrival;
  logic [5:0]  link;
  logic [8:0]  hash;
  logic [13:0] length;
  logic [18:0] handle;
  logic [31:0] sample;
  logic [32:0] fixed_delay;
  logic [7:0]  factor;
  logic        ordered;

  always_ff @(posedge clk) begin
    if (take) begin
      arrival     <= draw_arrival;
      link        <= draw_link;
      hash        <= draw_hash;
      length      <= draw_length;
      handle      <= draw_handle;
      sample      <= draw_sample;
      fixed_delay <= draw_fixed_delay;
      factor      <= draw_factor;
      ordered     <= draw_ordered;
    end
  end

  // --------------------------------------------------------------------------
  // Last-sample read and write
  // --------------------------------------------------------------------------

  // The read goes out at take and its data arrives at step 1; the write of
  // the new value goes out at step 4. A descriptor of the same link taken
  // four cycles later reads before that write, so it takes the previous
  // descriptor's value from the correlation register instead.
  logic        forward;
  logic [5:0]  write_link;
  logic [31:0] correlated;

  always_ff @(posedge clk) begin
    if (take) begin
      forward <= step[3] && (draw_link == link);
    end
    if (step[3]) begin
      write_link <= link;
    end
  end

  always_comb begin
    sample_port_enable = take | step[4];
    sample_port_write  = step[4];
    if (step[4]) begin
      sample_port_addr = {write_link, WORD_LAST_SAMPLE};
    end else begin
      sample_port_addr = {draw_link, WORD_LAST_SAMPLE};
    end
    sample_port_wdata = correlated;
  end

  // --------------------------------------------------------------------------
  // Correlation and delay sum
  // --------------------------------------------------------------------------

  // c = sample + floor((l - sample) * r / 256) = floor((l * r + sample * (256 - r)) / 256)
  logic [8:0]  factor_weight;
  logic [31:0] last_sample;
  logic [39:0] weight_last;
  logic [39:0] weight_sample;
  logic [33:0] total_delay;

  assign factor_weight = 9'd256 - 9'(factor);
  assign last_sample   = forward ? correlated : link_port0_rdata;

  always_ff @(posedge clk) begin
    if (step[0]) begin
      weight_sample <= 40'(sample) * 40'(factor_weight);
    end
    if (step[1]) begin
      weight_last <= 40'(last_sample) * 40'(factor);
    end
    if (step[2]) begin
      correlated  <= 32'((weight_last + weight_sample) >> 8);
      total_delay <= 34'((42'(weight_last) + 42'(weight_sample) + {1'b0, fixed_delay, 8'd0}) >> 8);
    end
  end

  // saturation and release time
  logic [31:0] limited_delay;
  logic [31:0] release_time;

  assign limited_delay = (total_delay >= DELAY_LIMIT) ? DELAY_LIMIT[31:0] : total_delay[31:0];
  assign release_time  = arrival + limited_delay;

  // --------------------------------------------------------------------------
  // Output slots
  // --------------------------------------------------------------------------

  localparam int ENTRY_WIDTH = 32 + 6 + 9 + 14 + 19 + 1;

  logic                   push;
  logic [ENTRY_WIDTH-1:0] entry;
  logic [ENTRY_WIDTH-1:0] slot_head;
  logic [ENTRY_WIDTH-1:0] slot_next;
  logic [1:0]             count;

  assign push  = step[3];
  assign entry = {release_time, link, hash, length, handle, ordered};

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

  assign delay_valid = count != 2'd0;
  assign {delay_time, delay_link, delay_hash, delay_length, delay_handle, delay_ordered} = slot_head;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // port 0 in at most two cycles of any four
  logic [2:0] port_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_history <= '0;
    end else begin
      port_history <= {port_history[1:0], sample_port_enable};
    end
  end

  port_share: assert property (@(posedge clk) disable iff (!rst_n)
    sample_port_enable |-> $countones(port_history) <= 1);

  read_not_on_write: assert property (@(posedge clk) disable iff (!rst_n)
    take |-> !step[4]);

  no_slot_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (count != 2'd2));

endmodule
