"""Reference model tests."""

import random
import subprocess
import sys
import zlib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import lnk_model as lm  # noqa: E402


def reflect(value, width):
    return int(f"{value:0{width}b}"[::-1], 2)


def crc_by_zlib(data):
    """The same CRC through zlib's reflected CRC-32, with the reflections and the final inversion undone."""
    turned = bytes(reflect(byte, 8) for byte in data)
    return reflect(zlib.crc32(turned) ^ 0xFFFFFFFF, 32)


# CRC-32 with preset register, MSB first, no reflection, no final inversion (CRC-32/MPEG-2)
def test_crc_check_value():
    assert lm.crc32_bytes(b"123456789") == 0x0376E6E7


def test_crc_of_nothing_is_the_preset():
    assert lm.crc32(0, 0) == 0xFFFFFFFF


def test_crc_agrees_with_zlib():
    rng = random.Random(7)
    for length in (1, 4, 17, 20):
        data = bytes(rng.getrandbits(8) for _ in range(length))
        assert lm.crc32_bytes(data) == crc_by_zlib(data)


def test_flit_residue_is_zero():
    rng = random.Random(3)
    for _ in range(20):
        header = lm.Header.unpack(rng.getrandbits(24))
        flit = lm.build_flit(header, rng.getrandbits(136).to_bytes(17, "big"))
        assert lm.crc32(flit, 192) == 0


def test_flit_crc_matches_zlib():
    flit = lm.build_flit(lm.Header(lm.FLIT_DATA, 7, 6, 1, 0, 0), bytes(range(17)))
    body = (flit >> 32).to_bytes(20, "big")
    assert flit & 0xFFFFFFFF == crc_by_zlib(body)


# flit header
def test_header_layout():
    header = lm.Header(kind=1, seq=0x12, ack=0x34, epoch=5, nak_phase=1, echo=0)
    assert header.pack() == 0x448D16
    assert lm.Header.unpack(0x448D16) == header


def test_parse_finds_a_flipped_bit():
    flit = lm.init_flit(lm.INIT_REQUEST)
    header, payload, good = lm.parse_flit(flit)
    assert good and header.kind == lm.FLIT_INIT and payload[0] == 1 and not any(payload[1:])
    assert not lm.parse_flit(flit ^ (1 << 100))[2]
    assert not lm.parse_flit(flit ^ 1)[2]


# link words
def test_compressed_request_bytes():
    word = (1 << 191) | 0xABCDE12345678
    data = lm.encode_word(word, compressed_index=0x16)
    assert data.hex() == "c000" + "80" + "00" * 16 + "016678"
    decoded = lm.decode_word(data)
    assert decoded.entry == 0x16
    assert decoded.network_word(frame=0xABCDE12345) == word


def test_install_header():
    word = (1 << 191) | (0x3F << 12)
    data = lm.encode_word(word, install=(0xFD, 9))
    assert data[:2].hex() == "a9fd"
    assert len(data) == 26
    with pytest.raises(ValueError):
        lm.encode_word(word, install=(0x01, 9))


def test_response_cannot_compress():
    with pytest.raises(ValueError):
        lm.encode_word(5, compressed_index=5 >> 12 & 0x3F)


def test_word_lengths():
    assert lm.word_length(0x40) == 26
    assert lm.word_length(0x80) == 26
    assert lm.word_length(0xC0) == 22
    assert lm.word_length(0x00) == 0


# packing
def test_three_flit_words():
    # a 26-byte word from payload byte 9 spans three flits, from byte 8 two
    for start, flits in ((8, 2), (9, 3)):
        last = start + 26 - 1
        assert last // 17 + 1 == flits


def test_pack_and_stream_agree():
    rng = random.Random(11)
    words, forms = [], []
    for _ in range(40):
        word = rng.getrandbits(192) | (1 << 191)
        frame = lm.frame_of(word)
        index = lm.entry_index(lm.set_of(frame), rng.randrange(4))
        data = lm.encode_word(word, compressed_index=index) if rng.random() < 0.5 else lm.encode_word(word)
        words.append((word, frame))
        forms.append(data)
    stream = lm.WordStream()
    seen = []
    for payload, mask in lm.pack(forms, breaks={5, 17}):
        done, found = stream.feed(payload)
        assert found == mask
        seen += done
    assert [link.network_word(frame) for link, (_, frame) in zip(seen, words)] == [word for word, _ in words]


def test_pad_ends_the_flit():
    payload = lm.encode_word(3)[:2] + bytes(15)
    stream = lm.WordStream()
    stream.feed(payload)
    with pytest.raises(ValueError):
        lm.WordStream().feed(bytes(5) + b"\x01" + bytes(11))


def test_replay_clears_install_bits():
    payload = bytes([0xA3, 0x11] + [0xFF] * 15)
    assert lm.clear_installs(payload, 0b1)[0] == 0x83
    assert lm.clear_installs(payload, 0b100)[2] == 0xDF


# dictionary placement
def test_placement():
    assert lm.bank_of(45) == 5 and lm.row_of(3, 45) == 29
    places = {(lm.bank_of(s), lm.row_of(p, s)) for p in range(8) for s in range(64)}
    assert len(places) == 512
    assert all(0 <= row < 64 for _, row in places)
    for bank in range(8):
        rows = sorted(lm.row_of(p, s) for p in range(8) for s in range(64) if lm.bank_of(s) == bank)
        assert rows == list(range(64))


def test_install_takes_lowest_invalid_way_then_victim():
    bank = lm.DictionaryBank()
    assert [bank.install(3, frame) for frame in (10, 11, 12, 13)] == [0, 1, 2, 3]
    bank.invalidate(3, 1)
    assert bank.install(3, 14) == 1

    # the counter advanced at each of the five installs, so it names way 1
    assert bank.install(3, 15) == 1
    assert bank.lookup(3, 15) == 1 and bank.lookup(3, 14) is None


def test_lookup_win_rate():
    assert lm.expected_win_rate() == pytest.approx(0.6564, abs=1e-4)
    assert lm.lookup_win_rate(20000, random.Random(5)) == pytest.approx(lm.expected_win_rate(), abs=0.01)


# generated vectors
def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)], check=True, capture_output=True)
    for made in sorted(tmp_path.iterdir()):
        committed = ROOT / "tests" / "cases" / made.name
        assert committed.read_text() == made.read_text(), f"{committed} is stale: run model/gen_cases.py"
