import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cases import le_packet, zigbee_packet  # noqa: E402
from demod_model import Demodulator, RegisterFile, apply_configuration, offset_sets, run  # noqa: E402
from stimulus import LE_S2, Scenario, air_time_samples, write_cfg, write_exp, write_smp  # noqa: E402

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


def main():
    parser = argparse.ArgumentParser(description="write the partition bench's stimulus and expected packets")
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    command = f"python3 model/part_cases.py --out {args.out}"
    for scenario, words in (credit(), coding()):
        path = os.path.join(args.out, scenario.name)
        write_smp(path + ".smp", words, command)
        write_cfg(path + ".cfg", scenario.configuration(), command)
        model, _, _ = run(path)

        # the bench takes the estimate from the end message as it stands, so it must be the only one allowed
        for allowed, _ in offset_sets(model):
            if len(allowed) != 1:
                raise ValueError(f"{len(allowed)} offsets allowed")
        sent = scenario.truth()
        if sorted(record["payload"] for record in model.completed) != sorted(record["payload"] for record in sent):
            raise ValueError(f"the model's {len(model.output)} packets differ from the {len(sent)} sent")
        write_exp(path + ".exp", model.output, command)
        for record in model.completed:
            print(f"channel {record['channel']} protocol {record['protocol']} length {len(record['payload'])} "
                  f"crc {int(record['crc'])} index {record['index']}")
        print(f"{scenario.name}: {len(words)} transfers, {len(model.output)} packets")


if __name__ == "__main__":
    main()
