// One hit input: both edges timed, paired into a hit word, with dead time and enable.
module hit_channel
  import prinia_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                      clk,
  input  logic                      rst_core_n,
  input  logic                      rst_chan_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      hit,
  input  logic [LINE_TAPS-1:0]      taps,
  input  logic [COARSE_BITS-1:0]    count_a,
  input  logic [COARSE_BITS-1:0]    count_b,
  input  logic                      enable,
  input  logic [DEAD_TIME_BITS-1:0] dead_time,
  input  logic [COARSE_BITS-1:0]    now_coarse,
  output logic                      word_valid,
  output logic [WORD_BITS-1:0]      word,
  input  logic                      word_accept,
  output logic [COUNT_BITS-1:0]     dead_drops
);

  localparam int CLOSE_CYCLES = 264;         // width limit, from the rising edge
  localparam int CLOSE_BINS = CLOSE_CYCLES << FINE_BITS;
  localparam int CLOSE_WAIT_CYCLES = 8;      // close decided this much after the limit
  localparam int FALL_MEMORY_CYCLES = 512;

  // EDGE TIMES
  logic                 leading_valid;
  logic [TIME_BITS-1:0] leading_time;
  logic                 trailing_valid;
  logic [TIME_BITS-1:0] trailing_time;

  edge_capture #(.FALLING(1'b0)) u_leading (
    .clk       (clk),
    .rst_core_n(rst_core_n),
    .rst_n     (rst_chan_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pulse     (hit),
    .taps      (taps),
    .count_a   (count_a),
    .count_b   (count_b),
    .time_valid(leading_valid),
    .edge_time (leading_time),
    .time_next (),
    .edge_taken()
  );

  logic trailing_next;    // trailing time valid in the next cycle
  logic trailing_taken;   // trailing toggle in the first synchronizer stage

  edge_capture #(.FALLING(1'b1)) u_trailing (
    .clk       (clk),
    .rst_core_n(rst_core_n),
    .rst_n     (rst_chan_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pulse     (hit),
    .taps      (taps),
    .count_a   (count_a),
    .count_b   (count_b),
    .time_valid(trailing_valid),
    .edge_time (trailing_time),
    .time_next (trailing_next),
    .edge_taken(trailing_taken)
  );

  // PULSE STATE
  typedef enum logic [1:0] {
    IDLE,       // no pulse in progress
    OPEN,       // rising edge accepted, falling edge awaited
    SATURATED,  // closed at the width limit, falling edge awaited
    IGNORED     // rising edge not accepted, falling edge awaited
  } pulse_state_t;

  pulse_state_t         state_q;
  pulse_state_t         state_next;
  logic [TIME_BITS-1:0] open_time_q;       // rising edge of the open pulse
  logic [TIME_BITS-1:0] fall_time_q;       // end of the last accepted pulse
  logic                 fall_recent_q;     // fall_time_q is still within reach of the dead time

  // ELAPSED CYCLES
  // One subtractor serves both limits, since the open pulse and the end of the last pulse
  // are never timed at once. An end older than 512 cycles is forgotten, long after the
  // longest dead time and long before the 20-bit difference could wrap into a false drop.
  logic [COARSE_BITS-1:0] mark_coarse;
  logic [COARSE_BITS-1:0] elapsed;
  logic                   width_due;
  logic                   fall_forgotten;

  assign mark_coarse = (state_q == OPEN) ? open_time_q[TIME_BITS-1:FINE_BITS]
                                         : fall_time_q[TIME_BITS-1:FINE_BITS];
  assign elapsed = now_coarse - mark_coarse;
  assign width_due = (state_q == OPEN) && (elapsed >= COARSE_BITS'(CLOSE_CYCLES + CLOSE_WAIT_CYCLES));
  assign fall_forgotten = (state_q != OPEN) && (elapsed >= COARSE_BITS'(FALL_MEMORY_CYCLES));

  // EDGE ORDER
  // Both edges can arrive in one cycle. A falling edge that is not before the rising edge
  // belongs to it, so the two are taken together as one pulse in every state, and a pulse in
  // progress is replaced by it. A falling edge before the rising edge goes first and the
  // rising edge waits a cycle, except in IDLE, where that falling edge closes nothing and the
  // two are taken together. Within the input rules a falling edge therefore never waits.
  logic [TIME_BITS-1:0] pair_width;        // arriving falling time minus arriving rising time
  logic                 pair_order;
  logic                 pair;
  logic                 arriving_falling;
  logic                 hold;
  logic                 held_falling;
  logic                 waiting_q;
  logic                 waiting_falling_q;
  logic [TIME_BITS-1:0] waiting_time_q;
  logic                 edge_valid;
  logic                 edge_falling;
  logic [TIME_BITS-1:0] rising_time;
  logic [TIME_BITS-1:0] falling_time;

  assign pair_width = trailing_time - leading_time;
  assign pair_order = state_q == IDLE || !pair_width[TIME_BITS-1];
  assign pair = leading_valid && trailing_valid && !waiting_q && pair_order;
  assign arriving_falling = trailing_valid && (!leading_valid || !pair_order);
  assign edge_valid = waiting_q || leading_valid || trailing_valid;
  assign edge_falling = waiting_q ? waiting_falling_q : arriving_falling;
  assign rising_time = waiting_q ? waiting_time_q : leading_time;
  assign falling_time = waiting_q ? waiting_time_q : trailing_time;

  // An edge that finds another waiting breaks the input rules. It waits in turn, and a
  // second edge arriving with it is dropped.
  assign hold = (leading_valid && trailing_valid && !pair) || (waiting_q && (leading_valid || trailing_valid));
  assign held_falling = waiting_q ? arriving_falling : !arriving_falling;

  logic waiting_clock;

  always_ff @(posedge clk or negedge rst_chan_n) begin
    if (!rst_chan_n) begin
      waiting_q <= 1'b0;
    end else begin
      waiting_q <= hold;
    end
  end

  // Each gate of a reset group also opens while the reset is asserted. A reset that is low
  // from power-up has no falling edge in a two-state simulation, so the flops take it at a
  // clock edge.
  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (hold || !rst_chan_n),
    .test_enable (scan_en),
    .gated_clk   (waiting_clock)
  );

  always_ff @(posedge waiting_clock or negedge rst_chan_n) begin
    if (!rst_chan_n) begin
      waiting_falling_q <= 1'b0;
      waiting_time_q <= '0;
    end else begin
      waiting_falling_q <= held_falling;
      waiting_time_q <= held_falling ? trailing_time : leading_time;
    end
  end

  // DEAD TIME
  logic                 rising;
  logic [TIME_BITS-1:0] dead_gap;
  logic                 in_dead_time;
  logic                 rising_accepted;
  logic                 dead_drop;

  assign rising = edge_valid && !edge_falling;
  assign dead_gap = rising_time - fall_time_q;
  assign in_dead_time = fall_recent_q && (dead_gap < TIME_BITS'({dead_time, {FINE_BITS{1'b0}}}));
  assign rising_accepted = rising && enable && !in_dead_time;
  assign dead_drop = rising && enable && in_dead_time;

  // FALLING EDGE
  // The pulse starts at the open rising edge, or at the rising edge of the pair. A falling
  // edge older than that start belongs to a pulse that was never seen, as when the input was
  // high at reset, and closes nothing.
  logic                  falling;
  logic [TIME_BITS-1:0]  start_time;
  logic [TIME_BITS-1:0]  width_full;
  logic                  pulse_open;
  logic                  falling_after;
  logic                  over_limit;
  logic [WIDTH_BITS-1:0] width;
  logic                  falling_closes;

  assign falling = (edge_valid && edge_falling) || pair;
  assign start_time = pair ? leading_time : open_time_q;
  assign width_full = pair ? pair_width : falling_time - open_time_q;
  assign pulse_open = pair ? rising_accepted : state_q == OPEN;
  assign falling_after = !width_full[TIME_BITS-1];
  assign over_limit = width_full >= TIME_BITS'(CLOSE_BINS);
  assign width = (|width_full[TIME_BITS-1:WIDTH_BITS]) ? '1 : width_full[WIDTH_BITS-1:0];
  assign falling_closes = falling && pulse_open && falling_after;

  // WIDTH LIMIT
  // A pulse that reaches the limit ends at its start plus 264 cycles for the dead time,
  // whether its falling edge comes late or the close is made without it. The close without
  // a falling edge waits until every falling edge from before the limit has left edge_capture,
  // and the falling edge that comes after it is ignored. It also waits while a falling edge
  // arrives in the next cycle, since that edge may close a new pulse, which would then find
  // the limit word still waiting for the FIFO.
  logic                 close_at_limit;
  logic                 limit_end;
  logic [TIME_BITS-1:0] limit_time;
  logic                 close_word;

  assign close_at_limit = width_due && !edge_valid && !trailing_next && !word_valid;
  assign limit_end = close_at_limit || (falling_closes && over_limit);
  assign limit_time = start_time + TIME_BITS'(CLOSE_BINS);
  assign close_word = falling_closes || close_at_limit;

  // STATE UPDATE
  always_comb begin
    state_next = state_q;
    if (pair && falling_after) begin
      state_next = IDLE;
    end else if (rising) begin
      state_next = rising_accepted ? OPEN : IGNORED;
    end else if (falling && (state_q != OPEN || falling_closes)) begin
      state_next = IDLE;
    end else if (close_at_limit) begin
      state_next = SATURATED;
    end
  end

  always_ff @(posedge clk or negedge rst_chan_n) begin
    if (!rst_chan_n) begin
      state_q <= IDLE;
      fall_recent_q <= 1'b0;
    end else begin
      state_q <= state_next;
      fall_recent_q <= close_word || (fall_recent_q && !fall_forgotten);
    end
  end

  // OPEN AND FALL TIMES
  logic open_clock;
  logic fall_clock;

  clock_gate u_open_gate (
    .clk         (clk),
    .enable      (rising || !rst_chan_n),
    .test_enable (scan_en),
    .gated_clk   (open_clock)
  );

  always_ff @(posedge open_clock or negedge rst_chan_n) begin
    if (!rst_chan_n) begin
      open_time_q <= '0;
    end else begin
      open_time_q <= rising_time;
    end
  end

  clock_gate u_fall_gate (
    .clk         (clk),
    .enable      (close_word || !rst_chan_n),
    .test_enable (scan_en),
    .gated_clk   (fall_clock)
  );

  always_ff @(posedge fall_clock or negedge rst_chan_n) begin
    if (!rst_chan_n) begin
      fall_time_q <= '0;
    end else begin
      fall_time_q <= limit_end ? limit_time : falling_time;
    end
  end

  // HIT WORD
  // The word loads only when a pulse closes into a free register, so its gate opens once per
  // hit and the close decision is timed into the gate. A word closed while the last one
  // still waits would be lost. The pair accepts within two cycles, and no close follows a
  // close at the limit in the next cycle, so this cannot happen within the input rules.
  logic                  word_free;
  logic                  word_load;
  logic [WIDTH_BITS-1:0] close_width;
  logic                  word_clock;

  assign word_free = !word_valid || word_accept;
  assign word_load = close_word && word_free;
  assign close_width = close_at_limit ? '1 : width;

  always_ff @(posedge clk or negedge rst_chan_n) begin
    if (!rst_chan_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_load || !word_free;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load || !rst_chan_n),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_chan_n) begin
    if (!rst_chan_n) begin
      word <= '0;
    end else begin
      word <= {start_time, close_width};
    end
  end

  // DEAD-TIME DROPS
  logic dead_drop_q;
  logic dead_drop_count;
  logic dead_drop_clock;

  always_ff @(posedge clk or negedge rst_chan_n) begin
    if (!rst_chan_n) begin
      dead_drop_q <= 1'b0;
    end else begin
      dead_drop_q <= dead_drop;
    end
  end

  assign dead_drop_count = dead_drop_q && !(&dead_drops);

  clock_gate u_dead_drop_gate (
    .clk         (clk),
    .enable      (dead_drop_count || !rst_chan_n),
    .test_enable (scan_en),
    .gated_clk   (dead_drop_clock)
  );

  always_ff @(posedge dead_drop_clock or negedge rst_chan_n) begin
    if (!rst_chan_n) begin
      dead_drops <= '0;
    end else begin
      dead_drops <= dead_drops + 1'b1;
    end
  end

  // LATENCY CHECK
  // A falling edge that closes a pulse, at the limit or not, never waits, so its word is
  // valid exactly four cycles after the clk edge at which the first synchronizer stage took it.
  logic [2:0] trailing_taken_q;   // stage 1 took a trailing toggle one to three cycles ago

  always_ff @(posedge clk) begin
    trailing_taken_q <= {trailing_taken_q[1:0], trailing_taken};
    if (falling_closes) begin
      assert (word_load && trailing_taken_q[2])
        else $error("channel %0d: hit word not valid four cycles after its falling edge was taken", CHANNEL);
    end
  end

endmodule
