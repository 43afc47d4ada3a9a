// Epoch and T0 marker state of the merger, with the pre-selected marker candidate.
module merger_markers
  import prinia_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_core_n,
  input  logic                   rst_chan_n,
  input  logic                   rst_data_n,    // read as data: the packets on their way are lost
  input  logic                   scan_en,

  input  logic [COARSE_BITS-1:0] now_count,   // merger time, one cycle behind now_coarse
  input  logic                   wrap,
  input  logic                   t0_valid,
  input  logic [TIME_BITS-1:0]   t0_time,
  input  logic                   t0_enable,

  input  logic                   send_epoch,
  input  logic                   send_t0,
  input  logic                   epoch_sent,
  input  logic                   t0_sent,

  output logic                   candidate_valid,
  output logic                   candidate_t0,
  output logic [TIME_BITS-1:0]   candidate_time,
  output logic [EPOCH_BITS-1:0]  candidate_epoch,
  output logic                   candidate_sticky,
  output logic                   candidate_eligible,
  output logic [6:0]             hit_epoch,     // low bits of the last epoch sent
  output logic [7:0]             markers_waiting,
  output logic [COUNT_BITS-1:0]  t0_drops
);

  localparam int QUEUE_BITS = $clog2(T0_QUEUE_DEPTH);
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  // Flags are registered for the next cycle, when now_count is one higher.
  localparam logic [COARSE_BITS-1:0] HOLD_OFF_NEXT = COARSE_BITS'(HOLD_OFF_CYCLES - 1);
  localparam logic [COARSE_BITS-1:0] AGE_LIMIT_NEXT = COARSE_BITS'(AGE_LIMIT_CYCLES - 1);

  logic [7:0]             frame_q;      // wraps since reset, modulo 256
  logic [7:0]             waiting_q;    // not yet sent whole
  logic [1:0]             epoch_flight_q;   // decided, not yet sent whole
  logic [7:0]             epoch_undecided;
  logic                   restore;
  logic [EPOCH_BITS-1:0]  sent_epoch_q;  // last decided
  logic [EPOCH_BITS-1:0]  next_epoch;
  logic                   epoch_valid;
  logic                   epoch_older;
  logic                   epoch_sticky;
  logic                   epoch_eligible;

  logic [TIME_BITS-1:0]   entry_time [T0_QUEUE_DEPTH];
  logic [7:0]             entry_frame [T0_QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]  queue_read_q;
  logic [QUEUE_BITS-1:0]  queue_write_q;
  logic [QUEUE_BITS:0]    queue_count_q;    // not yet sent whole
  logic [1:0]             t0_flight_q;      // decided, not yet sent whole
  logic                   queue_full;
  logic                   t0_request;
  logic                   t0_push;
  logic                   t0_previous_frame;

  logic [TIME_BITS-1:0]   t0_head_time;
  logic [7:0]             t0_head_frame;
  logic                   t0_head_valid;
  logic                   t0_ahead_of_epoch;
  logic [7:0]             t0_frames_since;
  logic [COARSE_BITS:0]   t0_age;       // borrow in the top bit
  logic                   t0_sticky;
  logic                   t0_eligible;
  logic                   pick_t0;

  // MARKERS ON THEIR WAY
  // A decided marker stays counted until its last beat leaves the output port. The soft
  // reset and the memory test clear the merger's packet register and the port, so while
  // rst_data_n is low the decided markers return to the queues and are sent again.
  assign restore = !rst_data_n;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      epoch_flight_q <= '0;
      t0_flight_q <= '0;
    end else if (restore) begin
      epoch_flight_q <= '0;
      t0_flight_q <= '0;
    end else begin
      epoch_flight_q <= epoch_flight_q + {1'b0, send_epoch} - {1'b0, epoch_sent};
      t0_flight_q <= t0_flight_q + {1'b0, send_t0} - {1'b0, t0_sent};
    end
  end

  // EPOCH MARKERS
  // The candidate epoch marker is always the one after the last decided. Its time is 0 of
  // the frame that it opens, so while it is the only one waiting its age is now_count.
  logic waiting_change;
  logic frame_clock;
  logic waiting_clock;
  logic epoch_change;
  logic epoch_clock;

  assign waiting_change = (wrap && !epoch_sent && waiting_q != 8'hFF) || (epoch_sent && !wrap);

  // Each gate of a reset group also opens while the reset is asserted. A reset that is low
  // from power-up has no falling edge in a two-state simulation, so the flops take it at a
  // clock edge.
  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (wrap || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_q <= '0;
    end else begin
      frame_q <= frame_q + 1'b1;
    end
  end

  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (waiting_change || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (waiting_clock)
  );

  always_ff @(posedge waiting_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      waiting_q <= '0;
    end else begin
      waiting_q <= wrap ? waiting_q + 1'b1 : waiting_q - 1'b1;
    end
  end

  assign epoch_change = send_epoch || (restore && epoch_flight_q != '0);

  clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (epoch_change || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (epoch_clock)
  );

  always_ff @(posedge epoch_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sent_epoch_q <= '0;
    end else if (restore) begin
      sent_epoch_q <= sent_epoch_q - {{(EPOCH_BITS-2){1'b0}}, epoch_flight_q};
    end else begin
      sent_epoch_q <= next_epoch;
    end
  end

  assign next_epoch = sent_epoch_q + 1'b1;
  assign epoch_undecided = waiting_q - {6'd0, epoch_flight_q};
  assign epoch_valid = epoch_undecided != '0;
  assign epoch_older = epoch_undecided > 8'd1;
  assign epoch_sticky = epoch_older | (now_count >= AGE_LIMIT_NEXT);
  assign epoch_eligible = epoch_older | (now_count >= HOLD_OFF_NEXT);

  assign hit_epoch = sent_epoch_q[6:0];
  assign markers_waiting = waiting_q;

  // T0 QUEUE
  // Each entry keeps the frame of its edge. The edge precedes now_count, so an edge time
  // in the upper half while now_count is in the lower half belongs to the frame before.
  assign t0_request = t0_valid & t0_enable;
  assign queue_full = queue_count_q == (QUEUE_BITS + 1)'(T0_QUEUE_DEPTH);
  assign t0_push = t0_request & ~queue_full;
  assign t0_previous_frame = t0_time[TIME_BITS-1] & ~now_count[COARSE_BITS-1];

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_read_q <= '0;
      queue_write_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (t0_push) begin
        queue_write_q <= queue_write_q + 1'b1;
      end
      if (restore) begin
        queue_read_q <= queue_read_q - QUEUE_BITS'(t0_flight_q);
      end else if (send_t0) begin
        queue_read_q <= queue_read_q + 1'b1;
      end
      if (t0_push && !t0_sent) begin
        queue_count_q <= queue_count_q + 1'b1;
      end else if (t0_sent && !t0_push) begin
        queue_count_q <= queue_count_q - 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < T0_QUEUE_DEPTH; entry++) begin : entry_gen
    logic                 entry_push;
    logic                 entry_clock;
    logic [TIME_BITS-1:0] entry_time_q;
    logic [7:0]           entry_frame_q;

    assign entry_push = t0_push && queue_write_q == QUEUE_BITS'(entry);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_push),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_time_q <= t0_time;
      entry_frame_q <= frame_q - {7'd0, t0_previous_frame};
    end

    assign entry_time[entry] = entry_time_q;
    assign entry_frame[entry] = entry_frame_q;
  end

  logic t0_drop_count;
  logic t0_drop_clock;

  assign t0_drop_count = t0_request && queue_full && t0_drops != COUNT_MAX;

  clock_gate u_t0_drop_gate (
    .clk         (clk),
    .enable      (t0_drop_count || !rst_chan_n),
    .test_enable (scan_en),
    .gated_clk   (t0_drop_clock)
  );

  always_ff @(posedge t0_drop_clock or negedge rst_chan_n) begin
    if (!rst_chan_n) begin
      t0_drops <= '0;
    end else begin
      t0_drops <= t0_drops + 1'b1;
    end
  end

  // T0 CANDIDATE
  // A T0 marker goes ahead of the epoch candidate exactly when its frame was opened by
  // the last epoch marker sent. Its age is exact from the frame count, even after a
  // wait longer than an epoch.
  assign t0_head_valid = queue_count_q != {1'b0, t0_flight_q};
  assign t0_head_time = entry_time[queue_read_q];
  assign t0_head_frame = entry_frame[queue_read_q];
  assign t0_ahead_of_epoch = t0_head_frame == sent_epoch_q[7:0];
  assign t0_frames_since = frame_q - t0_head_frame;
  assign t0_age = {1'b0, now_count} - {1'b0, t0_head_time[TIME_BITS-1:FINE_BITS]} - {{COARSE_BITS{1'b0}}, t0_head_time[FINE_BITS-1:0] != '0};
  assign t0_sticky = (t0_frames_since > 8'd1) | (t0_frames_since == 8'd1 & ~t0_age[COARSE_BITS]) | (t0_age[COARSE_BITS-1:0] >= AGE_LIMIT_NEXT);
  assign t0_eligible = t0_sticky | (t0_age[COARSE_BITS-1:0] >= HOLD_OFF_NEXT);

  // CANDIDATE REGISTER
  // Registered off the loop, so the loop compares its winner against one marker only.
  assign pick_t0 = t0_head_valid & (~epoch_valid | t0_ahead_of_epoch);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      candidate_valid <= 1'b0;
      candidate_t0 <= 1'b0;
      candidate_time <= '0;
      candidate_epoch <= '0;
      candidate_sticky <= 1'b0;
      candidate_eligible <= 1'b0;
    end else begin
      candidate_valid <= epoch_valid | t0_head_valid;
      candidate_t0 <= pick_t0;
      candidate_time <= pick_t0 ? t0_head_time : '0;
      candidate_epoch <= pick_t0 ? sent_epoch_q : next_epoch;
      candidate_sticky <= pick_t0 ? t0_sticky : epoch_sticky;
      candidate_eligible <= pick_t0 ? t0_eligible : epoch_eligible;
    end
  end

endmodule
