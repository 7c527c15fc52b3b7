#!/usr/bin/env python3
# Channelizer reference model

import argparse
import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fft import bitrev6, fft64  # noqa: E402

BLOCK = 64
FILTER_FORMAT = {3: (16, 13), 4: (16, 13), 5: (12, 9)}
FILTER_WIDTH = 18
SAMPLE_WIDTH = 16
MAX_SCALE = 8
PACKET_SAMPLES = 64
PACKET_BEATS = 35
HEADER = 0x14500046
TRAILER = (1 << 31) | (1 << 24)
PARAM_WORDS = 16
SET_WORDS = 128

# Every filter output below this magnitude keeps the FFT clear of saturation
FFT_SAFE = 1 << 16

# A restart clears the FFT, so the frame of the last whole block is lost while
# the one before it must already be in the reorder buffer. Syncs at positions
# 40 to 61 give both outcomes for any pipeline from the ports to the reorder
# buffer shorter than 40 cycles.
RESTART_POSITIONS = range(40, 62)

# The sweep after a restart runs 64 cycles; a sync sooner than this is ambiguous
SWEEP_GUARD = 128

# An event needs a quiet gap around it, so that the frame read before it and
# the register action are both finished
EVENT_AFTER_SAMPLES = 500
EVENT_BEFORE_SAMPLES = 3000


class ModelError(Exception):
    pass


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width, stats, stage):
    high = (1 << (width - 1)) - 1
    low = -high - 1
    if low <= value <= high:
        return value
    stats.saturations[stage] = stats.saturations.get(stage, 0) + 1
    return high if value > high else low


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


@dataclass
class Stats:
    saturations: dict = field(default_factory=dict)
    filter_peak: int = 0
    restarts: int = 0
    frames_sent: int = 0
    partial_discards: int = 0


@dataclass
class Block:
    first_cycle: int
    samples: list = field(default_factory=list)
    push_cycle: int = None


@dataclass
class Frame:
    bins: list
    time: tuple
    discontinuity: bool


@dataclass
class Packet:
    carrier: int
    words: list

    def beats(self):
        return [(self.words[2 * b] << 32) | self.words[2 * b + 1] for b in range(PACKET_BEATS)]


