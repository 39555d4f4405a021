import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cases import le_packet, zigbee_packet  # noqa: E402
from demod_model import Demodulator, RegisterFile, apply_configuration, offset_sets, run  # noqa: E402
from stimulus import CHANNELS, LE_S2, ZIGBEE, Scenario, air_time_samples, write_cfg, write_exp, write_smp  # noqa: E402

PART = 1


def credit():
    # partition 1 alone, LE Coded S=2 on slot 0 (channel 1) and 802.15.4 on slot 1 (channel 5), with the tracker
    # off because the partition's bench answers every estimate with a correction of 0
    zigbee_length = 40
    samples = 20 + air_time_samples(0, zigbee_length) + 120
    scenario = Scenario("part_credit", samples=samples, seed=41, snr_db=20.0)
    rng = scenario.rng
    scenario.active = [PART, PART + 4]
    scenario.writes += [(0x010, 0x800)]
    used = set()
    le_packet(scenario, PART, LE_S2, 24 + rng.uniform(0, 1), 40, rng.uniform(-80e3, 80e3), used, decoys=1)
    zigbee_packet(scenario, PART + 4, 20 + rng.uniform(0, 1), zigbee_length, rng.uniform(-80e3, 80e3))
    return scenario, scenario.transfers()


def block1_ends(scenario, i, q):
    """Sample of each active channel at which the model takes block 1's last step."""
    registers = RegisterFile()
    apply_configuration(registers, scenario.configuration())
    model = Demodulator(registers, length=scenario.samples + 1)
    model.configure()
    ends = {}
    for channel in scenario.active:
        slot = model.slots[channel]
        for n in range(scenario.samples):
            model.sample(channel, int(i[channel, n]), int(q[channel, n]))
            if slot.state == "le_block2":
                ends[channel] = n
                break
        else:
            raise ValueError(f"channel {channel} never reaches block 2")
    return ends


def coding():
    # LE Coded S=2 on slots 0, 1 and 2 (channels 1, 5 and 9). Slots 1 and 2 take their last block 1 steps in
    # the two periods before slot 0 takes its own, so that both of their 29-bit tracebacks run ahead of slot
    # 0's and its coding comes late. Slot 0 then has the partition alone, a sample in every period, until its
    # block 2 is 32 samples old, and the three slots take turns again after that.
    length = 6
    alone = 32
    samples = 24 + air_time_samples(LE_S2, length) + 120
    scenario = Scenario("part_coding", samples=samples, seed=43, snr_db=20.0)
    rng = scenario.rng
    scenario.active = [PART, PART + 4, PART + 8]
    scenario.writes += [(0x010, 0x800)]
    used = set()
    for channel in scenario.active:
        le_packet(scenario, channel, LE_S2, 24 + rng.uniform(0, 1), length, rng.uniform(-80e3, 80e3), used)
    i, q = scenario.render()
    ends = block1_ends(scenario, i, q)

    words = []
    taken = {channel: 0 for channel in scenario.active}

    def send(channel):
        n = taken[channel]
        words.append(channel << 16 | (int(i[channel, n]) & 0xFF) << 8 | (int(q[channel, n]) & 0xFF))
        taken[channel] = n + 1

    def turns(limit):
        turn = scenario.active[1:] + scenario.active[:1]
        while any(taken[channel] < limit[channel] for channel in turn):
            for channel in turn:
                if taken[channel] < limit[channel]:
                    send(channel)

    first = scenario.active[0]
    turns(ends)
    for channel in scenario.active[1:] + [first]:
        send(channel)
    while taken[first] <= ends[first] + alone:
        send(first)
    turns({channel: samples for channel in scenario.active})
    return scenario, words


def lookup():
    # Two rounds in which all six slots of the partition receive LE Coded S=2 packets with the same start,
    # phase and offset, so that their lookup requests queue behind each other. Slot 0 sends CI 10 in the first
    # round and slot 3 CI 11 in the second, both with their addresses in the table, and slot 2 and slot 4 send
    # addresses missing from it. Every register keeps its reset value, whitening included, but for the
    # tracker, which is off because the partition's bench answers every estimate with a correction of 0.
    length = 0
    start = 40.5
    again = start + air_time_samples(LE_S2, length) + 100
    samples = int(again) + air_time_samples(LE_S2, length) + 120
    scenario = Scenario("part_lookup", samples=samples, seed=44, snr_db=200.0, idle="zero")
    scenario.active = [PART + 4 * slot for slot in range(6)]
    scenario.whitening = [0] * CHANNELS
    scenario.writes += [(0x010, 0x800)]
    used = set()
    rounds = ((start, {0: {"ci": 2}, 2: {"placed": False}}), (again, {3: {"ci": 3}, 4: {"placed": False}}))
    for begin, special in rounds:
        for slot, channel in enumerate(scenario.active):
            le_packet(scenario, channel, LE_S2, begin, length, 0.0, used, phase=0.0, **special.get(slot, {}))
    return scenario, scenario.transfers()


