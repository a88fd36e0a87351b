# -----------------------------------------------------------------------------
# sbd_model.py : Prattle-SBD reference model and waveform generators
# -----------------------------------------------------------------------------

import random

UART, SPI, I2C, CANFD = 0, 1, 2, 3
PROTOCOL_NAMES = {UART: "uart", SPI: "spi", I2C: "i2c", CANFD: "canfd"}
LANES = 4
NODE = 0x50

FD_LENGTHS = [0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 32, 48, 64]
GRAY3 = [0b000, 0b001, 0b011, 0b010, 0b110, 0b111, 0b101, 0b100]


# -----------------------------------------------------------------------------
# Configuration and records
# -----------------------------------------------------------------------------

class Config:
    def __init__(self, protocol, bit_time=16, data_bit_time=None, channels=(0, 1, 2, 3),
                 parity=False, odd=False, spi_falling=False,
                 enables=0, matched_only=False, terms=None,
                 sample_point=0, data_sample_point=0):
        self.protocol = protocol
        self.bit_time = bit_time
        self.data_bit_time = data_bit_time if data_bit_time is not None else bit_time
        self.sample_point = sample_point
        self.data_sample_point = data_sample_point
        self.channels = list(channels)
        self.parity = parity
        self.odd = odd
        self.spi_falling = spi_falling
        self.enables = enables
        self.matched_only = matched_only
        # each term: (value64, mask64, id_value16, id_mask16)
        self.terms = list(terms) if terms else [(0, 0, 0, 0)] * 4

    def registers(self):
        regs = []
        proto = (self.protocol | (self.parity << 2) | (self.odd << 3)
                 | (self.spi_falling << 4))
        regs.append((0x0003, proto))
        channels = 0
        for k, c in enumerate(self.channels):
            channels |= (c & 15) << (4 * k)
        regs.append((0x0004, channels))
        regs.append((0x0005, (self.bit_time & 0xFFFF) | ((self.data_bit_time & 0xFFFF) << 16)))
        regs.append((0x0006, (self.enables & 15) | (self.matched_only << 4)))
        for t, (value, mask, id_value, id_mask) in enumerate(self.terms):
            regs.append((0x0010 + 4 * t, value & 0xFFFFFFFF))
            regs.append((0x0011 + 4 * t, (value >> 32) & 0xFFFFFFFF))
            regs.append((0x0012 + 4 * t, mask & 0xFFFFFFFF))
            regs.append((0x0013 + 4 * t, (mask >> 32) & 0xFFFFFFFF))
            regs.append((0x0020 + t, (id_value & 0xFFFF) | ((id_mask & 0xFFFF) << 16)))
        return regs

    def sample_point_register(self):
        return (self.sample_point & 0xFFFF) | ((self.data_sample_point & 0xFFFF) << 16)

    def sample_points(self):
        """Nominal and data sample points in samples, 0 taken as the bit time."""
        return (self.sample_point or self.bit_time,
                self.data_sample_point or self.data_bit_time)

    def switch_lengths(self):
        """Bus lengths of BRS and of the CRC delimiter in a frame with BRS."""
        nominal, data = self.sample_points()
        return (nominal + self.data_bit_time - data,
                data + self.bit_time - nominal)


class Frame:
    """A decoded frame before segment attribution."""

    def __init__(self, start, emit, length, ident=0, data=(), flag=0,
                 format_error=0, crc_error=0):
        self.start = start
        self.emit = emit
        self.length = length
        self.ident = ident
        self.data = list(data)[:8]
        self.flag = flag
        self.format_error = format_error
        self.crc_error = crc_error


def data_word(data):
    word = 0
    for i, byte in enumerate(data[:8]):
        word |= (byte & 0xFF) << (8 * i)
    return word


def match_bits(cfg, ident, data):
    key = ((ident & 0xFFFF) << 64) | data
    hits = 0
    for t, (value, mask, id_value, id_mask) in enumerate(cfg.terms):
        if not (cfg.enables >> t) & 1:
            continue
        full_value = ((id_value & 0xFFFF) << 64) | value
        full_mask = ((id_mask & 0xFFFF) << 64) | mask
        if (key ^ full_value) & full_mask == 0:
            hits |= 1 << t
    return hits


def pack_record(protocol, match, length, flag, replayed, straddle, format_error,
                crc_error, segment, offset, ident, data):
    return ((protocol & 3) << 126 | (match & 15) << 122 | (min(length, 15) & 15) << 118
            | (flag & 1) << 117 | (replayed & 1) << 116 | (straddle & 1) << 115
            | (format_error & 1) << 114 | (crc_error & 1) << 113 | (segment & 0xFF) << 105
            | (offset & 0x1FFFFF) << 84 | (ident & 0xFFFF) << 64 | (data & (2 ** 64 - 1)))


