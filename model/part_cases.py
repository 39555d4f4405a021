import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cases import le_packet, zigbee_packet  # noqa: E402
from demod_model import offset_sets, run  # noqa: E402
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
    return scenario


def main():
    parser = argparse.ArgumentParser(description="write the partition bench's stimulus and expected packets")
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    scenario = credit()
    command = f"python3 model/part_cases.py --out {args.out}"
    path = os.path.join(args.out, scenario.name)
    words = scenario.transfers()
    write_smp(path + ".smp", words, command)
    write_cfg(path + ".cfg", scenario.configuration(), command)
    model, _, _ = run(path)

    # the bench takes the estimate from the end message as it stands, so it must be the only one allowed
    for allowed, _ in offset_sets(model):
        if len(allowed) != 1:
            raise ValueError(f"{len(allowed)} offsets allowed")
    sent = scenario.truth()
    if len(model.output) != len(sent):
        raise ValueError(f"the model decodes {len(model.output)} of {len(sent)} packets")
    write_exp(path + ".exp", model.output, command)
    for record in model.completed:
        print(f"channel {record['channel']} protocol {record['protocol']} length {len(record['payload'])} "
              f"crc {int(record['crc'])} index {record['index']}")
    print(f"{scenario.name}: {len(words)} transfers, {len(model.output)} packets")


if __name__ == "__main__":
    main()
