#!/usr/bin/env python3
import random
import shutil
import sys
import tempfile
import traceback
from pathlib import Path

import frt_model as m
import gen_vectors


def sample_flit(seed=1, length=m.MAX_DWORDS):
    rng = random.Random(seed)
    header = m.Header(m.TYPE_PAYLOAD, length, 3, 1, rng.randrange(1024), 1, rng.randrange(1024), 1)
    return m.build_flit(header, bytes(rng.randrange(256) for _ in range(4 * length)))


# CRC AND GF

def test_crc_check_value():
    assert m.crc64(b"123456789") == 0x62EC59E3F1A4F00A
    assert m.crc64(b"") == 0


def test_alpha_is_primitive():
    assert m.GF_EXP[8] == 0x1D and m.gf_mul(0x80, 0x02) == 0x1D
    assert sorted(m.GF_EXP[:255]) == list(range(1, 256))
    for a in range(1, 256):
        assert m.gf_mul(a, m.gf_div(1, a)) == 1


def test_crc_placement():
    flit = sample_flit()
    value = m.crc64(flit[:242])
    assert flit[242] == value >> 56
    assert flit[249] == value & 0xFF


# FEC

def test_interleave_positions():
    assert [m.byte_at(i, 1) for i in range(3)] == [252, 250, 251]
    assert [m.byte_at(i, 0) for i in range(3)] == [255, 253, 254]
    for i in range(3):
        members = [b for b in range(256) if m.interleave_of(b) == i]
        assert len(members) == m.INTERLEAVE_LENGTH[i]
        assert sorted(m.position_of(b) for b in members) == list(range(len(members)))


def test_encoder_zeroes_syndromes():
    for seed in range(20):
        s0, s1 = m.syndromes(sample_flit(seed, 1 + seed % 59))
        assert s0 == [0, 0, 0] and s1 == [0, 0, 0]


def test_every_single_byte_error_corrected():
    rng = random.Random(11)
    flit = sample_flit(2)
    for b in range(256):
        for value in (0x01, 0x80, 0xFF, rng.randrange(1, 256)):
            received = bytearray(flit)
            received[b] ^= value
            corrected, status, flit_status = m.fec_decode(bytes(received))
            assert corrected == flit, (b, value)
            expected = ["ok"] * 3
            expected[b % 3] = "corrected"
            assert status == expected and flit_status == "corrected"


def test_one_error_per_interleave():
    rng = random.Random(12)
    flit = sample_flit(3)
    for _ in range(200):
        received = bytearray(flit)
        for i in range(3):
            received[m.byte_at(i, rng.randrange(m.INTERLEAVE_LENGTH[i]))] ^= rng.randrange(1, 256)
        result = m.check_flit(bytes(received))
        assert result.flit == flit and result.interleave_status == ["corrected"] * 3
        assert result.good


def test_double_errors_never_silent():
    rng = random.Random(13)
    flit = sample_flit(4)
    outcomes = {"uncorrectable": 0, "crc": 0, "harmless": 0}
    for _ in range(3000):
        i = rng.randrange(3)
        first, second = rng.sample(range(m.INTERLEAVE_LENGTH[i]), 2)
        received = bytearray(flit)
        received[m.byte_at(i, first)] ^= rng.randrange(1, 256)
        received[m.byte_at(i, second)] ^= rng.randrange(1, 256)
        result = m.check_flit(bytes(received))
        if result.fec_status == "uncorrectable":
            outcomes["uncorrectable"] += 1
        elif not result.crc_ok:
            outcomes["crc"] += 1
        else:
            # a miscorrection that stays inside the check bytes leaves bytes 0 to 249 intact
            assert result.flit[:250] == flit[:250]
            outcomes["harmless"] += 1
    assert outcomes["uncorrectable"] > 0 and outcomes["crc"] > 0


def test_one_zero_syndrome_uncorrectable():
    flit = sample_flit(5)
    for i in range(3):
        first, second = m.byte_at(i, 7), m.byte_at(i, 40)
        received = bytearray(flit)
        received[first] ^= 0x5A
        received[second] ^= 0x5A
        assert m.fec_decode(bytes(received))[1][i] == "uncorrectable"

        received = bytearray(flit)
        received[first] ^= 0x5A
        received[second] ^= m.gf_mul(0x5A, m.GF_EXP[(7 - 40) % 255])
        s0, s1 = m.syndromes(bytes(received))
        assert s1[i] == 0 and s0[i] != 0
        assert m.fec_decode(bytes(received))[2] == "uncorrectable"


