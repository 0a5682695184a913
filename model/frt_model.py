from dataclasses import dataclass, field

FLIT_BYTES = 256
HEADER_BYTES = 6
PAYLOAD_START = 6
PAYLOAD_BYTES = 236
MAX_DWORDS = 59
CRC_START = 242
FEC_START = 250
WORD_BYTES = 64
BEAT_BYTES = 64

TYPE_NOP = 0
TYPE_PAYLOAD = 1


# CRC-64/WE

CRC_POLY = 0x42F0E1EBA9EA3693
CRC_MASK = (1 << 64) - 1


def _crc_table():
    table = []
    for byte in range(256):
        value = byte << 56
        for _ in range(8):
            if value & (1 << 63):
                value = ((value << 1) ^ CRC_POLY) & CRC_MASK
            else:
                value = (value << 1) & CRC_MASK
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc64(data, init=CRC_MASK, final_xor=CRC_MASK):
    value = init
    for byte in data:
        value = ((value << 8) & CRC_MASK) ^ CRC_TABLE[(value >> 56) ^ byte]
    return value ^ final_xor


assert crc64(b"123456789") == 0x62EC59E3F1A4F00A


# GF(2^8)

GF_POLY = 0x11D
GF_EXP = [0] * 512
GF_LOG = [0] * 256

_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= GF_POLY
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]
del _value, _power


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(2^8) division by zero")
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 255]


# FEC

INTERLEAVE_LAST = (255, 253, 254)
INTERLEAVE_LENGTH = (86, 85, 85)


def interleave_of(byte_index):
    return byte_index % 3


def position_of(byte_index):
    return (INTERLEAVE_LAST[byte_index % 3] - byte_index) // 3


def byte_at(interleave, position):
    return INTERLEAVE_LAST[interleave] - 3 * position


def syndromes(flit):
    s0 = [0, 0, 0]
    s1 = [0, 0, 0]
    for b, value in enumerate(flit[:FLIT_BYTES]):
        if value:
            i = b % 3
            s0[i] ^= value
            s1[i] ^= GF_EXP[GF_LOG[value] + position_of(b)]
    return s0, s1


def fec_check_bytes(flit):
    s0, s1 = syndromes(bytes(flit[:FEC_START]) + bytes(6))
    check = bytearray(6)
    for i in range(3):
        high = gf_div(s0[i] ^ s1[i], 0x03)
        low = s0[i] ^ high
        check[byte_at(i, 1) - FEC_START] = high
        check[byte_at(i, 0) - FEC_START] = low
    return bytes(check)


def fec_encode(flit):
    body = bytes(flit[:FEC_START])
    if len(body) != FEC_START:
        raise ValueError("flit needs at least 250 bytes")
    return body + fec_check_bytes(body)


def fec_decode(flit, correct_enable=True):
    """Return (flit after correction, status per interleave, flit status)."""
    if len(flit) != FLIT_BYTES:
        raise ValueError("flit must be 256 bytes")
    s0, s1 = syndromes(flit)
    corrected = bytearray(flit)
    status = []
    for i in range(3):
        if s0[i] == 0 and s1[i] == 0:
            status.append("ok")
        elif not correct_enable or s0[i] == 0 or s1[i] == 0:
            status.append("uncorrectable")
        else:
            p = (GF_LOG[s1[i]] - GF_LOG[s0[i]]) % 255
            if p < INTERLEAVE_LENGTH[i]:
                corrected[byte_at(i, p)] ^= s0[i]
                status.append("corrected")
            else:
                status.append("uncorrectable")

    if "uncorrectable" in status:
        flit_status = "uncorrectable"
    elif "corrected" in status:
        flit_status = "corrected"
    else:
        flit_status = "ok"
    return bytes(corrected), status, flit_status


# HEADER

@dataclass
class Header:
    flit_type: int = TYPE_NOP
    length: int = 0
    first_offset: int = 0
    first_present: int = 0
    sequence: int = 0
    acknak_type: int = 0
    acknak_sequence: int = 0
    nak_generation: int = 0

    @property
    def acknak_field(self):
        return self.acknak_type | self.acknak_sequence << 2 | self.nak_generation << 12


# name, low bit, width
HEADER_FIELDS = (
    ("flit_type", 0, 2),
    ("length", 2, 6),
    ("first_offset", 8, 4),
    ("first_present", 12, 1),
    ("sequence", 14, 10),
    ("acknak_type", 24, 2),
    ("acknak_sequence", 26, 10),
    ("nak_generation", 36, 1),
)
ACKNAK_LOW = 24
ACKNAK_WIDTH = 13