FIELDS = [("protocol", 126, 2), ("match", 122, 4), ("length", 118, 4), ("flag", 117, 1),
          ("replayed", 116, 1), ("straddle", 115, 1), ("format_error", 114, 1),
          ("crc_error", 113, 1), ("segment", 105, 8), ("offset", 84, 21), ("zero", 80, 4),
          ("id", 64, 16), ("data", 0, 64)]


def unpack_record(record):
    return {name: (record >> low) & ((1 << width) - 1) for name, low, width in FIELDS}


def describe_record(record):
    f = unpack_record(record)
    return ("proto=%d match=%x len=%d flag=%d rep=%d str=%d fe=%d ce=%d seg=%d off=%d id=%04x data=%016x"
            % (f["protocol"], f["match"], f["length"], f["flag"], f["replayed"], f["straddle"],
               f["format_error"], f["crc_error"], f["segment"], f["offset"], f["id"], f["data"]))


# -----------------------------------------------------------------------------
# CRCs
# -----------------------------------------------------------------------------

def crc_bits(bits, width, poly, init):
    crc = init
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    for b in bits:
        feedback = b ^ (1 if crc & top else 0)
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly
    return crc


def crc15(bits):
    return crc_bits(bits, 15, 0x4599, 0)


def crc17(bits):
    return crc_bits(bits, 17, 0x1685B, 0x10000)


def crc21(bits):
    return crc_bits(bits, 21, 0x102899, 0x100000)


def to_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


# -----------------------------------------------------------------------------
# Decoders, one sample at a time
# -----------------------------------------------------------------------------

class UartDecoder:
    def __init__(self, cfg):
        self.T = cfg.bit_time
        self.parity = cfg.parity
        self.odd = cfg.odd
        self.char_time = (11 if cfg.parity else 10) * self.T
        self.reset()

    def reset(self):
        self.state = "idle"
        self.prev = 1
        self.next_sample = None
        self.high_run = 0
        self.chars = []

    def _begin_frame(self, i):
        self.start = i
        self.chars = []
        self.parity_error = 0

    def _end_frame(self, i, format_error=0):
        frame = Frame(self.start, i, len(self.chars), 0, self.chars, 0,
                      format_error, self.parity_error)
        self.chars = []
        return frame

    def step(self, i, sample):
        level = sample & 1
        change = level != self.prev
        self.prev = level
        if change:
            self.next_sample = i + self.T // 2
        self.high_run = self.high_run + 1 if level else 0
        sample = False
        if self.next_sample is not None and i == self.next_sample:
            self.next_sample += self.T
            sample = True

        state = self.state
        if state == "idle":
            if change and level == 0:
                self._begin_frame(i)
                self.state = "start"
            return None
        if state == "wait":
            if self.high_run >= self.char_time:
                self.state = "idle"
            return None
        if state == "between":
            if change and level == 0:
                self.state = "start"
                return None
            if self.high_run >= self.char_time:
                self.state = "idle"
                return self._end_frame(i)
            return None
        if not sample:
            return None
        if state == "start":
            if level == 1:
                if self.chars:
                    self.state = "between"
                else:
                    self.state = "idle"
                return None
            self.bits = []
            self.state = "data"
            return None
        if state == "data":
            self.bits.append(level)
            if len(self.bits) == 8:
                self.byte = sum(b << k for k, b in enumerate(self.bits))
                self.state = "parity" if self.parity else "stop"
            return None
        if state == "parity":
            ones = bin(self.byte).count("1") + level
            if ones % 2 != (1 if self.odd else 0):
                self.parity_error = 1
            self.state = "stop"
            return None
        if state == "stop":
            self.chars.append(self.byte)
            if level == 0:
                self.state = "wait"
                self.high_run = 0
                return self._end_frame(i, format_error=1)
            if len(self.chars) == 8:
                self.state = "idle"
                return self._end_frame(i)
            self.state = "between"
            return None
        return None


class SpiDecoder:
    def __init__(self, cfg):
        self.falling = cfg.spi_falling
        self.reset()

    def reset(self):
        self.prev_sck = 1
        self.prev_cs = 1
        self.active = False

    def step(self, i, sample):
        sck = sample & 1
        cs = (sample >> 1) & 1
        mosi = (sample >> 2) & 1
        miso = (sample >> 3) & 1
        frame = None
        if cs == 0 and self.prev_cs == 1:
            self.active = True
            self.start = i
            self.mosi = []
            self.miso = []
        if cs == 1 and self.prev_cs == 0 and self.active:
            self.active = False
            frame = self._frame(i)
        if self.active and cs == 0:
            edge = (self.prev_sck == 1 and sck == 0) if self.falling else (self.prev_sck == 0 and sck == 1)
            if edge:
                self.mosi.append(mosi)
                self.miso.append(miso)
        self.prev_sck = sck
        self.prev_cs = cs
        return frame

    def _frame(self, i):
        whole = len(self.mosi) // 8
        mosi_bytes = [bits_to_byte(self.mosi[8 * k:8 * k + 8]) for k in range(min(whole, 8))]
        miso_bytes = [bits_to_byte(self.miso[8 * k:8 * k + 8]) for k in range(min(whole, 2))]
        ident = 0
        for k, byte in enumerate(miso_bytes):
            ident |= byte << (8 * k)
        return Frame(self.start, i, whole, ident, mosi_bytes, 0,
                     1 if len(self.mosi) % 8 else 0, 0)


