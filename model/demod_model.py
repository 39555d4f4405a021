import argparse
import bisect
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stimulus import (CHANNELS, LE_S2, LE_S8, ZIGBEE, frequency_signs_formula, read_hex,  # noqa: E402
                      stream_words, whitening_sequence, write_cfg, write_exp)

LANES = 6
PAGES = 32
PAGE_WORDS = 32
# A new fc first reaches one of the eight transfers after the estimating sample. The model's own stream uses the
# last of them, and offset_sets() spans the rest.
CORRECTION_WINDOW = 8

ID_VALUE = 0x44454D31

EVENT_WRITE = 1
EVENT_APB_RESET = 2


def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def saturate16(value):
    return max(-0x8000, min(0x7FFF, value))


# cordic
CORDIC_ANGLES = [round(math.atan(2.0 ** -k) * 32768 / math.pi) for k in range(8)]
CORDIC_FRACTION = 4


def cordic_phase(i, q):
    """Phase of (i, q) in units of 2 pi / 65536 from eight vectoring steps."""

    # half-plane fold
    left = i < 0
    x = (-i if left else i) << CORDIC_FRACTION
    y = (-q if left else q) << CORDIC_FRACTION
    z = 0x8000 if left else 0

    # x and y reach at most 4753 (in 1/16) over all 8-bit inputs, so the 14-bit words never wrap
    for k, angle in enumerate(CORDIC_ANGLES):
        # y = 0 ends the rotation, so that a sample on an axis or a diagonal keeps its exact angle
        if y == 0:
            continue
        x_shifted = x >> k
        y_shifted = y >> k
        if y > 0:
            x, y, z = x + y_shifted, y - x_shifted, z + angle
        else:
            x, y, z = x - y_shifted, y + x_shifted, z - angle
    return z & 0xFFFF


PHASES = [cordic_phase(i, q) for i in range(-128, 128) for q in range(-128, 128)]


def bucket_of(address):
    return (address ^ (address >> 8) ^ (address >> 16) ^ (address >> 24)) & 0xFF