def test_position_beyond_length_uncorrectable():
    rng = random.Random(14)
    flit = sample_flit(6)
    for _ in range(500):
        i = rng.randrange(3)
        errors = gen_vectors.double_error(rng, i, beyond=True)
        received = gen_vectors.with_errors(flit, errors)
        corrected, status, flit_status = m.fec_decode(received)
        assert status[i] == "uncorrectable" and flit_status == "uncorrectable"
        assert corrected == received


def test_correction_disabled():
    flit = sample_flit(7)
    assert m.fec_decode(flit, correct_enable=False) == (flit, ["ok"] * 3, "ok")
    received = bytearray(flit)
    received[10] ^= 1
    corrected, status, flit_status = m.fec_decode(bytes(received), correct_enable=False)
    assert corrected == bytes(received)
    assert status == ["ok", "uncorrectable", "ok"] and flit_status == "uncorrectable"


# HEADER AND FLIT

def test_header_round_trip():
    rng = random.Random(15)
    for _ in range(500):
        header = m.Header(*(rng.randrange(1 << width) for _, _, width in m.HEADER_FIELDS))
        assert m.unpack_header(m.pack_header(header)) == header
    assert m.pack_header(m.Header(acknak_type=3, acknak_sequence=1023, nak_generation=1)) == 0x1FFF << 24
    assert m.unpack_header(((1 << 48) - 1) ^ (0x1FFF << 24)).acknak_field == 0


def test_build_and_check():
    flit = sample_flit(8, 17)
    result = m.check_flit(flit)
    assert result.good and result.fec_status == "ok"
    assert result.header.length == 17 and len(result.payload) == 68
    assert flit[6 + 68:242] == bytes(242 - 74)

    nop = m.build_flit(m.Header(flit_type=3))
    assert m.check_flit(nop).good and not m.check_flit(nop).is_payload


def test_acknak_delta_linear():
    rng = random.Random(16)
    flits = [sample_flit(seed, 1 + seed * 7 % 59) for seed in range(4)]
    fields = [1 << bit for bit in range(13)] + [0x1FFF] + [rng.randrange(1 << 13) for _ in range(300)]
    for n, field13 in enumerate(fields):
        header = m.with_acknak(m.header_of(flits[n % 4]), 0)
        payload = flits[n % 4][6:242]
        empty = m.build_flit(header, payload)
        full = m.build_flit(m.with_acknak(header, field13), payload)
        difference = bytes(a ^ b for a, b in zip(empty, full))
        assert difference[242:] == m.acknak_delta(field13)
        assert difference[3] | difference[4] << 8 == field13
        assert not any(difference[:3]) and not any(difference[5:242])
        assert m.merge_acknak(empty, field13) == full
    for _ in range(100):
        a, b = rng.randrange(1 << 13), rng.randrange(1 << 13)
        combined = bytes(x ^ y for x, y in zip(m.acknak_delta(a), m.acknak_delta(b)))
        assert m.acknak_delta(a ^ b) == combined
    assert m.acknak_delta(0) == bytes(14)


# BEATS AND LANES

def test_beats_and_lanes():
    flit = sample_flit(9)
    beats = m.flit_to_beats(flit)
    assert m.beats_to_flit(beats) == flit
    assert beats[1] & 0xFF == flit[64] and beats[3] >> 504 == flit[255]
    for beat in beats:
        tx_data0, tx_data1 = m.beat_to_lanes(beat)
        assert m.lanes_to_beat(tx_data0, tx_data1) == beat
        data = beat.to_bytes(64, "little")
        for l in range(16):
            assert (tx_data0 >> 16 * l) & 0xFF == data[l]
            assert (tx_data0 >> 16 * l + 8) & 0xFF == data[l + 32]
            assert (tx_data1 >> 16 * l) & 0xFF == data[l + 16]
            assert (tx_data1 >> 16 * l + 8) & 0xFF == data[l + 48]


# SEC-DED

def test_secded_columns():
    columns = m.SECDED_COLUMNS
    assert columns[:4] == [0x07, 0x0B, 0x0D, 0x0E] and columns[55] == 0xE0
    assert columns[56:] == [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]
    assert len(set(columns)) == 64


def test_secded_single_and_double():
    rng = random.Random(17)
    for _ in range(20):
        data = rng.getrandbits(64)
        check = m.secded_encode(data)
        assert m.secded_decode(data, check) == (data, "ok")
        codeword = data | check << 64
        for first in range(72):
            flipped = codeword ^ (1 << first)
            assert m.secded_decode(flipped & (1 << 64) - 1, flipped >> 64) == (data, "corrected")
            for second in range(first + 1, 72):
                flipped2 = flipped ^ (1 << second)
                assert m.secded_decode(flipped2 & (1 << 64) - 1, flipped2 >> 64)[1] == "double"


