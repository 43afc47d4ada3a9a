#!/usr/bin/env python3

import argparse
import json
import sys

# SIZES
BIN_NS = 0.625
CYCLE_NS = 10.0
TIME_MASK = (1 << 20) - 1
HALF_WRAP = 1 << 19
WRAP_CYCLES = 1 << 16
WRAP_NS = WRAP_CYCLES * CYCLE_NS
HOLD_OFF_BINS = 300 * 16
AGE_BINS = 30000 * 16
AGE_CYCLES = 30000
SATURATION_CYCLES = 264
SATURATION_BINS = SATURATION_CYCLES * 16
FIFO_WORDS = 514
T0_QUEUE_DEPTH = 4
MARKERS_MAX = 255
SOFT_RESET_CYCLES = 16
BIST_CYCLES = 10300

# LATENCIES (cycles, nominal)
WORD_WRITE_DELAY = 6          # falling edge to SRAM write
CLOSE_WRITE_DELAY = 11        # saturation limit to SRAM write, the close decided up to 8 cycles late
HEAD_DELAY = 4                # SRAM write to head
T0_DELAY = 4                  # t0 edge to t0_valid
SOFT_RESET_DELAY = 3          # SPI write effect to soft reset start
BIST_DELAY = 3                # bist_en edge to start

KIND_EPOCH, KIND_T0, KIND_HIT = 0, 1, 2


