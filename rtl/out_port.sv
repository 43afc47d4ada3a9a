// Output port sending each 48-bit packet as three 16-bit beats with a forwarded clock.
module out_port
  import prinia_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_core_n,
  input  logic                   rst_data_n,

  input  logic                   packet_valid,
  input  logic [PACKET_BITS-1:0] packet,
  output logic                   packet_ready,
  output logic                   epoch_sent,    // last beat of an epoch marker leaves
  output logic                   t0_sent,       // last beat of a T0 marker leaves

  input  logic                   out_ready,
  output logic [BEAT_BITS-1:0]   out_data,
  output logic                   out_valid,
  output logic                   out_clk
);

  // Two cells place the out_clk edge near the middle of the window that the port budget
  // allows. Four left out_data hold short at the slow corner, where the output pad rises
  // 0.7 ns slower than it falls.
  localparam int CLOCK_DELAY_CELLS = 2;

  logic [2:0]             ready_q;         // out_ready at the last three edges
  logic [PACKET_BITS-1:0] buffer_q [2];
  logic                   write_slot_q;
  logic                   read_slot_q;
  logic [1:0]             count_q;
  logic [1:0]             beat_q;
  logic                   beat_send;
  logic                   packet_done;
  logic [PACKET_BITS-1:0] head_packet;
  logic [BEAT_BITS-1:0]   beat_data;

  // PACKET BUFFER
  // Two packets cover the loop's three cycles from decision to buffer, so the loop never
  // waits at full rate. Ready also counts a packet already on its way. It needs out_ready
  // high at one of the three edges since the last decision, so that a receiver low at one
  // edge of each loop is still served, while one that holds off for a whole loop leaves
  // the words in their FIFOs and heads.
  assign packet_ready = (|ready_q) & ((count_q == 2'd0) | ((count_q == 2'd1) & ~packet_valid));

  always_ff @(posedge clk) begin
    if (packet_valid) begin
      buffer_q[write_slot_q] <= packet;
    end
  end

  assign beat_send = ready_q[0] & (count_q != 2'd0);
  assign packet_done = beat_send & (beat_q == 2'd2);

  always_ff @(posedge clk or negedge rst_data_n) begin
    if (!rst_data_n) begin
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      count_q <= 2'd0;
      beat_q <= 2'd0;
    end else begin
      if (packet_valid) begin
        write_slot_q <= ~write_slot_q;
      end
      if (packet_done) begin
        read_slot_q <= ~read_slot_q;
      end
      if (packet_valid && !packet_done) begin
        count_q <= count_q + 1'b1;
      end else if (packet_done && !packet_valid) begin
        count_q <= count_q - 1'b1;
      end
      if (packet_done) begin
        beat_q <= 2'd0;
      end else if (beat_send) begin
        beat_q <= beat_q + 1'b1;
      end
    end
  end

  // MARKERS SENT
  // The merger keeps a marker until its last beat has left, so that a packet cut by the
  // soft reset or the memory test is sent again.
  assign head_packet = buffer_q[read_slot_q];
  assign epoch_sent = packet_done & (head_packet[46:45] == TYPE_EPOCH);
  assign t0_sent = packet_done & (head_packet[46:45] == TYPE_T0);

  // BEATS
  // A low out_ready sampled at one edge stops out_valid from the next edge on.

  always_comb begin
    case (beat_q)
      2'd0: beat_data = head_packet[47:32];
      2'd1: beat_data = head_packet[31:16];
      default: beat_data = head_packet[15:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_data_n) begin
    if (!rst_data_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= {ready_q[1:0], out_ready};
    end
  end

  // A beat launched at the edge that starts the soft reset or the test is completed at the
  // pins, as its marker counts as sent.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= beat_send;
      out_data <= beat_send ? beat_data : '0;
    end
  end

  // FORWARDED CLOCK
  // The inverted clock puts the edge half a period after the launch, and the chain adds
  // the rest. Data and clock leave through the same pad type, so pad delay cancels.
  logic [CLOCK_DELAY_CELLS:0] clock_chain;

  clock_inverter u_clock_inverter (
    .clock_in  (clk),
    .clock_out (clock_chain[0])
  );

  for (genvar stage = 0; stage < CLOCK_DELAY_CELLS; stage++) begin : clock_delay_gen
    delay_cell u_delay_cell (
      .a (clock_chain[stage]),
      .x (clock_chain[stage+1])
    );
  end

  assign out_clk = clock_chain[CLOCK_DELAY_CELLS];

endmodule
