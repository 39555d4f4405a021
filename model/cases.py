import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stimulus import (CHANNELS, HZ_PER_UNIT, LE_S2, LE_S8, SAMPLE_RATE, ZIGBEE, Packet, Scenario,  # noqa: E402
                      air_time_samples, stream_words, write_cfg, write_exp, write_smp)

CASES = ["workload", "contention", "overflow", "tags", "offset"]


def random_address(rng, used):
    while True:
        address = int(rng.integers(1, 1 << 32))
        if address not in used:
            used.add(address)
            return address


def payload(rng, length):
    return bytes(rng.integers(0, 256, length).tolist())


def le_packet(scenario, channel, protocol, start, length, offset, used, placed=True, decoys=0, **extra):
    rng = scenario.rng
    address = random_address(rng, used)
    if placed:
        bucket = bucket_of(address)
        for _ in range(decoys):
            while True:
                decoy = random_address(rng, used)
                if bucket_of(decoy) == bucket:
                    break
                used.discard(decoy)
            scenario.place(decoy)
        scenario.place(address)
    packet = Packet(channel=channel, protocol=protocol, start=start, payload=payload(rng, length),
                    access_address=address, header=int(rng.integers(0, 256)), offset_hz=offset, **extra)
    return scenario.add(packet)


def zigbee_packet(scenario, channel, start, length, offset, **extra):
    packet = Packet(channel=channel, protocol=ZIGBEE, start=start, payload=payload(scenario.rng, length),
                    offset_hz=offset, **extra)
    return scenario.add(packet)


def workload():
    scenario = Scenario("workload", samples=4160, seed=1, snr_db=20.0, drift_hz_per_ms=3000.0)
    rng = scenario.rng
    used = set()
    offsets = rng.uniform(-150e3, 150e3, CHANNELS)
    plan = [LE_S8, LE_S2, ZIGBEE] * 8
    rng.shuffle(plan)
    missing = None
    corrupt = None
    for c in range(CHANNELS):
        fraction = rng.uniform(0, 1)
        if plan[c] == LE_S8:
            length = int(rng.integers(0, 4))
            start = rng.integers(80, 4160 - air_time_samples(LE_S8, length) - 60) + fraction
            place = missing is not None or length > 1
            packet = le_packet(scenario, c, LE_S8, start, length, offsets[c], used, placed=place,
                               decoys=int(rng.integers(0, 3)))
            if not place:
                missing = packet
        elif plan[c] == LE_S2:
            if rng.uniform() < 0.5:
                length = int(rng.integers(10, 31))
                start = rng.integers(80, 4160 - air_time_samples(LE_S2, length) - 60) + fraction
                packet = le_packet(scenario, c, LE_S2, start, length, offsets[c], used, decoys=int(rng.integers(0, 2)))
            else:
                first = int(rng.integers(0, 3))
                second = int(rng.integers(0, 3))
                start = 80 + fraction
                packet = le_packet(scenario, c, LE_S2, start, first, offsets[c], used)
                start += air_time_samples(LE_S2, first) + rng.integers(60, 120)
                le_packet(scenario, c, LE_S2, start, second, offsets[c], used, decoys=1)
            if corrupt is None:
                packet.corrupt_crc = True
                corrupt = packet
        else:
            first = int(rng.integers(2, 9))
            second = int(rng.integers(2, 9))
            start = rng.integers(80, 200) + fraction
            zigbee_packet(scenario, c, start, first, offsets[c])
            start += air_time_samples(ZIGBEE, first) + rng.integers(60, 160)
            zigbee_packet(scenario, c, start, second, offsets[c])
    assert missing is not None and corrupt is not None
    return scenario


def bucket_of(address):
    return (address ^ (address >> 8) ^ (address >> 16) ^ (address >> 24)) & 0xFF


