// Time-ordered merge of the sixteen channel heads and the markers into packets.
module merger
  import prinia_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_core_n,
  input  logic                          rst_chan_n,
  input  logic                          rst_data_n,
  input  logic                          scan_en,

  // HEAD REFILL
  input  logic [CHANNELS-1:0]           prefetch_valid,
  input  logic [CHANNELS*WORD_BITS-1:0] prefetch_word,
  output logic [CHANNELS-1:0]           take,

  // TIME AND MARKERS
  input  logic [COARSE_BITS-1:0]        now_coarse,
  input  logic                          wrap,
  input  logic                          t0_valid,
  input  logic [TIME_BITS-1:0]          t0_time,
  input  logic                          t0_enable,

  // PACKETS
  output logic                          packet_valid,
  output logic [PACKET_BITS-1:0]        packet,
  input  logic                          packet_ready,
  input  logic                          epoch_sent,
  input  logic                          t0_sent,

  // STATUS
  output logic [COUNT_BITS-1:0]         age_drops,
  output logic [COUNT_BITS-1:0]         t0_drops,
  output logic [7:0]                    markers_waiting
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam int PAYLOAD_BITS = 1 + CHANNEL_BITS + WIDTH_BITS;   // {hold, channel, width}
  localparam int GROUPS = CHANNELS / 4;
  localparam logic [COARSE_BITS-1:0] HOLD_OFF = COARSE_BITS'(HOLD_OFF_CYCLES);
  localparam logic [COARSE_BITS-1:0] AGE_LIMIT = COARSE_BITS'(AGE_LIMIT_CYCLES);
  localparam logic [COARSE_BITS-1:0] AGE_LIMIT_NEXT = COARSE_BITS'(AGE_LIMIT_CYCLES - 1);

  logic [COARSE_BITS-1:0]         now_q;
  logic [2:0]                     loop_phase_q;   // one-hot, bit 2 is cycle 3
  logic                           loop_three;

  logic [CHANNELS-1:0]            head_valid_q;
  logic [CHANNELS-1:0]            head_expired_q;
  logic [FIFOS-1:0]               late_q;         // odd refill of the pair lands a cycle late
  logic [CHANNELS-1:0]            hold;
  logic [CHANNELS*TIME_BITS-1:0]  head_time_bus;
  logic [CHANNELS*PAYLOAD_BITS-1:0] head_payload_bus;

  logic [GROUPS-1:0]              group_valid;
  logic [TIME_BITS-1:0]           group_time [GROUPS];
  logic [PAYLOAD_BITS-1:0]        group_payload [GROUPS];
  logic [1:0]                     half_valid;
  logic [TIME_BITS-1:0]           half_time [2];
  logic [PAYLOAD_BITS-1:0]        half_payload [2];
  logic                           final_valid;
  logic [TIME_BITS-1:0]           final_time;
  logic [PAYLOAD_BITS-1:0]        final_payload;
  logic                           final_valid_q;
  logic [TIME_BITS-1:0]           final_time_q;
  logic [PAYLOAD_BITS-1:0]        final_payload_q;

  logic                           final_hold;
  logic [CHANNEL_BITS-1:0]        final_channel;
  logic [WIDTH_BITS-1:0]          final_width;
  logic [COARSE_BITS-1:0]         final_age;
  logic                           final_eligible;
  logic                           final_expired;
  logic [TIME_BITS-1:0]           marker_difference;
  logic                           hit_earlier;
  logic                           marker_turn;
  logic                           send_marker;
  logic                           send_hit;
  logic [CHANNELS-1:0]            pop;
  logic [CHANNELS-1:0]            drop;
  logic [CHANNELS-1:0]            drop_q;
  logic [CHANNEL_BITS:0]          drop_count;
  logic [COUNT_BITS:0]            age_drops_sum;

  logic                           candidate_valid;
  logic                           candidate_t0;
  logic [TIME_BITS-1:0]           candidate_time;
  logic [EPOCH_BITS-1:0]          candidate_epoch;
  logic                           candidate_sticky;
  logic                           candidate_eligible;
  logic [6:0]                     hit_epoch;

  logic [44:0]                    hit_payload;
  logic [44:0]                    marker_payload;
  logic [44:0]                    payload;

  // MERGER TIME
  // Delayed by one cycle so that it changes frame together with the wrap-counted state.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      now_q <= '0;
    end else begin
      now_q <= now_coarse;
    end
  end

  // LOOP PHASE
  always_ff @(posedge clk or negedge rst_data_n) begin
    if (!rst_data_n) begin
      loop_phase_q <= 3'b001;
    end else begin
      loop_phase_q <= {loop_phase_q[1:0], loop_phase_q[2]};
    end
  end

  assign loop_three = loop_phase_q[2];

  // HEADS
  // Heads change only at the end of cycle 3, so every compare of a loop sees the same
  // heads. The age flag is registered every cycle for the cycle after, and is exact
  // for the current head in cycle 3, where it is used.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : head_gen
    logic [COARSE_BITS-1:0] head_age;
    logic [WORD_BITS-1:0]   head_word_q;
    logic                   head_clock;

    assign head_age = now_q - head_word_q[WORD_BITS-1 -: COARSE_BITS] - {{(COARSE_BITS-1){1'b0}}, head_word_q[WIDTH_BITS +: FINE_BITS] != '0};

    always_ff @(posedge clk or negedge rst_data_n) begin
      if (!rst_data_n) begin
        head_valid_q[channel] <= 1'b0;
        head_expired_q[channel] <= 1'b0;
      end else begin
        head_valid_q[channel] <= take[channel] | (head_valid_q[channel] & ~pop[channel] & ~drop[channel]);
        head_expired_q[channel] <= head_age >= AGE_LIMIT_NEXT;
      end
    end

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (take[channel]),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head_word_q <= prefetch_word[channel*WORD_BITS +: WORD_BITS];
    end

    if (channel % 2 == 1) begin : odd_gen
      assign hold[channel] = late_q[channel/2];
    end else begin : even_gen
      assign hold[channel] = 1'b0;
    end

    assign head_time_bus[channel*TIME_BITS +: TIME_BITS] = head_word_q[WORD_BITS-1 -: TIME_BITS];
    assign head_payload_bus[channel*PAYLOAD_BITS +: PAYLOAD_BITS] = {hold[channel], CHANNEL_BITS'(channel), head_word_q[WIDTH_BITS-1:0]};

    // The age rule keeps every head below half a wrap of age, where the time compare holds,
    // even on an odd channel that the pair hold slows to one drop in six cycles.
    always_ff @(posedge clk) begin
      if (head_valid_q[channel]) begin
        assert (!head_age[COARSE_BITS-1])
          else $error("merger: channel %0d head is half a wrap old", channel);
      end
    end
  end

  // CYCLE 1: TREE LEVELS 1 AND 2
  for (genvar group = 0; group < GROUPS; group++) begin : group_gen
    merger_group #(
      .PAYLOAD_BITS (PAYLOAD_BITS)
    ) u_group (
      .clk           (clk),
      .rst_data_n    (rst_data_n),
      .head_valid    (head_valid_q[4*group +: 4]),
      .head_time     (head_time_bus[4*group*TIME_BITS +: 4*TIME_BITS]),
      .head_payload  (head_payload_bus[4*group*PAYLOAD_BITS +: 4*PAYLOAD_BITS]),
      .group_valid   (group_valid[group]),
      .group_time    (group_time[group]),
      .group_payload (group_payload[group])
    );
  end

  // CYCLE 2: TREE LEVELS 3 AND 4
  for (genvar half = 0; half < 2; half++) begin : half_gen
    compare_node #(
      .PAYLOAD_BITS (PAYLOAD_BITS)
    ) u_compare (
      .first_valid    (group_valid[2*half]),
      .first_time     (group_time[2*half]),
      .first_payload  (group_payload[2*half]),
      .second_valid   (group_valid[2*half+1]),
      .second_time    (group_time[2*half+1]),
      .second_payload (group_payload[2*half+1]),
      .winner_valid   (half_valid[half]),
      .winner_time    (half_time[half]),
      .winner_payload (half_payload[half])
    );
  end

  compare_node #(
    .PAYLOAD_BITS (PAYLOAD_BITS)
  ) u_final_compare (
    .first_valid    (half_valid[0]),
    .first_time     (half_time[0]),
    .first_payload  (half_payload[0]),
    .second_valid   (half_valid[1]),
    .second_time    (half_time[1]),
    .second_payload (half_payload[1]),
    .winner_valid   (final_valid),
    .winner_time    (final_time),
    .winner_payload (final_payload)
  );

  always_ff @(posedge clk or negedge rst_data_n) begin
    if (!rst_data_n) begin
      final_valid_q <= 1'b0;
    end else begin
      final_valid_q <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    final_time_q <= final_time;
    final_payload_q <= final_payload;
  end

  // MARKER CANDIDATE
  merger_markers u_markers (
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .rst_chan_n         (rst_chan_n),
    .rst_data_n         (rst_data_n),
    .scan_en            (scan_en),
    .now_count          (now_q),
    .wrap               (wrap),
    .t0_valid           (t0_valid),
    .t0_time            (t0_time),
    .t0_enable          (t0_enable),
    .send_epoch         (send_marker & ~candidate_t0),
    .send_t0            (send_marker & candidate_t0),
    .epoch_sent         (epoch_sent),
    .t0_sent            (t0_sent),
    .candidate_valid    (candidate_valid),
    .candidate_t0       (candidate_t0),
    .candidate_time     (candidate_time),
    .candidate_epoch    (candidate_epoch),
    .candidate_sticky   (candidate_sticky),
    .candidate_eligible (candidate_eligible),
    .hit_epoch          (hit_epoch),
    .markers_waiting    (markers_waiting),
    .t0_drops           (t0_drops)
  );

  // CYCLE 3: WINNER AGAINST MARKER
  // The hold-off and age tests of the winner run beside the marker compare. A held
  // winner blocks the loop, because its channel may still have an earlier word on the
  // way to its prefetch register.
  assign {final_hold, final_channel, final_width} = final_payload_q;
  assign final_age = now_q - final_time_q[TIME_BITS-1 -: COARSE_BITS] - {{(COARSE_BITS-1){1'b0}}, final_time_q[FINE_BITS-1:0] != '0};
  assign final_eligible = final_age >= HOLD_OFF;
  assign final_expired = final_age >= AGE_LIMIT;

  assign marker_difference = final_time_q - candidate_time;
  assign hit_earlier = marker_difference[TIME_BITS-1];
  assign marker_turn = candidate_valid & (~final_valid_q | candidate_sticky | ~hit_earlier);

  assign send_marker = loop_three & marker_turn & candidate_eligible & packet_ready;
  assign send_hit = loop_three & final_valid_q & ~marker_turn & final_eligible & ~final_expired & ~final_hold & packet_ready;

  // POPS, AGE DROPS AND REFILLS
  // Every expired head is dropped in cycle 3, the winner by its own age flag. When both
  // heads of a pair are refilled together, the odd one is held for the next loop.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : take_gen
    assign pop[channel] = send_hit & (final_channel == CHANNEL_BITS'(channel));
    assign drop[channel] = loop_three & head_valid_q[channel] & head_expired_q[channel] & ~hold[channel] & ~pop[channel];
    assign take[channel] = loop_three & ~hold[channel] & prefetch_valid[channel] & (pop[channel] | drop[channel] | ~head_valid_q[channel]);
  end

  logic late_clock;

  // Each gate of a reset group also opens while the reset is asserted. A reset that is low
  // from power-up has no falling edge in a two-state simulation, so the flops take it at a
  // clock edge.
  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (loop_three || !rst_data_n),
    .test_enable (scan_en),
    .gated_clk   (late_clock)
  );

  always_ff @(posedge late_clock or negedge rst_data_n) begin
    if (!rst_data_n) begin
      late_q <= '0;
    end else begin
      for (int pair = 0; pair < FIFOS; pair++) begin
        late_q[pair] <= take[2*pair] & take[2*pair+1];
      end
    end
  end

  // PACKET
  logic send;
  logic packet_clock;

  assign hit_payload = {TYPE_HIT, final_channel, final_time_q, final_width, hit_epoch};
  assign marker_payload = {candidate_t0 ? TYPE_T0 : TYPE_EPOCH, 4'd0, candidate_time, 3'd0, candidate_epoch};
  assign payload = send_marker ? marker_payload : hit_payload;
  assign send = send_marker | send_hit;

  always_ff @(posedge clk or negedge rst_data_n) begin
    if (!rst_data_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= send;
    end
  end

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    packet <= {1'b1, payload[44:30], 1'b0, payload[29:15], 1'b0, payload[14:0]};
  end

  // AGE DROP COUNTER
  // Counted a cycle later from a register, off the loop.
  always_ff @(posedge clk or negedge rst_data_n) begin
    if (!rst_data_n) begin
      drop_q <= '0;
    end else begin
      drop_q <= drop;
    end
  end

  always_comb begin
    drop_count = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      drop_count = drop_count + {{CHANNEL_BITS{1'b0}}, drop_q[channel]};
    end
  end

  assign age_drops_sum = {1'b0, age_drops} + {{(COUNT_BITS-CHANNEL_BITS){1'b0}}, drop_count};

  logic age_drop_clock;

  clock_gate u_age_drop_gate (
    .clk         (clk),
    .enable      ((|drop_q) || !rst_chan_n),
    .test_enable (scan_en),
    .gated_clk   (age_drop_clock)
  );

  always_ff @(posedge age_drop_clock or negedge rst_chan_n) begin
    if (!rst_chan_n) begin
      age_drops <= '0;
    end else begin
      age_drops <= age_drops_sum[COUNT_BITS-1:0] | {COUNT_BITS{age_drops_sum[COUNT_BITS]}};
    end
  end

  // CHECKS
  wrap_on_zero: assert property (@(posedge clk) wrap |-> now_coarse == '0)
    else $error("merger: wrap without now_coarse at 0");

  single_send: assert property (@(posedge clk) !(send_marker && send_hit))
    else $error("merger: marker and hit sent together");

endmodule
