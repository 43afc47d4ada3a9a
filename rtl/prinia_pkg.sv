// Shared sizes, codes and limits of the digitizer.
package prinia_pkg;

  // TIME BASE
  localparam int TAPS = 16;                          // taps per clock period
  localparam int HALF_TAPS = TAPS / 2;
  localparam int LINE_TAPS = HALF_TAPS;               // taps built; the encoder reads no more
  localparam int FINE_BITS = 4;                      // {polarity, position}
  localparam int COARSE_BITS = 16;                   // Gray count
  localparam int TIME_BITS = COARSE_BITS + FINE_BITS;  // 20-bit arrival time in bins
  localparam int WIDTH_BITS = 12;                    // pulse width in bins
  localparam int EPOCH_BITS = 16;
  localparam int TIME_BASE_TAP = 1;                  // tap that clocks time_base
  localparam int DUTY_CELLS = 7;                     // sd1 gates that shorten the high phase of tap 0

  // CHANNELS AND FIFOS
  localparam int CHANNELS = 16;
  localparam int FIFOS = CHANNELS / 2;
  localparam int FIFO_DEPTH = 512;                   // words per channel
  localparam int FIFO_ADDR_BITS = 9;
  localparam int WORD_BITS = TIME_BITS + WIDTH_BITS; // hit word {time, width}
  localparam int DEAD_TIME_BITS = 8;                 // dead time in clk cycles
  localparam int COUNT_BITS = 16;                    // saturating event counters

  // MERGER
  // Hold-off and age limits, in clk cycles (10 ns).
  localparam int HOLD_OFF_CYCLES = 300;              // 3.00 us
  localparam int AGE_LIMIT_CYCLES = 30000;           // 300 us
  localparam int T0_QUEUE_DEPTH = 4;

  // PACKETS
  localparam int PACKET_BITS = 48;
  localparam int BEAT_BITS = 16;
  localparam logic [1:0] TYPE_HIT = 2'd0;
  localparam logic [1:0] TYPE_EPOCH = 2'd1;
  localparam logic [1:0] TYPE_T0 = 2'd2;

  // SPI REGISTERS
  localparam logic [15:0] CHIP_ID = 16'h7DC1;

endpackage
