// SPI register file and its crossings into clk.
module spi_regs
  import prinia_pkg::*;
(
  input  logic                           spi_sck,
  input  logic                           spi_cs_n,
  input  logic                           spi_mosi,
  output logic                           spi_miso,
  input  logic                           clk,
  input  logic                           rst_core_n,
  input  logic                           test_mode,
  input  logic                           scan_en,

  output logic [CHANNELS-1:0]            channel_enable,
  output logic [DEAD_TIME_BITS-1:0]      dead_time,
  output logic                           t0_enable,
  output logic                           soft_reset_request,

  input  logic [CHANNELS*10-1:0]         fifo_level,
  input  logic [CHANNELS*COUNT_BITS-1:0] full_drops,
  input  logic [CHANNELS*COUNT_BITS-1:0] dead_drops,
  input  logic [EPOCH_BITS-1:0]          epoch,
  input  logic [COUNT_BITS-1:0]          age_drops,
  input  logic [COUNT_BITS-1:0]          t0_drops,
  input  logic [7:0]                     markers_waiting,
  input  logic                           bist_done,
  input  logic                           bist_fail,
  input  logic                           bist_running,
  input  logic [FIFOS-1:0]               bist_fail_sram
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_CHANNEL_ENABLE = 7'h02;
  localparam logic [6:0] ADDR_DEAD_TIME = 7'h03;
  localparam logic [6:0] ADDR_STATUS = 7'h04;
  localparam logic [6:0] ADDR_EPOCH = 7'h05;
  localparam logic [6:0] ADDR_AGE_DROPS = 7'h06;
  localparam logic [6:0] ADDR_T0_DROPS = 7'h07;
  localparam logic [6:0] ADDR_MARKERS_WAITING = 7'h08;
  localparam logic [2:0] PAGE_CONTROL = 3'h0;
  localparam logic [2:0] PAGE_FIFO_LEVEL = 3'h1;
  localparam logic [2:0] PAGE_FULL_DROPS = 3'h2;
  localparam logic [2:0] PAGE_DEAD_DROPS = 3'h3;

  // SPI side
  logic [6:0]  frame_address;
  logic [15:0] write_data;
  logic        write_toggle;
  logic        read_toggle;

  // clk side
  logic        write_toggle_sync;
  logic        read_toggle_sync;
  logic        select_idle_sync;
  logic        write_toggle_seen;
  logic        read_toggle_seen;
  logic        write_change;
  logic        read_change;
  logic        reset_settled;
  logic        frame_blocked;    // frame began before reset ended
  logic        write_strobe;
  logic [6:0]  write_address;
  logic [15:0] write_value;
  logic        read_strobe;
  logic        read_allowed;
  logic [6:0]  read_address;
  logic [15:0] read_value;
  logic [15:0] response;

  // SHIFTER
  spi_slave u_slave (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .response      (response),
    .frame_address (frame_address),
    .write_data    (write_data),
    .write_toggle  (write_toggle),
    .read_toggle   (read_toggle)
  );

  // REQUEST SYNCHRONIZERS
  sync_2ff #(.RESET_VALUE(1'b0)) u_write_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (write_toggle),
    .q     (write_toggle_sync),
    .changing()
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_read_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (read_toggle),
    .q     (read_toggle_sync),
    .changing()
  );

  // This one runs through reset, so that right after the release it tells
  // whether spi_cs_n was already low when reset ended.
  sync_2ff #(.RESET_VALUE(1'b1)) u_select_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (spi_cs_n),
    .q     (select_idle_sync),
    .changing()
  );

  assign write_change = write_toggle_sync != write_toggle_seen;
  assign read_change = read_toggle_sync != read_toggle_seen;

  // FRAMES ACROSS RESET
  // A frame whose spi_cs_n fell before reset ended is ignored until
  // spi_cs_n has been high again. Its requests still update the seen
  // toggles, so the two sides stay in step.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_settled <= 1'b0;
      frame_blocked <= 1'b1;
    end else begin
      reset_settled <= 1'b1;
      if (reset_settled && select_idle_sync) begin
        frame_blocked <= 1'b0;
      end
    end
  end

  // REQUEST CAPTURE
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_toggle_seen <= 1'b0;
      read_toggle_seen <= 1'b0;
      write_strobe <= 1'b0;
      read_strobe <= 1'b0;
      read_allowed <= 1'b0;
      read_address <= '0;
    end else begin
      write_toggle_seen <= write_toggle_sync;
      read_toggle_seen <= read_toggle_sync;
      write_strobe <= write_change && !frame_blocked;
      read_strobe <= read_change;
      read_allowed <= !frame_blocked;
      if (read_change) begin
        read_address <= frame_address;
      end
    end
  end

  logic write_clock;

  // Each gate of a reset group also opens while the reset is asserted. A reset that is low
  // from power-up has no falling edge in a two-state simulation, so the flops take it at a
  // clock edge.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_change || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_address <= '0;
      write_value <= '0;
    end else begin
      write_address <= frame_address;
      write_value <= write_data;
    end
  end

  // CONFIGURATION REGISTERS
  logic control_write;
  logic channel_enable_write;
  logic dead_time_write;
  logic channel_enable_clock;
  logic dead_time_clock;

  assign control_write = write_strobe && write_address == ADDR_CONTROL;
  assign channel_enable_write = write_strobe && write_address == ADDR_CHANNEL_ENABLE;
  assign dead_time_write = write_strobe && write_address == ADDR_DEAD_TIME;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      t0_enable <= 1'b1;
      soft_reset_request <= 1'b0;
    end else begin
      soft_reset_request <= control_write && write_value[0];
      if (control_write) begin
        t0_enable <= write_value[1];
      end
    end
  end

  clock_gate u_channel_enable_gate (
    .clk         (clk),
    .enable      (channel_enable_write || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (channel_enable_clock)
  );

  always_ff @(posedge channel_enable_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      channel_enable <= '1;
    end else begin
      channel_enable <= write_value;
    end
  end

  clock_gate u_dead_time_gate (
    .clk         (clk),
    .enable      (dead_time_write || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (dead_time_clock)
  );

  always_ff @(posedge dead_time_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dead_time <= '0;
    end else begin
      dead_time <= write_value[DEAD_TIME_BITS-1:0];
    end
  end

  // READ MUX
  always_comb begin
    read_value = '0;
    case (read_address[6:4])
      PAGE_CONTROL: begin
        case (read_address)
          ADDR_ID: read_value = CHIP_ID;
          ADDR_CONTROL: read_value = {14'b0, t0_enable, 1'b0};
          ADDR_CHANNEL_ENABLE: read_value = channel_enable;
          ADDR_DEAD_TIME: read_value = {{(16 - DEAD_TIME_BITS){1'b0}}, dead_time};
          ADDR_STATUS: read_value = {bist_fail_sram, 5'b0, bist_running, bist_fail, bist_done};
          ADDR_EPOCH: read_value = epoch;
          ADDR_AGE_DROPS: read_value = age_drops;
          ADDR_T0_DROPS: read_value = t0_drops;
          ADDR_MARKERS_WAITING: read_value = {8'b0, markers_waiting};
          default: read_value = '0;
        endcase
      end
      PAGE_FIFO_LEVEL: read_value = {6'b0, fifo_level[read_address[3:0]*10 +: 10]};
      PAGE_FULL_DROPS: read_value = full_drops[read_address[3:0]*COUNT_BITS +: COUNT_BITS];
      PAGE_DEAD_DROPS: read_value = dead_drops[read_address[3:0]*COUNT_BITS +: COUNT_BITS];
      default: read_value = '0;
    endcase
  end

  // RESPONSE
  // Read by the SPI side at the 16th falling edge of spi_sck, long after
  // it settles. The constraints bound this path with a maximum delay.
  logic response_clock;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (read_strobe || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      response <= '0;
    end else begin
      response <= read_allowed ? read_value : '0;
    end
  end

endmodule
