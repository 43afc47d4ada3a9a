// March C- test of the eight FIFO memories through their BIST ports.
module mbist
  import prinia_pkg::*;
#(
  parameter int READ_LATENCY = 3     // command register to compare edge
) (
  input  logic                       clk,
  input  logic                       rst_core_n,
  input  logic                       test_mode,
  input  logic                       bist_en,

  output logic                       bist_hold,
  output logic                       bist_running,
  output logic                       bist_done,
  output logic                       bist_fail,
  output logic [FIFOS-1:0]           bist_fail_sram,

  output logic                       bist_enable,
  output logic                       bist_a_men,
  output logic                       bist_a_wen,
  output logic [9:0]                 bist_a_addr,
  output logic [WORD_BITS-1:0]       bist_a_din,
  output logic                       bist_b_men,
  output logic                       bist_b_ren,
  output logic [9:0]                 bist_b_addr,
  input  logic [FIFOS*WORD_BITS-1:0] bist_b_dout
);

  localparam logic [9:0] LAST_ADDRESS = 10'd1023;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] SWITCH_COUNT = 3'd2;
  localparam logic [2:0] SETTLE_COUNT = 3'((READ_LATENCY > 4) ? READ_LATENCY : 4);

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE
  } state_t;

  logic                    bist_en_sync;
  logic                    bist_en_seen;
  logic                    start;
  logic                    clock_enable;
  logic                    bist_clock;
  state_t                  state;
  logic [2:0]              wait_count;

  // March position
  logic [2:0]              element;
  logic [9:0]              address;
  logic                    second_half;    // write half of an (r, w) element
  logic                    element_reads;
  logic                    element_writes;
  logic                    element_down;
  logic                    next_element_down;
  logic                    operation_write;
  logic                    address_done;
  logic                    element_done;
  logic                    read_value;
  logic                    write_value;

  // Command and compare
  logic                    command_write;
  logic                    command_read;
  logic [9:0]              command_address;
  logic                    command_data;
  logic [READ_LATENCY-1:0] check_pipe;
  logic [READ_LATENCY-1:0] expected_pipe;
  logic [FIFOS-1:0]        mismatch;
  logic [FIFOS-1:0]        fail_seen;

  // START DETECT
  // The synchronizer runs through reset, so at the release it already holds the pin, and
  // an edge right after the release is seen. The edge register leaves reset at 1, so a
  // bist_en held high through reset is not taken as a rising edge.
  sync_2ff #(.RESET_VALUE(1'b1)) u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bist_en),
    .q     (bist_en_sync),
    .changing()
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_en_seen <= 1'b1;
    end else begin
      bist_en_seen <= bist_en_sync;
    end
  end

  assign start = bist_en_sync && !bist_en_seen && state == IDLE;

  // CLOCK GATE
  assign clock_enable = start || state != IDLE;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (bist_clock)
  );

  // SEQUENCE
  // The memories allow no access in the cycle before or after BIST_EN
  // changes. bist_enable therefore switches at SWITCH_COUNT, with every
  // enable low for two cycles on both sides, and bist_hold keeps the
  // functional ports in reset around it.
  always_ff @(posedge bist_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      wait_count <= '0;
      bist_hold <= 1'b0;
      bist_enable <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_fail_sram <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            wait_count <= '0;
            bist_hold <= 1'b1;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            bist_fail_sram <= '0;
          end
        end
        ENTER: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == SWITCH_COUNT) begin
            bist_enable <= 1'b1;
          end
          if (wait_count == SETTLE_COUNT) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (element_done && element == LAST_ELEMENT) begin
            state <= LEAVE;
            wait_count <= '0;
          end
        end
        LEAVE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == SWITCH_COUNT) begin
            bist_enable <= 1'b0;
          end
          if (wait_count == SETTLE_COUNT) begin
            state <= IDLE;
            bist_hold <= 1'b0;
            bist_done <= 1'b1;
            bist_fail <= |fail_seen;
            bist_fail_sram <= fail_seen;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign bist_running = bist_hold;

  // MARCH ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign element_reads = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign next_element_down = element == 3'd2 || element == 3'd3;
  assign operation_write = !element_reads || (element_writes && second_half);
  assign address_done = !element_reads || !element_writes || second_half;
  assign element_done = address_done && address == (element_down ? 10'd0 : LAST_ADDRESS);
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;

  // One operation per cycle on one port only, so no address is ever read
  // and written in the same cycle.
  always_ff @(posedge bist_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      element <= '0;
      address <= '0;
      second_half <= 1'b0;
    end else if (state == IDLE) begin
      element <= '0;
      address <= '0;
      second_half <= 1'b0;
    end else if (state == MARCH) begin
      if (!address_done) begin
        second_half <= 1'b1;
      end else begin
        second_half <= 1'b0;
        if (element_done) begin
          element <= element + 1'b1;
          address <= next_element_down ? LAST_ADDRESS : 10'd0;
        end else if (element_down) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // COMMAND REGISTERS
  always_ff @(posedge bist_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command_write <= 1'b0;
      command_read <= 1'b0;
      command_address <= '0;
      command_data <= 1'b0;
    end else begin
      command_write <= state == MARCH && operation_write;
      command_read <= state == MARCH && !operation_write;
      command_address <= address;
      command_data <= write_value;
    end
  end

  assign bist_a_men = command_write;
  assign bist_a_wen = command_write;
  assign bist_a_addr = command_address;
  assign bist_a_din = {WORD_BITS{command_data}};
  assign bist_b_men = command_read;
  assign bist_b_ren = command_read;
  assign bist_b_addr = command_address;

  // COMPARE
  // check_pipe[0] lines up with the read command. Stage READ_LATENCY-1
  // lines up with its data on bist_b_dout.
  always_ff @(posedge bist_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      check_pipe <= '0;
      expected_pipe <= '0;
    end else begin
      check_pipe <= {check_pipe[READ_LATENCY-2:0], state == MARCH && !operation_write};
      expected_pipe <= {expected_pipe[READ_LATENCY-2:0], read_value};
    end
  end

  for (genvar sram = 0; sram < FIFOS; sram++) begin : compare_gen
    assign mismatch[sram] = |(bist_b_dout[sram*WORD_BITS +: WORD_BITS] ^ {WORD_BITS{expected_pipe[READ_LATENCY-1]}});
  end

  always_ff @(posedge bist_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fail_seen <= '0;
    end else if (state == IDLE) begin
      fail_seen <= '0;
    end else if (check_pipe[READ_LATENCY-1]) begin
      fail_seen <= fail_seen | mismatch;
    end
  end

  // CHECKS
  // The memory wrapper checks the functional enables as well. These also
  // cover the cycle after the change. bist_enable only changes under
  // bist_hold, and a change forced by rst_n is left out.
  logic command_any;

  assign command_any = command_write || command_read;

  enable_change_quiet: assert property (@(posedge clk) disable iff (!rst_core_n || !bist_hold)
      $changed(bist_enable) |-> !command_any && !$past(command_any))
    else $error("BIST command next to a BIST_EN change");

  enable_change_after: assert property (@(posedge clk) disable iff (!rst_core_n || !bist_hold)
      $changed(bist_enable) |=> !command_any)
    else $error("BIST command in the cycle after a BIST_EN change");

endmodule