def bits_to_byte(bits):
    value = 0
    for b in bits:
        value = (value << 1) | b
    return value


class I2cDecoder:
    """SDA is taken at the SCL rise and kept once SCL falls, so the clock pulse
    that carries a start or stop condition adds no bit."""

    def __init__(self, cfg):
        self.reset()

    def reset(self):
        self.prev_scl = 1
        self.prev_sda = 1
        self.active = False
        self.pending = None

    def step(self, i, sample):
        scl = sample & 1
        sda = (sample >> 1) & 1
        frame = None
        both_high = scl == 1 and self.prev_scl == 1
        start = both_high and self.prev_sda == 1 and sda == 0
        stop = both_high and self.prev_sda == 0 and sda == 1
        if start or stop:
            self.pending = None
            if self.active:
                frame = self._frame(i)
                self.active = False
            if start:
                self.active = True
                self.start = i
                self.bits = []
        elif self.prev_scl == 0 and scl == 1:
            self.pending = sda
        elif self.prev_scl == 1 and scl == 0:
            if self.active and self.pending is not None:
                self.bits.append(self.pending)
            self.pending = None
        self.prev_scl = scl
        self.prev_sda = sda
        return frame

    def _frame(self, i):
        bits = self.bits
        groups = len(bits) // 9
        partial = len(bits) % 9
        address = None
        flag = 0
        data = []
        for g in range(groups):
            byte = bits_to_byte(bits[9 * g:9 * g + 8])
            ack = bits[9 * g + 8]
            if g == 0:
                address = byte
                flag = ack
            else:
                data.append(byte)
        if groups == 0 and partial >= 8:
            address = bits_to_byte(bits[0:8])
        elif groups > 0 and partial >= 8:
            data.append(bits_to_byte(bits[9 * groups:9 * groups + 8]))
        ident = address if address is not None else 0
        return Frame(self.start, i, len(data), ident, data, flag,
                     1 if partial else 0, 0)