def pack_header(header):
    value = 0
    for name, low, width in HEADER_FIELDS:
        field_value = getattr(header, name)
        if not 0 <= field_value < (1 << width):
            raise ValueError(f"{name} = {field_value} does not fit in {width} bits")
        value |= field_value << low
    return value


def unpack_header(value):
    fields = {}
    for name, low, width in HEADER_FIELDS:
        fields[name] = (value >> low) & ((1 << width) - 1)
    return Header(**fields)


def header_of(flit):
    return unpack_header(int.from_bytes(flit[:HEADER_BYTES], "little"))


def with_acknak(header, field13):
    fields = dict(header.__dict__)
    fields["acknak_type"] = field13 & 0x3
    fields["acknak_sequence"] = (field13 >> 2) & 0x3FF
    fields["nak_generation"] = (field13 >> 12) & 0x1
    return Header(**fields)


# FLIT BUILD AND CHECK

def build_flit(header, payload=b""):
    if len(payload) > PAYLOAD_BYTES:
        raise ValueError("payload longer than 236 bytes")
    body = bytearray(CRC_START)
    body[:HEADER_BYTES] = pack_header(header).to_bytes(HEADER_BYTES, "little")
    body[PAYLOAD_START:PAYLOAD_START + len(payload)] = payload
    body += crc64(body).to_bytes(8, "big")
    return fec_encode(body)


def crc_ok(flit):
    return crc64(flit[:CRC_START]) == int.from_bytes(flit[CRC_START:FEC_START], "big")


@dataclass
class Received:
    flit: bytes
    interleave_status: list
    fec_status: str
    crc_ok: bool
    header: Header

    @property
    def good(self):
        return self.fec_status != "uncorrectable" and self.crc_ok

    @property
    def is_payload(self):
        # types 2 and 3 are reserved and taken as NOP
        return self.header.flit_type == TYPE_PAYLOAD

    @property
    def payload(self):
        if not self.is_payload:
            return b""
        return self.flit[PAYLOAD_START:PAYLOAD_START + 4 * self.header.length]


def check_flit(flit, correct_enable=True):
    corrected, status, fec_status = fec_decode(flit, correct_enable)
    return Received(corrected, status, fec_status, crc_ok(corrected), header_of(corrected))


# ACK/NAK MERGE

ACKNAK_BYTES = (3, 4)
DELTA_START = CRC_START
DELTA_BYTES = FLIT_BYTES - CRC_START


def _crc_linear(data):
    return crc64(data, init=0, final_xor=0)


def acknak_delta(field13):
    """XOR on bytes 242 to 255 for writing field13 into an empty ACK/NAK field."""
    if not 0 <= field13 < (1 << ACKNAK_WIDTH):
        raise ValueError("ACK/NAK field is 13 bits")

    # The CRC with zero init and no final XOR is the linear part, so only the field bits matter.
    change = bytearray(FEC_START)
    change[3] = field13 & 0xFF
    change[4] = field13 >> 8
    change[CRC_START:FEC_START] = _crc_linear(change[:CRC_START]).to_bytes(8, "big")
    return bytes(change[CRC_START:]) + fec_check_bytes(change)


def merge_acknak(flit, field13):
    """Flit built with an empty ACK/NAK field, as sent with field13 written in."""
    merged = bytearray(flit)
    merged[3] |= field13 & 0xFF
    merged[4] |= field13 >> 8
    for k, value in enumerate(acknak_delta(field13)):
        merged[DELTA_START + k] ^= value
    return bytes(merged)


# BEATS AND LANES

def flit_to_beats(flit):
    return [int.from_bytes(flit[BEAT_BYTES * k:BEAT_BYTES * (k + 1)], "little") for k in range(4)]


def beats_to_flit(beats):
    return b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)


def beat_to_lanes(beat):
    data = beat.to_bytes(BEAT_BYTES, "little")
    modules = [0, 0]
    for j in range(BEAT_BYTES):
        lane = j % 32
        module, l = divmod(lane, 16)
        shift = 16 * l + (8 if j >= 32 else 0)
        modules[module] |= data[j] << shift
    return modules[0], modules[1]


