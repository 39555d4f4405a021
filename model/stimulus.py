import math
from dataclasses import dataclass, field

import numpy as np

SAMPLE_RATE = 4.0e6
FINE = 8
CHANNELS = 24
HZ_PER_UNIT = SAMPLE_RATE / 65536

LE_S8 = 1
LE_S2 = 2
ZIGBEE = 0

CRC_INIT = 0x555555
LE_PREAMBLE = [0, 0, 1, 1, 1, 1, 0, 0] * 10


def bits_lsb_first(value, count):
    return [(value >> k) & 1 for k in range(count)]


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits += bits_lsb_first(byte, 8)
    return bits


def le_crc(pdu, init=CRC_INIT):
    register = init & 0xFFFFFF
    for bit in bytes_to_bits(pdu):
        feedback = ((register >> 23) & 1) ^ bit
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= 0x00065B
    return register


def le_crc_bits(register):
    return [(register >> (23 - k)) & 1 for k in range(24)]


def whitening_sequence(index, count):
    state = [1] + [(index >> (5 - k)) & 1 for k in range(6)]
    out = []
    for _ in range(count):
        top = state[6]
        out.append(top)
        state = [top, state[0], state[1], state[2], state[3] ^ top, state[4], state[5]]
    return out


def convolutional_encode(bits):
    history = [0, 0, 0]
    coded = []
    for bit in bits:
        coded.append(bit ^ history[0] ^ history[1] ^ history[2])
        coded.append(bit ^ history[1] ^ history[2])
        history = [bit, history[0], history[1]]
    return coded


def zigbee_fcs(psdu):
    register = 0
    for bit in bytes_to_bits(psdu):
        feedback = (register & 1) ^ bit
        register >>= 1
        if feedback:
            register ^= 0x8408
    return register


# IEEE 802.15.4 2.4 GHz chip sequences, chip 0 first
_SYMBOL0 = [int(c) for c in "11011001110000110101001000101110"]


def chip_sequences():
    table = []
    for symbol in range(8):
        shift = 4 * symbol
        table.append(_SYMBOL0[32 - shift:] + _SYMBOL0[:32 - shift] if shift else list(_SYMBOL0))
    for symbol in range(8):
        table.append([c ^ (k & 1) for k, c in enumerate(table[symbol])])
    return table


CHIPS = chip_sequences()


def frequency_signs_formula():
    """Frequency sign of chips 1 to 31 by the rule of the interface specification, Correlator tests."""
    table = []
    for chips in CHIPS:
        row = [0]
        for k in range(1, 32):
            sign = (2 * chips[k] - 1) * (2 * chips[k - 1] - 1)
            row.append(sign if k & 1 else -sign)
        table.append(row)
    return table


@dataclass
class Packet:
    channel: int
    protocol: int
    start: float
    payload: bytes
    access_address: int = 0
    header: int = 0x25
    corrupt_crc: bool = False
    offset_hz: float = 0.0
    whitening: int = 0
    crc_init: int = CRC_INIT
    preamble: int = 8
    ci: int = None
    block2_gain: float = 1.0
    phase: float = None
    chips: dict = field(default_factory=dict)
    symbols: list = field(default_factory=list)
    waveform: np.ndarray = None
    duration: int = 0


def le_symbols(packet):
    length = len(packet.payload)
    pdu = bytes([packet.header, length]) + bytes(packet.payload)
    crc = le_crc(pdu, packet.crc_init)
    if packet.corrupt_crc:
        crc ^= 0x010000
    block1 = bits_lsb_first(packet.access_address, 32)
    ci = packet.ci
    if ci is None:
        ci = 0 if packet.protocol == LE_S8 else 1
    block1 += bits_lsb_first(ci, 2) + [0, 0, 0]
    data = bytes_to_bits(pdu) + le_crc_bits(crc)
    white = whitening_sequence(packet.whitening, len(data))
    block2 = [d ^ w for d, w in zip(data, white)] + [0, 0, 0]
    symbols = list(LE_PREAMBLE)
    for bit in convolutional_encode(block1):
        symbols += [1, 1, 0, 0] if bit else [0, 0, 1, 1]
    for bit in convolutional_encode(block2):
        if packet.protocol == LE_S8:
            symbols += [1, 1, 0, 0] if bit else [0, 0, 1, 1]
        else:
            symbols.append(bit)
    return symbols


def gaussian_frequency(symbols, oversample, bt=0.5):
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * bt) * oversample
    span = int(math.ceil(4 * sigma))
    taps = np.exp(-0.5 * (np.arange(-span, span + 1) / sigma) ** 2)
    taps /= taps.sum()
    levels = np.repeat(2.0 * np.asarray(symbols) - 1.0, oversample)
    padded = np.concatenate([np.full(span, levels[0]), levels, np.full(span, levels[-1])])
    return np.convolve(padded, taps, mode="valid")


