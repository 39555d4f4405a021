import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402
from demod_model import run, wrap16  # noqa: E402
from stimulus import CHANNELS, HZ_PER_UNIT, SAMPLE_RATE, CHIPS, frequency_signs_formula, modulate_signs  # noqa: E402

TOLERANCE_UNITS = 200


def expected_packets(scenario):
    sent = {}
    for record in scenario.truth():
        if not record["dropped"]:
            sent.setdefault(record["channel"], []).append(record)
    return sent


def compare(scenario, model, tolerance=TOLERANCE_UNITS):
    """Returns a list of faults, each a line of text."""
    faults = []
    decoded = {}
    for record in model.completed:
        decoded.setdefault(record["channel"], []).append(record)
    sent = expected_packets(scenario)
    dropped = model.counters["pkt_drops"]
    delivered = set()
    for channel in sorted(set(sent) | set(decoded)):
        want = sent.get(channel, [])
        got = decoded.get(channel, [])
        if scenario.stall:
            # overflow drops whole packets, so every delivered one must equal a sent one in order
            position = 0
            for record in got:
                while position < len(want) and want[position]["payload"] != record["payload"]:
                    position += 1
                if position == len(want):
                    faults.append(f"channel {channel}: delivered packet not among those sent")
                    break
                faults += field_faults(channel, want[position], record, tolerance)
                delivered.add((channel, want[position]["start"]))
                position += 1
            continue
        if len(want) != len(got):
            faults.append(f"channel {channel}: sent {len(want)} packets, decoded {len(got)}")
        for expected, record in zip(want, got):
            faults += field_faults(channel, expected, record, tolerance, scenario.bit_errors)
    if scenario.stall:
        # a stalled stream may read up to four words of the first packet, which must not free its page
        if model.output and len(model.output[0]) < 5:
            faults.append(f"the first packet delivered has {len(model.output[0])} words, fewer than five")
        total = sum(len(v) for v in sent.values())
        if dropped + len(model.completed) != total:
            faults.append(f"{total} packets sent, {len(model.completed)} delivered and {dropped} dropped")
        if delivered != scenario.delivered:
            extra = sorted(c for c, _ in delivered - scenario.delivered)
            missing = sorted(c for c, _ in scenario.delivered - delivered)
            faults.append(f"delivered on channels {extra} beyond the page count's, not on {missing}")
    misses = sum(1 for c in scenario.channels for p in c.packets
                 if p.protocol != 0 and p.access_address not in scenario.table.values())
    if model.counters["lookup_misses"] != misses:
        faults.append(f"lookup misses {model.counters['lookup_misses']}, {misses} access addresses sent "
                      f"that are not in the table")
    invalid = len(scenario.invalid)
    if model.counters["tag_drops"] != min(invalid, 0xFFFF):
        faults.append(f"tag drops {model.counters['tag_drops']}, {invalid} invalid tags sent")
    return faults


def offset_units(expected, record):
    seconds = record["estimate_sample"] / SAMPLE_RATE
    hz = expected["offset_hz"] + expected["drift_hz_per_ms"] * 1e3 * seconds
    return hz / HZ_PER_UNIT


def field_faults(channel, expected, record, tolerance, bit_errors=False):
    faults = []
    # a case sent at low SNR decodes with bit errors by design, and only its framing is compared
    keys = ("protocol", "hit", "index") if bit_errors else ("protocol", "crc", "hit", "index", "payload")
    for key in keys:
        if expected[key] != record[key]:
            faults.append(f"channel {channel}: {key} sent {expected[key]!r}, decoded {record[key]!r}")
    if record["estimate_sample"] is None:
        # an 802.15.4 packet with no symbol 0 decided after its trigger takes the estimate at the symbol timing
        if record["protocol"] != 0:
            faults.append(f"channel {channel}: LE packet without a passing preamble test")
        record["estimate_sample"] = record["sync_sample"]
    error = wrap16(record["words"][1][0]) - offset_units(expected, record)
    record["offset_error"] = error
    if abs(error) > tolerance:
        faults.append(f"channel {channel}: offset estimate {wrap16(record['words'][1][0])} is {error:+.0f} "
                      f"units from the channel's offset")
    return faults