def lanes_to_beat(tx_data0, tx_data1):
    modules = (tx_data0, tx_data1)
    data = bytearray(BEAT_BYTES)
    for j in range(BEAT_BYTES):
        lane = j % 32
        module, l = divmod(lane, 16)
        shift = 16 * l + (8 if j >= 32 else 0)
        data[j] = (modules[module] >> shift) & 0xFF
    return int.from_bytes(data, "little")


# SEC-DED (72,64)

def _secded_columns():
    weight3 = [v for v in range(256) if bin(v).count("1") == 3]
    weight5 = [v for v in range(256) if bin(v).count("1") == 5]
    return weight3 + weight5[:8]


SECDED_COLUMNS = _secded_columns()
assert len(SECDED_COLUMNS) == 64
SECDED_ROWS = [sum(1 << d for d in range(64) if SECDED_COLUMNS[d] >> r & 1) for r in range(8)]
SECDED_BIT_OF_COLUMN = {column: d for d, column in enumerate(SECDED_COLUMNS)}


def secded_encode(data64):
    check = 0
    for r in range(8):
        check |= (bin(data64 & SECDED_ROWS[r]).count("1") & 1) << r
    return check


def secded_decode(data64, check8):
    """Return (data, status) with status 'ok', 'corrected', 'double' or 'uncorrectable'."""
    syndrome = secded_encode(data64) ^ check8
    if syndrome == 0:
        return data64, "ok"
    weight = bin(syndrome).count("1")
    if weight % 2 == 0:
        return data64, "double"
    if weight == 1:
        return data64, "corrected"
    if syndrome in SECDED_BIT_OF_COLUMN:
        return data64 ^ (1 << SECDED_BIT_OF_COLUMN[syndrome]), "corrected"
    return data64, "uncorrectable"


def host_ecc(word512):
    ecc = 0
    for g in range(8):
        ecc |= secded_encode((word512 >> (64 * g)) & ((1 << 64) - 1)) << (8 * g)
    return ecc


# PAYLOAD STREAM, TRANSMIT

def first_word(stream_offset, length):
    k = (-stream_offset % WORD_BYTES) // 4
    if k < length:
        return k, 1
    return 0, 0


def cut_stream(words, lengths=None):
    """Cut 64-byte words into payload flits as (Header, payload bytes)."""
    if any(len(w) != WORD_BYTES for w in words):
        raise ValueError("protocol words are 64 bytes")
    stream = b"".join(bytes(w) for w in words)
    lengths = iter(lengths or ())
    flits = []
    position = 0
    while position < len(stream):
        remaining = (len(stream) - position) // 4
        length = min(next(lengths, MAX_DWORDS), remaining)
        if not 1 <= length <= MAX_DWORDS:
            raise ValueError(f"payload length {length} out of range")
        offset, present = first_word(position, length)
        header = Header(TYPE_PAYLOAD, length, offset, present)
        flits.append((header, stream[position:position + 4 * length]))
        position += 4 * length
    return flits


def build_payload_flits(words, first_sequence=0, lengths=None):
    flits = []
    for n, (header, payload) in enumerate(cut_stream(words, lengths)):
        header.sequence = (first_sequence + n) % 1024
        flits.append(build_flit(header, payload))
    return flits


# PAYLOAD STREAM, HOST

class HostPacker:
    def __init__(self):
        self.partial = bytearray()

        # Leaving reset counts as a mark, so the first flit taken must hold a word start.
        self.marked = True

    def mark(self):
        self.marked = True

    def push(self, flit):
        header = header_of(flit)
        if header.flit_type != TYPE_PAYLOAD:
            return []
        payload = flit[PAYLOAD_START:PAYLOAD_START + 4 * header.length]

        if self.marked:
            self.partial.clear()
            if not header.first_present:
                return []
            payload = payload[4 * header.first_offset:]
            self.marked = False

        self.partial += payload
        words = []
        while len(self.partial) >= WORD_BYTES:
            words.append(bytes(self.partial[:WORD_BYTES]))
            del self.partial[:WORD_BYTES]
        return words


def unpack_stream(flits, marks=None):
    """Host words for a list of queued flits, marks giving the flits marked after a reset."""
    packer = HostPacker()
    marks = set(marks or ())
    words = []
    for n, flit in enumerate(flits):
        if n in marks:
            packer.mark()
        words += packer.push(flit)
    return words


def host_word(word):
    data = int.from_bytes(word, "little")
    return data, host_ecc(data)