def le_waveform(packet, fraction):
    """Complex envelope at 4 Msps with the first symbol starting fraction of a sample late."""
    oversample = 4 * FINE
    deviation = 250e3
    frequency = gaussian_frequency(packet.symbols, oversample)
    phase = 2 * math.pi * np.cumsum(frequency * deviation) / (SAMPLE_RATE * FINE)
    pad = int(round(fraction * FINE))
    phase = np.concatenate([np.zeros(pad), phase])
    picked = phase[FINE - 1::FINE]
    wave = np.exp(1j * picked)
    if packet.block2_gain != 1.0:
        wave[(80 + 37 * 8) * 4:] *= packet.block2_gain
    return wave


def zigbee_symbols(packet):
    psdu = bytes(packet.payload)
    fcs = zigbee_fcs(psdu)
    if packet.corrupt_crc:
        fcs ^= 0x0100
    frame = bytes([0xA7, len(psdu) + 2]) + psdu + bytes([fcs & 0xFF, fcs >> 8])
    symbols = [0] * packet.preamble
    for byte in frame:
        symbols += [byte & 15, byte >> 4]
    return symbols


def zigbee_waveform(packet, fraction):
    chips = []
    for position, symbol in enumerate(packet.symbols):
        chips += packet.chips.get(position, CHIPS[symbol])
    per_chip = 2 * FINE
    count = (len(chips) + 1) * per_chip
    in_phase = np.zeros(count)
    quadrature = np.zeros(count)
    pulse = np.sin(np.pi * np.arange(2 * per_chip) / (2 * per_chip))
    for k, chip in enumerate(chips):
        target = in_phase if k % 2 == 0 else quadrature
        target[k * per_chip:(k + 2) * per_chip] += (2 * chip - 1) * pulse
    # hold the envelope constant, as it is for MSK, and blank the ramps at either end
    envelope = in_phase + 1j * quadrature
    magnitude = np.abs(envelope)
    envelope = np.where(magnitude > 0.05, envelope / np.maximum(magnitude, 1e-9), 0)
    pad = int(round(fraction * FINE))
    envelope = np.concatenate([np.zeros(pad, dtype=complex), envelope])
    return envelope[FINE - 1::FINE]


def modulate(packet, fraction):
    if packet.protocol == ZIGBEE:
        packet.symbols = zigbee_symbols(packet)
        wave = zigbee_waveform(packet, fraction)
    else:
        packet.symbols = le_symbols(packet)
        wave = le_waveform(packet, fraction)
    packet.waveform = wave
    packet.duration = len(wave)
    return wave


def air_time_samples(protocol, length):
    if protocol == ZIGBEE:
        return (6 + length + 2) * 2 * 64
    steps = 43 + 8 * length
    return (80 + 37 * 2 * 4) * 4 + steps * (32 if protocol == LE_S8 else 8)


@dataclass
class Channel:
    packets: list = field(default_factory=list)


class Scenario:
    """Packets on 24 channels, rendered into 8-bit samples and interleaved by tag."""

    def __init__(self, name, samples, seed, snr_db=20.0, drift_hz_per_ms=0.0, amplitude=85.0, idle="noise"):
        self.name = name
        self.samples = samples
        self.rng = np.random.default_rng(seed)
        self.snr_db = snr_db
        self.drift = drift_hz_per_ms
        self.amplitude = amplitude
        self.idle = idle
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.table = {}
        self.writes = []
        self.whitening = [(11 + 3 * c) % 40 for c in range(CHANNELS)]
        self.invalid = []
        self.stall = False
        self.bit_errors = False
        self.shared_noise = {}
        self.active = list(range(CHANNELS))
        self.events = []

    def add(self, packet):
        packet.whitening = self.whitening[packet.channel]
        self.channels[packet.channel].packets.append(packet)
        return packet

    def place(self, address, way=None):
        bucket = (address ^ (address >> 8) ^ (address >> 16) ^ (address >> 24)) & 0xFF
        ways = [w for w in range(4) if (bucket << 2 | w) not in self.table]
        chosen = ways[0] if way is None else way
        index = bucket << 2 | chosen
        self.table[index] = address
        return index

    def configuration(self):
        writes = []
        for index in sorted(self.table):
            writes.append((0x040, index))
            writes.append((0x044, self.table[index]))
        for c in range(CHANNELS):
            writes.append((0x100 + 4 * c, 0xC0 | self.whitening[c]))
        return writes + self.writes

    def render(self):
        noise_sigma = self.amplitude / math.sqrt(2 * 10 ** (self.snr_db / 10))
        streams = np.zeros((CHANNELS, self.samples), dtype=complex)
        time = np.arange(self.samples) / SAMPLE_RATE
        drift = self.drift * 1e3
        for c, channel in enumerate(self.channels):
            for packet in channel.packets:
                begin = int(math.floor(packet.start))
                wave = modulate(packet, packet.start - begin)
                end = min(begin + len(wave), self.samples)
                segment = time[begin:end]
                phase = 2 * math.pi * (packet.offset_hz * segment + 0.5 * drift * segment ** 2)
                phase += self.rng.uniform(0, 2 * math.pi) if packet.phase is None else packet.phase
                streams[c, begin:end] += self.amplitude * wave[:end - begin] * np.exp(1j * phase)
            if self.idle == "noise" or channel.packets:
                key = self.shared_noise.get(c)
                if key is not None:
                    noise = np.random.default_rng(key).normal(0, noise_sigma, (2, self.samples))
                else:
                    noise = self.rng.normal(0, noise_sigma, (2, self.samples))
                streams[c] += noise[0] + 1j * noise[1]
        i = np.clip(np.round(streams.real), -128, 127).astype(int)
        q = np.clip(np.round(streams.imag), -128, 127).astype(int)
        return i, q

    def transfers(self):
        i, q = self.render()
        words = []
        for n in range(self.samples):
            for c in self.active:
                words.append((c << 16) | ((i[c, n] & 0xFF) << 8) | (q[c, n] & 0xFF))
        for position, tag, value in sorted(self.invalid, reverse=True):
            words.insert(position, (tag << 16) | value)
        return words

    def transfer_of(self, channel, sample):
        """Transfers before the given sample of a channel, for a case without invalid tags."""
        return int(sample) * len(self.active) + self.active.index(channel)

    def truth(self):
        """Packets as sent, with the fields the stream header should carry."""
        lookup = {address: index for index, address in self.table.items()}
        sent = []
        for channel in self.channels:
            for packet in channel.packets:
                end = packet.start + (packet.duration or air_time_samples(packet.protocol, len(packet.payload)))
                record = {
                    "channel": packet.channel,
                    "protocol": packet.protocol,
                    "crc": not packet.corrupt_crc,
                    "start": packet.start,
                    "end": end,
                    "offset_hz": packet.offset_hz,
                    "drift_hz_per_ms": self.drift,
                }
                if packet.protocol == ZIGBEE:
                    record.update(payload=bytes(packet.payload), hit=False, index=0, dropped=False)
                else:
                    found = packet.access_address in lookup
                    record.update(payload=bytes([packet.header, len(packet.payload)]) + bytes(packet.payload),
                                  hit=found, index=lookup.get(packet.access_address, 0), dropped=not found,
                                  access_address=packet.access_address)
                sent.append(record)
        sent.sort(key=lambda record: record["end"])
        return sent


