// FIFO of channels 2*PAIR and 2*PAIR+1 in one SRAM, with a prefetch register per channel.
module fifo_pair
  import prinia_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic        clk,
  input  logic        rst_core_n,   // memory checks only
  input  logic        rst_data_n,
  input  logic        rst_chan_n,
  input  logic        scan_en,

  // CHANNEL WORDS
  input  logic [1:0]  word_valid,
  input  logic [31:0] word_even,
  input  logic [31:0] word_odd,
  output logic [1:0]  word_accept,

  // PREFETCH TO MERGER
  output logic [1:0]  prefetch_valid,
  output logic [31:0] prefetch_word_even,
  output logic [31:0] prefetch_word_odd,
  input  logic [1:0]  take,

  // STATUS
  output logic [9:0]  level_even,
  output logic [9:0]  level_odd,
  output logic [15:0] full_drops_even,
  output logic [15:0] full_drops_odd,
  input  logic        bist_hold,

  // SRAM BIST BUS
  input  logic        bist_enable,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic [9:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_ren,
  input  logic [9:0]  bist_b_addr,
  output logic [31:0] bist_b_dout
);

  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  logic                      active_q;      // one cycle after rst_data_n release
  logic                      write_valid;
  logic                      write_odd;
  logic [WORD_BITS-1:0]      write_word;
  logic                      write_blocked;
  logic                      write_full;
  logic                      write_enable;
  logic                      write_drop;
  logic                      even_written;
  logic                      odd_written;
  logic                      even_drop_count;
  logic                      odd_drop_count;
  logic                      even_level_change;
  logic                      odd_level_change;
  logic [FIFO_ADDR_BITS-1:0] write_pointer_even_q;
  logic [FIFO_ADDR_BITS-1:0] write_pointer_odd_q;
  logic [FIFO_ADDR_BITS-1:0] read_pointer_even_q;
  logic [FIFO_ADDR_BITS-1:0] read_pointer_odd_q;
  logic [9:0]                level_even_q;
  logic [9:0]                level_odd_q;
  logic [1:0]                take_q;
  logic [1:0]                read_need;
  logic [1:0]                read_urgent;
  logic [1:0]                read_issue;
  logic [1:0]                read_landing_q;  // read data on b_dout this cycle
  logic [1:0]                prefetch_valid_q;
  logic                      a_men;
  logic [9:0]                a_addr;
  logic                      b_men;
  logic [9:0]                b_addr;
  logic [31:0]               b_dout;

  // RESET RELEASE
  always_ff @(posedge clk or negedge rst_data_n) begin
    if (!rst_data_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= 1'b1;
    end
  end

  // WRITE ARBITRATION
  fifo_write_arbiter u_write_arbiter (
    .clk         (clk),
    .rst_chan_n  (rst_chan_n),
    .scan_en     (scan_en),
    .word_valid  (word_valid),
    .word_even   (word_even),
    .word_odd    (word_odd),
    .word_accept (word_accept),
    .write_valid (write_valid),
    .write_odd   (write_odd),
    .write_word  (write_word)
  );

  // WRITE PORT
  // Words that arrive while the FIFO is held for BIST are dropped and counted as full
  // drops. The level counts only words in the SRAM, so a full half has its write
  // pointer on its read pointer, and a write then would hit the word being read.
  assign write_blocked = ~active_q | bist_hold;
  assign write_full = write_odd ? level_odd_q[9] : level_even_q[9];
  assign write_enable = write_valid & ~write_blocked & ~write_full;
  assign write_drop = write_valid & (write_blocked | write_full);

  assign a_men = write_enable;
  assign a_addr = {write_odd, write_odd ? write_pointer_odd_q : write_pointer_even_q};

  // WRITE POINTERS
  logic write_pointer_even_clock;
  logic write_pointer_odd_clock;

  assign even_written = write_enable & ~write_odd;
  assign odd_written = write_enable & write_odd;

  // Each gate of a reset group also opens while the reset is asserted. A reset that is low
  // from power-up has no falling edge in a two-state simulation, so the flops take it at a
  // clock edge.
  clock_gate u_write_pointer_even_gate (
    .clk         (clk),
    .enable      (even_written || !rst_data_n),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_even_clock)
  );

  always_ff @(posedge write_pointer_even_clock or negedge rst_data_n) begin
    if (!rst_data_n) begin
      write_pointer_even_q <= '0;
    end else begin
      write_pointer_even_q <= write_pointer_even_q + 1'b1;
    end
  end

  clock_gate u_write_pointer_odd_gate (
    .clk         (clk),
    .enable      (odd_written || !rst_data_n),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_odd_clock)
  );

  always_ff @(posedge write_pointer_odd_clock or negedge rst_data_n) begin
    if (!rst_data_n) begin
      write_pointer_odd_q <= '0;
    end else begin
      write_pointer_odd_q <= write_pointer_odd_q + 1'b1;
    end
  end

  // FULL DROP COUNTERS
  // The drops during BIST come through write_blocked, so these gates open while the
  // datapath is held.
  logic full_drops_even_clock;
  logic full_drops_odd_clock;

  assign even_drop_count = write_drop & ~write_odd & (full_drops_even != COUNT_MAX);
  assign odd_drop_count = write_drop & write_odd & (full_drops_odd != COUNT_MAX);

  clock_gate u_full_drops_even_gate (
    .clk         (clk),
    .enable      (even_drop_count || !rst_chan_n),
    .test_enable (scan_en),
    .gated_clk   (full_drops_even_clock)
  );

  always_ff @(posedge full_drops_even_clock or negedge rst_chan_n) begin
    if (!rst_chan_n) begin
      full_drops_even <= '0;
    end else begin
      full_drops_even <= full_drops_even + 1'b1;
    end
  end

  clock_gate u_full_drops_odd_gate (
    .clk         (clk),
    .enable      (odd_drop_count || !rst_chan_n),
    .test_enable (scan_en),
    .gated_clk   (full_drops_odd_clock)
  );

  always_ff @(posedge full_drops_odd_clock or negedge rst_chan_n) begin
    if (!rst_chan_n) begin
      full_drops_odd <= '0;
    end else begin
      full_drops_odd <= full_drops_odd + 1'b1;
    end
  end

  // READ SCHEDULE
  // A refill after a take goes ahead of a first fill and lands two cycles after its
  // read, three after the take. When both channels were taken together the even one is
  // read first, which the merger relies on.
  always_ff @(posedge clk or negedge rst_data_n) begin
    if (!rst_data_n) begin
      take_q <= '0;
    end else begin
      take_q <= take;
    end
  end

  assign read_need[0] = ~prefetch_valid_q[0] & ~read_landing_q[0] & (level_even_q != '0) & active_q & ~bist_hold;
  assign read_need[1] = ~prefetch_valid_q[1] & ~read_landing_q[1] & (level_odd_q != '0) & active_q & ~bist_hold;
  assign read_urgent = read_need & take_q;
  assign read_issue[1] = read_need[1] & (~read_need[0] | (read_urgent[1] & ~read_urgent[0]));
  assign read_issue[0] = read_need[0] & ~read_issue[1];

  assign b_men = read_issue[0] | read_issue[1];
  assign b_addr = {read_issue[1], read_issue[1] ? read_pointer_odd_q : read_pointer_even_q};

  always_ff @(posedge clk or negedge rst_data_n) begin
    if (!rst_data_n) begin
      read_landing_q <= '0;
    end else begin
      read_landing_q <= read_issue;
    end
  end

  // READ POINTERS
  logic read_pointer_even_clock;
  logic read_pointer_odd_clock;

  clock_gate u_read_pointer_even_gate (
    .clk         (clk),
    .enable      (read_issue[0] || !rst_data_n),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_even_clock)
  );

  always_ff @(posedge read_pointer_even_clock or negedge rst_data_n) begin
    if (!rst_data_n) begin
      read_pointer_even_q <= '0;
    end else begin
      read_pointer_even_q <= read_pointer_even_q + 1'b1;
    end
  end

  clock_gate u_read_pointer_odd_gate (
    .clk         (clk),
    .enable      (read_issue[1] || !rst_data_n),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_odd_clock)
  );

  always_ff @(posedge read_pointer_odd_clock or negedge rst_data_n) begin
    if (!rst_data_n) begin
      read_pointer_odd_q <= '0;
    end else begin
      read_pointer_odd_q <= read_pointer_odd_q + 1'b1;
    end
  end

  // LEVELS
  // A write and a read of one channel in the same cycle leave its level as it is.
  logic level_even_clock;
  logic level_odd_clock;

  assign even_level_change = even_written != read_issue[0];
  assign odd_level_change = odd_written != read_issue[1];

  clock_gate u_level_even_gate (
    .clk         (clk),
    .enable      (even_level_change || !rst_data_n),
    .test_enable (scan_en),
    .gated_clk   (level_even_clock)
  );

  always_ff @(posedge level_even_clock or negedge rst_data_n) begin
    if (!rst_data_n) begin
      level_even_q <= '0;
    end else begin
      level_even_q <= read_issue[0] ? level_even_q - 1'b1 : level_even_q + 1'b1;
    end
  end

  clock_gate u_level_odd_gate (
    .clk         (clk),
    .enable      (odd_level_change || !rst_data_n),
    .test_enable (scan_en),
    .gated_clk   (level_odd_clock)
  );

  always_ff @(posedge level_odd_clock or negedge rst_data_n) begin
    if (!rst_data_n) begin
      level_odd_q <= '0;
    end else begin
      level_odd_q <= read_issue[1] ? level_odd_q - 1'b1 : level_odd_q + 1'b1;
    end
  end

  assign level_even = level_even_q;
  assign level_odd = level_odd_q;

  // SRAM
  sram_2p_1024x32 u_sram (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .a_men       (a_men),
    .a_wen       (a_men),
    .a_addr      (a_addr),
    .a_din       (write_word),
    .b_men       (b_men),
    .b_ren       (b_men),
    .b_addr      (b_addr),
    .b_dout      (b_dout),
    .bist_enable (bist_enable),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_addr (bist_a_addr),
    .bist_a_din  (bist_a_din),
    .bist_b_men  (bist_b_men),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr)
  );

  // PREFETCH REGISTERS
  // b_dout arrives 7.48 ns after the clock at the slow corner, so it feeds these
  // registers through nothing but the even one's load enable. The even register also
  // captures the BIST read data, one cycle after the macro presents it, so it stays on
  // the free clock.
  logic prefetch_odd_clock;

  always_ff @(posedge clk) begin
    if (read_landing_q[0] | bist_enable) begin
      prefetch_word_even <= b_dout;
    end
  end

  clock_gate u_prefetch_odd_gate (
    .clk         (clk),
    .enable      (read_landing_q[1]),
    .test_enable (scan_en),
    .gated_clk   (prefetch_odd_clock)
  );

  always_ff @(posedge prefetch_odd_clock) begin
    prefetch_word_odd <= b_dout;
  end

  always_ff @(posedge clk or negedge rst_data_n) begin
    if (!rst_data_n) begin
      prefetch_valid_q <= '0;
    end else begin
      prefetch_valid_q <= (prefetch_valid_q & ~take) | read_landing_q;
    end
  end

  assign prefetch_valid = prefetch_valid_q;
  assign bist_b_dout = prefetch_word_even;

  // CHECKS
  // A lone word reaches the SRAM in the cycle after it is offered, leaving the channel
  // its share of the eight-cycle budget from falling edge to FIFO.
  lone_even_written: assert property (@(posedge clk) disable iff (!active_q)
      word_valid[0] && !word_valid[1] |=> (a_men && !a_addr[9]) || (write_drop && !write_odd))
    else $error("FIFO %0d: even word not written in time", PAIR);

  lone_odd_written: assert property (@(posedge clk) disable iff (!active_q)
      word_valid[1] && !word_valid[0] |=> (a_men && a_addr[9]) || (write_drop && write_odd))
    else $error("FIFO %0d: odd word not written in time", PAIR);

  waiting_even_accepted: assert property (@(posedge clk) disable iff (!active_q)
      word_valid[0] && !word_accept[0] |=> word_accept[0])
    else $error("FIFO %0d: even word waited twice", PAIR);

  waiting_odd_accepted: assert property (@(posedge clk) disable iff (!active_q)
      word_valid[1] && !word_accept[1] |=> word_accept[1])
    else $error("FIFO %0d: odd word waited twice", PAIR);

  take_needs_word: assert property (@(posedge clk) disable iff (!active_q)
      (take & ~prefetch_valid_q) == 2'b00)
    else $error("FIFO %0d: take of an empty prefetch register", PAIR);

  // The same channel can be taken again three cycles after a take.
  even_refill_in_time: assert property (@(posedge clk) disable iff (!active_q || bist_hold)
      $past(take[0], 3) && $past(level_even_q != '0, 2) |-> prefetch_valid_q[0])
    else $error("FIFO %0d: even refill late", PAIR);

  odd_refill_in_time: assert property (@(posedge clk) disable iff (!active_q || bist_hold)
      $past(take[1] && !take[0], 3) && $past(level_odd_q != '0, 2) |-> prefetch_valid_q[1])
    else $error("FIFO %0d: odd refill late", PAIR);

endmodule