# File access

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def write_hex(path, words, digits, title):
    with open(path, "w") as handle:
        handle.write(f"// {title}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def load_case(directory):
    case = {
        "params": read_hex(os.path.join(directory, "params.hex")),
        "coef": read_hex(os.path.join(directory, "coef.hex")),
        "map": read_hex(os.path.join(directory, "map.hex")),
        "stim": read_hex(os.path.join(directory, "stim.hex")),
    }
    params = case["params"]
    if len(params) != PARAM_WORDS or len(case["coef"]) != SET_WORDS or len(case["map"]) != SET_WORDS:
        raise ModelError(f"{directory}: params, coef or map has the wrong length")
    if params[0] != len(case["stim"]):
        raise ModelError(f"{directory}: params say {params[0]} cycles, stim.hex has {len(case['stim'])}")
    return case


# Stimulus

def decode_stim(word):
    return {
        "pps": (word >> 31) & 1,
        "valid": (word >> 30) & 1,
        "sync": (word >> 29) & 1,
        "event": (word >> 28) & 1,
        "i": signed(word >> 14, 14),
        "q": signed(word, 14),
    }


def encode_stim(pps=0, valid=0, sync=0, event=0, i=0, q=0):
    return (pps << 31) | (valid << 30) | (sync << 29) | (event << 28) | ((i & 0x3FFF) << 14) | (q & 0x3FFF)


# Time base

class Timebase:
    def __init__(self, stim, seconds_written):
        # Find the cycles that show fraction 0, four after each PPS rise
        self.zero_cycles = []
        previous = 0
        for cycle, word in enumerate(stim):
            level = (word >> 31) & 1
            if level and not previous:
                self.zero_cycles.append(cycle + 4)
            previous = level
        self.seconds_written = seconds_written

    def at(self, cycle):
        # Return (seconds, fraction, valid); the fraction before the first
        # PPS counts from reset release, which only the bench knows, so it is 0
        seconds = 0
        valid = 0
        fraction = 0
        pending = self.seconds_written is not None
        for zero in self.zero_cycles:
            if zero > cycle:
                break
            if pending:
                seconds = self.seconds_written
                valid = 1
                pending = False
            else:
                seconds = (seconds + 1) & 0xFFFFFFFF
            fraction = (cycle - zero) & 0x7FFFFFFF
        return seconds, fraction, valid


# Input commutator

def commutate(stim, stats):
    # Split the valid samples into epochs of blocks; a restart ends an epoch.
    # The last block of an epoch may be unfinished.
    epochs = []
    events = []
    blocks = None
    current = None
    waiting = True
    restart_cycle = None
    last_valid = None

    for cycle, word in enumerate(stim):
        s = decode_stim(word)
        if s["event"]:
            if s["valid"]:
                raise ModelError(f"cycle {cycle}: event marker with smp_valid high")
            if last_valid is None or cycle - last_valid < EVENT_AFTER_SAMPLES:
                raise ModelError(f"cycle {cycle}: event too close to the samples before it")
            events.append(cycle)
        if not s["valid"]:
            continue
        if events and cycle - events[-1] < EVENT_BEFORE_SAMPLES:
            raise ModelError(f"cycle {cycle}: sample too close to the event at {events[-1]}")
        last_valid = cycle

        # Wait for the sync that starts block 0
        if waiting:
            if not s["sync"]:
                continue
            if restart_cycle is not None and cycle - restart_cycle < SWEEP_GUARD:
                raise ModelError(f"cycle {cycle}: sync during the history sweep")
            waiting = False
            blocks = []
            epochs.append(blocks)

        # Restart on a misplaced sync
        elif s["sync"] and current is not None:
            if len(current.samples) not in RESTART_POSITIONS:
                raise ModelError(f"cycle {cycle}: misplaced sync at position {len(current.samples)} is not modelled")
            stats.restarts += 1
            waiting = True
            restart_cycle = cycle
            current = None
            continue

        if current is None:
            current = Block(cycle)
            blocks.append(current)
        current.samples.append((s["i"], s["q"]))

        # Note the sample that pushes the previous frame out of the FFT
        if len(current.samples) == BLOCK - 1:
            current.push_cycle = cycle
        if len(current.samples) == BLOCK:
            current = None

    return epochs, events


# Polyphase filter

def coefficient_taps(word, taps):
    width = FILTER_FORMAT[taps][0]
    return [signed(word >> (width * t), width) for t in range(taps)]


def filter_block(history, coef_words, taps, stats):
    # history[t] is block m - t; returns 64 (I, Q) pairs
    shift = FILTER_FORMAT[taps][1]
    out = []
    for n in range(BLOCK):
        c = coefficient_taps(coef_words[n], taps)
        sum_i = sum(c[t] * history[t][n][0] for t in range(taps))
        sum_q = sum(c[t] * history[t][n][1] for t in range(taps))
        v_i = saturate(round_shift(sum_i, shift), FILTER_WIDTH, stats, "filter")
        v_q = saturate(round_shift(sum_q, shift), FILTER_WIDTH, stats, "filter")
        stats.filter_peak = max(stats.filter_peak, abs(v_i), abs(v_q))
        out.append((v_i, v_q))
    return out


# Merge switch

def merge_bin(x, map_word, scale, stats):
    shift = min(scale, MAX_SCALE)
    s_r = saturate(round_shift(x[0], shift), SAMPLE_WIDTH, stats, "scale")
    s_i = saturate(round_shift(x[1], shift), SAMPLE_WIDTH, stats, "scale")
    p_r = signed(map_word, 16)
    p_i = signed(map_word >> 16, 16)
    y_r = saturate((s_r * p_r - s_i * p_i + 8192) >> 14, SAMPLE_WIDTH, stats, "rotate")
    y_i = saturate((s_r * p_i + s_i * p_r + 8192) >> 14, SAMPLE_WIDTH, stats, "rotate")
    return {
        "i": y_r,
        "q": y_i,
        "carrier": (map_word >> 32) & 0xF,
        "valid": (map_word >> 36) & 1,
    }


def requested_set(events, cycle, second_set_present):
    # The event moves the select from set 1 to set 0
    if second_set_present and any(e < cycle for e in events):
        return 0
    return 1


def run_frames(case, stats):
    # Return the frames sent, in order
    params = case["params"]
    scale = params[1]
    taps = params[5]
    stim = case["stim"]
    timebase = Timebase(stim, params[3])
    epochs, events = commutate(stim, stats)

    frames = []
    previous_map = None
    for epoch in epochs:
        history = [[(0, 0)] * BLOCK for _ in range(taps)]
        first_of_epoch = True
        for m, block in enumerate(epoch):
            if len(block.samples) < BLOCK:
                break
            coef_set = requested_set(events, block.first_cycle, params[9])
            coef_words = case["coef"][BLOCK * coef_set:BLOCK * (coef_set + 1)]
            history = [block.samples] + history[:-1]
            v = filter_block(history, coef_words, taps, stats)

            # Leave a frame only when the next block has pushed it out of the FFT
            if m < taps - 1 or m + 1 >= len(epoch) or epoch[m + 1].push_cycle is None:
                continue
            if any(abs(x) >= FFT_SAFE for pair in v for x in pair):
                stats.saturations["fft risk"] = stats.saturations.get("fft risk", 0) + 1
            ordered = fft64(v)
            natural = [None] * BLOCK
            for p in range(BLOCK):
                natural[bitrev6(p)] = ordered[p]

            # Merge with the map set in use when the frame is read
            map_set = requested_set(events, epoch[m + 1].push_cycle, params[8])
            map_words = case["map"][BLOCK * map_set:BLOCK * (map_set + 1)]
            bins = [merge_bin(natural[k], map_words[k], scale, stats) for k in range(BLOCK)]
            discontinuity = first_of_epoch or map_set != previous_map
            frames.append(Frame(bins, timebase.at(block.first_cycle), discontinuity))
            first_of_epoch = False
            previous_map = map_set

    stats.frames_sent = len(frames)
    return frames


# FIFO words

def fifo_words(frames):
    # Return (tag, word) pairs: a descriptor and 32 data words a frame
    words = []
    for frame in frames:
        seconds, fraction, valid = frame.time
        tag = (1 << 10) | (valid << 9) | (int(frame.discontinuity) << 8)
        words.append((tag, (seconds << 32) | (fraction & 0x7FFFFFFF)))
        for i in range(BLOCK // 2):
            even = frame.bins[2 * i]
            odd = frame.bins[2 * i + 1]
            tag = (even["valid"] << 9) | (even["carrier"] << 5) | (odd["valid"] << 4) | odd["carrier"]
            word = ((even["i"] & 0xFFFF) << 48) | ((even["q"] & 0xFFFF) << 32)
            word |= ((odd["i"] & 0xFFFF) << 16) | (odd["q"] & 0xFFFF)
            words.append((tag, word))
    return words


# Packetizer

def packetize(words, stream_base, stats):
    # Build the packets of every carrier from the FIFO words
    packets = []
    filling = {}
    counts = {}
    time = None
    positions = {}
    lost = set()
    for tag, word in words:

        # Take a descriptor, discarding partial packets on a discontinuity
        if tag >> 10:
            seconds = word >> 32
            fraction = word & 0x7FFFFFFF
            time = (seconds, fraction, (tag >> 9) & 1)
            if (tag >> 8) & 1:
                discarded = {carrier for carrier, p in filling.items() if p["samples"]}
                stats.partial_discards += len(discarded)
                lost |= discarded
                filling = {}
            positions = {}
            continue
        if time is None:
            continue

        # Append each valid bin to its carrier's packet
        halves = ((tag >> 9, (tag >> 5) & 0xF, word >> 32), ((tag >> 4) & 1, tag & 0xF, word & 0xFFFFFFFF))
        for valid, carrier, sample in halves:
            if not valid & 1:
                continue
            position = positions.get(carrier, 0)
            positions[carrier] = position + 1
            current = filling.setdefault(carrier, {"samples": []})
            if not current["samples"]:
                current["time"] = time
                current["position"] = position
            current["samples"].append(sample)
            if len(current["samples"]) == PACKET_SAMPLES:
                count = counts.get(carrier, 0)
                counts[carrier] = (count + 1) & 0xF
                current["loss"] = carrier in lost
                lost.discard(carrier)
                packets.append(build_packet(carrier, count, stream_base, current))
                filling[carrier] = {"samples": []}
    return packets


def build_packet(carrier, count, stream_base, packet):
    seconds, fraction, valid = packet["time"]
    words = [
        HEADER | (count << 16),
        ((stream_base & 0xFFFFFFF) << 4) | carrier,
        seconds,
        0,
        fraction,
    ]
    words += packet["samples"]
    words.append(TRAILER | (valid << 19) | (int(packet.get("loss", False)) << 12) | packet["position"])
    return Packet(carrier, words)


def run_case(case):
    stats = Stats()
    frames = run_frames(case, stats)
    words = fifo_words(frames)
    packets = packetize(words, case["params"][2], stats)
    packets.sort(key=lambda p: p.carrier)
    return packets, words, stats


def packet_beats(packets):
    return [beat for p in packets for beat in p.beats()]


def describe(packets):
    counts = {}
    for p in packets:
        counts[p.carrier] = counts.get(p.carrier, 0) + 1
    return " ".join(f"{c}:{counts[c]}" for c in sorted(counts))


def check(directory, packets):
    # Compare derived packets with packets.hex, beat by beat
    expected = read_hex(os.path.join(directory, "packets.hex"))
    derived = packet_beats(packets)
    params = read_hex(os.path.join(directory, "params.hex"))
    failures = 0
    if params[4] != len(packets):
        print(f"model: params give {params[4]} packets, model derives {len(packets)}")
        failures += 1
    if len(expected) != len(derived):
        print(f"model: packets.hex has {len(expected)} beats, model derives {len(derived)}")
        failures += 1
    for index, (want, got) in enumerate(zip(expected, derived)):
        if want != got:
            packet, beat = divmod(index, PACKET_BEATS)
            print(f"model: packet {packet} (carrier {packets[packet].carrier}) beat {beat}: "
                  f"file {want:016x}, model {got:016x}")
            failures += 1
            if failures >= 10:
                break
    return failures


def main():
    parser = argparse.ArgumentParser(description="Run the channelizer model on a test case")
    parser.add_argument("--case", required=True, help="case folder, such as tests/cases/workload")
    parser.add_argument("--check", action="store_true", help="compare the derived packets with packets.hex")
    parser.add_argument("--fifo", help="write the FIFO words (tag and word) to this file")
    args = parser.parse_args()

    print(f"model: reading {args.case}")
    case = load_case(args.case)
    packets, words, stats = run_case(case)
    print(f"model: {stats.frames_sent} frames, {len(packets)} packets, restarts {stats.restarts}, "
          f"partial discards {stats.partial_discards}, filter peak {stats.filter_peak}")
    print(f"model: packets per carrier {describe(packets)}")
    if stats.saturations:
        print(f"model: saturations {stats.saturations}")

    if args.fifo:
        write_hex(args.fifo, [(tag << 64) | word for tag, word in words], 19, "FIFO words, tag in bits 74:64")
        print(f"model: wrote {len(words)} FIFO words to {args.fifo}")

    if args.check:
        failures = check(args.case, packets)
        if failures:
            print(f"model: FAIL, {failures} differences")
            return 1
        print(f"model: PASS, {len(packets)} packets match packets.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