def stream_words(record, estimate):
    payload = record["payload"]
    header = record["channel"] << 27 | record["protocol"] << 25 | int(record["crc"]) << 24
    header |= int(record["hit"]) << 23 | record["index"] << 13 | len(payload)
    words = [(header, 15, 0), (estimate & 0xFFFF, 15, 0)]
    for k in range(0, len(payload), 4):
        chunk = payload[k:k + 4]
        value = sum(b << (8 * j) for j, b in enumerate(chunk))
        words.append((value, (1 << len(chunk)) - 1, 0))
    data, keep, _ = words[-1]
    words[-1] = (data, keep, 1)
    return words


def write_smp(path, words, command):
    """One transfer a line, {3'b0, tag[4:0], i[7:0], q[7:0]} in 6 hex digits, then ffffff."""
    with open(path, "w") as out:
        out.write(f"// generated by {command}\n")
        for word in words:
            out.write(f"{word:06x}\n")
        out.write("ffffff\n")


def write_cfg(path, writes, command):
    """One APB access a line, {4'h0, addr[11:0], data[31:0]} in 12 hex digits, then ffffffffffff.

    In NAME.cfg each line is a write, in NAME.reg each line is a read and the value it must return."""
    with open(path, "w") as out:
        out.write(f"// generated by {command}\n")
        for address, data in writes:
            out.write(f"0{address & 0xFFF:03x}{data & 0xFFFFFFFF:08x}\n")
        out.write("ffffffffffff\n")


def write_exp(path, packets, command):
    """One stream beat a line, {3'b0, tlast, tkeep[3:0], tdata[31:0]} in 10 hex digits, then ffffffffff."""
    with open(path, "w") as out:
        out.write(f"// generated by {command}\n")
        for words in packets:
            for data, keep, last in words:
                out.write(f"{last:x}{keep:x}{data:08x}\n")
        out.write("ffffffffff\n")


def write_evt(path, events, command):
    """One action a line, {kind[3:0], transfer[19:0], addr[11:0], data[31:0]} in 17 hex digits, then all ones.

    Kind 1 writes a register and kind 2 pulses presetn and writes the case's settings again, once the given
    number of transfers has been taken."""
    with open(path, "w") as out:
        out.write(f"// generated by {command}\n")
        for transfer, kind, address, data in sorted(events):
            out.write(f"{kind:x}{transfer:05x}{address & 0xFFF:03x}{data & 0xFFFFFFFF:08x}\n")
        out.write("f" * 17 + "\n")


def read_hex(path):
    values = []
    with open(path) as source:
        for line in source:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def modulate_signs():
    """Frequency sign of each chip as the modulator gives it, measured at the sample in mid-chip."""
    table = []
    for symbol in range(16):
        packet = Packet(channel=0, protocol=ZIGBEE, start=0, payload=b"")
        packet.symbols = [0, symbol, 0]
        wave = zigbee_waveform(packet, 0.0)
        step = np.angle(wave[1:] * np.conj(wave[:-1]))
        row = [0]
        for k in range(1, 32):
            row.append(int(np.sign(step[2 * (32 + k)])))
        table.append(row)
    return table