def ends():
    # All six slots of the partition receive 802.15.4 packets with the same start, so that their end messages
    # reach the beat FIFO in consecutive periods, first with the FCS alone and then with one payload byte.
    # Every register keeps its reset value, whitening included, but for the tracker, which is off because the
    # partition's bench answers every estimate with a correction of 0.
    lengths = (0, 1)
    start = 40.5
    gap = 100
    total = start + sum(air_time_samples(ZIGBEE, length) for length in lengths) + gap * (len(lengths) - 1)
    scenario = Scenario("part_ends", samples=int(total) + 120, seed=45, snr_db=200.0, idle="zero")
    scenario.active = [PART + 4 * slot for slot in range(6)]
    scenario.whitening = [0] * CHANNELS
    scenario.writes += [(0x010, 0x800)]
    for length in lengths:
        for channel in scenario.active:
            zigbee_packet(scenario, channel, start, length, 0.0)
        start += air_time_samples(ZIGBEE, length) + gap
    return scenario, scenario.transfers()


def lookup_addresses(scenario):
    """Access address of every LE packet, {slot, address} in the order of each slot's packets."""
    addresses = []
    for channel, entry in enumerate(scenario.channels):
        for packet in sorted(entry.packets, key=lambda packet: packet.start):
            if packet.protocol != ZIGBEE:
                addresses.append((channel >> 2, packet.access_address))
    return addresses


def write_addresses(path, addresses, command):
    """One lookup a line, {slot[3:0], address[31:0]} in 9 hex digits, then fffffffff."""
    with open(path, "w") as out:
        out.write(f"// generated by {command}\n")
        for slot, address in addresses:
            out.write(f"{slot:x}{address:08x}\n")
        out.write("fffffffff\n")


# lookups the model makes, recorded around its own method
LOOKUP = Demodulator.lookup


def recording(looked):
    def lookup(model, address):
        looked.append(address)
        return LOOKUP(model, address)
    return lookup


def main():
    parser = argparse.ArgumentParser(description="write the partition bench's stimulus and expected packets")
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    command = f"python3 model/part_cases.py --out {args.out}"
    for scenario, words in (credit(), coding(), lookup(), ends()):
        path = os.path.join(args.out, scenario.name)
        write_smp(path + ".smp", words, command)
        write_cfg(path + ".cfg", scenario.configuration(), command)
        looked = []
        Demodulator.lookup = recording(looked)
        model, _, _ = run(path)
        Demodulator.lookup = LOOKUP

        # every LE packet is looked up once with its own address, whatever its CI
        addresses = lookup_addresses(scenario)
        if sorted(looked) != sorted(address for _, address in addresses):
            raise ValueError(f"the model looks up {len(looked)} addresses, not the {len(addresses)} sent")
        write_addresses(path + ".aa", addresses, command)

        # the bench takes the estimate from the end message as it stands, so it must be the only one allowed
        for allowed, _ in offset_sets(model):
            if len(allowed) != 1:
                raise ValueError(f"{len(allowed)} offsets allowed")
        bad_ci = {(packet.channel, packet.start) for entry in scenario.channels for packet in entry.packets
                  if packet.ci is not None and packet.ci > 1}
        sent = [record for record in scenario.truth()
                if not record["dropped"] and (record["channel"], record["start"]) not in bad_ci]
        if sorted(record["payload"] for record in model.completed) != sorted(record["payload"] for record in sent):
            raise ValueError(f"the model's {len(model.output)} packets differ from the {len(sent)} sent")
        write_exp(path + ".exp", model.output, command)
        for record in model.completed:
            print(f"channel {record['channel']} protocol {record['protocol']} length {len(record['payload'])} "
                  f"crc {int(record['crc'])} index {record['index']}")
        print(f"{scenario.name}: {len(words)} transfers, {len(model.output)} packets")


if __name__ == "__main__":
    main()
