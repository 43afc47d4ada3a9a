// Write arbiter of one channel pair, placed beside the channels.
module fifo_write_arbiter (
  input  logic        clk,
  input  logic        rst_chan_n,
  input  logic        scan_en,

  input  logic [1:0]  word_valid,
  input  logic [31:0] word_even,
  input  logic [31:0] word_odd,
  output logic [1:0]  word_accept,

  output logic        write_valid,
  output logic        write_odd,
  output logic [31:0] write_word
);

  logic contention;
  logic odd_first_q;   // odd channel wins the next contention
  logic word_waiting;
  logic write_word_clock;

  // GRANT
  // The turn changes only when both channels wait, so contentions alternate from the
  // even channel after reset.
  assign contention = word_valid[0] & word_valid[1];
  assign word_accept[0] = word_valid[0] & ~(contention & odd_first_q);
  assign word_accept[1] = word_valid[1] & ~(contention & ~odd_first_q);

  always_ff @(posedge clk or negedge rst_chan_n) begin
    if (!rst_chan_n) begin
      odd_first_q <= 1'b0;
    end else if (contention) begin
      odd_first_q <= ~odd_first_q;
    end
  end

  // WRITE STREAM
  assign word_waiting = word_valid[0] | word_valid[1];

  always_ff @(posedge clk or negedge rst_chan_n) begin
    if (!rst_chan_n) begin
      write_valid <= 1'b0;
      write_odd <= 1'b0;
    end else begin
      write_valid <= word_waiting;
      write_odd <= word_accept[1];
    end
  end

  clock_gate u_write_word_gate (
    .clk         (clk),
    .enable      (word_waiting),
    .test_enable (scan_en),
    .gated_clk   (write_word_clock)
  );

  always_ff @(posedge write_word_clock) begin
    write_word <= word_accept[1] ? word_odd : word_even;
  end

endmodule