def to_bins(ns):
    return int(ns // BIN_NS)


def cycle_of(ns):
    return int(-(-ns // CYCLE_NS))


def earlier(a, b):
    return ((a - b) & TIME_MASK) >> 19 & 1 == 1


def age(now_bins, t):
    return (now_bins - t) & TIME_MASK


class Word:
    def __init__(self, channel, abs_bins, width, write_cycle):
        self.channel = channel
        self.abs_bins = abs_bins
        self.time = abs_bins & TIME_MASK
        self.width = width
        self.write_cycle = write_cycle


class Marker:
    def __init__(self, kind, abs_bins, time, number=0, tag=0):
        self.kind = kind
        self.abs_bins = abs_bins
        self.time = time
        self.number = number
        self.tag = tag
        self.flag = False


class Digitizer:
    def __init__(self, scenario, tie_lower_first=True):
        self.scenario = scenario
        self.tie_lower_first = tie_lower_first
        self.enable = scenario.get("channel_enable", 0xFFFF)
        self.dead_time = scenario.get("dead_time", 0)
        self.t0_enable = scenario.get("t0_enable", 1)
        self.counters = {
            "full_drops": [0] * 16,
            "dead_drops": [0] * 16,
            "age_drops": 0,
            "t0_drops": 0,
        }
        self.packets = []
        self.half_wrap_breaks = 0

    # CHANNELS
    def form_words(self):
        soft = [cycle_of(ns) + SOFT_RESET_DELAY for ns in self.scenario.get("soft_reset", [])]
        by_channel = {}
        for channel, rise, fall in self.scenario.get("pulses", []):
            by_channel.setdefault(channel, []).append((rise, fall))

        words = []
        for channel, pulses in by_channel.items():
            pulses.sort()
            check_pulses(channel, pulses)
            last_trailing = None
            last_cycle = None
            for rise, fall in pulses:
                rise_cycle = rise / CYCLE_NS
                if any(s <= rise_cycle < s + SOFT_RESET_CYCLES for s in soft):
                    continue
                if last_cycle is not None and any(last_cycle < s <= rise_cycle for s in soft):
                    last_trailing = None
                if not self.enable >> channel & 1:
                    continue

                leading = to_bins(rise)
                if last_trailing is not None and self.dead_time:
                    if leading - last_trailing < self.dead_time * 16:
                        self.counters["dead_drops"][channel] += 1
                        continue

                # A pulse of 4224 bins or more ends at its rising edge plus 4224 bins.
                if to_bins(fall) - leading >= SATURATION_BINS:
                    width = 4095
                    last_trailing = leading + SATURATION_BINS
                    write = cycle_of(rise) + SATURATION_CYCLES + CLOSE_WRITE_DELAY
                else:
                    last_trailing = to_bins(fall)
                    width = min(last_trailing - leading, 4095)
                    write = cycle_of(fall) + WORD_WRITE_DELAY
                last_cycle = write

                # A soft reset between the rising edge and the FIFO write loses the word.
                if any(rise_cycle < s <= write for s in soft):
                    last_trailing = None
                    continue
                words.append(Word(channel, leading, width, write))
        words.sort(key=lambda w: (w.write_cycle, w.channel))
        return words

    # MERGER AND PORT
    def run(self):
        words = self.form_words()
        end_cycle = cycle_of(self.scenario.get("end_ns", 0))
        t0_events = sorted(cycle_of(ns) + T0_DELAY for ns in self.scenario.get("t0", []))
        t0_times = {}
        for ns in self.scenario.get("t0", []):
            t0_times.setdefault(cycle_of(ns) + T0_DELAY, []).append(to_bins(ns))
        ready_low = [(cycle_of(a), cycle_of(b)) for a, b in self.scenario.get("ready_low", [])]
        soft = sorted(cycle_of(ns) + SOFT_RESET_DELAY for ns in self.scenario.get("soft_reset", []))
        bist = sorted(cycle_of(ns) + BIST_DELAY for ns in self.scenario.get("bist", []))

        fifo = [[] for _ in range(16)]
        epoch_candidate = None
        epoch_pending = 0
        t0_queue = []
        wraps = 0
        sent_epoch = 0
        port = []
        bist_until = -1
        word_index = 0
        t0_index = 0
        cycle = 0

        while cycle <= end_cycle:
            now = cycle % WRAP_CYCLES
            now_bins = now * 16

            # resets
            if cycle in soft:
                fifo = [[] for _ in range(16)]
                port = []
                self.counters["full_drops"] = [0] * 16
                self.counters["dead_drops"] = [0] * 16
                self.counters["age_drops"] = 0
                self.counters["t0_drops"] = 0
            if cycle in bist:
                if cycle >= bist_until:
                    fifo = [[] for _ in range(16)]
                    port = []
                    bist_until = cycle + BIST_CYCLES
            in_bist = cycle < bist_until
            in_soft = any(s <= cycle < s + SOFT_RESET_CYCLES for s in soft)
            ready = not any(a <= cycle - 1 < b for a, b in ready_low)

            # words into FIFOs
            while word_index < len(words) and words[word_index].write_cycle <= cycle:
                word = words[word_index]
                word_index += 1
                if in_bist:
                    self.counters["full_drops"][word.channel] += 1
                elif len(fifo[word.channel]) >= FIFO_WORDS:
                    self.counters["full_drops"][word.channel] += 1
                else:
                    fifo[word.channel].append(word)

            # epoch markers
            if cycle > 0 and now == 0:
                wraps += 1
                if epoch_candidate is None:
                    epoch_candidate = Marker(KIND_EPOCH, wraps << 20, 0, number=wraps & 0xFFFF)
                elif epoch_pending + 1 < MARKERS_MAX:
                    epoch_pending += 1
                    epoch_candidate.flag = True
            if epoch_candidate is not None and now >= AGE_CYCLES:
                epoch_candidate.flag = True

            # T0 markers
            while t0_index < len(t0_events) and t0_events[t0_index] <= cycle:
                valid_cycle = t0_events[t0_index]
                t0_index += 1
                abs_bins = t0_times[valid_cycle].pop(0)
                if not self.t0_enable:
                    continue
                if len(t0_queue) >= T0_QUEUE_DEPTH:
                    self.counters["t0_drops"] += 1
                    continue
                time = abs_bins & TIME_MASK
                tag = wraps - (1 if (time >> 4) > now else 0)
                t0_queue.append(Marker(KIND_T0, abs_bins, time, tag=tag))
            for entry in t0_queue:
                if age(now_bins, entry.time) >= AGE_BINS:
                    entry.flag = True

            # loop cycle 3
            if cycle % 3 == 2 and not in_bist and not in_soft:
                heads = [f[0] if f and f[0].write_cycle + HEAD_DELAY <= cycle else None for f in fifo]
                self.check_half_wrap(heads)
                winner = self.tree(heads)
                marker = None
                if t0_queue and (epoch_candidate is None or t0_queue[0].tag == sent_epoch):
                    marker = t0_queue[0]
                elif epoch_candidate is not None:
                    marker = epoch_candidate
                expired = [h is not None and age(now_bins, h.time) >= AGE_BINS for h in heads]
                choice = None
                if marker is not None and (marker.flag or winner is None or not earlier(winner.time, marker.time)):
                    choice = marker
                elif winner is not None and not expired[winner.channel]:
                    choice = winner
                if choice is not None and ready and len(port) < 2:
                    eligible = (isinstance(choice, Marker) and choice.flag) or age(now_bins, choice.time) >= HOLD_OFF_BINS
                    if eligible:
                        if isinstance(choice, Word):
                            fifo[choice.channel].pop(0)
                            port.append(self.packet(choice, sent_epoch))
                        elif choice.kind == KIND_T0:
                            t0_queue.pop(0)
                            port.append(self.packet(choice, sent_epoch))
                        else:
                            sent_epoch = choice.number
                            port.append(self.packet(choice, sent_epoch))
                            if epoch_pending:
                                epoch_pending -= 1
                                number = (sent_epoch + 1) & 0xFFFF
                                epoch_candidate = Marker(KIND_EPOCH, (sent_epoch + 1) << 20, 0, number=number)
                                epoch_candidate.flag = epoch_pending > 0 or now >= AGE_CYCLES
                            else:
                                epoch_candidate = None
                for channel, is_expired in enumerate(expired):
                    if is_expired:
                        fifo[channel].pop(0)
                        self.counters["age_drops"] += 1

            # beats
            if port and ready and not in_bist and not in_soft:
                port[0]["beats"] += 1
                if port[0]["beats"] == 3:
                    done = port.pop(0)
                    del done["beats"]
                    self.packets.append(done)

            cycle = self.next_cycle(cycle, fifo, port, epoch_candidate, t0_queue, words, word_index,
                                    t0_events, t0_index, soft, bist, end_cycle)
        return self.packets

    def next_cycle(self, cycle, fifo, port, epoch_candidate, t0_queue, words, word_index,
                   t0_events, t0_index, soft, bist, end_cycle):
        if port or any(fifo) or epoch_candidate is not None or t0_queue:
            return cycle + 1
        events = [end_cycle + 1, (cycle // WRAP_CYCLES + 1) * WRAP_CYCLES]
        if word_index < len(words):
            events.append(words[word_index].write_cycle)
        if t0_index < len(t0_events):
            events.append(t0_events[t0_index])
        events += [c for c in soft + bist if c > cycle]
        return max(cycle + 1, min(events))

    def tree(self, heads):
        level = list(heads)
        while len(level) > 1:
            level = [self.node(level[i], level[i + 1]) for i in range(0, len(level), 2)]
        return level[0]

    def node(self, left, right):
        if left is None:
            return right
        if right is None:
            return left
        if left.time == right.time:
            return left if self.tie_lower_first else right
        return right if earlier(right.time, left.time) else left

    def check_half_wrap(self, heads):
        present = [h.abs_bins for h in heads if h is not None]
        if present and max(present) - min(present) >= HALF_WRAP:
            self.half_wrap_breaks += 1

    @staticmethod
    def packet(item, sent_epoch):
        if isinstance(item, Word):
            return {"type": "hit", "channel": item.channel, "time": item.time, "width": item.width,
                    "epoch": sent_epoch & 0x7F, "abs": item.abs_bins, "beats": 0}
        if item.kind == KIND_T0:
            return {"type": "t0", "time": item.time, "epoch": sent_epoch, "abs": item.abs_bins, "beats": 0}
        return {"type": "epoch", "time": 0, "epoch": item.number, "abs": item.abs_bins, "beats": 0}


def check_pulses(channel, pulses):
    previous = None
    for rise, fall in pulses:
        if fall - rise < 4.0:
            raise ValueError("channel %d: pulse at %.3f ns shorter than 4 ns" % (channel, rise))
        if previous is not None:
            if rise - previous[0] < 40.0 or fall - previous[1] < 40.0 or rise - previous[1] < 4.0:
                raise ValueError("channel %d: pulse at %.3f ns breaks the spacing rules" % (channel, rise))
        previous = (rise, fall)


def payload(packet):
    kind = {"hit": 0, "epoch": 1, "t0": 2}[packet["type"]]
    if kind == 0:
        return kind << 43 | packet["channel"] << 39 | packet["time"] << 19 | packet["width"] << 7 | packet["epoch"]
    return kind << 43 | packet["time"] << 19 | packet["epoch"]


def pack48(packet):
    value = payload(packet)
    high = 0x8000 | (value >> 30 & 0x7FFF)
    middle = value >> 15 & 0x7FFF
    low = value & 0x7FFF
    return high << 32 | middle << 16 | low


def simulate(scenario, tie_lower_first=True):
    digitizer = Digitizer(scenario, tie_lower_first)
    packets = digitizer.run()
    return packets, digitizer


# SELF-TEST
def order_key(packet):
    rank = {"epoch": KIND_EPOCH, "t0": KIND_T0, "hit": KIND_HIT}[packet["type"]]
    return (packet["abs"], rank, packet.get("channel", 0))


def assert_in_order(name, packets):
    keys = [order_key(p) for p in packets]
    for i in range(1, len(keys)):
        if keys[i] < keys[i - 1]:
            raise AssertionError("%s: packet %d %s sent after %s" % (name, i, packets[i], packets[i - 1]))


def hits(packets, channel=None):
    return [p for p in packets if p["type"] == "hit" and (channel is None or p["channel"] == channel)]


def index_of(packets, predicate):
    for i, p in enumerate(packets):
        if predicate(p):
            return i
    raise AssertionError("packet not found")


def case_dr1(mutate):
    wrap = WRAP_NS
    scenario = {"pulses": [[3, 1000.0, 1400.0], [6, 1100.0, 1130.0], [2, wrap - 50.0, wrap + 50.0],
                           [9, wrap + 20.0, wrap + 40.0]],
                "end_ns": wrap + 20000.0}
    packets, _ = simulate(scenario, not mutate)
    assert_in_order("DR-1", packets)
    assert [p["channel"] for p in hits(packets)] == [3, 6, 2, 9]
    marker = index_of(packets, lambda p: p["type"] == "epoch")
    assert index_of(packets, lambda p: p.get("channel") == 2) < marker < index_of(packets, lambda p: p.get("channel") == 9)
    assert hits(packets, 3)[0]["width"] == to_bins(1400.0) - to_bins(1000.0)


def case_dr4(mutate):
    pulses = []
    for channel in range(4):
        for k in range(5):
            rise = 2000.0 + 300.0 * k + 37.0 * channel
            pulses.append([channel, rise, rise + 20.0 + 10.0 * channel])
    scenario = {"pulses": pulses, "t0": [2800.0, 2000.0 + 300.0 * 3 + 37.0], "end_ns": 12000.0}
    packets, _ = simulate(scenario, not mutate)
    assert_in_order("DR-4", packets)
    t0 = [p for p in packets if p["type"] == "t0"]
    assert len(t0) == 2 and len(hits(packets)) == 20
    tied = index_of(packets, lambda p: p["type"] == "t0" and p["abs"] == to_bins(2937.0))
    assert packets[tied + 1].get("channel") == 1 and packets[tied + 1]["abs"] == to_bins(2937.0)


def case_dr5(mutate):
    pulses = [[0, 100.0 + 40.0 * k, 110.0 + 40.0 * k] for k in range(512)]
    pulses.append([1, 405000.0, 405050.0])
    scenario = {"pulses": pulses, "ready_low": [[0.0, 400000.0]], "end_ns": 420000.0}
    packets, digitizer = simulate(scenario, not mutate)
    assert_in_order("DR-5", packets)
    assert digitizer.counters["age_drops"] == 512
    assert [p["channel"] for p in hits(packets)] == [1]
    assert digitizer.half_wrap_breaks == 0


def case_sticky(mutate):
    wrap = WRAP_NS
    hit_time = wrap + 350000.0
    scenario = {"pulses": [[4, hit_time, hit_time + 60.0]], "ready_low": [[wrap - 5000.0, hit_time + 4000.0]],
                "end_ns": hit_time + 20000.0}
    packets, _ = simulate(scenario, not mutate)
    assert_in_order("second review case 2", packets)
    assert [p["type"] for p in packets] == ["epoch", "hit"]
    assert packets[1]["epoch"] == 1


def case_t0_before_wrap(mutate):
    wrap = WRAP_NS
    scenario = {"t0": [wrap - 20.0, wrap + 200.0], "pulses": [[5, wrap - 10.0, wrap + 30.0]],
                "end_ns": wrap + 10000.0}
    packets, _ = simulate(scenario, not mutate)
    assert_in_order("second review case 4", packets)
    assert [p["type"] for p in packets] == ["t0", "hit", "epoch", "t0"]
    assert packets[0]["epoch"] == 0 and packets[3]["epoch"] == 1


def case_long_stall_t0(mutate):
    wrap = WRAP_NS
    scenario = {"t0": [100000.0, 101000.0, 102000.0], "ready_low": [[90000.0, wrap + 340000.0]],
                "pulses": [[7, wrap + 60000.0, wrap + 60100.0], [7, wrap + 330000.0, wrap + 330100.0]],
                "end_ns": wrap + 360000.0}
    packets, _ = simulate(scenario, not mutate)
    assert_in_order("T0 after a stall past the next wrap", packets)
    assert [p["type"] for p in packets] == ["t0", "t0", "t0", "epoch", "hit", "hit"]


def case_keep_markers(mutate):
    wrap = WRAP_NS
    for name, key in (("soft reset", "soft_reset"), ("memory test", "bist")):
        scenario = {"ready_low": [[wrap - 2000.0, wrap + 10000.0]], key: [wrap + 1000.0],
                    "pulses": [[8, wrap + 150000.0, wrap + 150200.0]], "end_ns": wrap + 170000.0}
        packets, _ = simulate(scenario, not mutate)
        assert_in_order("second review case 5, " + name, packets)
        assert [p["type"] for p in packets] == ["epoch", "hit"], name
        assert packets[1]["time"] == to_bins(wrap + 150000.0) & TIME_MASK


def case_parallel_drops(mutate):
    pulses = []
    for channel in range(14):
        for k in range(512):
            rise = 200.0 + 40.0 * k + 1.5 * channel
            pulses.append([channel, rise, rise + 8.0])
    pulses.append([15, 405000.0, 405100.0])
    scenario = {"pulses": pulses, "ready_low": [[0.0, 400000.0]], "end_ns": 420000.0}
    packets, digitizer = simulate(scenario, not mutate)
    assert_in_order("second review case 6", packets)
    assert digitizer.counters["age_drops"] == 14 * 512
    assert [p["channel"] for p in hits(packets)] == [15]
    assert digitizer.half_wrap_breaks == 0


def case_ties(mutate):
    wrap = WRAP_NS
    scenario = {"pulses": [[5, 3000.0, 3100.0], [2, 3000.0, 3050.0], [11, wrap, wrap + 40.0]],
                "t0": [3000.0, wrap], "end_ns": wrap + 10000.0}
    packets, _ = simulate(scenario, not mutate)
    assert_in_order("ties", packets)
    assert [(p["type"], p.get("channel")) for p in packets] == [
        ("t0", None), ("hit", 2), ("hit", 5), ("epoch", None), ("t0", None), ("hit", 11)]


def case_saturation_close(mutate):
    dead_time = 12
    pulses = []
    expected_drops = [0] * 16
    expected_kept = []
    for channel, before in enumerate((60.0, 40.0, 20.0, 10.0, 2.5, -2.5, -10.0, -30.0)):
        for attempt, kept in enumerate((True, False)):
            rise = 1000.0 + 5000.0 * attempt + 30.0 * channel + 0.37 * channel
            fall = rise + SATURATION_CYCLES * CYCLE_NS - before
            end = min(fall, rise + SATURATION_CYCLES * CYCLE_NS)
            follower = end + dead_time * CYCLE_NS + (2.5 if kept else -2.5)
            pulses.append([channel, rise, fall])
            pulses.append([channel, follower, follower + 40.0])
            if kept:
                expected_kept.append((channel, to_bins(follower)))
            else:
                expected_drops[channel] += 1
    scenario = {"pulses": pulses, "dead_time": dead_time, "end_ns": 20000.0}
    packets, digitizer = simulate(scenario, not mutate)
    assert_in_order("saturation close", packets)
    assert digitizer.counters["dead_drops"] == expected_drops, digitizer.counters["dead_drops"]
    followers = [(p["channel"], p["abs"]) for p in hits(packets) if p["width"] != 4095]
    assert sorted(followers) == sorted(expected_kept), followers
    assert len([p for p in hits(packets) if p["width"] == 4095]) == 16


def case_full_fifo(mutate):
    pulses = [[6, 500.0 + 50.0 * k, 520.0 + 50.0 * k] for k in range(600)]
    scenario = {"pulses": pulses, "ready_low": [[0.0, 40000.0]], "end_ns": 80000.0}
    packets, digitizer = simulate(scenario, not mutate)
    assert_in_order("full FIFO", packets)
    assert len(hits(packets, 6)) == FIFO_WORDS
    assert digitizer.counters["full_drops"][6] == 600 - FIFO_WORDS


CASES = [
    ("DR-1 long and short pulses, wrap", case_dr1),
    ("DR-4 T0 among stored hits", case_dr4),
    ("DR-5 400 us stall", case_dr5),
    ("second review case 2, marker waits 350 us", case_sticky),
    ("second review case 4, T0 before a wrap", case_t0_before_wrap),
    ("T0 markers across a stall past a wrap", case_long_stall_t0),
    ("second review case 5, markers kept", case_keep_markers),
    ("second review case 6, parallel age drops", case_parallel_drops),
    ("ties", case_ties),
    ("full FIFO", case_full_fifo),
    ("saturation close and dead time", case_saturation_close),
]


def self_test(mutate):
    failed = 0
    for name, case in CASES:
        try:
            case(mutate)
            print("PASS  " + name)
        except AssertionError as error:
            failed += 1
            print("FAIL  %s: %s" % (name, error))
    print("%d of %d cases failed" % (failed, len(CASES)))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--mutate", action="store_true", help="break the tie rule (higher channel first)")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.mutate)
    if not args.scenario:
        parser.error("give a scenario file or --self-test")
    with open(args.scenario) as handle:
        scenario = json.load(handle)
    packets, digitizer = simulate(scenario, not args.mutate)
    for packet in packets:
        fields = " ".join("%s=%s" % (k, packet[k]) for k in ("type", "channel", "time", "width", "epoch") if k in packet)
        print("%012x %s" % (pack48(packet), fields))
    print("counters " + json.dumps(digitizer.counters))
    return 0


if __name__ == "__main__":
    sys.exit(main())