class RegisterFile:
    """APB register file with the effects of each reset, as software sees it."""

    CONFIG = {0x010: (0x801, 0xF01), 0x030: (0x00780050, 0x03FF03FF), 0x034: (0x001A001C, 0x003F003F),
              0x038: (0x555555, 0xFFFFFF)}
    CORE = (0x014, 0x018, 0x01C, 0x020, 0x024, 0x044)

    def __init__(self):
        self.lock = True
        self.sweep_busy = False
        self.config_busy = False
        self.table = [0] * 1024
        self.pll = 0x31
        self.counters = {0x014: 0, 0x018: 0, 0x01C: 0, 0x020: 0, 0x024: 0}
        self.ctrl = 0
        self.apb_reset()
        self.core_reset = True

    def apb_reset(self):
        """presetn alone: every register of the file to its reset value, sticky bits included."""
        if self.ctrl & 1:
            self.core_reset_event()
        self.ctrl = 0
        self.lock_lost = False
        self.core_reset = False
        self.config = {address: value for address, (value, _) in self.CONFIG.items()}
        for c in range(CHANNELS):
            self.config[0x100 + 4 * c] = 0xC0
        self.aa_index = 0

    def core_reset_event(self):
        """Any core reset: the table and the counters clear, the register file keeps its contents."""
        self.table = [0] * 1024
        self.counters = {address: 0 for address in self.counters}
        self.core_reset = True

    def rst_n(self):
        self.core_reset_event()
        self.pll = 0x31

    def lose_lock(self):
        self.lock = False
        self.lock_lost = True

    def regain_lock(self):
        self.lock = True
        self.core_reset_event()

    def core_ready(self):
        return self.lock and not self.ctrl & 1

    def status(self):
        value = int(self.lock) | int(self.lock_lost) << 1 | int(self.core_reset) << 2
        return value | int(self.sweep_busy) << 3 | int(self.config_busy) << 4 | int(self.core_ready()) << 5

    def mapped(self, address):
        if address in (0x000, 0x004, 0x008, 0x00C, 0x040) or address in self.CONFIG or address in self.CORE:
            return True
        return 0x100 <= address < 0x100 + 4 * CHANNELS

    def read(self, address):
        """Returns (prdata, pslverr)."""
        address &= 0xFFC
        if not self.mapped(address):
            return 0, True
        if address in self.CORE:
            if not self.core_ready():
                return 0, True
            if address == 0x044:
                return self.table[self.aa_index], False
            return self.counters[address] & 0xFFFF, False
        simple = {0x000: ID_VALUE, 0x004: self.ctrl, 0x008: self.status(), 0x00C: self.pll, 0x040: self.aa_index}
        if address in simple:
            return simple[address], False
        return self.config[address], False

    def write(self, address, data):
        """Returns pslverr."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if not self.mapped(address):
            return True
        if address == 0x004:
            if self.ctrl & 1 and not data & 1:
                self.core_reset_event()
            self.ctrl = data & 1
        elif address == 0x008:
            if data & 2:
                self.lock_lost = False
            if data & 4:
                self.core_reset = False
        elif address == 0x00C:
            if not self.ctrl & 1:
                return True
            self.pll = data & 0xF3
        elif address == 0x040:
            self.aa_index = data & 0x3FF
        elif address == 0x044:
            if not self.core_ready():
                return True
            self.table[self.aa_index] = data
        elif address in self.CONFIG:
            self.config[address] = data & self.CONFIG[address][1]
        elif address >= 0x100:
            self.config[address] = data & 0xFF
        return False

    def channel_config(self, channel):
        return self.config[0x100 + 4 * channel]


def test_weights():
    """Weights of the 21 protocol tests over window index j, where position m = 63 - j."""
    weights = np.zeros((21, 64), dtype=np.int64)
    signs = frequency_signs_formula()
    for s in range(16):
        for k in range(1, 32):
            weights[s, 63 - (62 - 2 * k)] = signs[s][k]
    le_pattern = [0, 0, 1, 1, 1, 1, 0, 0, 0, 0, 1, 1, 1, 1, 0, 0]
    for m in range(0, 63, 2):
        weights[16, 63 - m] = 1 if le_pattern[(63 - m) // 4] else -1
    for row, pattern in ((17, [0, 0, 1, 1, 0, 0, 1, 1]), (18, [0, 0, 1, 1, 1, 1, 0, 0])):
        for m in range(32):
            weights[row, 63 - m] = 1 if pattern[(31 - m) // 4] else -1
    for row, pattern in ((19, [0, 0]), (20, [0, 1])):
        for m in range(8):
            weights[row, 63 - m] = 1 if pattern[(7 - m) // 4] else -1
    return weights


WEIGHTS = test_weights()
ZB, LE_PRE, S8_0, S8_1, S2_0, S2_1 = slice(0, 16), 16, 17, 18, 19, 20


def hypotheses(lanes=LANES):
    """(protocol, h) of tests 21 onwards: LE and 802.15.4 alternate, h runs +1, -1, +2, -2 ..."""
    out = []
    for j in range(5 * lanes - 21):
        pair = j // 2
        h = (pair // 2 + 1) * (1 if pair % 2 == 0 else -1)
        out.append(("le" if j % 2 == 0 else "zb", max(-8, min(7, h))))
    return out


class Viterbi:
    """Soft-decision decoder of the rate-1/2, K=4 code in the arithmetic of the specification, Decoder.

    Costs are kept relative to the best state and held at 255, and branch metrics lose their two low bits, so
    that near-ties are decided as the RTL decides them. Bits leave eight at a time from the best state's path
    once 32 steps are undecided, and the rest from state 0 at the end of the block."""

    def __init__(self):
        self.costs = [0] + [255] * 7
        self.best_state = 0
        self.survivors = []
        self.released = []

    @staticmethod
    def branch(state, bit):
        b1, b2, b3 = state & 1, (state >> 1) & 1, (state >> 2) & 1
        return bit ^ b1 ^ b2 ^ b3, bit ^ b2 ^ b3

    def step(self, bm0, bm1):
        bm0 >>= 2
        bm1 >>= 2
        table = {(0, 0): -bm0, (1, 1): bm0, (0, 1): -bm1, (1, 0): bm1}

        # only states 0 to 3 lead anywhere in the first three steps of a block
        reachable = 4 if len(self.survivors) < 3 else 8
        raw = [None] * 8
        choice = [0] * 8
        for state in range(reachable):
            for bit in (0, 1):
                target = ((state << 1) | bit) & 7
                cost = self.costs[state] + table[self.branch(state, bit)]
                if raw[target] is None or cost < raw[target]:
                    raw[target] = cost
                    choice[target] = state
        lowest = min(raw)
        self.costs = [min(255, cost - lowest) for cost in raw]
        self.best_state = raw.index(lowest)
        self.survivors.append(choice)

        if len(self.survivors) - len(self.released) == 32:
            self.released += self.trace(self.best_state, 32)[:8]

    def best(self):
        return self.best_state

    def trace(self, state, count):
        bits = []
        for choice in reversed(self.survivors[len(self.survivors) - count:]):
            bits.append(state & 1)
            state = choice[state]
        return bits[::-1]

    def traceback(self, state):
        """Bits released so far, then the undecided ones traced back from the given state."""
        return self.released + self.trace(state, len(self.survivors) - len(self.released))


class Slot:
    def __init__(self, channel, length):
        self.channel = channel
        self.history = np.zeros(length + 64, dtype=np.int64)
        self.count = 0
        self.phase = 0
        self.f_slot = 0
        self.sum = 0
        self.sum_count = 0
        self.latest = 0
        self.state = "search"
        self.config = None
        self.settings = None
        self.sample_times = []
        self.phase_steps = []
        self.slot_corrections = []


class Demodulator:
    """The design's algorithm from the sample port to the packet stream and the counters."""

    def __init__(self, registers, stall=False, lanes=LANES, length=None):
        self.registers = registers
        self.stall = stall
        self.hypotheses = hypotheses(lanes)
        self.le_h = [h for protocol, h in self.hypotheses if protocol == "le"]
        self.zb_h = [h for protocol, h in self.hypotheses if protocol == "zb"]
        self.length = length
        self.fc = 0
        self.fc_sum = 0
        self.pending = []
        self.time = 0
        self.free_pages = PAGES
        self.open = {}
        self.completed = []
        self.held = []
        self.output = []
        self.counters = {"tag_drops": 0, "pkt_drops": 0, "pkt_count": 0, "lookup_misses": 0}
        self.page_requests = []
        self.estimates = []
        self.events = []
        self.restore = []

    def configure(self):
        config = self.registers.config
        self.track_en = config[0x010] & 1
        self.shift = (config[0x010] >> 8) & 15
        self.slots = [Slot(c, self.length) for c in range(CHANNELS)]

    def settings(self):
        """The partition configuration in use, which a slot copies while it searches."""
        config = self.registers.config
        return {"le_soft": config[0x030] & 0x3FF, "zb_soft": (config[0x030] >> 16) & 0x3FF,
                "le_hard": config[0x034] & 0x3F, "zb_hard": (config[0x034] >> 16) & 0x3F,
                "crc_init": config[0x038]}

    # register writes and presetn during traffic, at the transfer where the bench starts them

    def apply_events(self):
        while self.events and self.events[0][0] <= self.time:
            _, kind, address, data = self.events.pop(0)
            if kind == EVENT_WRITE:
                apply_configuration(self.registers, [(address, data)])
            elif kind == EVENT_APB_RESET:
                self.registers.apb_reset()
                apply_configuration(self.registers, self.restore)

    # table and counters

    def lookup(self, address):
        table = self.registers.table
        bucket = bucket_of(address)
        for way in range(4):
            index = bucket << 2 | way
            if address != 0 and table[index] == address:
                return True, index
        self.counters["lookup_misses"] = min(0xFFFF, self.counters["lookup_misses"] + 1)
        return False, 0

    # tracker

    def estimate(self, value):
        self.pending.append((self.time + CORRECTION_WINDOW, value))
        if self.track_en:
            self.estimates.append((self.time, value))

    def apply_corrections(self):
        while self.pending and self.pending[0][0] <= self.time:
            _, value = self.pending.pop(0)
            if not self.track_en:
                continue
            self.fc_sum = max(-(1 << 30), min((1 << 30) - 1, self.fc_sum + value))
            self.fc = saturate16(self.fc_sum >> self.shift)

    # packet buffer

    def page_of(self, byte):
        return (2 + byte // 4) // PAGE_WORDS

    def need_page(self, key):
        self.page_requests.append((self.time, key, self.free_pages))
        if self.free_pages == 0:
            pages = self.open[key]["pages"]
            self.free_pages += pages
            self.open[key]["dropped"] = True
            self.open[key]["pages"] = 0
            self.counters["pkt_drops"] = min(0xFFFF, self.counters["pkt_drops"] + 1)
            return
        self.free_pages -= 1
        self.open[key]["pages"] += 1

    def packet_bytes(self, channel, upto):
        """The partition has sent payload bytes 0 .. upto - 1 of its current packet."""
        entry = self.open.setdefault(channel, {"pages": 0, "sent": 0, "dropped": False})
        while entry["sent"] < upto:
            byte = entry["sent"]
            if not entry["dropped"] and (byte == 0 or self.page_of(byte) != self.page_of(byte - 1)):
                self.need_page(channel)
            entry["sent"] += 1

    def packet_end(self, channel, record, estimate):
        length = len(record["payload"])
        self.packet_bytes(channel, length)
        entry = self.open.pop(channel, {"pages": 0, "sent": 0, "dropped": False})
        if length == 0:
            self.open[channel] = entry
            self.need_page(channel)
            entry = self.open.pop(channel)
        if entry["dropped"]:
            return
        self.counters["pkt_count"] = (self.counters["pkt_count"] + 1) & 0xFFFF
        words = stream_words(record, estimate)
        record["words"] = words
        if self.stall:
            self.held.append(entry["pages"])
        else:
            self.free_pages += entry["pages"]
        self.output.append(words)
        self.completed.append(record)

    def packet_abort(self, channel):
        entry = self.open.pop(channel, None)
        if entry is not None and not entry["dropped"]:
            self.free_pages += entry["pages"]

    # per sample

    def sample(self, tag, i, q):
        self.apply_events()
        if tag >= CHANNELS:
            self.counters["tag_drops"] = min(0xFFFF, self.counters["tag_drops"] + 1)
            self.time += 1
            return
        self.apply_corrections()
        slot = self.slots[tag]
        phase = PHASES[(i + 128) << 8 | (q + 128)]
        d = wrap16(phase - slot.phase - slot.f_slot - self.fc)
        slot.sample_times.append(self.time)
        slot.phase_steps.append(phase - slot.phase)
        slot.slot_corrections.append(slot.f_slot)
        slot.phase = phase
        v = max(-8, min(7, (d + 512) >> 10))
        n = slot.count
        slot.history[n + 64] = v
        slot.count += 1
        slot.sum += d
        slot.sum_count += 1
        if slot.sum_count == 64:
            slot.latest = slot.sum >> 6
            self.estimate(slot.latest)
            slot.sum = 0
            slot.sum_count = 0
        window = slot.history[n + 1:n + 65]
        self.step_slot(slot, window)
        self.time += 1

    def hard(self, window, row, thresholds):
        signs = np.where(window[None, :] >= np.asarray(thresholds)[:, None], 1, -1)
        return signs @ WEIGHTS[row]

    def step_slot(self, slot, window):
        state = slot.state
        n = slot.count - 1
        if state == "search":
            self.search(slot, window)
        elif state == "peak":
            if slot.protocol == "le" and self.watch_zigbee(slot, window):
                return
            value = self.peak_value(slot, window)
            if value > slot.peak_best:
                slot.peak_best = value
                slot.timing = n
            slot.peak_left -= 1
            if slot.peak_left == 0:
                self.synchronized(slot)
        elif state == "le_preamble":
            if self.watch_zigbee(slot, window):
                return
            target = slot.timing + 32
            if n < target - 2:
                return
            tests = [int(x) for x in WEIGHTS[S8_0:S8_1 + 1] @ window]
            slot.candidates.append((n, tests, window.copy(), (self.fc, slot.latest)))
            if n < target + 2:
                return

            # the earliest of equal s8[1] values is taken
            best = max(slot.candidates, key=lambda candidate: candidate[1][1])
            centre = slot.candidates[2]
            slot.candidates = []
            self.le_preamble_test(slot, *(best if self.preamble_goes_on(slot, best[1]) else centre))
        elif state in ("le_block1", "le_block2"):
            if n - slot.step_time == slot.stride:
                self.le_step(slot, window, n)
        elif state.startswith("zb"):
            if (n - slot.timing) % 64 == 0:
                tests = WEIGHTS[ZB] @ window
                self.zb_symbol(slot, int(np.argmax(tests)), n)

    def preamble_goes_on(self, slot, tests):
        return 4 * tests[1] >= 3 * slot.settings["le_soft"] and tests[1] > abs(tests[0])

    def le_preamble_test(self, slot, n, tests, window, corrections):
        slot.timing = n
        if self.preamble_goes_on(slot, tests):
            slot.passes += 1

            # the estimate is the one in hand at the sample taken, not two samples on when the test ends, because
            # a window ending up to two samples after the preamble holds address symbols
            fc, latest = corrections
            slot.preamble_latest = latest
            slot.sync_estimate = wrap16(fc + slot.f_slot + latest)
            slot.estimate_taken = n
            slot.estimate_reading = (slot.f_slot, n, (n, slot.count - 1))
            if slot.passes > 12:
                self.restart(slot)
            return
        if slot.passes < 4:
            self.restart(slot)
            return
        slot.f_slot = wrap16(slot.f_slot + slot.preamble_latest)
        slot.state = "le_block1"
        slot.decoder = Viterbi()
        slot.step_time = n
        self.le_step(slot, window, n)

    def trigger(self, slot, window, protocols):
        """(protocol, h) of a detection, h None for the soft test; 802.15.4 wins when both are found."""
        settings = slot.settings
        tests = (("zb", 0, settings["zb_soft"], self.zb_h, settings["zb_hard"]),
                 ("le", LE_PRE, settings["le_soft"], self.le_h, settings["le_hard"]))
        for protocol, row, soft_threshold, levels, hard_threshold in tests:
            if protocol not in protocols:
                continue
            if int(WEIGHTS[row] @ window) >= soft_threshold:
                return protocol, None
            if levels:
                values = self.hard(window, row, levels)
                best = int(np.argmax(values))
                if values[best] >= hard_threshold:
                    return protocol, levels[best]
        return None

    def search(self, slot, window):
        slot.config = self.registers.channel_config(slot.channel)
        slot.settings = self.settings()
        protocols = ("le",) * bool(slot.config & 0x80) + ("zb",) * bool(slot.config & 0x40)
        found = self.trigger(slot, window, protocols)
        if found is not None:
            self.start_peak(slot, window, found)

    def start_peak(self, slot, window, found):
        slot.protocol, slot.hypothesis = found
        slot.state = "peak"
        slot.peak_best = self.peak_value(slot, window)
        slot.timing = slot.count - 1
        slot.peak_left = 3
        slot.estimate_taken = None
        slot.takeover = False
        slot.trigger_sample = slot.count - 1

    def watch_zigbee(self, slot, window):
        """802.15.4 found while LE Coded is not yet confirmed takes the slot."""
        if not slot.config & 0x40:
            return False
        found = self.trigger(slot, window, ("zb",))
        if found is None:
            return False
        slot.f_slot = 0
        self.start_peak(slot, window, found)
        slot.takeover = True
        return True

    def peak_value(self, slot, window):
        row = LE_PRE if slot.protocol == "le" else 0
        if slot.hypothesis is None:
            return int(WEIGHTS[row] @ window)
        return int(self.hard(window, row, [slot.hypothesis])[0])

    def synchronized(self, slot):
        # the detected symbol is a preamble symbol too, so 802.15.4 takes off the preamble's mean step here as
        # well, for a packet whose next symbol is already the SFD
        preamble_step = 1024 if slot.protocol == "zb" else 0
        slot.sync_estimate = wrap16(self.fc + slot.f_slot + slot.latest - preamble_step)
        slot.estimate_reading = (slot.f_slot - preamble_step, slot.count - 1, (slot.count - 1,))
        slot.sync_time = self.time
        slot.sync_sample = slot.count - 1
        if slot.hypothesis is not None:
            slot.f_slot = 1024 * slot.hypothesis
        if slot.protocol == "le":
            slot.state = "le_preamble"
            slot.passes = 0
            slot.candidates = []
        else:
            slot.state = "zb_preamble"
            slot.zeros = 0

    def restart(self, slot):
        slot.state = "search"
        slot.f_slot = 0
        slot.config = self.registers.channel_config(slot.channel)
        self.packet_abort(slot.channel)

    # LE Coded

    def le_step(self, slot, window, n):
        decoder = slot.decoder
        if slot.state == "le_block2" and slot.rate == LE_S2:
            bm0, bm1 = (int(x) for x in WEIGHTS[S2_0:S2_1 + 1] @ window)
        else:
            bm0, bm1 = (int(x) for x in WEIGHTS[S8_0:S8_1 + 1] @ window)
        decoder.step(bm0, bm1)
        slot.step_time = n
        slot.stride = 32
        steps = len(decoder.survivors)
        if slot.state == "le_block1":
            if steps == 37:
                self.le_block1_done(slot)
            return
        if slot.rate == LE_S2:
            slot.stride = 8
        if steps == 43:
            bits = decoder.traceback(decoder.best())
            white = whitening_sequence(slot.whitening, 16)
            header = [b ^ w for b, w in zip(bits[:16], white)]
            slot.length = sum(bit << k for k, bit in enumerate(header[8:16]))
            slot.steps = 43 + 8 * slot.length
        if slot.length is not None:
            # bytes leave the decoder eight bits at a time, 32 steps behind the newest step
            if steps == slot.steps:
                self.packet_bytes(slot.channel, slot.length + 2)
                self.le_block2_done(slot)
            elif steps >= 40 and steps % 8 == 0:
                self.packet_bytes(slot.channel, min(slot.length + 2, (steps - 32) // 8))

    def le_block1_done(self, slot):
        bits = slot.decoder.traceback(0)
        address = sum(bit << k for k, bit in enumerate(bits[:32]))
        rate = bits[32] | bits[33] << 1
        hit, index = self.lookup(address)
        if not hit or rate > 1:
            self.restart(slot)
            return
        slot.address = address
        slot.hit = hit
        slot.index = index
        slot.rate = LE_S8 if rate == 0 else LE_S2
        slot.state = "le_block2"
        slot.decoder = Viterbi()
        slot.stride = 32 if slot.rate == LE_S8 else 8
        slot.length = None
        slot.steps = None
        slot.whitening = slot.config & 0x3F

    def le_block2_done(self, slot):
        bits = slot.decoder.traceback(0)
        count = 16 + 8 * slot.length + 24
        white = whitening_sequence(slot.whitening, count)
        data = [b ^ w for b, w in zip(bits[:count], white)]
        pdu_bits = data[:count - 24]
        pdu = bytes(sum(pdu_bits[8 * j + k] << k for k in range(8)) for j in range(slot.length + 2))
        register = slot.settings["crc_init"]
        for bit in pdu_bits:
            feedback = ((register >> 23) & 1) ^ bit
            register = (register << 1) & 0xFFFFFF
            if feedback:
                register ^= 0x00065B
        received = sum(bit << (23 - k) for k, bit in enumerate(data[count - 24:]))
        record = {"channel": slot.channel, "protocol": slot.rate, "crc": received == register, "hit": True,
                  "index": slot.index, "payload": pdu, "access_address": slot.address}
        self.describe(slot, record)
        self.packet_end(slot.channel, record, slot.sync_estimate)
        self.restart(slot)

    # 802.15.4

    def zb_symbol(self, slot, symbol, n):
        state = slot.state
        if state == "zb_preamble":
            if symbol == 0:
                # the preamble's own mean frequency is +1024 units
                slot.sync_estimate = wrap16(self.fc + slot.f_slot + slot.latest - 1024)
                slot.estimate_taken = n
                slot.estimate_reading = (slot.f_slot - 1024, n, (n,))
                slot.zeros += 1
                if slot.zeros > 16:
                    self.restart(slot)
            elif symbol == 7:
                slot.state = "zb_sfd"
            else:
                self.restart(slot)
        elif state == "zb_sfd":
            if symbol == 10:
                slot.state = "zb_phr"
                slot.nibbles = []
            else:
                self.restart(slot)
        elif state == "zb_phr":
            slot.nibbles.append(symbol)
            if len(slot.nibbles) == 2:
                length = (slot.nibbles[0] | slot.nibbles[1] << 4) & 0x7F
                if length < 2:
                    self.restart(slot)
                    return
                slot.frame_length = length
                slot.state = "zb_psdu"
                slot.nibbles = []
        elif state == "zb_psdu":
            slot.nibbles.append(symbol)
            done = len(slot.nibbles) // 2
            if len(slot.nibbles) % 2 == 0:
                self.packet_bytes(slot.channel, min(done, slot.frame_length - 2))
            if done == slot.frame_length:
                psdu = bytes(slot.nibbles[2 * j] | slot.nibbles[2 * j + 1] << 4 for j in range(done))
                register = 0
                for byte in psdu[:-2]:
                    for k in range(8):
                        feedback = (register & 1) ^ ((byte >> k) & 1)
                        register >>= 1
                        if feedback:
                            register ^= 0x8408
                received = psdu[-2] | psdu[-1] << 8
                record = {"channel": slot.channel, "protocol": ZIGBEE, "crc": received == register, "hit": False,
                          "index": 0, "payload": psdu[:-2]}
                self.describe(slot, record)
                self.packet_end(slot.channel, record, slot.sync_estimate)
                self.restart(slot)

    def describe(self, slot, record):
        record.update(sync_time=slot.sync_time, sync_sample=slot.sync_sample, trigger_sample=slot.trigger_sample,
                      end_time=self.time, end_sample=slot.count - 1, hypothesis=slot.hypothesis,
                      estimate_sample=slot.estimate_taken, takeover=slot.takeover,
                      estimate_reading=slot.estimate_reading)

    def finish(self):
        """The stream is released after the last sample, so held packets leave in order."""
        for pages in self.held:
            self.free_pages += pages
        self.held = []


# allowed offsets

class Corrections:
    """The common correction that a sample can see, for every point in each estimate's window."""

    def __init__(self, model):
        self.shift = model.shift
        self.times = [t for t, _ in model.estimates]
        self.values = [value for _, value in model.estimates]
        self.applied = [0]
        for value in self.values:
            self.applied.append(self.applied[-1] + value)

    def settled(self, time):
        """Estimates certainly applied at the sample of transfer time, and those that may be."""
        first = bisect.bisect_right(self.times, time - CORRECTION_WINDOW)
        last = bisect.bisect_left(self.times, time)
        return first, last

    def options(self, time):
        first, last = self.settled(time)
        sums = {self.applied[first]}
        for value in self.values[first:last]:
            sums |= {total + value for total in sums}
        return sorted({saturate16(total >> self.shift) for total in sums})


def offset_set(model, corrections, record):
    """Every offset estimate that the packet can carry, each correction applied anywhere in its window and fc
    read at either sample of the last passing LE preamble test."""
    slot = model.slots[record["channel"]]
    constant, taken, reads = record["estimate_reading"]
    end = (taken + 1) // 64 * 64
    block = list(range(end - 64, end)) if end else []

    # samples of one packet that share an undecided estimate would need a joint choice
    spans = {n: corrections.settled(slot.sample_times[n]) for n in block + list(reads)}
    spans = sorted(span for span in spans.values() if span[0] < span[1])
    for before, after in zip(spans, spans[1:]):
        if after[0] < before[1]:
            raise ValueError(f"channel {record['channel']}: two samples share an undecided correction")

    def steps(n, fc):
        return wrap16(slot.phase_steps[n] - slot.slot_corrections[n] - fc)

    allowed = set()
    for read in reads:
        sums = {0}
        for n in block:
            if n != read:
                choices = {steps(n, fc) for fc in corrections.options(slot.sample_times[n])}
                sums = {total + step for total in sums for step in choices}
        for fc in corrections.options(slot.sample_times[read]):
            inside = steps(read, fc) if read in block else 0
            allowed |= {wrap16(fc + constant + ((total + inside) >> 6)) for total in sums}

    # an estimate that precedes a sample read here reaches the packet through the tracker
    latest = max(slot.sample_times[n] for n in block + list(reads))
    reached = bisect.bisect_left(corrections.times, latest) > 0
    return sorted(allowed), reached


def offset_sets(model):
    corrections = Corrections(model)
    sets = []
    for record in model.completed:
        allowed, reached = offset_set(model, corrections, record)
        nominal = wrap16(record["words"][1][0])
        if nominal not in allowed:
            raise ValueError(f"channel {record['channel']}: the model's own offset {nominal} is not among {allowed}")
        if len(allowed) > 1 and not reached:
            raise ValueError(f"channel {record['channel']}: {len(allowed)} offsets allowed without a tracker change")
        sets.append((allowed, reached))
    return sets


def apply_configuration(registers, writes):
    for address, data in writes:
        error = registers.write(address, data)
        if error:
            raise ValueError(f"configuration write to {address:#05x} answered with PSLVERR")


def read_configuration(path):
    writes = []
    for value in read_hex(path):
        if value == 0xFFFFFFFFFFFF:
            break
        writes.append(((value >> 32) & 0xFFF, value & 0xFFFFFFFF))
    return writes


def read_events(path):
    events = []
    for value in read_hex(path):
        if value == (1 << 68) - 1:
            break
        events.append(((value >> 44) & 0xFFFFF, value >> 64, (value >> 32) & 0xFFF, value & 0xFFFFFFFF))
    return sorted(events)


def read_samples(path):
    words = []
    for value in read_hex(path):
        if value == 0xFFFFFF:
            break
        words.append(value)
    return words


def run(case, stall=False):
    registers = RegisterFile()
    apply_configuration(registers, read_configuration(case + ".cfg"))
    words = read_samples(case + ".smp")
    # history of the busiest channel, since a case may leave channels out
    length = max(sum(1 for word in words if (word >> 16) & 31 == c) for c in range(CHANNELS)) + 1
    model = Demodulator(registers, stall=stall, length=length)
    model.configure()
    if os.path.exists(case + ".evt"):
        model.events = read_events(case + ".evt")
        model.restore = [(address, data) for address, data in read_configuration(case + ".cfg")
                         if address not in (0x040, 0x044)]
    for word in words:
        tag = (word >> 16) & 31
        i = ((word >> 8) & 0xFF) - (((word >> 8) & 0x80) << 1)
        q = (word & 0xFF) - ((word & 0x80) << 1)
        model.sample(tag, i, q)
    model.finish()
    registers.counters.update({0x014: model.fc & 0xFFFF, 0x018: model.counters["tag_drops"],
                               0x01C: model.counters["pkt_drops"], 0x020: model.counters["pkt_count"],
                               0x024: model.counters["lookup_misses"]})
    return model, registers, len(words)


def main():
    parser = argparse.ArgumentParser(description="decode a case and write its expected stream")
    parser.add_argument("case", help="path without extension, e.g. tests/cases/workload")
    parser.add_argument("--stall", action="store_true", help="the stream is held until the last sample")
    parser.add_argument("--write", action="store_true", help="write CASE.exp")
    args = parser.parse_args()
    model, registers, transfers = run(args.case, args.stall)
    for record in model.completed:
        print(f"channel {record['channel']:2d} protocol {record['protocol']} crc {int(record['crc'])} "
              f"hit {int(record['hit'])} index {record['index']:4d} length {len(record['payload']):3d} "
              f"estimate {wrap16(record['words'][1][0]):6d} "
              f"trigger {'soft' if record['hypothesis'] is None else 'h %+d' % record['hypothesis']}")
    print(f"lookup_misses {model.counters['lookup_misses']} tag_drops {model.counters['tag_drops']} "
          f"pkt_drops {model.counters['pkt_drops']} pkt_count {model.counters['pkt_count']} fc {model.fc}")
    if args.write:
        flags = " --stall" * args.stall
        write_expected(model, registers, args.case, f"python3 model/demod_model.py {args.case} --write{flags}")


def write_offsets(path, sets, command):
    """One allowed offset a line, {reached[3:0], packet[15:0], offset[15:0]} in 9 hex digits, then fffffffff.
    reached is 1 when an estimate of the tracker precedes a sample that the packet's estimate reads."""
    with open(path, "w") as out:
        out.write(f"// generated by {command}\n")
        for packet, (allowed, reached) in enumerate(sets):
            for offset in allowed:
                out.write(f"{int(reached):x}{packet:04x}{offset & 0xFFFF:04x}\n")
        out.write("fffffffff\n")


def write_expected(model, registers, case, command):
    write_exp(case + ".exp", model.output, command)
    write_offsets(case + ".off", offset_sets(model), command)
    reads = [(address, registers.read(address)[0]) for address in (0x018, 0x01C, 0x020, 0x024)]
    write_cfg(case + ".reg", reads, command)

if __name__ == "__main__":
    main()