def contention():
    scenario = Scenario("contention", samples=3200, seed=2, snr_db=20.0)
    rng = scenario.rng
    used = set()
    for group, start, frequency, seed in ((range(0, 4), 120.25, 20e3, 101), (range(4, 8), 123.25, -35e3, 102)):
        bucket = None
        for c in group:
            while True:
                address = random_address(rng, used)
                if bucket is None or bucket_of(address) == bucket:
                    break
                used.discard(address)
            bucket = bucket_of(address)
            scenario.place(address)
            # identical carrier phase and noise keep the four partitions in step up to the access address
            packet = Packet(channel=c, protocol=LE_S8, start=start, payload=b"", access_address=address,
                            header=int(rng.integers(0, 256)), offset_hz=frequency, phase=0.7)
            scenario.add(packet)
            scenario.shared_noise[c] = seed
    return scenario


def overflow():
    lengths = [255, 254, 253, 252, 251, 250, 249, 248, 247]
    samples = 100 + 12 * 23 + air_time_samples(LE_S2, 255) + 240
    scenario = Scenario("overflow", samples=samples, seed=3, snr_db=20.0)
    scenario.stall = True
    rng = scenario.rng
    used = set()
    for c in range(CHANNELS):
        length = lengths[c % len(lengths)]
        le_packet(scenario, c, LE_S2, 100 + 12 * c + rng.uniform(0, 1), length, rng.uniform(-50e3, 50e3), used)
    return scenario


def tags():
    scenario = Scenario("tags", samples=2080, seed=4, snr_db=20.0)
    rng = scenario.rng
    corrupt = True
    for c in range(0, CHANNELS, 3):
        length = int(rng.integers(1, 7))
        start = rng.integers(60, 2080 - air_time_samples(ZIGBEE, length) - 60) + rng.uniform(0, 1)
        zigbee_packet(scenario, c, start, length, rng.uniform(-100e3, 100e3), corrupt_crc=corrupt)
        corrupt = False
    total = scenario.samples * CHANNELS
    positions = sorted(rng.integers(0, total, 1500).tolist())
    positions += [0, 0, total, total]
    for position in positions:
        scenario.invalid.append((int(position), int(rng.integers(24, 32)), int(rng.integers(0, 1 << 16))))
    return scenario


def offset():
    scenario = Scenario("offset", samples=4000, seed=5, snr_db=20.0)
    rng = scenario.rng
    used = set()
    plan = [(LE_S8, 300e3, 0), (LE_S8, -300e3, 1), (LE_S2, 300e3, 8), (LE_S2, -300e3, 12),
            (ZIGBEE, 300e3, 6), (ZIGBEE, -300e3, 4), (LE_S8, 260e3, 2), (ZIGBEE, -260e3, 8),
            (LE_S2, -270e3, 20), (ZIGBEE, 280e3, 10), (LE_S2, 280e3, 4), (LE_S8, -280e3, 0)]
    for k, (protocol, frequency, length) in enumerate(plan):
        channel = (5 * k + 1) % CHANNELS
        start = rng.integers(60, 4000 - air_time_samples(protocol, length) - 60) + rng.uniform(0, 1)
        if protocol == ZIGBEE:
            zigbee_packet(scenario, channel, start, length, frequency)
        else:
            le_packet(scenario, channel, protocol, start, length, frequency, used)
    return scenario


def build(name):
    return globals()[name]()


def truth_words(scenario):
    packets = []
    for record in scenario.truth():
        if record["dropped"]:
            continue
        sync = record["start"] + 100
        hz = record["offset_hz"] + record["drift_hz_per_ms"] * 1e3 * sync / SAMPLE_RATE
        packets.append(stream_words(record, int(round(hz / HZ_PER_UNIT))))
    return packets


def main():
    parser = argparse.ArgumentParser(description="write the stimulus of the named cases")
    parser.add_argument("names", nargs="*", default=CASES)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--truth-exp", action="store_true", help="write .exp from the packets sent")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names:
        scenario = build(name)
        command = f"scripts/gen_cases.sh (python3 model/cases.py {name})"
        words = scenario.transfers()
        write_smp(os.path.join(args.out, name + ".smp"), words, command)
        write_cfg(os.path.join(args.out, name + ".cfg"), scenario.configuration(), command)
        if args.truth_exp:
            write_exp(os.path.join(args.out, name + ".exp"), truth_words(scenario), command + " --truth-exp")
        air = scenario.samples / SAMPLE_RATE * 1e3
        print(f"{name}: {len(words)} transfers, {air:.3f} ms")


if __name__ == "__main__":
    main()
