import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from demod_model import run, write_expected  # noqa: E402
from demod_model import EVENT_APB_RESET, EVENT_WRITE  # noqa: E402
from stimulus import (CHANNELS, HZ_PER_UNIT, LE_S2, LE_S8, SAMPLE_RATE, ZIGBEE, Packet, Scenario,  # noqa: E402
                      air_time_samples, frequency_signs_formula, write_cfg, write_evt, write_smp)

CASES = ["workload", "contention", "overflow", "short", "acquisition", "decisions", "inflight", "single", "preamble",
         "noisy", "aligned", "lookup"]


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


def workload(seed=31):
    samples = 3600
    scenario = Scenario("workload", samples=samples, seed=seed, snr_db=20.0, drift_hz_per_ms=3000.0)
    rng = scenario.rng
    used = set()
    # at 300 kHz the LE soft test nearly always reaches its threshold before an LE hypothesis does, so one LE
    # channel is set to 420 kHz, where the hypotheses mostly win
    offsets = rng.uniform(-150e3, 150e3, CHANNELS)
    wide = {4: 300e3, 17: 420e3, 7: 300e3, 18: -300e3}
    for channel, frequency in wide.items():
        offsets[channel] = frequency
    s8 = {1, 13, 22}
    s2 = {0, 4, 6, 9, 11, 15, 17, 20, 23}
    mixed = {6, 11, 20, 23}
    end = samples - 50

    for c in range(CHANNELS):
        fraction = rng.uniform(0, 1)
        if c in s8:
            length = int(rng.integers(0, 2))
            start = rng.integers(20, end - air_time_samples(LE_S8, length)) + fraction
            le_packet(scenario, c, LE_S8, start, length, offsets[c], used, decoys=int(rng.integers(0, 3)))
        elif c in s2:
            length = int(rng.integers(0, 5)) if c in mixed or c in wide else int(rng.integers(4, 21))
            start = rng.integers(900, 1300) if c in wide else rng.integers(20, 120)
            start += fraction
            packet = le_packet(scenario, c, LE_S2, start, length, offsets[c], used, placed=c != 9,
                               decoys=int(rng.integers(0, 2)), corrupt_crc=c == 15)
            if c in mixed:
                gap = int(rng.integers(60, 100))
                start += air_time_samples(LE_S2, length) + gap
                room = end - start - air_time_samples(ZIGBEE, 0)
                zigbee_packet(scenario, c, start, min(int(rng.integers(1, 6)), int(room // 128)), offsets[c])
        else:
            first = int(rng.integers(1, 7))
            second = int(rng.integers(1, 7))
            start = rng.integers(20, 200) + fraction
            zigbee_packet(scenario, c, start, first, offsets[c], corrupt_crc=c == 10)
            start += air_time_samples(ZIGBEE, first) + rng.integers(60, 200)
            room = int((end - start) // 128) - 8
            zigbee_packet(scenario, c, start, max(0, min(second, room)), offsets[c])

    # invalid tags, about one transfer in 300, and some at either end of the stream
    total = scenario.samples * CHANNELS
    positions = sorted(rng.integers(0, total, total // 300).tolist()) + [0, 0, total]
    for position in positions:
        scenario.invalid.append((int(position), int(rng.integers(24, 32)), int(rng.integers(0, 1 << 16))))
    return scenario


def bucket_of(address):
    return (address ^ (address >> 8) ^ (address >> 16) ^ (address >> 24)) & 0xFF


def bucket_addresses(rng, used, count):
    """Addresses that share one bucket, so that their lookups meet on it."""
    addresses = [random_address(rng, used)]
    while len(addresses) < count:
        address = random_address(rng, used)
        if bucket_of(address) == bucket_of(addresses[0]):
            addresses.append(address)
        else:
            used.discard(address)
    return addresses


def contention():
    scenario = Scenario("contention", samples=1960, seed=2, snr_db=20.0)
    rng = scenario.rng
    used = set()

    # Channels 0 to 7 carry the same waveform with the same noise and phase, so every slot 0 and slot 1 finishes
    # its access address in the same sample, one partition sample (five cycles) apart. Channels 8 to 11 follow
    # two samples later.
    for group, start, noise in ((range(0, 4), 60.25, 101), (range(4, 8), 60.25, 101), (range(8, 12), 62.25, 102)):
        for c, address in zip(group, bucket_addresses(rng, used, 4)):
            scenario.place(address)
            packet = Packet(channel=c, protocol=LE_S2, start=start, payload=b"", access_address=address,
                            header=int(rng.integers(0, 256)), offset_hz=20e3, phase=0.7)
            scenario.add(packet)
            scenario.shared_noise[c] = noise
    return scenario


def aligned(lengths=(0, 1)):
    gap = 100
    start = 40.875
    end = start + sum(air_time_samples(ZIGBEE, length) for length in lengths) + gap * (len(lengths) - 1)
    scenario = Scenario("aligned", samples=int(end) + 60, seed=11, snr_db=200.0, idle="zero")

    # Every channel carries the same 802.15.4 packet timing in each round, so that the six slots of every
    # partition finish their frames in consecutive periods. The registers keep their reset values and the
    # table stays empty.
    scenario.whitening = [0] * CHANNELS
    for length in lengths:
        for c in range(CHANNELS):
            zigbee_packet(scenario, c, start, length, 0.0)
        start += air_time_samples(ZIGBEE, length) + gap
    return scenario


def overflow():
    scenario = Scenario("overflow", samples=4040, seed=3, snr_db=20.0)
    scenario.stall = True
    rng = scenario.rng
    used = set()
    offsets = rng.uniform(-50e3, 50e3, CHANNELS)

    # the first packet to complete has five words, so the stalled stream cannot read it whole and free its page
    zigbee_packet(scenario, 0, 10.5, 9, offsets[0])
    firsts = {}
    for c in range(1, CHANNELS):
        start = 400 + 12 * c + rng.uniform(0, 1)
        le_packet(scenario, c, LE_S2, start, 0, offsets[c], used)
        firsts[c] = start + air_time_samples(LE_S2, 0)

    # eight more packets take the last free pages, and sixteen find none about 75 us later
    order = sorted(firsts, key=firsts.get)
    early = [0] + order[:7]
    for k, c in enumerate(early):
        start = max(firsts.get(c, 2190), 2190) + 60 + 6 * k + rng.uniform(0, 1)
        zigbee_packet(scenario, c, start, 1, offsets[c])
    for k, c in enumerate(order[7:]):
        start = 2740 + 5 * k + rng.uniform(0, 1)
        zigbee_packet(scenario, c, start, 1, offsets[c])
    scenario.delivered = overflow_survivors(scenario)
    return scenario


def first_payload_sample(packet):
    """Sample at which a packet's first payload byte is decided, without the decoder's delay for LE."""
    if packet.protocol == ZIGBEE:
        return packet.start + 7 * 128
    stride = 32 if packet.protocol == LE_S8 else 8
    return packet.start + (80 + 37 * 8) * 4 + 16 * stride


def overflow_survivors(scenario):
    """Packets that find a page, with the stream held throughout and every packet one page long."""
    packets = [p for channel in scenario.channels for p in channel.packets]
    assert all(len(p.payload) <= 100 for p in packets)
    packets.sort(key=first_payload_sample)
    return {(p.channel, p.start) for p in packets[:32]}


def short():
    scenario = Scenario("short", samples=1920, seed=4, snr_db=20.0, drift_hz_per_ms=3000.0)
    rng = scenario.rng
    used = set()
    for c in (1, 14):
        le_packet(scenario, c, LE_S2, 20 + rng.uniform(0, 1), 0, rng.uniform(-100e3, 100e3), used, decoys=1)
    for c, start, length in ((3, 30, 2), (10, 300, 3), (20, 120, 1), (22, 500, 2)):
        zigbee_packet(scenario, c, start + rng.uniform(0, 1), length, rng.uniform(-100e3, 100e3))
    return scenario


def acquisition():
    scenario = Scenario("acquisition", samples=2300, seed=5, snr_db=30.0, amplitude=14.0)
    rng = scenario.rng
    used = set()

    # Two slots of each partition have soft thresholds above what le_pre and zb[0] reach, so that every
    # detection comes from a hypothesis. The tracker is off so that the offsets stay as sent. The signals are
    # weak, 14 of the input's 127 steps, so that the low bits of every sample carry its phase.
    scenario.active = list(range(8))
    scenario.writes += [(0x010, 0x800), (0x030, 0x03FF0082)]
    for c, offset in zip((0, 1, 2, 3), (350e3, 250e3, -100e3, -250e3)):
        le_packet(scenario, c, LE_S2, 40 + rng.uniform(0, 1), 1, offset, used)
    for c, offset, length in zip((5, 6), (-480e3, 100e3), (2, 0)):
        zigbee_packet(scenario, c, 40 + rng.uniform(0, 1), length, offset)

    # slot 1 of partitions 0 and 3 takes slot 0's packet and noise, one partition sample later, so that the
    # decoder steps and tracebacks of the two slots queue behind each other
    for first, second in ((0, 4), (3, 7)):
        packet = scenario.channels[first].packets[0]
        packet.phase = 0.3
        scenario.add(Packet(channel=second, protocol=packet.protocol, start=packet.start, payload=packet.payload,
                            access_address=packet.access_address, header=packet.header,
                            offset_hz=packet.offset_hz, phase=packet.phase))
        scenario.shared_noise[first] = scenario.shared_noise[second] = 200 + first
    return scenario


def tied_chips(rng, first, second, want):
    """Chips whose 802.15.4 tests tie between two symbols above all others, with every soft value at +7 or -8.

    The frequency sign of each chip is searched, then the chips are rebuilt from the signs."""
    signs = frequency_signs_formula()
    value = {1: 7, -1: -8}
    differ = [k for k in range(1, 32) if signs[first][k] != signs[second][k]]
    while True:
        sign = [0] + [signs[first][k] for k in range(1, 32)]
        for k in differ:
            sign[k] = signs[second if rng.integers(0, 2) else first][k]
        for k in range(1, 32):
            if k not in differ and rng.uniform(0, 1) < 0.08:
                sign[k] = -sign[k]
        tests = [sum(signs[s][k] * value[sign[k]] for k in range(1, 32)) for s in range(16)]
        top = max(tests)
        others = [t for s, t in enumerate(tests) if s not in (first, second)]
        if tests[first] == tests[second] == top and max(others) <= top - 8 and want(sign, signs):
            break
    chips = [0]
    for k in range(1, 32):
        level = sign[k] * (1 if k & 1 else -1) * (2 * chips[-1] - 1)
        chips.append((level + 1) // 2)
    return chips


def decisions():
    scenario = Scenario("decisions", samples=1620, seed=6, snr_db=200.0)
    rng = scenario.rng
    scenario.active = list(range(4))
    scenario.writes += [(0x010, 0x800), (0x030, 0x03FF0082)]

    # The 802.15.4 packets carry nibbles whose chips tie two tests exactly, so the lower symbol must be decided.
    # Each tie leaves one test a few units short of the other where a single term, or a sum's low bit, is
    # wrong: chip 8 against zb[15], chip 11 against zb[7], chips 8 to 11 against zb[1], and the parity of
    # the agreements in chips 1 to 15 for zb[0] and zb[5]. The soft threshold is out of reach, so the +1
    # hypothesis finds them, and its correction leaves every soft value at +7 or -8. Without noise or offset,
    # starting at phase 0 and 7/8 of a sample late, so that no phase step spans two chips, every sample lies
    # on a multiple of 45 degrees, and the estimates are exact too.
    def agree(sign, signs, s):
        return sum(1 for k in range(1, 16) if signs[s][k] == sign[k])

    ties = [(10, 15, lambda sign, signs: sign[8] == -signs[15][8]),
            (2, 7, lambda sign, signs: sign[11] == -1),
            (0, 1, lambda sign, signs: all(sign[k] == -signs[1][k] for k in (8, 9, 10, 11))),
            (0, 1, lambda sign, signs: (15 * agree(sign, signs, 0) - 120) & 2),
            (5, 6, lambda sign, signs: agree(sign, signs, 5) % 2 == 1)]
    nibbles = [first for first, _, _ in ties] + [3, 12, 9]
    payload = bytes(nibbles[j] | nibbles[j + 1] << 4 for j in range(0, len(nibbles), 2))
    for c in range(4):
        packet = zigbee_packet(scenario, c, 40.875, 0, 0.0, phase=0.0)
        packet.payload = payload
        packet.chips = {12 + j: tied_chips(rng, first, second, want) for j, (first, second, want) in enumerate(ties)}
    return scenario


def block2_sample(packet):
    """First sample of an LE packet's block 2 on air."""
    return packet.start + (80 + 37 * 8) * 4


def inflight():
    scenario = Scenario("inflight", samples=5100, seed=7, snr_db=200.0, idle="zero")
    rng = scenario.rng
    used = set()
    other_init = 0x3A5C96

    # Two slots of each partition are active, so that no slot takes samples in consecutive periods. There is
    # no noise and idle samples are zero, which no test detects, so that no detection on noise lies near a
    # write, where the model's timing and the design's differ.
    scenario.active = list(range(8))

    # THRESH_SOFT to 200 and 120 while channel 4 is in its LE preamble tests, and back once it is in block 1
    tested = le_packet(scenario, 4, LE_S2, 40 + rng.uniform(0, 1), 8, rng.uniform(-50e3, 50e3), used)
    scenario.events.append((scenario.transfer_of(4, tested.start + 150), EVENT_WRITE, 0x030, 0x007800C8))
    scenario.events.append((scenario.transfer_of(4, tested.start + 420), EVENT_WRITE, 0x030, 0x00780050))

    # CRC_INIT written once the first of four packets is in block 2, channel 4 being in block 2 as well
    first = [le_packet(scenario, c, LE_S2, 500 + 15 * c + rng.uniform(0, 1), length, rng.uniform(-50e3, 50e3), used)
             for c, length in zip(range(4), (8, 12, 16, 20))]
    scenario.events.append((scenario.transfer_of(0, block2_sample(first[0]) + 240), EVENT_WRITE, 0x038, other_init))

    # packets that start with the written CRC_INIT, and presetn, which returns it to 0x555555, once the first
    # of them is in block 2
    start = max(block2_sample(first[0]) + 340, tested.start + air_time_samples(LE_S2, 8) + 60)
    second = [le_packet(scenario, c, LE_S2, start + 15 * k + rng.uniform(0, 1), length, rng.uniform(-50e3, 50e3),
                        used, crc_init=other_init)
              for k, (c, length) in enumerate(zip((4, 5, 6, 7), (12, 8, 10, 8)))]
    scenario.events.append((scenario.transfer_of(4, block2_sample(second[0]) + 240), EVENT_APB_RESET, 0, 0))
    return scenario


def single():
    scenario = Scenario("single", samples=4060, seed=8, snr_db=30.0)
    used = set()

    # One channel alone, offered a sample every cycle, so that its partition starts a sample of the slot in
    # every period. The registers keep their reset values but for the tracker, which is off because the
    # model's offsets cannot follow one channel's own corrections sample by sample.
    scenario.active = [8]
    scenario.whitening = [0] * CHANNELS
    scenario.writes += [(0x010, 0x800)]
    packet = le_packet(scenario, 8, LE_S2, 300.5, 4, 0.0, used)
    zigbee_packet(scenario, 8, packet.start + air_time_samples(LE_S2, 4) + 300, 2, 0.0)
    return scenario


def preamble():
    scenario = Scenario("preamble", samples=2160, seed=9, snr_db=200.0, idle="zero")
    scenario.active = list(range(8))
    scenario.writes += [(0x010, 0x800)]

    # An 802.15.4 preamble of 18 symbols at 2048 units a sample. The slot finds symbol 1, decides 16 more
    # and searches again at the 17th, so that it finds symbol 18 with the SFD next.
    zigbee_packet(scenario, 0, 40.875, 2, 2048 * HZ_PER_UNIT, phase=0.0, preamble=18)
    return scenario


def noisy():
    scenario = Scenario("noisy", samples=3000, seed=10, snr_db=9.0, idle="zero")
    rng = scenario.rng
    used = set()

    # Three slots of partition 3. Each packet is found and its access address decoded at 9 dB, and block 2
    # arrives 7 dB weaker, so that the decoder's survivors are often decided by costs a unit or two apart and
    # its arithmetic and releases must follow the RTL's exactly. Three slots of each partition take samples,
    # zero but for the packets' channels, so that partition 3 gets its nominal share. The tracker is off so
    # that the offsets are exact.
    scenario.active = list(range(12))
    scenario.writes += [(0x010, 0x800)]
    scenario.bit_errors = True
    for c, protocol, length in ((3, LE_S8, 0), (7, LE_S2, 8), (11, LE_S2, 6)):
        le_packet(scenario, c, protocol, 40 + rng.uniform(0, 20), length, rng.uniform(-50e3, 50e3), used,
                  block2_gain=10 ** (-7 / 20))
    return scenario


def lookup():
    scenario = Scenario("lookup", samples=3860, seed=11, snr_db=200.0, idle="zero")
    rng = scenario.rng
    used = set()

    # Channels 0 to 5 start together with the same phase, so that the two slots of partitions 0 and 1 finish
    # their access addresses in the same sample and one lookup request waits for the other. Channel 0 sends
    # CI 10 with its address in the table and channel 5 CI 11 with its address missing, so that both end at
    # the CI and only the second counts as a miss. Four channels send again once the first packets have
    # ended. The tracker is off so that the offsets are exact.
    scenario.active = list(range(6))
    scenario.writes += [(0x010, 0x800)]
    first = {0: {"ci": 2}, 1: {}, 2: {}, 3: {"placed": False}, 4: {}, 5: {"placed": False, "ci": 3}}
    for channel, extra in first.items():
        le_packet(scenario, channel, LE_S2, 40.5, 0, 0.0, used, phase=0.0, **extra)
    second = {1: {}, 4: {}, 2: {"placed": False}, 3: {"placed": False}}
    start = 40.5 + air_time_samples(LE_S2, 0) + 60
    for channel, extra in second.items():
        le_packet(scenario, channel, LE_S2, start + rng.uniform(0, 1), 0, rng.uniform(-50e3, 50e3), used, **extra)
    return scenario


def build(name):
    return globals()[name]()


def main():
    parser = argparse.ArgumentParser(description="write the stimulus of the named cases and the model's expectations")
    parser.add_argument("names", nargs="*", default=CASES)
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names:
        scenario = build(name)
        command = f"python3 model/cases.py --out {args.out} {name}"
        words = scenario.transfers()
        path = os.path.join(args.out, name)
        write_smp(path + ".smp", words, command)
        write_cfg(path + ".cfg", scenario.configuration(), command)
        if scenario.events:
            write_evt(path + ".evt", scenario.events, command)
        model, registers, _ = run(path, stall=scenario.stall)
        write_expected(model, registers, path, command)
        air = scenario.samples / SAMPLE_RATE * 1e3
        reads = ", ".join(f"{address:03x} {registers.read(address)[0]:#x}" for address in (0x018, 0x01C, 0x020, 0x024))
        print(f"{name}: {len(words)} transfers, {air:.3f} ms, {len(model.output)} packets, registers {reads}")

if __name__ == "__main__":
    main()