def test_host_ecc_groups():
    rng = random.Random(18)
    word = rng.getrandbits(512)
    ecc = m.host_ecc(word)
    for g in range(8):
        assert (ecc >> 8 * g) & 0xFF == m.secded_encode((word >> 64 * g) & (1 << 64) - 1)


# PAYLOAD STREAM

def random_words(rng, count):
    return [bytes(rng.randrange(256) for _ in range(64)) for _ in range(count)]


def test_stream_round_trip():
    rng = random.Random(19)
    for count in (1, 3, 4, 11, 40):
        words = random_words(rng, count)
        flits = m.build_payload_flits(words, first_sequence=1020)
        assert [m.header_of(f).sequence for f in flits][:5] == [1020, 1021, 1022, 1023, 0][:len(flits)]
        assert all(m.header_of(f).length == 59 for f in flits[:-1])
        assert m.unpack_stream(flits) == words

        lengths = [rng.randint(1, 59) for _ in range(200)]
        flits = m.build_payload_flits(words, lengths=lengths)
        assert m.unpack_stream(flits) == words
        for flit in flits:
            header = m.header_of(flit)
            assert m.check_flit(flit).good and 1 <= header.length <= 59


def test_first_word_fields():
    words = random_words(random.Random(20), 6)
    flits = m.build_payload_flits(words, lengths=[10] * 20)
    headers = [m.header_of(f) for f in flits]
    assert [(h.first_offset, h.first_present) for h in headers[:4]] == [(0, 1), (6, 1), (0, 0), (2, 1)]


def test_marked_flit_restarts_at_word():
    words = random_words(random.Random(21), 8)
    flits = m.build_payload_flits(words, lengths=[10] * 60)

    # flit 2 lost in a reset, flit 3 starts 8 bytes before word 2
    delivered = m.unpack_stream(flits[:2] + flits[3:], marks=[2])
    assert delivered == words[:1] + words[2:]


def test_marked_flit_without_word_start():
    words = random_words(random.Random(22), 4)
    flits = m.build_payload_flits(words, lengths=[4] * 64)
    assert [m.header_of(f).first_present for f in flits[:5]] == [1, 0, 0, 0, 1]

    delivered = m.unpack_stream(flits, marks=[1])
    assert delivered == words[1:]

    packer = m.HostPacker()
    assert packer.push(flits[0]) == []
    packer.mark()
    for flit in flits[1:4]:
        assert packer.push(flit) == [] and packer.marked
    packer.push(flits[4])
    assert not packer.marked


# BAD INPUTS

def test_corrupted_flit_is_noticed():
    flit = bytearray(sample_flit(23))
    flit[245] ^= 0x04
    flit[250:] = m.fec_check_bytes(flit)
    result = m.check_flit(bytes(flit))
    assert result.fec_status == "ok" and not result.crc_ok and not result.good


def test_corrupted_vector_is_noticed():
    cases = gen_vectors.CASES
    with tempfile.TemporaryDirectory() as scratch:
        for path in cases.glob("*.hex"):
            shutil.copy(path, scratch)
        target = Path(scratch) / "flits_fec_expect.hex"
        lines = target.read_text().splitlines()
        lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
        target.write_text("\n".join(lines) + "\n")
        assert gen_vectors.differences(scratch) == ["flits_fec_expect.hex"]


def test_committed_vectors_current():
    assert gen_vectors.differences(gen_vectors.CASES) == []


def test_committed_fec_expectations():
    lines = [l for l in (gen_vectors.CASES / "flits_fec_expect.hex").read_text().splitlines() if not l.startswith("//")]
    received = [l for l in (gen_vectors.CASES / "flits_fec.hex").read_text().splitlines() if not l.startswith("//")]
    good = [l for l in (gen_vectors.CASES / "flits_good.hex").read_text().splitlines() if not l.startswith("//")]
    assert len(lines) == len(received) == 128 and len(good) == 64
    for n, (line, sent) in enumerate(zip(lines, received)):
        value = int(line, 16)
        status = value >> 2048
        original = int(good[n % 64], 16).to_bytes(256, "little")
        corrected = (value & (1 << 2048) - 1).to_bytes(256, "little")
        assert m.check_flit(int(sent, 16).to_bytes(256, "little")).flit == corrected
        if status & gen_vectors.STATUS_CRC_OK and not status & gen_vectors.STATUS_UNCORRECTABLE:
            assert corrected[:250] == original[:250]


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAILED {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
