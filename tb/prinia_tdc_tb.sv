package prinia_tdc_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // CONTRACT FIGURES
  localparam int     CHANNELS          = 16;
  localparam int     T0_SOURCE         = 16;
  localparam int     SOURCES           = 17;
  localparam int     BINS_PER_CYCLE    = 16;
  localparam longint EPOCH_BINS        = 64'd1 << 20;
  localparam int     HOLD_OFF_CYCLES   = 300;
  localparam int     AGE_LIMIT_CYCLES  = 30000;
  localparam int     CLOSE_CYCLES      = 264;
  localparam int     WIDTH_LIMIT       = 4095;
  localparam int     SRAM_WORDS        = 512;
  localparam int     CHANNEL_WORDS     = 514;
  localparam int     BIST_CYCLES       = 10300;
  localparam int     SOFT_RESET_CYCLES = 16;
  localparam logic [15:0] CHIP_ID      = 16'h7DC1;

  // REGISTER MAP
  localparam logic [6:0] REG_ID              = 7'h00;
  localparam logic [6:0] REG_CONTROL         = 7'h01;
  localparam logic [6:0] REG_CHANNEL_ENABLE  = 7'h02;
  localparam logic [6:0] REG_DEAD_TIME       = 7'h03;
  localparam logic [6:0] REG_STATUS          = 7'h04;
  localparam logic [6:0] REG_EPOCH           = 7'h05;
  localparam logic [6:0] REG_AGE_DROPS       = 7'h06;
  localparam logic [6:0] REG_T0_DROPS        = 7'h07;
  localparam logic [6:0] REG_MARKERS_WAITING = 7'h08;
  localparam logic [6:0] REG_FIFO_LEVEL      = 7'h10;
  localparam logic [6:0] REG_FULL_DROPS      = 7'h20;
  localparam logic [6:0] REG_DEAD_DROPS      = 7'h30;

  // EXPECTATION CODES
  localparam int MUST  = 0;
  localparam int MAY   = 1;
  localparam int NEVER = 2;

  localparam int NO_DROP   = 0;
  localparam int AGE       = 1;
  localparam int FULL      = 2;
  localparam int DEAD      = 3;
  localparam int DISABLED  = 4;
  localparam int BIST      = 5;
  localparam int BIST_LOST = 6;
  localparam int BIST_EDGE = 7;
  localparam int SOFT      = 8;
  localparam int RESET     = 9;
  localparam int T0_FULL   = 10;
  localparam int T0_OFF    = 11;

  localparam int KIND_HIT   = 0;
  localparam int KIND_EPOCH = 1;
  localparam int KIND_T0    = 2;

  typedef struct {
    int      kind;
    int      channel;
    int      time_bins;
    int      width;
    int      epoch;
    int      spare;
    realtime first_beat;
  } packet_t;

  typedef struct {
    int      source;
    realtime rise;
    realtime fall;
    int      status;
    int      reason;
    int      segment;
    bit      quiet;
    bit      delivered;
    longint  reported_time;
    int      reported_width;
  } pulse_t;

  class stream_model;

    realtime     period = 10.0;
    realtime     bin = 0.625;
    realtime     hold_off_ns = 3000.0;
    realtime     age_limit_ns = 300000.0;
    realtime     epoch_ns = 655360.0;
    int          errors = 0;
    int unsigned random_state = 32'h2545_F491;
    realtime     reset_end_time = 0.0;
    pulse_t  pulses[$];
    int      source_pulse_index[longint];   // pulse of each source in order, keyed by source and rank
    int      cursor[SOURCES];
    realtime last_rise[SOURCES];
    realtime last_fall[SOURCES];
    int      last_segment[SOURCES];
    int      registered[SOURCES];
    packet_t inbox[$];
    realtime packet_times[$];
    int      packets_received = 0;
    int      hits_received = 0;
    int      segment = 0;
    bit      calibrated = 1'b0;
    int      calibration_mask = 0;
    int      calibration_pulse[CHANNELS];
    realtime origin = 0.0;
    bit      have_reference = 1'b0;
    realtime reference_offset = 0.0;
    int      current_epoch = 0;
    int      markers_received = 0;
    bit      have_last_key = 1'b0;
    longint  last_key_time = 0;
    int      last_key_rank = 0;
    int      last_key_channel = 0;
    realtime time_tolerance = 1.5;
    realtime width_tolerance = 1.5;
    bit      verbose = 1'b0;
    int      sweep_index[$];
    longint  sweep_edge[$];
    real     sweep_phase[$];

    // SUPPORT TASKS
    function longint key(int source, int rank);
      return (longint'(source) << 32) | longint'(rank);
    endfunction

    function int pulse_of(int source, int rank);
      return source_pulse_index[key(source, rank)];
    endfunction

    function string now_text();
      return $sformatf("%0.3f ns", $realtime);
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL at %s: %s", now_text(), message);
      if (errors >= 40) begin
        $display("BENCH FAIL too many errors, stopping");
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[%s] %s", now_text(), message);
    endfunction

    function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_int(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function real random_real(real low, real high);
      return low + (high - low) * (real'(random_word() % 1000000) / 1000000.0);
    endfunction

    function realtime edge_time(longint index);
      return period * (real'(index) + 0.5);
    endfunction

    function longint edge_at_or_after(realtime t);
      return longint'($ceil(t / period - 0.5 - 1.0e-9));
    endfunction

    function real abs_real(real value);
      return (value < 0.0) ? -value : value;
    endfunction

    // STIMULUS
    function void drive_pulse(int source, realtime rise, realtime width, int status = MUST,
                                        int reason = NO_DROP);
      pulse_t entry;
      if (rise < $realtime + 0.001)
        fail($sformatf("bench: pulse on source %0d scheduled in the past (%0.3f)", source, rise));
      if (width < 4.0)
        fail($sformatf("bench: pulse on source %0d narrower than 4 ns", source));
      if (last_segment[source] >= 0 &&
          (rise - last_rise[source] < 40.0 || rise - last_fall[source] < 4.0 || rise + width - last_fall[source] < 40.0))
        fail($sformatf("bench: pulse on source %0d at %0.3f breaks the spacing rules", source, rise));
      entry.source = source;
      entry.rise = rise;
      entry.fall = rise + width;
      entry.status = status;
      entry.reason = reason;
      entry.segment = segment;
      entry.quiet = 1'b0;
      entry.delivered = 1'b0;
      entry.reported_time = 0;
      entry.reported_width = 0;
      pulses.push_back(entry);
      source_pulse_index[key(source, registered[source])] = pulses.size() - 1;
      registered[source]++;
      last_rise[source] = rise;
      last_fall[source] = rise + width;
      last_segment[source] = segment;
    endfunction

    function void drive_t0(realtime rise, int status = MUST, int reason = NO_DROP);
      drive_pulse(T0_SOURCE, rise, 20.0, status, reason);
    endfunction

    function realtime earliest_rise(int source, realtime t, realtime width);
      realtime result = t;
      if (last_segment[source] >= 0) begin
        if (result < last_rise[source] + 40.001)
          result = last_rise[source] + 40.001;
        if (result < last_fall[source] + 4.001)
          result = last_fall[source] + 4.001;
        if (result + width < last_fall[source] + 40.001)
          result = last_fall[source] + 40.001 - width;
      end
      return result;
    endfunction

    // Pulses of random width and spacing on every channel of the mask, rising in [from, stop_time).
    function void random_traffic(int mask, realtime from, realtime stop_time, realtime gap_low, realtime gap_high,
                                  realtime width_low, realtime width_high, int status = MUST, int reason = NO_DROP,
                                  real long_fraction = 0.0);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        realtime t;
        if (!mask[channel])
          continue;
        t = from + random_real(0.0, gap_high);
        forever begin
          realtime width = random_real(width_low, width_high);
          if (long_fraction > 0.0 && random_real(0.0, 1.0) < long_fraction)
            width = random_real(300.0, 3000.0);
          t = earliest_rise(channel, t, width);
          if (t >= stop_time)
            break;
          drive_pulse(channel, t, width, status, reason);
          t = t + width + random_real(gap_low, gap_high);
        end
      end
    endfunction

    // A pulse still high 264 cycles after its rising edge ends exactly then, otherwise at its falling edge.
    function realtime pulse_end(realtime rise, realtime fall);
      return (fall < rise + CLOSE_CYCLES * period) ? fall : rise + CLOSE_CYCLES * period;
    endfunction

    // Latest time at which a registered word can still be formed.
    function realtime last_word_time();
      realtime latest = 0.0;
      for (int source = 0; source < SOURCES; source++) begin
        realtime word_time;
        if (last_segment[source] != segment)
          continue;
        word_time = pulse_end(last_rise[source], last_fall[source]);
        if (word_time > latest)
          latest = word_time;
      end
      return latest;
    endfunction

    // SEGMENTS
    function void open_segment();
      segment++;
      calibrated = 1'b0;
      calibration_mask = 0;
      current_epoch = 0;
      markers_received = 0;
      have_last_key = 1'b0;
      for (int source = 0; source < SOURCES; source++)
        cursor[source] = registered[source];
    endfunction

    function void close_segment();
      int missing = 0;
      drain_inbox();
      if (inbox.size() > 0)
        fail($sformatf("%0d packets of segment %0d never checked because its calibration pulses did not arrive",
                       inbox.size(), segment));
      inbox.delete();
      foreach (pulses[index])
        if (pulses[index].segment == segment && pulses[index].status == MUST && !pulses[index].delivered) begin
          missing++;
          if (missing <= 8)
            fail($sformatf("source %0d pulse at %0.3f (segment %0d) was never delivered",
                           pulses[index].source, pulses[index].rise, segment));
        end
      if (missing > 8)
        fail($sformatf("%0d pulses in all were never delivered", missing));
    endfunction

    // Undelivered pulses of this segment that rose before the cutoff become forbidden.
    function void retire_channels(realtime cutoff, int reason);
      drain_inbox();
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int k = cursor[channel]; k < registered[channel]; k++) begin
          int index = pulse_of(channel, k);
          if (pulses[index].segment == segment && pulses[index].rise < cutoff && !pulses[index].delivered) begin
            pulses[index].status = NEVER;
            pulses[index].reason = reason;
          end
        end
    endfunction

    function void forgive_after(realtime from, int reason);
      foreach (pulses[index])
        if (pulses[index].segment == segment && pulses[index].rise >= from && pulses[index].status == MUST
            && !pulses[index].delivered) begin
          pulses[index].status = MAY;
          pulses[index].reason = reason;
        end
    endfunction

    // Pulses of this segment on a source (-1 for all) with a reason (-1 for any).
    function int count_pulses(int source, int reason, bit undelivered_only = 1'b1);
      int count = 0;
      foreach (pulses[index])
        if (pulses[index].segment == segment && (source < 0 || pulses[index].source == source) &&
            (reason < 0 || pulses[index].reason == reason) && (!undelivered_only || !pulses[index].delivered))
          count++;
      return count;
    endfunction

    // After a reset that the bench does not calibrate again, the offset is taken from the first segment.
    function void inherit_calibration();
      calibrated = 1'b1;
      origin = reset_end_time + reference_offset;
    endfunction

    function void try_calibrate();
      realtime sum = 0.0;
      realtime lowest = 1.0e30;
      realtime highest = -1.0e30;
      int count = 0;
      if (calibration_mask == 0)
        return;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int found = -1;
        realtime estimate;
        if (!calibration_mask[channel])
          continue;
        foreach (inbox[i])
          if (inbox[i].kind == KIND_HIT && inbox[i].channel == channel) begin
            found = i;
            break;
          end
        if (found < 0)
          return;
        estimate = pulses[calibration_pulse[channel]].rise - real'(inbox[found].time_bins) * bin;
        sum += estimate;
        count++;
        if (estimate < lowest)
          lowest = estimate;
        if (estimate > highest)
          highest = estimate;
      end
      origin = sum / real'(count);
      calibrated = 1'b1;
      note($sformatf("calibrated: time 0 of segment %0d at %0.3f ns, spread %0.3f bins", segment, origin,
                     (highest - lowest) / bin));
      if (highest - lowest > 2.0 * bin)
        fail($sformatf("calibration pulses disagree by %0.3f bins", (highest - lowest) / bin));
      if (!have_reference) begin
        have_reference = 1'b1;
        reference_offset = origin - reset_end_time;
      end else if (abs_real(origin - reset_end_time - reference_offset) > 1.5 * bin)
        fail($sformatf("time base does not restart alike after rst_n: offset %0.3f ns against %0.3f ns",
                       origin - reset_end_time, reference_offset));
    endfunction

    function realtime wrap_time(int epoch);
      return origin + real'(epoch) * epoch_ns;
    endfunction

    // PACKET CHECKS
    function void check_order(longint ext, int rank, int channel, string what);
      if (have_last_key) begin
        if (ext < last_key_time ||
            (ext == last_key_time && rank < last_key_rank) ||
            (ext == last_key_time && rank == last_key_rank && channel <= last_key_channel))
          fail($sformatf("%s at time %0d out of order after time %0d (rank %0d channel %0d)", what, ext,
                         last_key_time, last_key_rank, last_key_channel));
      end
      have_last_key = 1'b1;
      last_key_time = ext;
      last_key_rank = rank;
      last_key_channel = channel;
    endfunction

    function void match_pulse(int source, longint ext, packet_t packet, string what);
      int found = -1;
      for (int k = cursor[source]; k < registered[source]; k++) begin
        int index = pulse_of(source, k);
        real error = real'(ext) - (pulses[index].rise - origin) / bin;
        if (pulses[index].rise > packet.first_beat)
          break;
        if (error <= time_tolerance && error >= -time_tolerance) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s with time %0d (%0.3f ns) matches no pulse of source %0d", what, ext,
                       origin + real'(ext) * bin, source));
        return;
      end
      for (int k = cursor[source]; k < found; k++) begin
        int index = pulse_of(source, k);
        if (pulses[index].status == MUST)
          fail($sformatf("source %0d pulse at %0.3f lost, next delivered is at %0.3f", source, pulses[index].rise,
                         pulses[pulse_of(source, found)].rise));
      end
      cursor[source] = found + 1;
      begin
        int index = pulse_of(source, found);
        real expected_width = (pulses[index].fall - pulses[index].rise) / bin;
        pulses[index].delivered = 1'b1;
        pulses[index].reported_time = ext;
        pulses[index].reported_width = packet.width;
        if (pulses[index].status == NEVER)
          fail($sformatf("source %0d pulse at %0.3f delivered although it must be dropped (reason %0d)", source,
                         pulses[index].rise, pulses[index].reason));
        if (pulses[index].quiet && packet.first_beat > pulses[index].rise + hold_off_ns + 1000.0)
          fail($sformatf("source %0d pulse at %0.3f sent %0.1f ns after its edge on an idle port", source,
                         pulses[index].rise, packet.first_beat - pulses[index].rise));
        if (source != T0_SOURCE) begin
          if (expected_width >= WIDTH_LIMIT + width_tolerance) begin
            if (packet.width != WIDTH_LIMIT)
              fail($sformatf("channel %0d pulse at %0.3f: width %0d, expected saturation at 4095", source,
                             pulses[index].rise, packet.width));
          end else if (expected_width > WIDTH_LIMIT - width_tolerance) begin
            if (packet.width < WIDTH_LIMIT - 2)
              fail($sformatf("channel %0d pulse at %0.3f: width %0d, expected about 4095", source,
                             pulses[index].rise, packet.width));
          end else if (abs_real(real'(packet.width) - expected_width) > width_tolerance)
            fail($sformatf("channel %0d pulse at %0.3f: width %0d, expected %0.2f", source, pulses[index].rise,
                           packet.width, expected_width));
        end
      end
    endfunction

    function void check_packet(packet_t packet);
      longint  ext;
      int      rank;
      realtime item_time;
      string   what;
      if (verbose)
        note($sformatf("packet type %0d channel %0d time %0d width %0d epoch %0d, first beat %0.3f", packet.kind,
                       packet.channel, packet.time_bins, packet.width, packet.epoch, packet.first_beat));
      case (packet.kind)
        KIND_EPOCH: begin
          what = $sformatf("epoch marker %0d", packet.epoch);
          if (packet.channel != 0 || packet.time_bins != 0 || packet.spare != 0)
            fail($sformatf("%s has nonzero channel, time or spare bits", what));
          if (packet.epoch != ((current_epoch + 1) & 16'hFFFF))
            fail($sformatf("%s follows epoch %0d", what, current_epoch));
          current_epoch++;
          markers_received++;
          ext = longint'(current_epoch) * EPOCH_BINS;
          rank = 0;
        end
        KIND_T0: begin
          what = $sformatf("T0 marker at %0d", packet.time_bins);
          if (packet.channel != 0 || packet.spare != 0)
            fail($sformatf("%s has nonzero channel or spare bits", what));
          if (packet.epoch != (current_epoch & 16'hFFFF))
            fail($sformatf("%s carries epoch %0d, last marker sent was %0d", what, packet.epoch, current_epoch));
          ext = longint'(current_epoch) * EPOCH_BINS + longint'(packet.time_bins);
          rank = 1;
        end
        KIND_HIT: begin
          what = $sformatf("hit of channel %0d at %0d", packet.channel, packet.time_bins);
          if (packet.epoch != (current_epoch & 7'h7F))
            fail($sformatf("%s carries epoch %0d, last marker sent was %0d", what, packet.epoch, current_epoch));
          ext = longint'(current_epoch) * EPOCH_BINS + longint'(packet.time_bins);
          rank = 2;
          hits_received++;
        end
        default: begin
          fail("packet of type 3");
          return;
        end
      endcase
      if (packet.kind != KIND_EPOCH)
        match_pulse((packet.kind == KIND_T0) ? T0_SOURCE : packet.channel, ext, packet, what);
      item_time = origin + real'(ext) * bin;
      if (packet.first_beat < item_time + hold_off_ns - 2.0 * period)
        fail($sformatf("%s sent %0.1f ns after its time, before the hold-off", what, packet.first_beat - item_time));
      check_order(ext, rank, packet.channel, what);
    endfunction

    function void drain_inbox();
      while (inbox.size() > 0) begin
        if (!calibrated)
          try_calibrate();
        if (!calibrated)
          return;
        check_packet(inbox.pop_front());
      end
    endfunction

    function int count_expired(int reason, realtime t);
      int count = 0;
      foreach (pulses[index])
        if (pulses[index].segment == segment && pulses[index].reason == reason && pulses[index].rise + age_limit_ns < t)
          count++;
      return count;
    endfunction

    // Words of a channel held in its SRAM half while out_ready is low and nothing has been sent.
    function int stored_level(int channel, realtime t);
      int count = 0;
      for (int k = 0; k < registered[channel]; k++) begin
        int index = pulse_of(channel, k);
        if (pulses[index].segment == segment && !pulses[index].delivered && pulses[index].fall + 200.0 < t &&
            pulses[index].rise + age_limit_ns > t && pulses[index].status != NEVER)
          count++;
        else if (pulses[index].segment == segment && pulses[index].reason == AGE && pulses[index].fall + 200.0 < t &&
                 pulses[index].rise + age_limit_ns > t)
          count++;
      end
      return (count > 2) ? count - 2 : 0;
    endfunction

    function void analyse_sweep(bit t0_only);
      longint  previous[SOURCES];
      bit      have_previous[SOURCES];
      bit      seen[16];
      longint  running_max = 0;
      bit      have_max = 1'b0;
      longint  lowest = 64'sh7FFF_FFFF;
      longint  highest = -64'sh7FFF_FFFF;
      real     worst = 0.0;
      real     worst_width = 0.0;
      int      codes = 0;
      string   what = t0_only ? "t0" : "hit";
      for (int source = 0; source < SOURCES; source++)
        have_previous[source] = 1'b0;
      for (int code = 0; code < 16; code++)
        seen[code] = 1'b0;
      foreach (sweep_index[n]) begin
        int     index = sweep_index[n];
        int     source = pulses[index].source;
        longint code;
        real    error;
        real    magnitude;
        if ((source == T0_SOURCE) != t0_only)
          continue;
        if (!pulses[index].delivered) begin
          fail($sformatf("%s sweep pulse at phase %0.3f ns was not delivered", what, sweep_phase[n]));
          continue;
        end
        code = pulses[index].reported_time - longint'(BINS_PER_CYCLE) * sweep_edge[n];
        error = real'(pulses[index].reported_time) - (pulses[index].rise - origin) / bin;
        magnitude = abs_real(error);
        if (magnitude > worst)
          worst = magnitude;
        if (magnitude > 1.05)
          fail($sformatf("%s at phase %0.3f ns is %0.2f bins from the nominal time", what, sweep_phase[n], error));
        if (!t0_only) begin
          real width_error = real'(pulses[index].reported_width) - (pulses[index].fall - pulses[index].rise) / bin;
          if (abs_real(width_error) > worst_width)
            worst_width = abs_real(width_error);
          if (abs_real(width_error) > 1.05)
            fail($sformatf("hit at phase %0.3f ns has width %0.2f bins off", sweep_phase[n], width_error));
        end
        if (have_previous[source] && (code < previous[source] || code > previous[source] + 1))
          fail($sformatf("%s code steps from %0d to %0d at phase %0.3f ns on source %0d", what, previous[source], code,
                         sweep_phase[n], source));
        previous[source] = code;
        have_previous[source] = 1'b1;
        if (have_max && code < running_max - 1)
          fail($sformatf("%s code %0d at phase %0.3f ns below %0d seen at a smaller phase", what, code,
                         sweep_phase[n], running_max));
        if (!have_max || code > running_max)
          running_max = code;
        have_max = 1'b1;
        if (code < lowest)
          lowest = code;
        if (code > highest)
          highest = code;
        seen[pulses[index].reported_time & 15] = 1'b1;
      end
      for (int code = 0; code < 16; code++)
        if (seen[code])
          codes++;
      if (codes != 16)
        fail($sformatf("%s sweep reached %0d of the 16 fine codes", what, codes));
      if (highest - lowest < 15 || highest - lowest > 16)
        fail($sformatf("%s codes over one clock period span %0d bins", what, highest - lowest));
      $display("FIGURE %s_phase_worst_error_bins %0.3f", what, worst);
      if (!t0_only)
        $display("FIGURE hit_width_worst_error_bins %0.3f", worst_width);
    endfunction

    // Rising edges of a source since reset ended, so the state of its leading toggle.
    function int rises_since_reset(int source);
      int count = 0;
      foreach (pulses[index])
        if (pulses[index].source == source && pulses[index].rise > reset_end_time)
          count++;
      return count;
    endfunction

    // CALIBRATION
    // One pulse per channel, each at a different fine phase, fixes the absolute time offset.
    function void calibrate(int mask);
      longint first = edge_at_or_after($realtime + 200.0);
      calibration_mask = mask;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (!mask[channel])
          continue;
        if (last_segment[channel] == segment)
          fail($sformatf("bench: calibration pulse of channel %0d is not its first in the segment", channel));
        calibration_pulse[channel] = pulses.size();
        drive_pulse(channel, edge_time(first + 10 * channel) + (real'(channel) + 0.5) * bin,
                    12.0 + 7.3 * real'(channel));
        pulses[pulses.size() - 1].quiet = 1'b1;
      end
    endfunction


  endclass

endpackage

module prinia_tdc_tb;
  import prinia_tdc_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  stream_model model = new();

  // Registration goes through these wrappers so that the pulse drivers wake on an event rather than poll.
  event pulse_added;

  function automatic void drive_pulse(int source, realtime rise, realtime width, int status = MUST,
                                      int reason = NO_DROP);
    model.drive_pulse(source, rise, width, status, reason);
    ->pulse_added;
  endfunction

  function automatic void drive_t0(realtime rise, int status = MUST, int reason = NO_DROP);
    model.drive_t0(rise, status, reason);
    ->pulse_added;
  endfunction

  function automatic void random_traffic(int mask, realtime from, realtime stop_time, realtime gap_low,
                                         realtime gap_high, realtime width_low, realtime width_high,
                                         int status = MUST, int reason = NO_DROP, real long_fraction = 0.0);
    model.random_traffic(mask, from, stop_time, gap_low, gap_high, width_low, width_high, status, reason,
                         long_fraction);
    ->pulse_added;
  endfunction

  function automatic void calibrate(int mask);
    model.calibrate(mask);
    ->pulse_added;
  endfunction

  // PINS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hit_level[CHANNELS];
  wire  [15:0] hit;
  logic        t0 = 1'b0;
  logic        out_ready = 1'b1;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic        bist_en = 1'b0;
  wire  [15:0] out_data;
  wire         out_valid;
  wire         out_clk;
  wire         spi_miso;
  wire  [3:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : hit_pins
    assign hit[channel] = hit_level[channel];
  end

  prinia_tdc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit       (hit),
    .t0        (t0),
    .out_ready (out_ready),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .bist_en   (bist_en),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_clk   (out_clk),
    .spi_miso  (spi_miso),
    .scan_out  (scan_out),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // RUN STATE
  string       test_name = "";

  bit          judge = 1'b0;             // first reset has acted
  bit          judge_clock = 1'b0;
  bit          core_running = 1'b0;      // reset has ended and rst_n is high
  bit          reset_checks_armed = 1'b0;

  // RECEIVER STATE
  logic [15:0] beats[3];
  int          beat_count = 0;
  realtime     first_beat_time = 0.0;
  bit          cut_pending = 1'b0;
  bit          expect_first = 1'b0;

  // CONTINUOUS CHECK STATE
  bit      ready_sampled[2] = '{1'b1, 1'b1};
  int      out_clk_rises = 0;
  realtime last_clk_rise = 0.0;
  realtime cs_high_time = 0.0;
  int      bist_done_expect = 0;       // 0 low, 1 high, 2 either
  bit      no_packets = 1'b0;

  // SPI STATE
  int      spi_edges_seen = 0;
  realtime spi_edge_time[48];
  bit      spi_checks = 1'b1;
  event    spi_rising;

  task automatic wait_until(realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic between_clocks(real fraction = 0.3);
    @(posedge clk);
    #(fraction * model.period);
  endtask

  task automatic set_ready(bit value);
    between_clocks(0.2);
    out_ready = value;
  endtask

  task automatic ready_at(realtime t, bit value);
    wait_until(t);
    set_ready(value);
  endtask

  // Waits until every registered pulse has had its chance and the port has gone quiet.
  task automatic settle(int quiet_cycles = 80);
    int quiet = 0;
    realtime limit;
    wait_until(model.last_word_time() + model.hold_off_ns + 300.0);
    limit = $realtime + 2000000.0;
    while (quiet < quiet_cycles) begin
      @(negedge clk);
      if (out_valid || !out_ready || beat_count != 0)
        quiet = 0;
      else
        quiet++;
      if ($realtime > limit) begin
        model.fail("output never went quiet");
        return;
      end
    end
  endtask

  // RESETS
  task automatic assert_reset();
    model.close_segment();
    model.open_segment();
    rst_n = 1'b0;
    core_running = 1'b0;
    beat_count = 0;
    cut_pending = 1'b0;
    expect_first = 1'b0;
    no_packets = 1'b0;
    bist_done_expect = 0;
    #1.0;
    reset_checks_armed = 1'b1;
    judge = 1'b1;
    check_reset_outputs();
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    model.reset_end_time = $realtime;
    reset_checks_armed = 1'b0;
    core_running = 1'b1;
  endtask

  // Holds rst_n low across exactly the given number of rising clk edges.
  task automatic reset_pulse(int cycles);
    between_clocks(0.3);
    assert_reset();
    repeat (cycles) @(posedge clk);
    #(0.4 * model.period);
    release_reset();
  endtask

  function automatic void check_reset_outputs();
    if (out_valid !== 1'b0 || out_data !== 16'h0000 || spi_miso !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 1'b0)
      model.fail($sformatf("outputs not 0 during rst_n: out_valid %b out_data %h spi_miso %b bist_done %b bist_fail %b",
                     out_valid, out_data, spi_miso, bist_done, bist_fail));
  endfunction

  task automatic wait_calibrated();
    realtime limit = $realtime + 30000.0;
    while (!model.calibrated) begin
      @(posedge clk);
      if ($realtime > limit) begin
        model.fail("calibration packets never arrived");
        $display("BENCH FAIL with %0d errors", model.errors);
        $finish;
      end
    end
  endtask

  // RECEIVER
  function automatic void packet_complete();
    packet_t     packet;
    logic [44:0] payload;
    payload = {beats[0][14:0], beats[1][14:0], beats[2][14:0]};
    packet.kind = int'(payload[44:43]);
    packet.channel = int'(payload[42:39]);
    packet.time_bins = int'(payload[38:19]);
    packet.first_beat = first_beat_time;
    if (packet.kind == KIND_HIT) begin
      packet.width = int'(payload[18:7]);
      packet.epoch = int'(payload[6:0]);
      packet.spare = 0;
    end else begin
      packet.width = 0;
      packet.epoch = int'(payload[15:0]);
      packet.spare = int'(payload[18:16]);
    end
    model.packets_received++;
    model.packet_times.push_back(first_beat_time);
    model.inbox.push_back(packet);
    model.drain_inbox();
  endfunction

  always @(posedge out_clk) begin
    if (judge && core_running && out_valid) begin
      if (out_data[15]) begin
        if (beat_count != 0) begin
          if (!cut_pending)
            model.fail($sformatf("new packet started after %0d beats", beat_count));
        end
        cut_pending = 1'b0;
        expect_first = 1'b0;
        beats[0] = out_data;
        beat_count = 1;
        first_beat_time = $realtime;
      end else if (beat_count == 0 || expect_first) begin
        model.fail($sformatf("beat %h without a first beat", out_data));
        expect_first = 1'b0;
        beat_count = 0;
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

  // CONTINUOUS CHECKS
  always @(posedge clk) begin
    ready_sampled[1] = ready_sampled[0];
    ready_sampled[0] = out_ready;
    if (judge_clock && out_clk_rises != 1)
      model.fail($sformatf("%0d rising edges of out_clk in one clk cycle", out_clk_rises));
    out_clk_rises = 0;
    last_clk_rise = $realtime;
  end

  always @(posedge out_clk) begin
    out_clk_rises++;
    if (judge_clock && ($realtime - last_clk_rise < 0.1 * model.period || $realtime - last_clk_rise > 0.95 * model.period))
      model.fail($sformatf("out_clk rises %0.3f ns after clk, outside the data eye", $realtime - last_clk_rise));
  end

  always @(negedge clk) begin
    if (judge) begin
      if (!out_valid && out_data != 16'h0000)
        model.fail($sformatf("out_data %h while out_valid is low", out_data));
      if (scan_out != 4'h0)
        model.fail($sformatf("scan_out %h in functional mode", scan_out));
      if (bist_fail)
        model.fail("bist_fail high");
      if (spi_cs_n && $realtime - cs_high_time > 1.0 && spi_miso)
        model.fail("spi_miso high while spi_cs_n is high");
      if (reset_checks_armed)
        check_reset_outputs();
      if (core_running) begin
        if (out_valid && !ready_sampled[1])
          model.fail("out_valid high although out_ready was sampled low at the edge before");
        if (out_valid && no_packets)
          model.fail("out_valid high during the memory test");
        if (bist_done_expect == 0 && bist_done)
          model.fail("bist_done high before a memory test has ended");
        if (bist_done_expect == 1 && !bist_done)
          model.fail("bist_done low after the memory test ended");
      end
    end
  end

  always @(posedge spi_cs_n)
    cs_high_time = $realtime;

  // PULSE DRIVERS
  // One process per input plays its pulses in order, so registering a pulse needs no process of its own.
  for (genvar source = 0; source < SOURCES; source++) begin : pulse_driver
    initial begin
      int played = 0;
      if (source < CHANNELS)
        hit_level[source] = 1'b0;
      forever begin
        int index;
        while (model.registered[source] <= played)
          @(pulse_added);
        index = model.pulse_of(source, played);
        if (model.pulses[index].rise > $realtime)
          #(model.pulses[index].rise - $realtime);
        if (source == T0_SOURCE)
          t0 = 1'b1;
        else
          hit_level[source] = 1'b1;
        if (model.pulses[index].fall > $realtime)
          #(model.pulses[index].fall - $realtime);
        else
          model.fail($sformatf("bench: source %0d pulse at %0.3f played late", source, model.pulses[index].rise));
        if (source == T0_SOURCE)
          t0 = 1'b0;
        else
          hit_level[source] = 1'b0;
        played++;
      end
    end
  end

  // SPI MASTER
  // Mode 0 frames come from one process, which samples spi_miso at each rising edge and checks that it is 0
  // in the middle of every low phase outside the data bits of a read.
  logic [7:0]  spi_command = 8'h00;
  logic [15:0] spi_data_out = 16'h0000;
  logic [15:0] spi_data_in = 16'h0000;
  int          spi_edges = 24;
  bit          spi_is_read = 1'b0;
  bit          spi_start = 1'b0;
  realtime     spi_lead = -1.0;          // spi_cs_n falls this long after the request, random when negative

  initial forever begin
    logic [47:0] bits;
    wait (spi_start);
    bits = {spi_command, spi_data_out, 24'hFFFFFF};
    spi_data_in = 16'h0000;
    if (spi_lead >= 0.0)
      #(spi_lead);
    else
      #(model.random_real(0.1, 9.9));
    spi_checks = 1'b1;
    spi_edges_seen = 0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[47];
    #25.0;
    if (spi_checks && spi_miso !== 1'b0)
      model.fail("spi_miso not 0 before the first rising edge");
    #25.0;
    for (int number = 1; number <= spi_edges; number++) begin
      if (spi_checks) begin
        if (spi_is_read && number >= 17 && number <= 32)
          spi_data_in[32 - number] = spi_miso;
        else if (spi_miso !== 1'b0)
          model.fail($sformatf("spi_miso not 0 at rising edge %0d of a %s frame", number, spi_is_read ? "read" : "write"));
      end
      spi_sck = 1'b1;
      spi_edges_seen = number;
      spi_edge_time[number] = $realtime;
      ->spi_rising;
      #50.0;
      spi_sck = 1'b0;
      #1.0;
      spi_mosi = (number < 48) ? bits[47 - number] : 1'b1;
      #24.0;
      if (spi_checks && (!spi_is_read || number < 16 || number >= 32) && spi_miso !== 1'b0)
        model.fail($sformatf("spi_miso not 0 after falling edge %0d of a %s frame", number,
                       spi_is_read ? "read" : "write"));
      #25.0;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #200.0;
    spi_start = 1'b0;
  end

  task automatic spi_frame(logic [7:0] command, logic [15:0] data, int edges, bit is_read,
                           output logic [15:0] read_data);
    spi_command = command;
    spi_data_out = data;
    spi_edges = edges;
    spi_is_read = is_read;
    spi_start = 1'b1;
    wait (!spi_start);
    read_data = spi_data_in;
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] data, int edges = 24);
    logic [15:0] unused;
    spi_frame({1'b0, address}, data, edges, 1'b0, unused);
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] data, input int edges = 32);
    spi_frame({1'b1, address}, 16'h0000, edges, 1'b1, data);
  endtask

  task automatic expect_register(logic [6:0] address, logic [15:0] expected, string name);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== expected)
      model.fail($sformatf("%s (0x%02h) reads 0x%04h, expected 0x%04h", name, address, value, expected));
  endtask

  task automatic expect_register_range(logic [6:0] address, int low, int high, string name);
    logic [15:0] value;
    spi_read(address, value);
    if (int'(value) < low || int'(value) > high)
      model.fail($sformatf("%s (0x%02h) reads %0d, expected %0d to %0d", name, address, value, low, high));
  endtask

  // Waits for the given rising edge of the next frame, never one already past.
  task automatic wait_spi_edge(int number);
    do
      @(spi_rising);
    while (spi_edges_seen != number);
  endtask

  // END OF RUN
  task automatic finish_run();
    int      missing = 0;
    int      wraps_sure = 0;
    int      wraps_possible = 0;
    realtime t_end = $realtime;
    model.drain_inbox();
    if (model.inbox.size() > 0)
      model.fail($sformatf("%0d packets never checked because the calibration pulses did not arrive", model.inbox.size()));
    foreach (model.pulses[index])
      if (model.pulses[index].status == MUST && !model.pulses[index].delivered) begin
        missing++;
        if (missing <= 8)
          model.fail($sformatf("source %0d pulse at %0.3f (segment %0d) was never delivered", model.pulses[index].source,
                         model.pulses[index].rise, model.pulses[index].segment));
      end
    if (missing > 8)
      model.fail($sformatf("%0d pulses in all were never delivered", missing));
    if (model.calibrated) begin
      for (int epoch = 1; epoch < 8; epoch++) begin
        if (model.wrap_time(epoch) + model.hold_off_ns + 20000.0 < t_end)
          wraps_sure++;
        if (model.wrap_time(epoch) + model.hold_off_ns - 2.0 * model.period < t_end)
          wraps_possible++;
      end
      if (model.markers_received < wraps_sure || model.markers_received > wraps_possible)
        model.fail($sformatf("%0d epoch markers received, expected %0d to %0d", model.markers_received, wraps_sure,
                       wraps_possible));
    end
    if (beat_count != 0)
      model.fail($sformatf("run ends inside a packet after %0d beats", beat_count));
    $display("FIGURE packets %0d", model.packets_received);
    $display("FIGURE hits %0d", model.hits_received);
    $display("FIGURE simulated_us %0.1f", $realtime / 1000.0);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", model.errors);
    $finish;
  endtask

  // COMMON STEPS
  // A test that follows another in the same run keeps its calibration.
  task automatic start_run();
    if (model.calibrated)
      return;
    calibrate(16'hFFFF);
    wait_calibrated();
  endtask

  task automatic read_register(logic [6:0] address, output logic [15:0] value);
    spi_read(address, value);
  endtask

  // WORKLOAD
  task automatic test_workload();
    realtime burst_start;
    int      first_packet;
    int      window_first;
    int      window_last;
    real     cycles_per_packet;
    start_run();
    settle();

    burst_start = $realtime + 500.0;
    first_packet = model.packet_times.size();
    random_traffic(16'hFFFF, burst_start, burst_start + 30000.0, 100.0, 200.0, 8.0, 120.0);
    settle();

    window_first = first_packet + 20;
    window_last = model.packet_times.size() - 21;
    if (window_last - window_first < 1000)
      model.fail($sformatf("only %0d packets in the sustained window", window_last - window_first));
    else begin
      cycles_per_packet = (model.packet_times[window_last] - model.packet_times[window_first]) / model.period /
                          real'(window_last - window_first);
      $display("FIGURE cycles_per_packet %0.4f", cycles_per_packet);
      $display("FIGURE workload_from_ns %0.1f", model.packet_times[window_first]);
      $display("FIGURE workload_to_ns %0.1f", model.packet_times[window_last]);
      if (cycles_per_packet > 3.0005)
        model.fail($sformatf("sustained output takes %0.4f cycles per packet", cycles_per_packet));
    end

    expect_register(REG_AGE_DROPS, 16'h0000, "AGE_DROPS");
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_register(REG_FULL_DROPS + 7'(channel), 16'h0000, $sformatf("FULL_DROPS[%0d]", channel));
  endtask

  // ORDER
  task automatic test_order();
    realtime base;
    realtime wrap;
    start_run();

    // long and short pulses across channels
    base = model.edge_time(model.edge_at_or_after($realtime + 500.0)) + 1.3;
    drive_pulse(3, base + 0.0, 400.0);
    drive_pulse(6, base + 100.0, 30.0);
    drive_pulse(9, base + 50.0, 2000.0);
    drive_pulse(12, base + 150.0, 20.0);
    drive_pulse(1, base + 20.0, 3000.0);
    drive_pulse(1, base + 3120.0, 25.0);
    drive_pulse(0, base + 250.0, 2600.0);
    drive_pulse(5, base + 120.0, 2500.0);
    drive_pulse(4, base + 500.0, 40.0);
    drive_pulse(7, base + 500.0, 40.0);
    drive_pulse(11, base + 700.3, 15.0);
    drive_pulse(10, base + 700.3, 15.0);
    for (int k = 0; k < 30; k++)
      drive_pulse(2, base + 300.0 + 60.0 * k, 15.0);
    for (int k = 0; k < 40; k++)
      drive_pulse(13, base + 1000.0 + 45.0 * k, 10.0);
    drive_pulse(14, base + 2700.0, 2800.0);
    for (int k = 0; k < 10; k++)
      drive_pulse(15, base + 2750.0 + 100.0 * k, 30.0);
    random_traffic(16'hFFFF, base + 7000.0, base + 47000.0, 50.0, 600.0, 5.0, 100.0, MUST, NO_DROP, 0.25);
    settle();

    // straddle the first wrap
    wrap = model.wrap_time(1);
    wait_until(wrap - 10000.0);
    drive_pulse(9, wrap - 2000.0, 2500.0);
    drive_pulse(0, wrap - 1000.0, 1500.0);
    drive_pulse(11, wrap - 500.0, 3000.0);
    drive_pulse(8, wrap - 50.0, 100.0);
    drive_pulse(10, wrap + 30.0, 10.0);
    for (int k = 0; k < 4; k++)
      drive_pulse(12 + k, wrap - 0.9 + 0.6 * k, 20.0);
    for (int k = 0; k < 20; k++)
      drive_pulse(2, wrap - 2000.0 + 200.0 * k, 20.0);
    drive_pulse(1, wrap + 1000.0, 50.0);
    settle();
    expect_register(REG_EPOCH, 16'd1, "EPOCH");
  endtask

  // PHASE

  task automatic test_phase();
    real    phases[$];
    longint first;
    real    scale = model.period / 10.0;
    start_run();
    settle();
    model.time_tolerance = 1.05;

    for (int i = 0; i < 400; i++)
      phases.push_back(0.025 * i);
    phases.push_back(0.001);
    phases.push_back(0.005);
    phases.push_back(0.010);
    phases.push_back(4.990);
    phases.push_back(4.999);
    phases.push_back(5.001);
    phases.push_back(5.010);
    phases.push_back(9.990);
    phases.push_back(9.995);
    phases.push_back(9.999);
    phases.sort();

    // hit sweep, one channel after the other
    first = model.edge_at_or_after($realtime + 300.0);
    foreach (phases[n]) begin
      longint clock_edge = first + 7 * n;
      real    trailing = 0.037 * n - 10.0 * $floor(0.037 * n / 10.0);
      model.sweep_index.push_back(model.pulses.size());
      model.sweep_edge.push_back(clock_edge);
      model.sweep_phase.push_back(phases[n] * scale);
      drive_pulse(n % CHANNELS, model.edge_time(clock_edge) + phases[n] * scale, 20.0 + trailing * scale);
    end

    // t0 sweep, slow enough for the T0 queue
    for (int j = 0; j < 32; j++) begin
      longint clock_edge = first + 3 + 100 * j;
      real    phase = (0.3125 * j + 0.01) * scale;
      model.sweep_index.push_back(model.pulses.size());
      model.sweep_edge.push_back(clock_edge);
      model.sweep_phase.push_back(phase);
      drive_t0(model.edge_time(clock_edge) + phase);
    end
    settle();

    model.analyse_sweep(1'b0);
    model.analyse_sweep(1'b1);
  endtask

  // T0
  task automatic test_t0();
    realtime start;
    realtime wrap;
    start_run();
    settle();

    // T0 among stored hits
    start = $realtime + 500.0;
    ready_at(start, 1'b0);
    for (int k = 0; k < 8; k++) begin
      drive_pulse(2, start + 1000.0 + 700.0 * k, 30.0);
      drive_pulse(5, start + 1100.0 + 700.0 * k + 0.4, 60.0);
      drive_pulse(9, start + 1200.0 + 700.0 * k + 0.8, 15.0);
      drive_pulse(14, start + 1300.0 + 700.0 * k + 1.2, 400.0);
    end
    drive_t0(start + 2000.3);
    drive_t0(start + 2800.7);
    drive_t0(start + 3300.45);
    drive_pulse(0, start + 3300.45, 25.0);
    drive_t0(start + 4100.1);
    ready_at(start + 12000.0, 1'b1);
    settle();

    // queue overflow during a stall
    start = $realtime + 500.0;
    ready_at(start, 1'b0);
    for (int j = 0; j < 6; j++)
      drive_t0(start + 1000.0 + 1000.0 * j, (j < 4) ? MUST : NEVER, T0_FULL);
    ready_at(start + 10000.0, 1'b1);
    settle();
    expect_register(REG_T0_DROPS, 16'd2, "T0_DROPS");

    // queue overflow inside the hold-off
    start = $realtime + 500.0;
    for (int j = 0; j < 5; j++)
      drive_t0(start + 200.0 * j, (j < 4) ? MUST : NEVER, T0_FULL);
    settle();
    expect_register(REG_T0_DROPS, 16'd3, "T0_DROPS");

    // T0_ENABLE
    spi_write(REG_CONTROL, 16'h0000);
    drive_t0($realtime + 500.0, NEVER, T0_OFF);
    settle();
    spi_write(REG_CONTROL, 16'h0002);
    drive_t0($realtime + 500.0);
    settle();
    expect_register(REG_T0_DROPS, 16'd3, "T0_DROPS");

    // T0 just before a wrap
    wrap = model.wrap_time(1);
    wait_until(wrap - 10000.0);
    drive_t0(wrap - 20.0);
    drive_pulse(3, wrap - 20.0, 30.0);
    drive_pulse(0, wrap + 0.3, 20.0);
    drive_t0(wrap + 40.0);
    drive_pulse(4, wrap + 40.0, 20.0);
    settle();
    expect_register(REG_EPOCH, 16'd1, "EPOCH");
    expect_register(REG_MARKERS_WAITING, 16'd0, "MARKERS_WAITING");
  endtask

  // STALL OF 400 US
  task automatic test_stall400();
    realtime     start;
    realtime     release_time;
    realtime     wrap;
    logic [15:0] value;
    int          low;
    int          high;
    start_run();
    settle();

    // channel 0 and 14 more channels loaded in the first 20 us
    start = $realtime + 1000.0;
    release_time = start + 400000.0;
    ready_at(start, 1'b0);
    for (int k = 0; k < 500; k++)
      drive_pulse(0, start + 200.0 + 40.0 * k, 10.0, NEVER, AGE);
    for (int channel = 2; channel < CHANNELS; channel++)
      for (int k = 0; k < 200; k++)
        drive_pulse(channel, start + 200.0 + 3.1 * channel + 50.0 * k, 12.0, NEVER, AGE);

    // later hits that must survive
    for (int k = 0; k < 25; k++)
      drive_pulse(1, start + 150000.0 + 10000.0 * k, 30.0);
    drive_pulse(0, start + 250000.0, 30.0);
    for (int channel = 2; channel < CHANNELS; channel++)
      for (int k = 0; k < 10; k++)
        drive_pulse(channel, start + 200000.0 + 20000.0 * k + 700.0 * channel, 25.0);

    wait_until(start + 100000.0);
    expect_register(REG_FIFO_LEVEL + 7'd0, 16'd498, "FIFO_LEVEL[0]");
    expect_register(REG_FIFO_LEVEL + 7'd5, 16'd198, "FIFO_LEVEL[5]");
    expect_register(REG_AGE_DROPS, 16'd0, "AGE_DROPS");

    // heads expire in parallel
    wait_until(start + 305000.0);
    read_register(REG_AGE_DROPS, value);
    low = model.count_expired(AGE, spi_edge_time[8] - 10.0 * model.period);
    high = model.count_expired(AGE, spi_edge_time[8] + 20.0 * model.period);
    if (int'(value) < low || int'(value) > high)
      model.fail($sformatf("AGE_DROPS reads %0d during the expiry, expected %0d to %0d", value, low, high));
    wait_until(start + 330000.0);
    expect_register(REG_AGE_DROPS, 16'(model.count_pulses(-1, AGE, 1'b0)), "AGE_DROPS");
    expect_register(REG_FIFO_LEVEL + 7'd0, 16'd0, "FIFO_LEVEL[0]");
    expect_register(REG_FIFO_LEVEL + 7'd5, 16'(model.stored_level(5, $realtime)), "FIFO_LEVEL[5]");

    ready_at(release_time, 1'b1);
    drive_pulse(0, release_time + 2000.0, 20.0);
    drive_pulse(1, release_time + 2000.0, 20.0);
    settle();
    expect_register(REG_AGE_DROPS, 16'd3300, "AGE_DROPS");

    // marker waiting from just before the wrap until 400 us after it
    wrap = model.wrap_time(1);
    ready_at(wrap - 10000.0, 1'b0);
    drive_pulse(3, wrap - 5000.0, 20.0, NEVER, AGE);
    drive_pulse(6, wrap + 50000.0, 20.0, NEVER, AGE);
    drive_pulse(5, wrap + 120000.0, 20.0);
    for (int k = 0; k < 11; k++)
      drive_pulse(8, wrap + 340000.0 + 2000.0 * k, 20.0);
    drive_pulse(4, wrap + 350000.0, 20.0);
    drive_pulse(7, wrap + 390000.0, 20.0);
    wait_until(wrap + 200000.0);
    expect_register(REG_MARKERS_WAITING, 16'd1, "MARKERS_WAITING");
    expect_register(REG_EPOCH, 16'd1, "EPOCH");
    ready_at(wrap + 400000.0, 1'b1);
    settle();
    expect_register(REG_AGE_DROPS, 16'd3302, "AGE_DROPS");
    expect_register(REG_MARKERS_WAITING, 16'd0, "MARKERS_WAITING");
  endtask

  // STALL OF 700 US
  task automatic test_stall700();
    realtime first_wrap;
    realtime second_wrap;
    realtime stall_start;
    start_run();
    random_traffic(16'hFFFF, $realtime + 500.0, $realtime + 20000.0, 200.0, 2000.0, 5.0, 200.0);
    settle();

    first_wrap = model.wrap_time(1);
    second_wrap = model.wrap_time(2);
    stall_start = first_wrap - 20000.0;
    ready_at(stall_start, 1'b0);
    drive_pulse(1, first_wrap - 10000.0, 20.0, NEVER, AGE);
    drive_pulse(2, first_wrap + 10000.0, 20.0, NEVER, AGE);
    drive_pulse(7, second_wrap - 290000.0, 20.0, NEVER, AGE);
    drive_pulse(4, second_wrap - 250000.0, 20.0);
    drive_pulse(3, second_wrap - 200000.0, 20.0);
    drive_pulse(6, second_wrap - 1000.0, 2000.0);
    drive_pulse(8, second_wrap + 0.3, 20.0);
    drive_pulse(5, second_wrap + 10000.0, 20.0);

    wait_until(first_wrap + 50000.0);
    expect_register(REG_MARKERS_WAITING, 16'd1, "MARKERS_WAITING");
    wait_until(second_wrap + 5000.0);
    expect_register(REG_MARKERS_WAITING, 16'd2, "MARKERS_WAITING");
    expect_register(REG_EPOCH, 16'd2, "EPOCH");

    ready_at(stall_start + 700000.0, 1'b1);
    settle();
    expect_register(REG_MARKERS_WAITING, 16'd0, "MARKERS_WAITING");
    expect_register(REG_AGE_DROPS, 16'd3, "AGE_DROPS");
  endtask

  // RESETS
  task automatic toggle_ready_until(realtime stop_time);
    while ($realtime < stop_time - 10.0 * model.period) begin
      between_clocks(model.random_real(0.05, 0.45));
      out_ready = model.random_int(0, 2) != 0;
      repeat (model.random_int(0, 6)) @(posedge clk);
    end
    set_ready(1'b1);
  endtask

  task automatic reset_during_transfer(bit is_read, int anchor, int offset);
    logic [15:0] value;
    realtime     anchor_time;
    spi_write(REG_CHANNEL_ENABLE, 16'(model.random_word()));
    anchor_time = $realtime + 50.0 + 100.0 * (anchor - 1);
    random_traffic(16'hFFFF, (anchor_time - 2500.0 > $realtime + 50.0) ? anchor_time - 2500.0 : $realtime + 50.0,
                   anchor_time - 200.0, 40.0, 400.0, 5.0, 60.0, NEVER, RESET);
    fork
      toggle_ready_until(anchor_time);
      begin
        if (is_read)
          spi_read(REG_DEAD_TIME, value);
        else
          spi_write(REG_CHANNEL_ENABLE, 16'h5AA5);
      end
      begin
        wait_spi_edge(anchor);
        repeat (offset) @(posedge clk);
        #(0.3 * model.period);
        spi_checks = 1'b0;
        assert_reset();
        repeat (5) @(posedge clk);
        #(0.4 * model.period);
        release_reset();
        model.inherit_calibration();
        drive_pulse(offset % CHANNELS, model.reset_end_time + model.period + 1.0, 15.0);
      end
    join
    expect_register(REG_CHANNEL_ENABLE, 16'hFFFF, $sformatf("CHANNEL_ENABLE after rst_n at edge %0d + %0d", anchor,
                                                            offset));
  endtask

  task automatic test_resets();
    realtime     start;
    realtime     reset_time;
    realtime     window;
    longint      clock_edge;
    logic [15:0] value;
    start_run();
    settle();

    // state to be cleared
    spi_write(REG_DEAD_TIME, 16'd10);
    spi_write(REG_CHANNEL_ENABLE, 16'h7FFF);
    spi_write(REG_CONTROL, 16'h0000);
    start = $realtime + 300.0;
    drive_pulse(2, start, 10.0);
    drive_pulse(2, start + 60.0, 10.0, NEVER, DEAD);
    drive_pulse(2, start + 300.0, 10.0);
    drive_pulse(2, start + 360.0, 10.0, NEVER, DEAD);
    drive_pulse(2, start + 600.0, 10.0);
    drive_pulse(2, start + 660.0, 10.0, NEVER, DEAD);
    drive_pulse(15, start + 100.0, 10.0, NEVER, DISABLED);
    drive_t0(start + 200.0, NEVER, T0_OFF);
    settle();
    expect_register(REG_DEAD_DROPS + 7'd2, 16'd3, "DEAD_DROPS[2]");

    // rst_n alone in mid-traffic
    reset_time = model.edge_time(model.edge_at_or_after($realtime + 10000.0)) + 0.3 * model.period;
    random_traffic(16'h7FFF, $realtime + 200.0, reset_time - 200.0, 800.0, 1200.0, 5.0, 100.0);
    model.forgive_after(reset_time - 3600.0, RESET);
    foreach (model.pulses[index])
      if (model.pulses[index].segment == model.segment && model.pulses[index].rise >= reset_time - 2800.0 && model.pulses[index].status == MAY)
        model.pulses[index].status = NEVER;
    wait_until(reset_time);
    assert_reset();
    drive_pulse(3, $realtime + 20.0, 10.0, NEVER, RESET);
    repeat (7) @(posedge clk);
    #(0.4 * model.period);
    release_reset();
    fork
      drive_pulse(15, model.reset_end_time + 1.0, 15.0);
      drive_t0(model.reset_end_time + 1.0);
      expect_register(REG_ID, CHIP_ID, "ID in the first cycle after rst_n");
    join
    expect_register(REG_CONTROL, 16'h0002, "CONTROL");
    expect_register(REG_CHANNEL_ENABLE, 16'hFFFF, "CHANNEL_ENABLE");
    expect_register(REG_DEAD_TIME, 16'h0000, "DEAD_TIME");
    expect_register(REG_DEAD_DROPS + 7'd2, 16'h0000, "DEAD_DROPS[2]");
    expect_register(REG_EPOCH, 16'h0000, "EPOCH");
    calibrate(16'h7FF7);
    wait_calibrated();
    settle();

    // long reset with a frame inside
    between_clocks(0.45);
    assert_reset();
    drive_pulse(5, $realtime + 100.0, 20.0, NEVER, RESET);
    drive_t0($realtime + 150.0, NEVER, RESET);
    spi_write(REG_CHANNEL_ENABLE, 16'h1234);
    spi_write(REG_DEAD_TIME, 16'h0012, 32);
    drive_pulse(6, $realtime + 10.0, 30000.0, NEVER, RESET);
    #(200.0);
    between_clocks(0.6);
    release_reset();
    model.inherit_calibration();
    expect_register(REG_CHANNEL_ENABLE, 16'hFFFF, "CHANNEL_ENABLE after a frame during rst_n");
    expect_register(REG_DEAD_TIME, 16'h0000, "DEAD_TIME after a frame during rst_n");
    drive_pulse(5, $realtime + 100.0, 20.0);
    settle();

    // minimum length with stored hits and waiting T0 markers
    spi_write(REG_DEAD_TIME, 16'h0003);
    set_ready(1'b0);
    random_traffic(16'hFFFF, $realtime + 200.0, $realtime + 3000.0, 100.0, 300.0, 5.0, 60.0, NEVER, RESET);
    drive_t0($realtime + 300.0, NEVER, RESET);
    drive_t0($realtime + 1300.0, NEVER, RESET);
    drive_t0($realtime + 2300.0, NEVER, RESET);
    #(8000.0);
    reset_pulse(5);
    set_ready(1'b1);
    model.inherit_calibration();
    expect_register(REG_DEAD_TIME, 16'h0000, "DEAD_TIME after a 5-cycle rst_n");
    expect_register(REG_FIFO_LEVEL + 7'd0, 16'h0000, "FIFO_LEVEL[0] after a 5-cycle rst_n");
    expect_register(REG_T0_DROPS, 16'h0000, "T0_DROPS");
    random_traffic(16'hFFFF, $realtime + 200.0, $realtime + 2000.0, 100.0, 300.0, 5.0, 60.0);
    drive_t0($realtime + 500.0);

    // odd toggles and a waiting edge at rst_n
    start = $realtime + 2200.0;
    for (int source = 0; source < SOURCES; source++)
      if (model.rises_since_reset(source) % 2 == ((source == T0_SOURCE) ? 0 : 1))
        drive_pulse(source, model.earliest_rise(source, start + 7.3 * source, 20.0), 20.0);
    settle();
    for (int source = 0; source < SOURCES; source++)
      if (model.rises_since_reset(source) % 2 != ((source == T0_SOURCE) ? 1 : 0))
        model.fail($sformatf("bench: source %0d has the wrong toggle parity before rst_n", source));
    clock_edge = model.edge_at_or_after($realtime + 300.0);
    for (int channel = 0; channel < CHANNELS; channel++)
      drive_pulse(channel, model.edge_time(clock_edge) + 1.0, 5.0, NEVER, RESET);

    // Both edges of these pulses reach the channel together five edges later, and the
    // falling one waits a cycle. rst_n falls in that cycle.
    wait_until(model.edge_time(clock_edge + 5) + 0.3 * model.period);
    assert_reset();
    repeat (5) @(posedge clk);
    #(0.4 * model.period);

    // edges and a write frame before reset ends
    window = model.edge_time(model.edge_at_or_after($realtime));
    for (int channel = 0; channel < CHANNELS; channel++)
      drive_pulse(channel, window + (0.05 + 0.05 * channel) * model.period, 20.0, NEVER, RESET);
    drive_t0(window + 0.9 * model.period, NEVER, RESET);
    fork
      release_reset();
      begin
        wait_until(window);
        spi_lead = 0.5 * model.period;
        spi_write(REG_CHANNEL_ENABLE, 16'h0F0F);
        spi_lead = -1.0;
      end
    join
    model.inherit_calibration();
    expect_register(REG_CHANNEL_ENABLE, 16'hFFFF, "CHANNEL_ENABLE after a write that began before reset ended");
    spi_write(REG_DEAD_TIME, 16'h0003);
    expect_register(REG_DEAD_TIME, 16'h0003, "DEAD_TIME written after a frame that began before reset ended");
    random_traffic(16'hFFFF, $realtime + 200.0, $realtime + 1500.0, 100.0, 300.0, 5.0, 60.0);
    drive_t0($realtime + 400.0);
    settle();

    // read frame before reset ends
    between_clocks(0.3);
    assert_reset();
    repeat (5) @(posedge clk);
    #(0.4 * model.period);
    window = model.edge_time(model.edge_at_or_after($realtime));
    fork
      release_reset();
      begin
        wait_until(window);
        spi_lead = 0.5 * model.period;
        spi_read(REG_ID, value);
        spi_lead = -1.0;
        if (value !== 16'h0000)
          model.fail($sformatf("ID reads 0x%04h in a frame that began before reset ended", value));
      end
    join
    model.inherit_calibration();
    expect_register(REG_ID, CHIP_ID, "ID after a frame that began before reset ended");
    expect_register(REG_DEAD_TIME, 16'h0000, "DEAD_TIME after rst_n");

    // each cycle of a transfer between clocks
    for (int step = 0; step < 30; step++) begin
      bit is_read = step >= 15;
      int anchor;
      int offset;
      if (step % 15 < 12) begin
        anchor = is_read ? 8 : 24;
        offset = step % 15;
      end else begin
        anchor = is_read ? 4 + 12 * (step % 15 - 12) : 4 + 8 * (step % 15 - 12);
        offset = step % 15 - 12;
      end
      reset_during_transfer(is_read, anchor, offset);
    end
    settle();
  endtask

  // SOFT RESET
  int sweep_first_delivered = -1;

  task automatic watch_soft_reset(int channel_base, bit sweep);
    longint edge_low = -1;
    int     low_cycles = 0;
    wait_spi_edge(24);
    for (int cycle = 0; cycle < 14 && edge_low < 0; cycle++) begin
      @(negedge clk);
      if (!out_valid)
        edge_low = model.edge_at_or_after($realtime - 0.5 * model.period);
    end
    if (edge_low < 0) begin
      model.fail("out_valid still high 14 cycles after the soft reset write");
      return;
    end
    cut_pending = 1'b1;
    expect_first = (beat_count != 0);
    model.retire_channels(model.edge_time(edge_low + 12), SOFT);
    if (sweep) begin
      model.sweep_index.delete();
      for (int j = 10; j < 26; j++) begin
        model.sweep_index.push_back(model.pulses.size());
        drive_pulse((channel_base + j - 10) % CHANNELS, model.edge_time(edge_low + j) + 2.0, 15.0, MAY, SOFT);
      end
    end
    for (int cycle = 0; cycle < SOFT_RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (out_valid)
        model.fail($sformatf("out_valid high %0d cycles into the soft reset", cycle + 1));
    end
  endtask

  task automatic test_soft_reset();
    realtime     start;
    realtime     frame_start;
    realtime     wrap;
    logic [15:0] value;
    int          first = -1;
    start_run();
    settle();

    // counters and registers before the soft reset
    spi_write(REG_DEAD_TIME, 16'd10);
    start = $realtime + 200.0;
    drive_pulse(2, start, 10.0);
    drive_pulse(2, start + 60.0, 10.0, NEVER, DEAD);
    drive_pulse(2, start + 300.0, 10.0);
    drive_pulse(2, start + 360.0, 10.0, NEVER, DEAD);
    for (int j = 0; j < 5; j++)
      drive_t0(start + 600.0 + 200.0 * j, (j < 4) ? MUST : NEVER, T0_FULL);
    settle();
    expect_register(REG_DEAD_DROPS + 7'd2, 16'd2, "DEAD_DROPS[2]");
    expect_register(REG_T0_DROPS, 16'd1, "T0_DROPS");

    // soft reset in mid-traffic and mid-packet, with an odd pulse count on every channel
    start = $realtime + 300.0;
    frame_start = start + 4000.0;
    random_traffic(16'hFFFF, start, frame_start + 1500.0, 150.0, 250.0, 10.0, 60.0, MAY, SOFT);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (model.count_pulses(channel, -1, 1'b0) % 2 == 0)
        drive_pulse(channel, model.earliest_rise(channel, model.last_fall[channel] + 150.0, 20.0), 20.0, MAY, SOFT);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (model.count_pulses(channel, -1, 1'b0) % 2 == 0)
        model.fail($sformatf("bench: channel %0d has an even pulse count", channel));
    wait_until(frame_start);
    fork
      spi_write(REG_CONTROL, 16'h0003);
      watch_soft_reset(0, 1'b1);
    join
    expect_register(REG_DEAD_TIME, 16'd10, "DEAD_TIME after the soft reset");
    expect_register(REG_CONTROL, 16'h0002, "CONTROL after the soft reset");
    expect_register(REG_DEAD_DROPS + 7'd2, 16'd0, "DEAD_DROPS[2] after the soft reset");
    expect_register(REG_T0_DROPS, 16'd0, "T0_DROPS after the soft reset");
    settle();

    // the pulses around the end of the soft reset
    foreach (model.sweep_index[j]) begin
      if (model.pulses[model.sweep_index[j]].delivered && first < 0)
        first = j + 10;
      if (first >= 0 && !model.pulses[model.sweep_index[j]].delivered)
        model.fail($sformatf("pulse %0d cycles after the soft reset began was dropped after a later one was timed", j + 10));
    end
    $display("FIGURE soft_reset_first_timed_cycle %0d", first);
    if (first < 13 || first > 18)
      model.fail($sformatf("first pulse timed after the soft reset rose %0d cycles after it began", first));

    // normal traffic afterwards
    random_traffic(16'hFFFF, $realtime + 200.0, $realtime + 5000.0, 150.0, 400.0, 5.0, 80.0);
    settle();

    // soft reset while an epoch marker waits
    wrap = model.wrap_time(1);
    ready_at(wrap - 5000.0, 1'b0);
    drive_pulse(1, wrap - 4000.0, 20.0, NEVER, SOFT);
    drive_pulse(2, wrap + 2000.0, 20.0, NEVER, SOFT);
    drive_t0(wrap + 3000.0);
    wait_until(wrap + 5000.0);
    expect_register(REG_MARKERS_WAITING, 16'd1, "MARKERS_WAITING");
    cut_pending = 1'b1;
    spi_write(REG_CONTROL, 16'h0003);
    expect_register(REG_MARKERS_WAITING, 16'd1, "MARKERS_WAITING after the soft reset");
    expect_register(REG_EPOCH, 16'd1, "EPOCH after the soft reset");
    drive_pulse(3, $realtime + 500.0, 20.0);
    drive_pulse(4, $realtime + 700.0, 2000.0);
    ready_at(wrap + 20000.0, 1'b1);
    settle();
    expect_register(REG_MARKERS_WAITING, 16'd0, "MARKERS_WAITING");

    // soft reset and rst_n together
    spi_write(REG_DEAD_TIME, 16'd7);
    fork
      spi_write(REG_CONTROL, 16'h0003);
      begin
        wait_spi_edge(24);
        repeat (4) @(posedge clk);
        #(0.3 * model.period);
        assert_reset();
        repeat (5) @(posedge clk);
        #(0.4 * model.period);
        release_reset();
        drive_pulse(0, model.reset_end_time + 1.0, 15.0);
      end
    join
    expect_register(REG_DEAD_TIME, 16'd0, "DEAD_TIME after soft reset and rst_n");
    expect_register(REG_EPOCH, 16'd0, "EPOCH after soft reset and rst_n");
    expect_register(REG_MARKERS_WAITING, 16'd0, "MARKERS_WAITING after soft reset and rst_n");
    calibrate(16'hFFFE);
    wait_calibrated();
    settle();
  endtask

  // MEMORY TEST
  task automatic watch_memory_test(realtime start, output realtime done_time);
    realtime limit = start + (BIST_CYCLES + 2000) * model.period;
    bist_done_expect = 2;
    repeat (10) @(posedge clk);
    no_packets = 1'b1;
    cut_pending = 1'b1;
    expect_first = (beat_count != 0);
    repeat (10) @(posedge clk);
    bist_done_expect = 0;
    wait_until(start + (BIST_CYCLES - 500) * model.period);
    bist_done_expect = 2;
    while (!bist_done && $realtime < limit)
      @(negedge clk);
    done_time = $realtime;
    if (!bist_done)
      model.fail("bist_done never rose");
    $display("FIGURE bist_cycles %0.0f", (done_time - start) / model.period);
    if (done_time - start > (BIST_CYCLES + 500) * model.period)
      model.fail($sformatf("memory test took %0.0f cycles", (done_time - start) / model.period));
    bist_done_expect = 1;
    repeat (2) @(posedge clk);
    no_packets = 1'b0;
  endtask

  task automatic test_bist();
    realtime start;
    realtime bist_start;
    realtime done_time;
    realtime wrap;
    int      sure;
    int      edge_count;
    start_run();
    settle();
    expect_register(REG_STATUS, 16'h0000, "STATUS cutoff the memory test");

    // loaded FIFOs and a stream of hits across the start
    start = $realtime + 500.0;
    set_ready(1'b0);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int k = 0; k < 20; k++)
        if (channel != 3 && channel != 12)
          drive_pulse(channel, start + 100.0 * k + 1.7 * channel, 20.0, NEVER, BIST_LOST);
    bist_start = model.edge_time(model.edge_at_or_after(start + 4000.0)) + 0.35 * model.period;
    for (int k = 0; k < 120; k++) begin
      realtime rise = start + 300.0 * k;
      int      reason;
      if (rise + 20.0 < bist_start - 200.0)
        reason = BIST_LOST;
      else if (rise + 20.0 < bist_start + 300.0)
        reason = BIST_EDGE;
      else
        reason = BIST;
      drive_pulse(3, rise, 20.0, NEVER, reason);
      drive_pulse(12, rise + 7.7, 20.0, NEVER, reason);
    end
    drive_t0(bist_start + 20000.0);

    wait_until(bist_start);
    bist_en = 1'b1;
    fork
      watch_memory_test(bist_start, done_time);
      begin
        ready_at(bist_start + 1000.0, 1'b1);
        wait_until(bist_start + 5000.0);
        bist_en = 1'b0;
        wait_until(bist_start + 30000.0);
        bist_en = 1'b1;
        expect_register(REG_STATUS, 16'h0004, "STATUS during the memory test");
        expect_register(REG_FIFO_LEVEL + 7'd3, 16'h0000, "FIFO_LEVEL[3] during the memory test");
        expect_register(REG_MARKERS_WAITING, 16'h0000, "MARKERS_WAITING");
      end
    join
    expect_register(REG_STATUS, 16'h0001, "STATUS after the memory test");
    sure = model.count_pulses(3, BIST, 1'b0);
    edge_count = model.count_pulses(3, BIST_EDGE, 1'b0);
    expect_register_range(REG_FULL_DROPS + 7'd3, sure, sure + edge_count, "FULL_DROPS[3]");
    expect_register_range(REG_FULL_DROPS + 7'd12, sure, sure + edge_count, "FULL_DROPS[12]");
    expect_register(REG_FULL_DROPS + 7'd0, 16'h0000, "FULL_DROPS[0]");

    // normal traffic after bist_done
    random_traffic(16'hFFFF, $realtime + 1000.0, $realtime + 10000.0, 60.0, 400.0, 5.0, 150.0);
    settle();

    // memory test while an epoch marker waits
    bist_en = 1'b0;
    wrap = model.wrap_time(1);
    random_traffic(16'hFFFF, wrap - 40000.0, wrap - 10000.0, 200.0, 2000.0, 5.0, 150.0);
    bist_start = model.edge_time(model.edge_at_or_after(wrap + 1000.0)) + 0.6 * model.period;
    wait_until(bist_start);
    bist_en = 1'b1;
    fork
      watch_memory_test(bist_start, done_time);
      begin
        wait_until(bist_start + 2000.0);
        bist_en = 1'b0;
        wait_until(bist_start + 3000.0);
        bist_en = 1'b1;
        wait_until(bist_start + 10000.0);
        expect_register(REG_MARKERS_WAITING, 16'd1, "MARKERS_WAITING during the memory test");
        expect_register(REG_STATUS, 16'h0004, "STATUS during the memory test");
        expect_register(REG_EPOCH, 16'd1, "EPOCH during the memory test");
      end
    join
    random_traffic(16'hFFFF, $realtime + 1000.0, $realtime + 6000.0, 60.0, 400.0, 5.0, 150.0);
    settle();
    expect_register(REG_STATUS, 16'h0001, "STATUS after the memory test");
    expect_register(REG_MARKERS_WAITING, 16'd0, "MARKERS_WAITING");
  endtask

  // FULL FIFO, DEAD TIME, SATURATION AND ENABLES
  task automatic test_fifo_full();
    realtime start;
    realtime fall;
    longint  first;
    real     scale = model.period / 10.0;
    start_run();
    settle();

    // falling edge of one pulse and rising edge of the next in one clk cycle
    first = model.edge_at_or_after($realtime + 300.0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      fall = model.edge_time(first + 2 * channel) + (0.3 + 0.35 * channel) * scale;
      drive_pulse(channel, fall - 40.0, 40.0);
      drive_pulse(channel, fall + 4.05 + 0.02 * channel, 40.0);
    end

    // both edges of one pulse in one clk cycle
    first = first + 60;
    for (int channel = 0; channel < CHANNELS; channel++)
      drive_pulse(channel, model.edge_time(first + 2 * channel) + (0.3 + 0.3 * channel) * scale, 4.1 + 0.05 * channel);
    settle();

    // both channels of one SRAM writing in the same cycle
    start = $realtime + 300.0;
    for (int k = 0; k < 20; k++) begin
      drive_pulse(4, start + 200.0 * k, 30.0 + k);
      drive_pulse(5, start + 200.0 * k, 30.0 + k);
      drive_pulse(0, start + 200.0 * k + 51.3, 20.0);
      drive_pulse(1, start + 200.0 * k + 51.3, 20.0);
      drive_pulse(14, start + 200.0 * k + 99.9, 12.0);
      drive_pulse(15, start + 200.0 * k + 99.9, 12.0);
    end
    settle();

    // 600 hits into channel 4 while out_ready is low
    start = $realtime + 1000.0;
    set_ready(1'b0);
    for (int k = 0; k < 600; k++)
      drive_pulse(4, start + 50.0 * k, 12.0, (k < CHANNEL_WORDS) ? MUST : NEVER, (k < CHANNEL_WORDS) ? NO_DROP : FULL);
    for (int k = 0; k < 100; k++)
      drive_pulse(5, start + 300.0 * k, 20.0);
    wait_until(start + 32000.0);
    expect_register(REG_FIFO_LEVEL + 7'd4, 16'(SRAM_WORDS), "FIFO_LEVEL[4] while full");
    expect_register(REG_FIFO_LEVEL + 7'd5, 16'd98, "FIFO_LEVEL[5]");
    expect_register(REG_FULL_DROPS + 7'd4, 16'd86, "FULL_DROPS[4]");
    expect_register(REG_FULL_DROPS + 7'd5, 16'd0, "FULL_DROPS[5]");
    set_ready(1'b1);
    settle();
    expect_register(REG_FIFO_LEVEL + 7'd4, 16'd0, "FIFO_LEVEL[4] after draining");
    expect_register(REG_FULL_DROPS + 7'd4, 16'd86, "FULL_DROPS[4]");

    // dead time of 20 cycles
    spi_write(REG_DEAD_TIME, 16'd20);
    start = $realtime + 1000.0;
    fall = start + 30.0;
    drive_pulse(7, start, 30.0);
    drive_pulse(7, fall + 100.0, 30.0, NEVER, DEAD);
    drive_pulse(7, fall + 260.0, 30.0);
    fall = fall + 290.0;
    drive_pulse(7, fall + 150.0, 30.0, NEVER, DEAD);
    drive_pulse(7, fall + 300.0, 30.0);
    for (int k = 0; k < 6; k++)
      drive_pulse(8, start + 120.0 * k, 20.0, (k % 2 == 0) ? MUST : NEVER, (k % 2 == 0) ? NO_DROP : DEAD);
    settle();
    expect_register(REG_DEAD_DROPS + 7'd7, 16'd2, "DEAD_DROPS[7]");
    expect_register(REG_DEAD_DROPS + 7'd8, 16'd3, "DEAD_DROPS[8]");

    // dead time of 255 cycles
    spi_write(REG_DEAD_TIME, 16'd255);
    start = $realtime + 1000.0;
    drive_pulse(9, start, 20.0);
    drive_pulse(9, start + 20.0 + 2400.0, 20.0, NEVER, DEAD);
    drive_pulse(9, start + 20.0 + 2700.0, 20.0);
    settle();
    expect_register(REG_DEAD_DROPS + 7'd9, 16'd1, "DEAD_DROPS[9]");

    // dead time off
    spi_write(REG_DEAD_TIME, 16'd0);
    start = $realtime + 500.0;
    for (int k = 0; k < 10; k++)
      drive_pulse(7, start + 40.0 * k, 10.0);
    settle();
    expect_register(REG_DEAD_DROPS + 7'd7, 16'd2, "DEAD_DROPS[7]");

    // saturated widths
    start = $realtime + 500.0;
    drive_pulse(10, start, 3000.0);
    drive_pulse(10, start + 3100.0, 20.0);
    drive_pulse(11, start + 10.0, 2600.0);
    drive_pulse(12, start + 20.0, 2550.0);
    drive_pulse(13, start + 30.0, 2700.0);
    drive_pulse(13, start + 2800.0, 40.0);
    settle();

    // channel enables
    spi_write(REG_CHANNEL_ENABLE, 16'h1FFF);
    start = $realtime + 500.0;
    drive_pulse(13, start, 20.0, NEVER, DISABLED);
    drive_pulse(14, start + 100.0, 20.0, NEVER, DISABLED);
    drive_pulse(15, start + 200.0, 6000.0, NEVER, DISABLED);
    drive_pulse(12, start + 300.0, 20.0);
    wait_until(start + 1000.0);
    spi_write(REG_CHANNEL_ENABLE, 16'hFFFF);
    start = start + 6300.0;
    drive_pulse(15, start, 20.0);
    drive_pulse(13, start + 100.0, 20.0);
    drive_pulse(14, start + 100.0, 5000.0);
    wait_until(start + 1000.0);
    spi_write(REG_CHANNEL_ENABLE, 16'hBFFF);
    drive_pulse(14, start + 5300.0, 20.0, NEVER, DISABLED);
    settle();
    spi_write(REG_CHANNEL_ENABLE, 16'hFFFF);
    drive_pulse(14, $realtime + 500.0, 20.0);
    settle();
  endtask

  // SPI
  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] expected;
    realtime     start;
    logic [15:0] patterns[5] = '{16'hA5A5, 16'h5A5A, 16'h0000, 16'h8001, 16'hFFFF};
    logic [6:0]  unlisted[8] = '{7'h09, 7'h0A, 7'h0B, 7'h0F, 7'h41, 7'h42, 7'h43, 7'h7F};
    int          short_frames[6] = '{23, 20, 16, 9, 8, 3};
    logic [6:0]  scan[22] = '{7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h05, 7'h06, 7'h07, 7'h08, 7'h09, 7'h0C,
                              7'h10, 7'h1F, 7'h20, 7'h2A, 7'h2F, 7'h30, 7'h35, 7'h3F, 7'h40, 7'h55, 7'h7F};

    // reset values
    foreach (scan[i]) begin
      case (scan[i])
        7'h00:   expected = CHIP_ID;
        7'h01:   expected = 16'h0002;
        7'h02:   expected = 16'hFFFF;
        default: expected = 16'h0000;
      endcase
      expect_register(scan[i], expected, $sformatf("register 0x%02h after reset", scan[i]));
    end

    // writes and read-back
    spi_write(REG_CONTROL, 16'h0000);
    expect_register(REG_CONTROL, 16'h0000, "CONTROL");
    spi_write(REG_CONTROL, 16'hFFFE);
    expect_register(REG_CONTROL, 16'h0002, "CONTROL");
    foreach (patterns[i]) begin
      spi_write(REG_CHANNEL_ENABLE, patterns[i]);
      expect_register(REG_CHANNEL_ENABLE, patterns[i], "CHANNEL_ENABLE");
    end
    spi_write(REG_DEAD_TIME, 16'hFFFF);
    expect_register(REG_DEAD_TIME, 16'h00FF, "DEAD_TIME");
    spi_write(REG_DEAD_TIME, 16'h1234);
    expect_register(REG_DEAD_TIME, 16'h0034, "DEAD_TIME");

    // read-only and unlisted addresses
    spi_write(REG_ID, 16'h1234);
    spi_write(REG_STATUS, 16'hFFFF);
    spi_write(REG_EPOCH, 16'hFFFF);
    spi_write(REG_AGE_DROPS, 16'hFFFF);
    spi_write(REG_T0_DROPS, 16'hFFFF);
    spi_write(REG_MARKERS_WAITING, 16'hFFFF);
    spi_write(REG_FIFO_LEVEL + 7'd3, 16'hFFFF);
    spi_write(REG_FULL_DROPS + 7'd5, 16'hFFFF);
    spi_write(REG_DEAD_DROPS + 7'd9, 16'hFFFF);
    foreach (unlisted[i]) begin
      spi_write(unlisted[i], 16'hBEEF);
      expect_register(unlisted[i], 16'h0000, $sformatf("unlisted address 0x%02h", unlisted[i]));
    end
    expect_register(REG_ID, CHIP_ID, "ID");
    expect_register(REG_STATUS, 16'h0000, "STATUS");
    expect_register(REG_EPOCH, 16'h0000, "EPOCH");
    expect_register(REG_AGE_DROPS, 16'h0000, "AGE_DROPS");
    expect_register(REG_T0_DROPS, 16'h0000, "T0_DROPS");
    expect_register(REG_MARKERS_WAITING, 16'h0000, "MARKERS_WAITING");
    expect_register(REG_FIFO_LEVEL + 7'd3, 16'h0000, "FIFO_LEVEL[3]");
    expect_register(REG_FULL_DROPS + 7'd5, 16'h0000, "FULL_DROPS[5]");
    expect_register(REG_DEAD_DROPS + 7'd9, 16'h0000, "DEAD_DROPS[9]");
    expect_register(REG_CONTROL, 16'h0002, "CONTROL after writes elsewhere");
    expect_register(REG_CHANNEL_ENABLE, 16'hFFFF, "CHANNEL_ENABLE after writes elsewhere");
    expect_register(REG_DEAD_TIME, 16'h0034, "DEAD_TIME after writes elsewhere");

    // frames that end early, and extra clocks
    foreach (short_frames[i]) begin
      spi_write(REG_CHANNEL_ENABLE, 16'h1111, short_frames[i]);
      expect_register(REG_CHANNEL_ENABLE, 16'hFFFF, $sformatf("CHANNEL_ENABLE after a %0d-edge frame",
                                                              short_frames[i]));
    end
    spi_write(REG_CHANNEL_ENABLE, 16'h3C3C, 32);
    expect_register(REG_CHANNEL_ENABLE, 16'h3C3C, "CHANNEL_ENABLE after a 32-edge frame");
    spi_read(REG_CHANNEL_ENABLE, value, 40);
    if (value !== 16'h3C3C)
      model.fail($sformatf("40-edge read gives 0x%04h", value));
    spi_write(REG_CHANNEL_ENABLE, 16'hFFFF);
    spi_write(REG_DEAD_TIME, 16'h0000);

    // counters and levels at their own addresses
    calibrate(16'hFFFF);
    wait_calibrated();
    settle();
    spi_write(REG_DEAD_TIME, 16'd10);
    start = $realtime + 300.0;
    for (int k = 0; k < 6; k++)
      drive_pulse(9, start + 60.0 * k, 10.0, (k % 2 == 0) ? MUST : NEVER, (k % 2 == 0) ? NO_DROP : DEAD);
    settle();
    expect_register(REG_DEAD_DROPS + 7'd9, 16'd3, "DEAD_DROPS[9]");
    expect_register(REG_DEAD_DROPS + 7'd8, 16'd0, "DEAD_DROPS[8]");
    expect_register(REG_DEAD_DROPS + 7'd1, 16'd0, "DEAD_DROPS[1]");
    spi_write(REG_DEAD_TIME, 16'd0);
    set_ready(1'b0);
    start = $realtime + 300.0;
    for (int k = 0; k < 10; k++)
      drive_pulse(6, start + 100.0 * k, 20.0);
    wait_until(start + 2000.0);
    expect_register(REG_FIFO_LEVEL + 7'd6, 16'd8, "FIFO_LEVEL[6]");
    expect_register(REG_FIFO_LEVEL + 7'd7, 16'd0, "FIFO_LEVEL[7]");
    expect_register(REG_FIFO_LEVEL + 7'd2, 16'd0, "FIFO_LEVEL[2]");
    set_ready(1'b1);
    settle();

    // CHANNEL_ENABLE written during a hit
    start = $realtime + 300.0;
    drive_pulse(2, start, 4000.0);
    wait_until(start + 100.0);
    spi_write(REG_CHANNEL_ENABLE, 16'hFFFB);
    drive_pulse(2, $realtime + 4000.0, 20.0, NEVER, DISABLED);
    settle();
    spi_write(REG_CHANNEL_ENABLE, 16'hFFFF);
    start = $realtime + 300.0;
    drive_pulse(2, start, 2500.0);
    wait_until(start + 100.0);
    spi_write(REG_DEAD_TIME, 16'd200);
    drive_pulse(2, start + 3500.0, 20.0, NEVER, DEAD);
    settle();
    expect_register(REG_DEAD_DROPS + 7'd2, 16'd1, "DEAD_DROPS[2]");
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    realtime start;
    realtime stop_time;
    start_run();
    settle();

    start = $realtime + 300.0;
    stop_time = start + 60000.0;
    random_traffic(16'hFFFF, start, stop_time - 4000.0, 60.0, 500.0, 5.0, 200.0);
    wait_until(start + 3000.0);
    while ($realtime < stop_time) begin
      int choice = model.random_int(0, 19);
      int length;
      if (choice < 12)
        length = model.random_int(1, 4);
      else if (choice < 18)
        length = model.random_int(5, 30);
      else
        length = model.random_int(40, 200);
      between_clocks(model.random_real(0.05, 0.45));
      out_ready = ~out_ready;
      repeat (length - 1) @(posedge clk);
    end
    set_ready(1'b1);
    settle();
  endtask

  // SATURATION CLOSE
  // Pulses end a few cycles before the 264-cycle limit or just after it (offsets in cycles), and each is
  // followed by a rising edge four bins after or before the end of its dead time.
  task automatic test_saturation();
    real         limit_offsets[10] = '{-6.0, -5.0, -4.0, -3.0, -2.0, -1.0, -0.25, 0.25, 1.0, 3.0};
    real         short_dead_offsets[6] = '{-6.0, -3.0, -1.0, -0.25, 0.25, 1.0};
    int          dead_times[2] = '{12, 2};
    int          long_pulse[$];
    int          follower[$];
    bit          follower_kept[$];
    real         case_offset[$];
    int          case_dead[$];
    int          drops[CHANNELS];
    logic [15:0] baseline[CHANNELS];
    logic [15:0] value;
    int          checks = 0;
    start_run();
    settle();

    for (int channel = 0; channel < CHANNELS; channel++) begin
      drops[channel] = 0;
      read_register(REG_DEAD_DROPS + 7'(channel), baseline[channel]);
    end

    foreach (dead_times[phase]) begin
      realtime dead_ns = dead_times[phase] * model.period;
      int      cases = (phase == 0) ? $size(limit_offsets) : $size(short_dead_offsets);
      int      first_case = long_pulse.size();
      longint  first;
      spi_write(REG_DEAD_TIME, 16'(dead_times[phase]));
      first = model.edge_at_or_after($realtime + 300.0);

      for (int n = 0; n < 2 * cases; n++) begin
        int      channel = n % CHANNELS;
        real     offset = (phase == 0) ? limit_offsets[n % cases] : short_dead_offsets[n % cases];
        bit      kept = n < cases;
        real     fraction = 0.137 * n + 0.05 + 0.5 * phase;
        realtime rise;
        realtime fall;
        realtime follower_rise;
        rise = model.edge_time(first + 350 * (n / CHANNELS) + 3 * channel)
               + model.period * (fraction - $floor(fraction));
        fall = rise + (CLOSE_CYCLES + offset) * model.period;
        follower_rise = model.pulse_end(rise, fall) + dead_ns + (kept ? 4.0 : -4.0) * model.bin;
        long_pulse.push_back(model.pulses.size());
        drive_pulse(channel, rise, fall - rise);
        follower.push_back(model.pulses.size());
        drive_pulse(channel, follower_rise, 4.0 * model.period, MAY, kept ? NO_DROP : DEAD);
        follower_kept.push_back(kept);
        case_offset.push_back(offset);
        case_dead.push_back(dead_times[phase]);
        if (!kept)
          drops[channel]++;
      end
      settle();

      for (int n = first_case; n < long_pulse.size(); n++) begin
        string what;
        if (case_offset[n] < 0.0)
          what = $sformatf("channel %0d pulse ending %0.2f cycles before the limit", model.pulses[long_pulse[n]].source,
                           -case_offset[n]);
        else
          what = $sformatf("channel %0d pulse ending %0.2f cycles after the limit", model.pulses[long_pulse[n]].source,
                           case_offset[n]);
        what = $sformatf("%s, DEAD_TIME %0d", what, case_dead[n]);
        checks += 3;
        if (!model.pulses[long_pulse[n]].delivered)
          model.fail($sformatf("%s: its word never arrived", what));
        else if (model.pulses[long_pulse[n]].reported_width != WIDTH_LIMIT)
          model.fail($sformatf("%s: width %0d, expected 4095", what, model.pulses[long_pulse[n]].reported_width));
        if (follower_kept[n] && !model.pulses[follower[n]].delivered)
          model.fail($sformatf("%s: rising edge four bins after the end of its dead time was dropped", what));
        if (!follower_kept[n] && model.pulses[follower[n]].delivered)
          model.fail($sformatf("%s: rising edge four bins before the end of its dead time was accepted", what));
      end
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(REG_DEAD_DROPS + 7'(channel), value);
      checks++;
      if (int'(value) != int'(baseline[channel]) + drops[channel])
        model.fail($sformatf("DEAD_DROPS[%0d] rose by %0d, expected %0d", channel, int'(value) - int'(baseline[channel]),
                             drops[channel]));
    end
    spi_write(REG_DEAD_TIME, 16'd0);

    $display("FIGURE saturation_checks %0d", checks);
    if (checks != 3 * long_pulse.size() + CHANNELS || long_pulse.size() != 32)
      model.fail($sformatf("saturation test made %0d checks on %0d cases", checks, long_pulse.size()));
  endtask

  // SHORT PULSES
  // Pulses of one to three cycles and shorter, at 32 phases across one period on seven channels,
  // with channels 2 and 3 of one SRAM nine cycles apart.
  task automatic test_short_pulses();
    real    widths[7] = '{4.1, 6.9, 9.7, 10.0, 10.3, 20.0, 30.0};
    int     channels[7] = '{2, 3, 6, 9, 11, 12, 15};
    int     sweep[$];
    int     checks = 0;
    real    worst_time = 0.0;
    real    worst_width = 0.0;
    real    scale = model.period / 10.0;
    longint first;
    start_run();
    settle();
    model.time_tolerance = 1.05;

    first = model.edge_at_or_after($realtime + 300.0);
    for (int n = 0; n < 32 * $size(widths); n++) begin
      realtime phase = (0.5 + real'(n % 32)) * model.period / 32.0;
      sweep.push_back(model.pulses.size());
      drive_pulse(channels[n % $size(channels)], model.edge_time(first + 9 * n) + phase, widths[n / 32] * scale);
    end
    settle();

    foreach (sweep[n]) begin
      int  index = sweep[n];
      real time_error;
      real width_error;
      checks++;
      if (!model.pulses[index].delivered) begin
        model.fail($sformatf("channel %0d pulse of %0.2f ns at phase %0.3f ns was not delivered",
                             model.pulses[index].source, model.pulses[index].fall - model.pulses[index].rise,
                             (0.5 + real'(n % 32)) * model.period / 32.0));
        continue;
      end
      time_error = real'(model.pulses[index].reported_time) - (model.pulses[index].rise - model.origin) / model.bin;
      width_error = real'(model.pulses[index].reported_width) -
                    (model.pulses[index].fall - model.pulses[index].rise) / model.bin;
      worst_time = (model.abs_real(time_error) > worst_time) ? model.abs_real(time_error) : worst_time;
      worst_width = (model.abs_real(width_error) > worst_width) ? model.abs_real(width_error) : worst_width;
      checks += 2;
      if (model.abs_real(time_error) > 1.05)
        model.fail($sformatf("channel %0d short pulse at %0.3f ns is %0.2f bins from its time",
                             model.pulses[index].source, model.pulses[index].rise, time_error));
      if (model.abs_real(width_error) > 1.05)
        model.fail($sformatf("channel %0d short pulse at %0.3f ns has width %0d, %0.2f bins off",
                             model.pulses[index].source, model.pulses[index].rise, model.pulses[index].reported_width,
                             width_error));
    end

    $display("FIGURE short_pulse_checks %0d", checks);
    $display("FIGURE short_pulse_worst_time_bins %0.3f", worst_time);
    $display("FIGURE short_pulse_worst_width_bins %0.3f", worst_width);
    if (checks != 3 * sweep.size())
      model.fail($sformatf("short pulse test made %0d checks on %0d pulses", checks, sweep.size()));
  endtask

  // PAIRS ON EVERY CHANNEL
  // Pulses of 4.1 to 5.0 ns whose two edges lie between the same two clk edges, on all 16 channels,
  // 64 on each, five cycles apart, so that the coarse count of their edges takes every value modulo 64.
  task automatic test_pair_bits();
    int     sweep[$];
    int     checks = 0;
    real    scale = model.period / 10.0;
    longint first;
    start_run();
    settle();

    first = model.edge_at_or_after($realtime + 300.0);
    for (int n = 0; n < 64; n++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        realtime phase = (0.4 + 0.27 * real'((7 * n + 3 * channel) % 16)) * scale;
        realtime width = (4.1 + 0.3 * real'((n + channel) % 4)) * scale;
        sweep.push_back(model.pulses.size());
        drive_pulse(channel, model.edge_time(first + 5 * n) + phase, width);
      end
    settle();

    foreach (sweep[n]) begin
      int index = sweep[n];
      checks++;
      if (!model.pulses[index].delivered)
        model.fail($sformatf("channel %0d pulse of %0.2f ns at %0.3f ns, both edges in one cycle, was not delivered",
                             model.pulses[index].source, model.pulses[index].fall - model.pulses[index].rise,
                             model.pulses[index].rise));
    end
    $display("FIGURE pair_bits_checks %0d", checks);
    if (checks != 64 * CHANNELS)
      model.fail($sformatf("pair test made %0d checks", checks));
  endtask

  // DEAD-TIME DROPS PAST 4,095
  // With DEAD_TIME = 255, 67 groups on every channel of one accepted 10 ns pulse and 63 that rise
  // 40.02 ns apart inside its dead time, the last about 39 ns before its end and the next group's pulse
  // 40 ns after it. Each DEAD_DROPS must rise by 4,221, and each accepted pulse must be sent.
  task automatic test_dead_count();
    localparam int GROUPS = 67;
    localparam int INSIDE = 63;
    logic [15:0] baseline[CHANNELS];
    logic [15:0] value;
    realtime     base;
    int          checks = 0;
    start_run();
    settle();

    for (int channel = 0; channel < CHANNELS; channel++)
      read_register(REG_DEAD_DROPS + 7'(channel), baseline[channel]);
    spi_write(REG_DEAD_TIME, 16'd255);
    base = model.edge_time(model.edge_at_or_after($realtime + 300.0)) + 0.35 * model.period;
    for (int group = 0; group < GROUPS; group++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        realtime start = base + real'(group) * 260.0 * model.period + 0.31 * real'(channel);
        drive_pulse(channel, start, model.period);
        for (int k = 1; k <= INSIDE; k++)
          drive_pulse(channel, start + real'(k) * (4.0 * model.period + 0.02), model.period, NEVER, DEAD);
      end
    settle();

    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(REG_DEAD_DROPS + 7'(channel), value);
      checks++;
      if (int'(value) != int'(baseline[channel]) + GROUPS * INSIDE)
        model.fail($sformatf("DEAD_DROPS[%0d] rose by %0d, expected %0d", channel, int'(value) - int'(baseline[channel]),
                             GROUPS * INSIDE));
    end
    spi_write(REG_DEAD_TIME, 16'd0);
    $display("FIGURE dead_count_checks %0d", checks);
  endtask

  // MAIN
  // A run may name several tests separated by commas, which then follow one another.
  string tests[$];

  function automatic realtime test_limit(string name);
    case (name)
      "workload":     return 400000.0;
      "order":        return 900000.0;
      "phase":        return 200000.0;
      "t0":           return 900000.0;
      "stall400":     return 1300000.0;
      "stall700":     return 1600000.0;
      "resets":       return 1000000.0;
      "soft_reset":   return 1000000.0;
      "bist":         return 1000000.0;
      "fifo_full":    return 500000.0;
      "spi":          return 1000000.0;
      "backpressure": return 500000.0;
      "saturation":   return 300000.0;
      "short_pulses": return 200000.0;
      "pair_bits":    return 100000.0;
      "dead_count":   return 400000.0;
      default:        return 0.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "order":        test_order();
      "phase":        test_phase();
      "t0":           test_t0();
      "stall400":     test_stall400();
      "stall700":     test_stall700();
      "resets":       test_resets();
      "soft_reset":   test_soft_reset();
      "bist":         test_bist();
      "fifo_full":    test_fifo_full();
      "spi":          test_spi();
      "backpressure": test_backpressure();
      "saturation":   test_saturation();
      "short_pulses": test_short_pulses();
      "pair_bits":    test_pair_bits();
      "dead_count":   test_dead_count();
      default: ;
    endcase
  endtask

  initial begin
    realtime limit = 0.0;
    int      start = 0;
    for (int source = 0; source < SOURCES; source++) begin
      model.cursor[source] = 0;
      model.last_rise[source] = -1.0e9;
      model.last_fall[source] = -1.0e9;
      model.last_segment[source] = -1;
      model.registered[source] = 0;
    end
    if (!$value$plusargs("period_ns=%f", model.period))
      model.period = 10.0;
    void'($value$plusargs("test=%s", test_name));
    model.verbose = $test$plusargs("verbose");
    model.bin = model.period / BINS_PER_CYCLE;
    model.hold_off_ns = HOLD_OFF_CYCLES * model.period;
    model.age_limit_ns = AGE_LIMIT_CYCLES * model.period;
    model.epoch_ns = real'(EPOCH_BINS) * model.bin;
    fork
      forever #(model.period / 2.0) clk = ~clk;
    join_none

    for (int position = 0; position <= test_name.len(); position++)
      if (position == test_name.len() || test_name[position] == ",") begin
        tests.push_back(test_name.substr(start, position - 1));
        start = position + 1;
      end
    foreach (tests[i]) begin
      if (test_limit(tests[i]) == 0.0) begin
        $display("BENCH FAIL unknown test '%s'", tests[i]);
        $finish;
      end
      limit += test_limit(tests[i]);
    end
    fork
      begin
        #(limit);
        model.fail($sformatf("watchdog: test %s still running at %0.1f us", test_name, $realtime / 1000.0));
        $finish;
      end
    join_none
    model.note($sformatf("test %s, clk period %0.3f ns", test_name, model.period));

    // power-on reset
    #1.0;
    assert_reset();
    repeat (3) @(posedge clk);
    judge_clock = 1'b1;
    repeat (10) @(posedge clk);
    #(0.4 * model.period);
    release_reset();

    foreach (tests[i])
      run_test(tests[i]);
    finish_run();
  end

endmodule
