#!/usr/bin/env python3
# Packet-buffer pool simulation

import argparse
import heapq
import math
import random
import sys

BINS = 64
CARRIERS = 16
PACKET_SAMPLES = 64
PACKET_BEATS = 35
DSP_PERIOD_NS = 1.0 / 1.125
FRAME_NS = BINS * DSP_PERIOD_NS

# The merge writes the pair of bins 2i and 2i+1 six cycles after it reads bin
# 2i+1, and the FIFO reader sees it about three pkt_clk cycles later
MERGE_CYCLES = 6
CROSSING_CYCLES = 3

# Event kinds, in the order they are taken within one cycle
FULL = 0
START = 1


def arrival(frame, bin_index):
    # Return the pkt_clk cycle in which the packetizer has the sample
    dsp_cycle = BINS * frame + (bin_index | 1) + MERGE_CYCLES
    return math.ceil(dsp_cycle * DSP_PERIOD_NS) + CROSSING_CYCLES


def packet_events(runs, frames):
    # Return (cycle, kind, carrier, packet) for every packet start and end
    events = []
    for carrier, (first, size) in enumerate(runs):
        total = size * frames
        for packet in range(total // PACKET_SAMPLES):
            first_sample = PACKET_SAMPLES * packet
            for kind, sample in ((FULL, first_sample + PACKET_SAMPLES - 1), (START, first_sample)):
                frame, index = divmod(sample, size)

                # A full packet is ready one cycle after its last word is written
                cycle = arrival(frame, first + index) + (kind == FULL)
                events.append((cycle, kind, carrier, packet))
    events.sort()
    return events


def simulate(runs, frames, buffers, gap):
    # Run the pool at full link rate; return the peak buffers in use, the samples
    # dropped and the packets sent
    free = buffers
    peak = 0
    dropped = set()
    drops = 0
    queue = []
    link_free = 0
    sent = 0

    def send_until(limit):
        # Start every transmission that begins before the limit
        nonlocal free, link_free, sent
        while queue:
            deadline, ready, carrier, packet = queue[0]
            begin = max(link_free, ready)
            if begin >= limit:
                return
            heapq.heappop(queue)
            free += 1
            sent += 1
            link_free = begin + PACKET_BEATS + gap

    for cycle, kind, carrier, packet in packet_events(runs, frames):
        send_until(cycle)
        size = runs[carrier][1]
        if kind == START:
            if free:
                free -= 1
                peak = max(peak, buffers - free)
            else:
                dropped.add((carrier, packet))
                drops += PACKET_SAMPLES
        elif (carrier, packet) not in dropped:
            # Order by the time at which this carrier next needs a buffer
            deadline = cycle + PACKET_SAMPLES / size * FRAME_NS
            heapq.heappush(queue, (deadline, cycle, carrier, packet))
    send_until(float("inf"))
    return peak, drops, sent


def runs_from_sizes(sizes):
    runs = []
    first = 0
    for size in sizes:
        runs.append((first, size))
        first += size
    return runs


def name_of(sizes):
    # Write runs of equal sizes as count x size
    parts = []
    index = 0
    while index < len(sizes):
        count = 1
        while index + count < len(sizes) and sizes[index + count] == sizes[index]:
            count += 1
        parts.append(f"{count}x{sizes[index]}" if count > 1 else f"{sizes[index]}")
        index += count
    return "+".join(parts)


def worst_maps():
    return [
        [1] * 15 + [49],
        [49] + [1] * 15,
        [1] * 15 + [8],
        [8] + [1] * 15,
        [1] * 4 + [60],
        [60] + [1] * 4,
        [1, 1] + [60] + [1, 1],
        [4] * 16,
        [1] * 16,
        [64],
    ]


def random_maps(count, seed):
    rng = random.Random(seed)
    maps = []
    for _ in range(count):
        cuts = sorted(rng.sample(range(1, BINS), CARRIERS - 1))
        edges = [0] + cuts + [BINS]
        maps.append([edges[i + 1] - edges[i] for i in range(CARRIERS)])
    return maps


def main():
    parser = argparse.ArgumentParser(description="Simulate the packet-buffer pool at full link rate")
    parser.add_argument("--buffers", type=int, default=32)
    parser.add_argument("--frames", type=int, default=320, help="frames per map, five periods of a one-bin carrier")
    parser.add_argument("--random", type=int, default=300, help="number of random full maps")
    parser.add_argument("--gap", type=int, default=0, help="idle pkt_clk cycles between packets")
    parser.add_argument("--seed", type=int, default=49)
    args = parser.parse_args()

    print(f"pool: {args.buffers} buffers, {args.frames} frames a map, {args.gap} idle cycles between packets")
    total_drops = 0

    # Run the worst maps
    for sizes in worst_maps():
        peak, drops, sent = simulate(runs_from_sizes(sizes), args.frames, args.buffers, args.gap)
        total_drops += drops
        print(f"pool: map={name_of(sizes)} peak={peak} margin={args.buffers - peak} drops={drops} packets={sent}")

    # Run random partitions of the bins into adjacent runs
    worst = None
    peaks = {}
    random_drops = 0
    for index, sizes in enumerate(random_maps(args.random, args.seed)):
        peak, drops, sent = simulate(runs_from_sizes(sizes), args.frames, args.buffers, args.gap)
        peaks[peak] = peaks.get(peak, 0) + 1
        random_drops += drops
        if drops:
            print(f"pool: map=random{index:03d} {name_of(sizes)} peak={peak} drops={drops}")
        if worst is None or peak > worst[0]:
            worst = (peak, sizes)
    total_drops += random_drops
    histogram = " ".join(f"{p}:{peaks[p]}" for p in sorted(peaks))
    print(f"pool: {args.random} random maps, peak buffers (peak:maps) {histogram}")
    print(f"pool: worst random map={name_of(worst[1])} peak={worst[0]} margin={args.buffers - worst[0]}, "
          f"drops {random_drops}")

    if total_drops:
        print(f"pool: FAIL, {total_drops} samples dropped at full link rate, which is a design fault")
        return 1
    print("pool: PASS, no drops at full link rate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