class CanDecoder:
    def __init__(self, cfg):
        self.Tn = cfg.bit_time
        self.Td = cfg.data_bit_time
        self.SPn, self.SPd = cfg.sample_points()
        self.Ld = cfg.switch_lengths()[1]
        self.reset()

    def reset(self):
        self.state = "idle"
        self.prev = 1
        self.T = self.Tn
        self.next_sample = None
        self.high_run = 0

    def step(self, i, sample):
        level = sample & 1
        change = level != self.prev
        self.prev = level
        if change:
            self.next_sample = i + self.T // 2
        self.high_run = self.high_run + 1 if level else 0
        if self.state == "idle":
            if change and level == 0:
                self._begin(i)
            return None
        if self.state == "wait":
            if self.high_run >= 11 * self.Tn:
                self.state = "idle"
            return None
        if self.next_sample is not None and i == self.next_sample:
            self.next_sample += self.T
            return self._bit(i, level)
        return None

    def _begin(self, i):
        self.state = "frame"
        self.start = i
        self.T = self.Tn
        self.next_sample = i + self.Tn // 2
        self.phase = "sof"
        self.count = 0
        self.field = 0
        self.ident = 0
        self.fd = 0
        self.brs = 0
        self.rtr = 0
        self.dlc = 0
        self.nbytes = 0
        self.data = []
        self.last = None
        self.run = 0
        self.dynamic = True
        self.expect_stuff = False
        self.expect_fixed = False
        self.dyn_stuff = 0
        self.plain_bits = []
        self.stuffed_bits = []
        self.fixed_count = 0
        self.bytes_seen = 0

    def _error(self, i, format_error=0, crc_error=0):
        frame = Frame(self.start, i, self.dlc, self.ident, self.data, self.fd,
                      format_error, crc_error)
        self.state = "wait"
        self.high_run = 0
        self.T = self.Tn
        return frame

    def _bit(self, i, b):
        if self.expect_stuff:
            self.expect_stuff = False
            if b == self.last:
                return self._error(i, format_error=1)
            self.last = b
            self.run = 1
            self.dyn_stuff += 1
            self.stuffed_bits.append(b)
            return None
        if self.expect_fixed:
            self.expect_fixed = False
            if b == self.last:
                return self._error(i, format_error=1)
            self.last = b
            return None

        if self.dynamic:
            if b == self.last:
                self.run += 1
            else:
                self.run = 1
            self.last = b
            self.plain_bits.append(b)
            self.stuffed_bits.append(b)
            if self.run == 5:
                self.expect_stuff = True
        else:
            self.last = b
        return self._field(i, b)

    def _take(self, b, width):
        self.field = (self.field << 1) | b
        self.count += 1
        if self.count == width:
            value = self.field
            self.field = 0
            self.count = 0
            return value
        return None

    def _end_dynamic(self):
        self.dynamic = False
        if self.fd:
            # five equal bits at the end call for no dynamic stuff bit, the
            # fixed stuff bit takes its place
            self.expect_stuff = False
            self.phase = "sc"
            self.expect_fixed = True
            self.crc_length = 17 if self.nbytes <= 16 else 21

    def _field(self, i, b):
        phase = self.phase
        if phase == "sof":
            if b != 0:
                self.state = "idle"
                return None
            self.phase = "id"
            return None
        if phase == "id":
            value = self._take(b, 11)
            if value is not None:
                self.ident = value
                self.phase = "rtr"
            return None
        if phase == "rtr":
            self.rtr = b
            self.phase = "ide"
            return None
        if phase == "ide":
            if b:
                return self._error(i, format_error=1)
            self.phase = "fdf"
            return None
        if phase == "fdf":
            self.fd = b
            self.phase = "res" if b else "dlc"
            return None
        if phase == "res":
            self.phase = "brs"
            return None
        if phase == "brs":
            self.brs = b
            if b:
                # BRS was sampled at the nominal rate; the data rate starts
                # at its sample point
                self.T = self.Td
                self.next_sample = (i + self.SPn - self.Tn // 2 + self.Td - self.SPd
                                    + self.Td // 2)
            self.phase = "esi"
            return None
        if phase == "esi":
            self.phase = "dlc"
            return None
        if phase == "dlc":
            value = self._take(b, 4)
            if value is not None:
                self.dlc = value
                if self.fd:
                    self.nbytes = FD_LENGTHS[value]
                else:
                    self.nbytes = 0 if self.rtr else min(value, 8)
                if self.nbytes:
                    self.phase = "data"
                elif self.fd:
                    self._end_dynamic()
                else:
                    self.phase = "crc15"
            return None
        if phase == "data":
            value = self._take(b, 8)
            if value is not None:
                self.bytes_seen += 1
                if len(self.data) < 8:
                    self.data.append(value)
                if self.bytes_seen == self.nbytes:
                    if self.fd:
                        self._end_dynamic()
                    else:
                        self.phase = "crc15"
            return None
        if phase == "crc15":
            value = self._take(b, 15)
            if value is not None:
                self.dynamic = False
                expected = crc15(self.plain_bits[:-15])
                if value != expected:
                    return self._error(i, crc_error=1)
                self.phase = "crcdel"
            return None
        if phase in ("sc", "crc"):
            self.fixed_count += 1
            total = 4 + self.crc_length
            if self.fixed_count % 4 == 0 and self.fixed_count < total:
                self.expect_fixed = True
            if phase == "sc":
                value = self._take(b, 4)
                if value is not None:
                    self.stuff_count = value
                    gray = value >> 1
                    parity = value & 1
                    self.sc_bits = to_bits(value, 4)
                    if gray != GRAY3[self.dyn_stuff % 8] or (bin(gray).count("1") + parity) % 2:
                        return self._error(i, crc_error=1)
                    self.phase = "crc"
                return None
            value = self._take(b, self.crc_length)
            if value is not None:
                if self.brs:
                    self.T = self.Ld
                    self.next_sample = i + (self.Td + 1) // 2 + self.Ld // 2
                crc_input = self.stuffed_bits + self.sc_bits
                expected = crc17(crc_input) if self.crc_length == 17 else crc21(crc_input)
                if value != expected:
                    return self._error(i, crc_error=1)
                self.phase = "crcdel"
            return None
        if phase == "crcdel":
            if b == 0:
                return self._error(i, format_error=1)
            if self.brs:
                self.T = self.Tn
                self.next_sample = i + (self.Ld + 1) // 2 + self.Tn // 2
            self.phase = "ack"
            return None
        if phase == "ack":
            self.phase = "ackdel"
            return None
        if phase == "ackdel":
            if b == 0:
                return self._error(i, format_error=1)
            self.phase = "eof"
            self.count = 0
            return None
        if phase == "eof":
            self.count += 1
            if b == 0 and self.count < 7:
                return self._error(i, format_error=1)
            if self.count == 7:
                # a dominant last EOF bit ends the frame, and the decoder
                # then waits as after an error
                self.state = "idle" if b else "wait"
                self.count = 0
                return Frame(self.start, i, self.dlc, self.ident, self.data, self.fd, 0, 0)
            return None
        return None


def make_decoder(cfg):
    if cfg.protocol == UART:
        return UartDecoder(cfg)
    if cfg.protocol == SPI:
        return SpiDecoder(cfg)
    if cfg.protocol == I2C:
        return I2cDecoder(cfg)
    return CanDecoder(cfg)


# -----------------------------------------------------------------------------
# Synchronization point of a continued segment
# -----------------------------------------------------------------------------

def sync_point(cfg, samples):
    """Index of the first sample at which the hunt finds its point, or None."""
    if cfg.protocol in (UART, CANFD):
        need = (11 if cfg.parity else 10) * cfg.bit_time if cfg.protocol == UART else 11 * cfg.bit_time
        run = 0
        for i, s in enumerate(samples):
            run = run + 1 if s & 1 else 0
            if run >= need:
                return i
        return None
    if cfg.protocol == SPI:
        for i in range(1, len(samples)):
            if (samples[i] ^ samples[i - 1]) & 2:
                return i
        return None
    for i in range(1, len(samples)):
        scl_high = samples[i] & 1 and samples[i - 1] & 1
        if scl_high and ((samples[i] ^ samples[i - 1]) & 2):
            return i
    return None


# -----------------------------------------------------------------------------
# Memory and runs
# -----------------------------------------------------------------------------

def word_samples(word, channels):
    out = []
    for t in range(32):
        s = 0
        for k, c in enumerate(channels):
            s |= ((word >> (16 * t + c)) & 1) << k
        out.append(s)
    return out


def segment_samples(memory, address, length, channels):
    samples = []
    for w in range(length):
        samples.extend(word_samples(memory[(address + w) & 0xFFFFFFF], channels))
    return samples


def decode_descriptor(desc):
    address = desc & 0xFFFFFFF
    length = (desc >> 28) & 0xFFFF
    if length == 0:
        length = 65536
    continued = (desc >> 44) & 1
    return address, length, continued


def run_model(cfg, table, first, count, memory):
    """Records of one run, as a list per segment in frame order."""
    if count == 0:
        count = 256
    decoder = make_decoder(cfg)
    per_segment = []
    info = []
    position = 0
    for j in range(count):
        address, length, continued = decode_descriptor(table[(first + j) % 256])
        continued = continued and j > 0
        samples = segment_samples(memory, address, length, cfg.channels)
        if not continued:
            decoder.reset()
        sync = sync_point(cfg, samples) if continued else None
        records = []
        for n, s in enumerate(samples):
            frame = decoder.step(position + n, s)

            # The first pass starts at the point from an idle bus, so a wait
            # after an error found on a recessive bit ends there.
            if n == sync and getattr(decoder, "state", None) == "wait":
                decoder.state = "idle"

            if frame is None:
                continue
            straddle = 1 if frame.start < position else 0
            offset = 0 if straddle else frame.start - position
            replayed = 1 if continued and (straddle or sync is None or offset < sync) else 0
            data = data_word(frame.data)
            match = match_bits(cfg, frame.ident, data)
            if cfg.matched_only and match == 0:
                continue
            records.append(pack_record(cfg.protocol, match, frame.length, frame.flag,
                                       replayed, straddle, frame.format_error,
                                       frame.crc_error, j, offset, frame.ident, data))
        info.append({"segment": j, "length": length, "continued": continued,
                     "head": (len(samples) if sync is None else sync + 1) if continued else 0})
        per_segment.append(records)
        position += len(samples)
    return per_segment, info


# -----------------------------------------------------------------------------
# Waveform generators
# -----------------------------------------------------------------------------

class Wave:
    """Lane-channel samples of one acquisition, with the frames it holds and
    the sample ranges where a segment must not begin."""

    def __init__(self, idle):
        self.samples = []
        self.idle = idle
        self.frames = []
        self.keepout = []

    def __len__(self):
        return len(self.samples)

    def put(self, value, count=1):
        self.samples.extend([value] * count)

    def hold(self, count):
        self.put(self.samples[-1] if self.samples else self.idle, count)

    def protect(self, low, high):
        self.keepout.append((low, high))

    def pad_to_word(self):
        while len(self.samples) % 32:
            self.hold(1)

    def allowed_boundary(self, b):
        for low, high in self.keepout:
            if low <= b <= high:
                return False
        return True


# UART --------------------------------------------------------------------------

def uart_message(wave, rng, T, chars, parity=False, odd=False, bad_parity=None,
                 bad_stop=None):
    """Characters back to back (gaps below T/2), line high before and after."""
    start = len(wave)
    char_time = (11 if parity else 10) * T
    for n, ch in enumerate(chars):
        bits = [0] + [(ch >> k) & 1 for k in range(8)]
        if parity:
            p = bin(ch).count("1") % 2
            p = p ^ 1 if odd else p
            if bad_parity == n:
                p ^= 1
            bits.append(p)
        stop = 0 if bad_stop == n else 1
        bits.append(stop)
        char_start = len(wave)
        for b in bits:
            wave.put(b, T)
        last_stop_sample = char_start + (len(bits) - 1) * T + T // 2
        if stop == 0:
            wave.put(1, 2 * char_time)
            break
        if n != len(chars) - 1:
            wave.put(1, rng.randrange(0, max(1, T // 2)))
    end = len(wave)
    wave.protect(start - 3, start + 3)
    wave.protect(last_stop_sample - T - 3, last_stop_sample + char_time + 2 * T)
    return start, end


def uart_wave(rng, cfg, messages, lead=None, gap=None):
    T = cfg.bit_time
    char_time = (11 if cfg.parity else 10) * T
    wave = Wave(1)
    wave.put(1, lead if lead is not None else 3 * char_time)
    for m in messages:
        uart_message(wave, rng, T, m["chars"], cfg.parity, cfg.odd,
                     m.get("bad_parity"), m.get("bad_stop"))
        wave.put(1, gap if gap is not None else rng.randrange(2 * char_time, 4 * char_time))
    return wave


# SPI ---------------------------------------------------------------------------

def spi_frame(wave, period, mosi_bits, miso_bits, falling=False, setup=2, hold=2):
    idle_sck = 1 if falling else 0
    half = period // 2
    start = len(wave)

    def level(sck, cs, mosi, miso):
        return sck | (cs << 1) | (mosi << 2) | (miso << 3)
    wave.put(level(idle_sck, 0, 0, 0), setup)
    for mo, mi in zip(mosi_bits, miso_bits):
        wave.put(level(idle_sck, 0, mo, mi), period - half)
        wave.put(level(1 - idle_sck, 0, mo, mi), half)
    wave.put(level(idle_sck, 0, 0, 0), hold)
    end = len(wave)
    wave.put(level(idle_sck, 1, 0, 0), 1)
    wave.protect(start - 3, start + 3)
    wave.protect(end - 3, end + 3)
    return start, end


def byte_bits(values):
    bits = []
    for v in values:
        bits.extend((v >> (7 - k)) & 1 for k in range(8))
    return bits


def spi_wave(rng, cfg, frames, period=4, lead=40, gap=None):
    idle = (1 if cfg.spi_falling else 0) | 2
    wave = Wave(idle)
    wave.put(idle, lead)
    for f in frames:
        mosi = byte_bits(f["mosi"])
        miso = byte_bits(f["miso"])
        extra = f.get("extra_bits", 0)
        mosi += [rng.randrange(2) for _ in range(extra)]
        miso += [rng.randrange(2) for _ in range(extra)]
        spi_frame(wave, f.get("period", period), mosi, miso, cfg.spi_falling,
                  f.get("setup", 2), f.get("hold", 2))
        wave.put(idle, gap if gap is not None else rng.randrange(8, 40))
    return wave


# I2C ---------------------------------------------------------------------------

def i2c_transfer(wave, rng, period, address, data, nack_address=False,
                 stop_after_bits=None, repeated_start=False, stretch=0):
    """SCL and SDA: bit 0 SCL, bit 1 SDA. Ends with SCL low after the last bit
    and then a stop, or leaves the bus ready for a repeated start."""
    half = period // 2

    def put(scl, sda, count):
        wave.put(scl | (sda << 1), count)
    start = len(wave)
    put(1, 0, half)
    put(0, 0, 1)

    def clock_bit(bit, extra_low=0):
        put(0, bit, period - half - 1 + extra_low)
        put(1, bit, half)
        put(0, bit, 1)
    units = [(address, 1 if nack_address else 0)]
    if not nack_address:
        for n, byte in enumerate(data):
            units.append((byte, 1 if n == len(data) - 1 and rng.randrange(2) else 0))
    bit_count = 0
    cut = False
    for value, ack in units:
        for k in range(8):
            if stop_after_bits is not None and bit_count == stop_after_bits:
                cut = True
                break
            clock_bit((value >> (7 - k)) & 1, rng.randrange(0, stretch + 1) if stretch else 0)
            bit_count += 1
        if cut:
            break
        if stop_after_bits is not None and bit_count == stop_after_bits:
            cut = True
            break
        clock_bit(ack)
        bit_count += 1
    if repeated_start:
        put(0, 1, period - half)
        put(1, 1, half)
    else:
        put(0, 0, period - half)
        put(1, 0, half)
        end = len(wave)
        put(1, 1, 2)
        wave.protect(end - 3, end + 3)
    wave.protect(start - 3, start + 3)
    return start


def i2c_wave(rng, cfg, transfers, period=8, lead=40):
    wave = Wave(3)
    wave.put(3, lead)
    for t in transfers:
        i2c_transfer(wave, rng, t.get("period", period), t["address"], t["data"],
                     t.get("nack", False), t.get("stop_after_bits"),
                     t.get("repeated", False), t.get("stretch", 0))
        if t.get("repeated", False):
            continue
        wave.put(3, t.get("gap", rng.randrange(8, 40)))
    return wave


# CAN FD ------------------------------------------------------------------------

def can_stuff(bits, trailing=True):
    """Dynamic stuffing. Without trailing, five equal bits at the end get
    no stuff bit, as at the end of the dynamic part of an FD frame."""
    out = []
    last = None
    run = 0
    for n, b in enumerate(bits):
        out.append(b)
        run = run + 1 if b == last else 1
        last = b
        if run == 5 and (trailing or n + 1 < len(bits)):
            out.append(1 - b)
            last = 1 - b
            run = 1
    return out


def can_bit_length(cfg, rate):
    if rate == "d":
        return cfg.data_bit_time
    if rate == "brs":
        return cfg.switch_lengths()[0]
    if rate == "del":
        return cfg.switch_lengths()[1]
    return cfg.bit_time


def can_frame_bits(ident, data, fd=False, brs=False, dlc=None, rtr=False,
                   bad_crc=False, stuff_error_at=None, bad_fixed=None, esi=0, ack=0):
    """Line bits with their rate and the index of the bit at which the
    decoder must find an error (or None). The rate is 'n' nominal or 'd'
    data, and with BRS 'brs' for the BRS bit and 'del' for the CRC
    delimiter, whose lengths follow from the sample points."""
    if dlc is None:
        dlc = FD_LENGTHS.index(len(data)) if fd else len(data)
    head = [0] + to_bits(ident, 11)
    if fd:
        head += [0, 0, 1, 0, 1 if brs else 0, esi]
    else:
        head += [1 if rtr else 0, 0, 0]
    head += to_bits(dlc, 4)
    payload = [] if rtr else byte_bits(data)
    plain = head + payload
    error_index = None
    if fd:
        stuffed = can_stuff(plain, trailing=False)
        if stuff_error_at is not None:
            stuffed, error_index = _break_stuffing(plain, stuff_error_at)
        dynamic = len(stuffed) - len(plain)
        count = GRAY3[dynamic % 8]
        parity = bin(count).count("1") % 2
        sc = to_bits(count, 3) + [parity]
        crc_length = 17 if len(data) <= 16 else 21
        crc = crc17(stuffed + sc) if crc_length == 17 else crc21(stuffed + sc)
        if bad_crc:
            crc ^= 1 << 3
        tail = sc + to_bits(crc, crc_length)
        fixed_index = 0
        line = list(stuffed)
        line.append(1 - line[-1])
        if bad_fixed == 0:
            line[-1] = line[-2]
            error_index = len(line) - 1
        for n, b in enumerate(tail):
            line.append(b)
            if (n + 1) % 4 == 0 and n + 1 < len(tail):
                fixed_index += 1
                line.append(1 - b)
                if bad_fixed == fixed_index and error_index is None:
                    line[-1] = b
                    error_index = len(line) - 1
        # the data rate runs from the bit after BRS (stuff bits included)
        # to the last CRC bit
        brs_position = _stuffed_position(plain, 16)
        rates = ["n"] * len(line)
        if brs:
            rates = ["d" if n > brs_position else "n" for n in range(len(line))]
            rates[brs_position] = "brs"
    else:
        crc = crc15(plain)
        if bad_crc:
            crc ^= 1 << 2
        line = can_stuff(plain + to_bits(crc, 15))
        rates = ["n"] * len(line)
    tail_bits = [1, ack, 1] + [1] * 7
    tail_rates = ["n"] * len(tail_bits)
    if fd and brs:
        tail_rates[0] = "del"
    line += tail_bits
    rates += tail_rates
    return line, rates, error_index


def _stuffed_position(plain, index):
    stuffed = 0
    last = None
    run = 0
    for n, b in enumerate(plain):
        if n == index:
            return n + stuffed
        run = run + 1 if b == last else 1
        last = b
        if run == 5:
            stuffed += 1
            last = 1 - b
            run = 1
    return len(plain) + stuffed


def _break_stuffing(plain, from_bit):
    """Stuff normally, but replace the first stuff bit at or after plain bit
    from_bit with a bit equal to the five before it."""
    out = []
    last = None
    run = 0
    for n, b in enumerate(plain):
        out.append(b)
        run = run + 1 if b == last else 1
        last = b
        if run == 5:
            if n >= from_bit:
                if n + 1 == len(plain):
                    raise ValueError("the last stuff position is the fixed stuff bit")
                out.append(b)
                return out, len(out) - 1
            out.append(1 - b)
            last = 1 - b
            run = 1
    raise ValueError("no stuff bit after the requested position")


def can_put_frame(wave, cfg, frame, intermission=None):
    """One frame. With last_eof 0 its seventh EOF bit is dominant and is
    followed by six more dominant bits and eleven recessive ones."""
    Tn = cfg.bit_time
    line, rates, error_index = can_frame_bits(
        frame["id"], frame.get("data", []), frame.get("fd", False), frame.get("brs", False),
        frame.get("dlc"), frame.get("rtr", False), frame.get("bad_crc", False),
        frame.get("stuff_error_at"), frame.get("bad_fixed"), frame.get("esi", 0),
        frame.get("ack", 0))
    dominant_end = frame.get("last_eof", 1) == 0 and error_index is None
    if dominant_end:
        line[-1] = 0
    start = len(wave)
    sample_points = []
    for n, (b, r) in enumerate(zip(line, rates)):
        T = can_bit_length(cfg, r)
        bit_start = len(wave)
        if error_index is not None and n > error_index:
            break
        wave.put(b, T)
        sample_points.append(bit_start + (Tn if r == "brs" else T) // 2)
    if dominant_end:
        wave.put(0, 6 * Tn)
        wave.put(1, 11 * Tn)
        last_eof = sample_points[-1]
        wave.protect(last_eof - Tn, last_eof + Tn)
    elif error_index is not None:
        # error flag and delimiter
        wave.put(0, 6 * Tn)
        wave.put(1, 20 * Tn)
        error_sample = sample_points[error_index]
        wave.protect(error_sample - Tn, error_sample + Tn)
    else:
        wave.put(1, (intermission if intermission is not None else 3) * Tn)
        last_eof = sample_points[-1]
        if frame.get("bad_crc"):
            wave.put(1, 8 * Tn)
            crc_end = sample_points[-12]
            wave.protect(crc_end - 2 * Tn, last_eof + 12 * Tn)
        else:
            wave.protect(last_eof - Tn, last_eof + Tn)
    wave.protect(start - 3, start + 3)
    return start


def can_wave(rng, cfg, frames, lead=None, gap=None):
    wave = Wave(1)
    wave.put(1, lead if lead is not None else 12 * cfg.bit_time)
    for f in frames:
        can_put_frame(wave, cfg, f)
        extra = gap if gap is not None else rng.randrange(1, 12)
        wave.put(1, extra * cfg.bit_time)
    return wave


def random_can_frame(rng, allow_fd=True, max_bytes=8):
    fd = allow_fd and rng.random() < 0.7
    if fd:
        choices = [n for n in FD_LENGTHS if n <= max_bytes]
        length = rng.choice(choices)
        return {"id": rng.randrange(2048), "fd": True, "brs": rng.random() < 0.7,
                "data": [rng.randrange(256) for _ in range(length)]}
    length = rng.randrange(0, 9)
    return {"id": rng.randrange(2048), "data": [rng.randrange(256) for _ in range(length)]}


# -----------------------------------------------------------------------------
# Segments and memory layout
# -----------------------------------------------------------------------------

def cut_segments(wave, lengths):
    """Segment lengths in port words near those asked, moved so that no
    boundary falls where the wave forbids one. The wave is cut after the
    last segment."""
    wave.pad_to_word()
    total_words = len(wave) // 32
    cuts = []
    position = 0
    for want in lengths:
        b = position + want
        for delta in [0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 8, -8, 10, -10, 12, -12, 16, -16]:
            c = b + delta
            if position < c <= total_words and wave.allowed_boundary(c * 32):
                b = c
                break
        else:
            raise ValueError("no allowed boundary near word %d" % b)
        cuts.append(b - position)
        position = b
    return cuts


def to_port_words(samples, channels, rng, noise=True):
    words = []
    others = [c for c in range(16) if c not in channels]
    for w in range(len(samples) // 32):
        word = 0
        for t in range(32):
            s = samples[32 * w + t]
            for k, c in enumerate(channels):
                if (s >> k) & 1:
                    word |= 1 << (16 * t + c)
        if noise:
            mask = 0
            noise_bits = rng.getrandbits(512)
            for c in others:
                for t in range(32):
                    mask |= 1 << (16 * t + c)
            word |= noise_bits & mask
        words.append(word)
    return words


def channel_fill(samples, used_mask, rng):
    """Random levels on lane channels that the protocol does not read."""
    if used_mask == 15:
        return samples
    out = []
    for s in samples:
        out.append((s & used_mask) | (rng.randrange(16) & ~used_mask & 15))
    return out


USED_CHANNELS = {UART: 1, SPI: 15, I2C: 3, CANFD: 1}


def descriptor(address, length, continued, timestamp=0):
    return ((address & 0xFFFFFFF) | ((length & 0xFFFF) << 28) | ((continued & 1) << 44)
            | ((timestamp & 0x7FFFF) << 45))
