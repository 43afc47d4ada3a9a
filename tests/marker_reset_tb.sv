`timescale 1ns/1ps
module marker_reset_tb;

  localparam real CLOCK        = 10.0;
  localparam real SPI_HALF     = 50.0;
  localparam int  RESET_CYCLES = 10;
  localparam int  MAX_MESSAGES = 30;

  // REGISTERS
  localparam logic [6:0] REG_CONTROL         = 7'h01;
  localparam logic [6:0] REG_T0_DROPS        = 7'h07;
  localparam logic [6:0] REG_MARKERS_WAITING = 7'h08;
  localparam logic [15:0] SOFT_RESET_KEEP_T0 = 16'h0003;

  // CASE PLAN
  localparam int  T0_EDGE_CYCLE    = 400;      // after reset ends, behind the CONTROL write
  localparam real T0_PHASE         = 2.3;      // ns, on top of the 1 ns after the edge
  localparam int  WRAP_CYCLES      = 65536;
  localparam int  MARKER_WAIT      = 700;      // cycles for a marker with out_ready high
  localparam int  READY_AFTER      = 50;       // cycles from the last SPI edge of the write
  localparam int  READY_AFTER_BIST = 40;
  localparam int  BIST_TIMEOUT     = 12000;
  localparam int  SETTLE_CYCLES    = 600;
  localparam int  FIRST_OFFSET     = -6;       // out_ready low edge, from the first beat
  localparam int  LAST_OFFSET      = 3;

  localparam int KIND_HIT   = 0;
  localparam int KIND_EPOCH = 1;
  localparam int KIND_T0    = 2;

  localparam int MODE_CALIBRATE = 0;
  localparam int MODE_SOFT      = 1;
  localparam int MODE_BIST      = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        t0 = 1'b0;
  logic        out_ready = 1'b1;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        bist_en = 1'b0;
  wire  [15:0] out_data;
  wire         out_valid;
  wire         out_clk;
  wire         spi_miso;
  wire  [3:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

  prinia_tdc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit       (16'h0000),
    .t0        (t0),
    .out_ready (out_ready),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'h0),
    .bist_en   (bist_en),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_clk   (out_clk),
    .spi_miso  (spi_miso),
    .scan_out  (scan_out),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  always #(CLOCK / 2) clk = ~clk;

  // FAILURES
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string text);
    if (failures == 0) first_failure = text;
    failures++;
    if (failures <= MAX_MESSAGES) $display("%t: %s", $realtime, text);
  endfunction

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // EDGES AND READY
  // out_ready for edge k is set 2 ns after edge k-1, well inside the 5 ns input delay.
  longint edge_count = 0;               // rising clk edges since the last reset ended
  bit     ready_at_edge[2] = '{1'b1, 1'b1};

  always @(posedge clk) begin
    ready_at_edge[1] = ready_at_edge[0];
    ready_at_edge[0] = out_ready;
    edge_count++;
  end

  // Returns 1 ns after the edge, once the count has moved on.
  task automatic wait_edge(longint number);
    while (edge_count < number) begin
      @(posedge clk);
      #1.0;
    end
  endtask

  task automatic ready_low_at(longint number);
    if (edge_count >= number - 1) fail($sformatf("bench: edge %0d for out_ready has passed", number));
    wait_edge(number - 1);
    #1.0;
    out_ready = 1'b0;
  endtask

  task automatic ready_high_after(int cycles);
    repeat (cycles) @(posedge clk);
    #2.0;
    out_ready = 1'b1;
  endtask

  // RECEIVER
  // A first beat that comes before the third beat of the packet ahead cuts that packet, and the
  // receiver drops it.
  typedef struct {
    int     kind;
    int     channel;
    int     time_bins;
    int     spare;
    int     epoch;
    longint first_edge;
  } packet_t;

  logic [15:0] beats[3];
  int          beat_count = 0;
  longint      first_edge = 0;
  bit          receiving = 1'b0;
  packet_t     received[$];
  int          cut_packets = 0;
  int          beats_seen = 0;

  function automatic void packet_complete();
    logic [44:0] payload;
    packet_t     packet;
    payload = {beats[0][14:0], beats[1][14:0], beats[2][14:0]};
    packet.kind = int'(payload[44:43]);
    packet.channel = int'(payload[42:39]);
    packet.time_bins = int'(payload[38:19]);
    packet.spare = int'(payload[18:16]);
    packet.epoch = packet.kind == KIND_HIT ? int'(payload[6:0]) : int'(payload[15:0]);
    packet.first_edge = first_edge;
    received.push_back(packet);
  endfunction

  always @(posedge out_clk) begin
    if (receiving && out_valid) begin
      beats_seen++;
      if (out_data[15]) begin
        if (beat_count != 0) cut_packets++;
        beats[0] = out_data;
        beat_count = 1;
        first_edge = edge_count;
      end else if (beat_count == 0) begin
        fail($sformatf("beat %h without a first beat", out_data));
      end else begin
        beats[beat_count] = out_data;
        beat_count++;
        if (beat_count == 3) begin
          beat_count = 0;
          packet_complete();
        end
      end
    end
  end

  // BEAT RULE
  always @(negedge clk) begin
    if (receiving) begin
      if (out_valid && !ready_at_edge[1]) fail("out_valid high although out_ready was sampled low at the edge before");
      if (!out_valid && out_data !== 16'h0000) fail($sformatf("out_data %h while out_valid is low", out_data));
    end
  end

  // SPI
  realtime last_write_edge = 0.0;       // 24th rising spi_sck edge of the last write

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] data, output logic [15:0] received_data);
    logic [31:0] outgoing;
    int          edges;
    outgoing = command[7] ? {command, 24'h000000} : {command, data, 8'h00};
    edges = command[7] ? 32 : 24;
    received_data = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int bit_index = 0; bit_index < edges; bit_index++) begin
      spi_mosi = outgoing[31 - bit_index];
      #(SPI_HALF);
      spi_sck = 1'b1;
      if (bit_index == 23) last_write_edge = $realtime;
      if (bit_index >= 16) received_data = {received_data[14:0], spi_miso};
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SPI_HALF);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    spi_frame({1'b0, address}, data, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_frame({1'b1, address}, 16'h0000, value);
    if (^value === 1'bx) fail($sformatf("read of 0x%h gave 0x%h", address, value));
  endtask

  // RESET
  task automatic chip_reset();
    receiving = 1'b0;
    out_ready = 1'b1;
    bist_en = 1'b0;
    @(posedge clk);
    #3.0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    edge_count = 0;
    beat_count = 0;
    cut_packets = 0;
    beats_seen = 0;
    received.delete();
    receiving = 1'b1;
  endtask

  // MARKER LOOKUP
  function automatic int count_kind(int kind);
    int count = 0;
    foreach (received[index])
      if (received[index].kind == kind) count++;
    return count;
  endfunction

  function automatic int find_kind(int kind);
    foreach (received[index])
      if (received[index].kind == kind) return index;
    return -1;
  endfunction

  task automatic wait_for_kind(int kind, int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (find_kind(kind) >= 0) return;
    end
  endtask

  function automatic string marker_name(int kind);
    if (kind == KIND_T0) return "T0";
    return "epoch";
  endfunction

  // Every packet of a case must be the one marker, once and whole.
  function automatic bit check_case(string name, int kind, int time_bins, int epoch);
    int errors = failures;
    int found = count_kind(kind);
    if (found == 0) fail($sformatf("%s: %s marker never came", name, marker_name(kind)));
    if (found > 1) fail($sformatf("%s: %s marker came %0d times", name, marker_name(kind), found));
    foreach (received[index]) begin
      packet_t packet = received[index];
      if (packet.kind != kind)
        fail($sformatf("%s: unexpected packet of type %0d, channel %0d, time %0d", name, packet.kind, packet.channel,
                       packet.time_bins));
      else if (packet.channel != 0 || packet.spare != 0 || packet.time_bins != time_bins || packet.epoch != epoch)
        fail($sformatf("%s: marker fields channel %0d, time %0d, bits 18:16 %0d, epoch %0d, expected 0, %0d, 0, %0d",
                       name, packet.channel, packet.time_bins, packet.spare, packet.epoch, time_bins, epoch));
    end
    return failures == errors;
  endfunction

  // T0 CASES
  int t0_first_beat = 0;                // edge of the first beat, from the t0 edge's cycle
  int t0_time_bins = 0;

  task automatic t0_case(int mode, int offset, output bit passed);
    string       name;
    logic [15:0] value;
    longint      low_edge;
    int          cuts;
    chip_reset();
    spi_write(REG_CONTROL, 16'h0002);
    wait_edge(T0_EDGE_CYCLE);
    #(T0_PHASE);
    t0 = 1'b1;
    #20.0;
    t0 = 1'b0;

    if (mode == MODE_CALIBRATE) begin
      name = "t0 calibration";
      wait_for_kind(KIND_T0, 300 + MARKER_WAIT);
      if (find_kind(KIND_T0) < 0) begin
        fail("t0 calibration: no T0 marker with out_ready high");
        passed = 1'b0;
        return;
      end
      t0_first_beat = int'(received[find_kind(KIND_T0)].first_edge) - T0_EDGE_CYCLE;
      t0_time_bins = received[find_kind(KIND_T0)].time_bins;
      $display("t0 calibration: first beat %0d cycles after the t0 edge, time %0d bins", t0_first_beat, t0_time_bins);
      if (t0_time_bins / 16 < T0_EDGE_CYCLE - 3 || t0_time_bins / 16 > T0_EDGE_CYCLE + 3)
        fail($sformatf("t0 calibration: time %0d bins for an edge in cycle %0d", t0_time_bins, T0_EDGE_CYCLE));
    end else begin
      if (mode == MODE_SOFT) name = $sformatf("t0 soft reset offset %0d", offset);
      else name = $sformatf("t0 memory test offset %0d", offset);
      low_edge = T0_EDGE_CYCLE + t0_first_beat + offset;
      ready_low_at(low_edge);
      if (mode == MODE_SOFT) begin
        spi_write(REG_CONTROL, SOFT_RESET_KEEP_T0);
        wait_until(last_write_edge);
        ready_high_after(READY_AFTER);
      end else begin
        repeat (3) @(posedge clk);
        #2.0;
        bist_en = 1'b1;
        ready_high_after(READY_AFTER_BIST);
        repeat (BIST_TIMEOUT) begin
          @(posedge clk);
          if (bist_done) break;
        end
        if (bist_done !== 1'b1) fail($sformatf("%s: memory test did not finish", name));
        if (bist_fail !== 1'b0) fail($sformatf("%s: memory test failed", name));
        bist_en = 1'b0;
      end
      repeat (SETTLE_CYCLES) @(posedge clk);
    end

    spi_read(REG_T0_DROPS, value);
    if (value !== 16'h0000) fail($sformatf("%s: T0_DROPS %0d", name, value));
    cuts = cut_packets + (beat_count != 0);
    passed = check_case(name, KIND_T0, t0_time_bins, 0);
    if (mode != MODE_CALIBRATE)
      $display("%-26s beats %0d, cut packets %0d, whole T0 markers %0d  %s", name, beats_seen, cuts,
               count_kind(KIND_T0), passed ? "ok" : "wrong");
  endtask

  // EPOCH CASES
  // The time base starts with the reset, so every case sees its first wrap at the same edge.
  int epoch_first_beat = 0;             // edge of the first beat after reset

  task automatic epoch_case(int mode, int offset, output bit passed);
    string       name;
    logic [15:0] waiting;
    int          cuts;
    chip_reset();
    waiting = 16'h0001;
    if (mode == MODE_CALIBRATE) begin
      name = "epoch calibration";
      wait_edge(WRAP_CYCLES);
      wait_for_kind(KIND_EPOCH, 300 + MARKER_WAIT);
      if (find_kind(KIND_EPOCH) < 0) begin
        fail("epoch calibration: no epoch marker with out_ready high");
        passed = 1'b0;
        return;
      end
      epoch_first_beat = int'(received[find_kind(KIND_EPOCH)].first_edge);
      $display("epoch calibration: first beat %0d cycles after reset, %0d after the nominal wrap", epoch_first_beat,
               epoch_first_beat - WRAP_CYCLES);
    end else begin
      name = $sformatf("epoch soft reset offset %0d", offset);
      ready_low_at(epoch_first_beat + offset);
      spi_write(REG_CONTROL, SOFT_RESET_KEEP_T0);
      wait_until(last_write_edge);
      repeat (READY_AFTER) @(posedge clk);
      spi_read(REG_MARKERS_WAITING, waiting);
      $display("FIGURE epoch_offset_%0d_markers_waiting %0d", offset, waiting);
      if (waiting !== 16'h0001)
        fail($sformatf("%s: MARKERS_WAITING %0d after the soft reset, expected 1", name, waiting));
      ready_high_after(1);
      repeat (SETTLE_CYCLES) @(posedge clk);
    end
    cuts = cut_packets + (beat_count != 0);
    passed = check_case(name, KIND_EPOCH, 0, 1) && waiting === 16'h0001;
    if (mode != MODE_CALIBRATE)
      $display("%-26s beats %0d, cut packets %0d, whole epoch markers %0d  %s", name, beats_seen, cuts,
               count_kind(KIND_EPOCH), passed ? "ok" : "wrong");
  endtask

  initial begin
    bit passed;
    int lost_soft = 0;
    int lost_bist = 0;
    int lost_epoch = 0;

    $timeformat(-9, 1, " ns", 0);

    // T0 MARKER
    t0_case(MODE_CALIBRATE, 0, passed);
    if (passed) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        t0_case(MODE_SOFT, offset, passed);
        lost_soft += !passed;
      end
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        t0_case(MODE_BIST, offset, passed);
        lost_bist += !passed;
      end
    end
    $display("FIGURE t0_soft_reset_cases_wrong %0d of %0d", lost_soft, LAST_OFFSET - FIRST_OFFSET + 1);
    $display("FIGURE t0_memory_test_cases_wrong %0d of %0d", lost_bist, LAST_OFFSET - FIRST_OFFSET + 1);

    // EPOCH MARKER
    // Low at the edge before the first beat leaves the packet in the port, and low at the first
    // beat's own edge cuts it after one beat.
    epoch_case(MODE_CALIBRATE, 0, passed);
    if (passed) begin
      epoch_case(MODE_SOFT, -1, passed);
      lost_epoch += !passed;
      epoch_case(MODE_SOFT, 0, passed);
      lost_epoch += !passed;
    end
    $display("FIGURE epoch_soft_reset_cases_wrong %0d of 2", lost_epoch);

    if (failures == 0) $display("MARKER-RESET PASS");
    else $display("MARKER-RESET FAIL: %s (%0d errors)", first_failure, failures);
    $finish;
  end

endmodule