def self_test(scenario, model):
    """The comparison must catch a wrong expectation, else it proves nothing."""
    sent = scenario.truth()
    delivered = {(r["channel"], r["payload"]) for r in model.completed}
    victims = [r for r in sent if (r["channel"], r["payload"]) in delivered]
    if not victims:
        return ["no delivered packet to alter"]
    victim = min(victims, key=lambda r: r["crc"])
    if scenario.bit_errors:
        # only the framing is compared there
        victim["hit"] = not victim["hit"]
    elif not victim["crc"]:
        # expecting a good CRC where the generator sent a bad one
        victim["crc"] = True
    elif victim["payload"]:
        victim["payload"] = bytes([victim["payload"][0] ^ 1]) + victim["payload"][1:]
    else:
        victim["crc"] = False

    class Altered:
        stall = scenario.stall
        bit_errors = scenario.bit_errors
        channels = scenario.channels
        table = scenario.table
        invalid = scenario.invalid
        delivered = getattr(scenario, "delivered", None)

        def truth(self):
            return sent

    return compare(Altered(), model)


def frequency_sign_table():
    measured = modulate_signs()
    formula = frequency_signs_formula()
    lines = []
    for symbol in range(16):
        text = "".join("+" if s > 0 else "-" if s < 0 else "0" for s in measured[symbol])
        same = measured[symbol][1:] == formula[symbol][1:]
        chips = "".join(str(c) for c in CHIPS[symbol])
        lines.append(f"{symbol:2d} {chips} {text} {'equal' if same else 'DIFFERENT'}")
    differ = sum(1 for s in range(16) if measured[s][1:] != formula[s][1:])
    return lines, differ


def main():
    parser = argparse.ArgumentParser(description="decode every case and compare with the packets sent")
    parser.add_argument("names", nargs="*", default=cases.CASES)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--tolerance", type=int, default=TOLERANCE_UNITS)
    parser.add_argument("--wrong", action="store_true", help="alter one expectation: the check must fail")
    args = parser.parse_args()
    folders = [name for name in args.names if os.path.isdir(name)]
    if folders:
        args.cases = folders[-1]
    args.names = [name for name in args.names if not os.path.isdir(name)] or cases.CASES

    lines, differ = frequency_sign_table()
    print("802.15.4 frequency signs of chips 0 to 31, modulator against the formula")
    for line in lines:
        print("  " + line)
    failed = differ > 0
    overall = 0

    for name in args.names:
        scenario = cases.build(name)
        model, registers, transfers = run(os.path.join(args.cases, name), stall=scenario.stall)
        if args.wrong:
            faults = self_test(scenario, model)
        else:
            faults = compare(scenario, model, args.tolerance)
            caught = self_test(scenario, model)
            if not caught:
                faults.append("an altered expectation was not caught")
        errors = [abs(r["offset_error"]) for r in model.completed if "offset_error" in r]
        bad = [(r["channel"], r["payload"]) for r in scenario.truth() if not r["crc"] and not r["dropped"]]
        flagged = sum(1 for r in model.completed if (r["channel"], r["payload"]) in bad and not r["crc"])
        worst = max(errors) if errors else 0
        overall = max(overall, worst)
        air = scenario.samples / SAMPLE_RATE * 1e3
        print(f"{name}: {transfers} transfers, {air:.3f} ms, {len(model.completed)} packets, "
              f"lookup misses {model.counters['lookup_misses']}, tag drops {model.counters['tag_drops']}, "
              f"packet drops {model.counters['pkt_drops']}, worst offset error {worst:.0f} units "
              f"({worst * HZ_PER_UNIT / 1e3:.1f} kHz), bad CRC sent {len(bad)} and flagged {flagged}")
        print("  registers " + ", ".join(f"{address:03x} {registers.read(address)[0]:#x}"
                                          for address in (0x018, 0x01C, 0x020, 0x024)))
        for record in model.completed:
            if record["hypothesis"] is not None:
                print(f"  channel {record['channel']:2d} protocol {record['protocol']} triggered by the hypothesis "
                      f"h = {record['hypothesis']:+d} at sample {record['trigger_sample']}")
            if record["takeover"]:
                print(f"  channel {record['channel']:2d} 802.15.4 took the slot from an LE detection at sample "
                      f"{record['trigger_sample']}")
        if scenario.stall:
            requests = [time // CHANNELS for time, _, _ in model.page_requests]
            if len(requests) > 32:
                print(f"  page requests 32 and 33 at samples {requests[31]} and {requests[32]}")
        for fault in faults:
            print("  FAIL " + fault)
        failed |= bool(faults)
    print(f"worst offset error over all cases {overall:.0f} units, tolerance {args.tolerance}")
    print("MODEL CHECK " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
