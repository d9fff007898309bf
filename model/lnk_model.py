"""Link layer reference model."""

from dataclasses import dataclass

# CRC-32
CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF

# flit layout
FLIT_BITS = 192
HEADER_BITS = 24
PAYLOAD_BYTES = 17
CRC_BITS = 32
CHECKED_BITS = FLIT_BITS - CRC_BITS

# flit kinds and init types
FLIT_IDLE = 0
FLIT_DATA = 1
FLIT_INIT = 2
FLIT_SKIP = 3
INIT_REQUEST = 1
INIT_ACKNOWLEDGE = 2
INIT_CONFIRM = 3

# link word kinds and lengths
WORD_PAD = 0
WORD_RESPONSE = 1
WORD_REQUEST = 2
WORD_COMPRESSED = 3
FULL_BYTES = 26
SHORT_BYTES = 22

# network word and dictionary
REQUEST_BIT = 191
FRAME_LSB = 12
FRAME_BITS = 40
SETS = 64
WAYS = 4
PORTS = 8
BANKS = 8
SEQ_MODULO = 256
EPOCH_MODULO = 16

MASK_192 = (1 << 192) - 1


def crc32(value, width):
    """CRC-32 of the width low bits of value, most significant bit first."""
    register = CRC_INIT
    for position in range(width - 1, -1, -1):
        bit = (value >> position) & 1
        leaving = register >> 31
        register = (register << 1) & 0xFFFFFFFF
        if leaving ^ bit:
            register ^= CRC_POLY
    return register


def crc32_bytes(data):
    return crc32(int.from_bytes(data, "big"), 8 * len(data))


@dataclass
class Header:
    kind: int = FLIT_IDLE
    seq: int = 0
    ack: int = 0
    epoch: int = 0
    nak_phase: int = 0
    echo: int = 0

    def pack(self):
        return (self.kind << 22) | (self.seq << 14) | (self.ack << 6) | (self.epoch << 2) | (self.nak_phase << 1) | self.echo

    @classmethod
    def unpack(cls, value):
        return cls((value >> 22) & 3, (value >> 14) & 0xFF, (value >> 6) & 0xFF, (value >> 2) & 0xF, (value >> 1) & 1, value & 1)


def build_flit(header, payload=bytes(PAYLOAD_BYTES)):
    """A 192-bit flit: header, 17 payload bytes with byte 0 first, CRC over both."""
    if len(payload) > PAYLOAD_BYTES:
        raise ValueError("payload longer than 17 bytes")
    payload = bytes(payload) + bytes(PAYLOAD_BYTES - len(payload))
    body = (header.pack() << (8 * PAYLOAD_BYTES)) | int.from_bytes(payload, "big")
    return (body << CRC_BITS) | crc32(body, CHECKED_BITS)


def parse_flit(flit):
    """(header, payload bytes, whether the CRC holds)."""
    body = flit >> CRC_BITS
    header = Header.unpack(body >> (8 * PAYLOAD_BYTES))
    payload = (body & ((1 << (8 * PAYLOAD_BYTES)) - 1)).to_bytes(PAYLOAD_BYTES, "big")
    return header, payload, crc32(body, CHECKED_BITS) == flit & 0xFFFFFFFF


def init_flit(init_type, header=None):
    header = header or Header()
    header.kind = FLIT_INIT
    return build_flit(header, bytes([init_type]))


def is_request(word):
    return (word >> REQUEST_BIT) & 1 == 1


def frame_of(word):
    return (word >> FRAME_LSB) & ((1 << FRAME_BITS) - 1)


def set_of(frame):
    return frame & (SETS - 1)


def bank_of(set_index):
    return set_index % BANKS


def row_of(port, set_index):
    return 8 * port + set_index // 8


def entry_index(set_index, way):
    return (set_index << 2) | way


def encode_word(word, compressed_index=None, install=None):
    """Link word bytes of a network word.

    compressed_index is the dictionary entry that replaces the frame; install is
    (entry index, epoch) for a request that installs its frame.
    """
    word &= MASK_192
    if compressed_index is not None and install is not None:
        raise ValueError("a compressed request never installs")
    if not is_request(word) and (compressed_index is not None or install is not None):
        raise ValueError("only a request can be compressed or install")
    if compressed_index is not None:
        if compressed_index >> 2 != set_of(frame_of(word)):
            raise ValueError("the entry lies outside the frame's set")
        body = ((word >> 52) << 20) | (compressed_index << 12) | (word & 0xFFF)
        header = WORD_COMPRESSED << 14
        return header.to_bytes(2, "big") + body.to_bytes(20, "big")
    kind = WORD_REQUEST if is_request(word) else WORD_RESPONSE
    header = kind << 14
    if install is not None:
        index, epoch = install
        if index >> 2 != set_of(frame_of(word)):
            raise ValueError("the install lies outside the frame's set")
        header |= (1 << 13) | ((epoch & 0xF) << 8) | index
    return header.to_bytes(2, "big") + word.to_bytes(24, "big")


def word_length(first_byte):
    kind = first_byte >> 6
    return {WORD_PAD: 0, WORD_COMPRESSED: SHORT_BYTES}.get(kind, FULL_BYTES)


@dataclass
class LinkWord:
    kind: int
    install: bool
    epoch: int
    index: int
    body: int

    def network_word(self, frame=None):
        """The network word; a compressed request needs the frame of its entry."""
        if self.kind != WORD_COMPRESSED:
            return self.body
        if frame is None:
            raise ValueError("a compressed request needs its frame")
        return ((self.body >> 20) << 52) | (frame << FRAME_LSB) | (self.body & 0xFFF)

    @property
    def entry(self):
        return (self.body >> 12) & 0xFF if self.kind == WORD_COMPRESSED else None


def decode_word(data):
    """LinkWord of exactly one link word's bytes. Raises ValueError on a malformed word."""
    header = int.from_bytes(data[:2], "big")
    kind = header >> 14
    if kind == WORD_PAD:
        raise ValueError("a pad byte is no word")
    if len(data) != word_length(data[0]):
        raise ValueError(f"a word of kind {kind} has {word_length(data[0])} bytes, not {len(data)}")
    install = bool((header >> 13) & 1)
    if (header >> 12) & 1:
        raise ValueError("bit 12 of a word header is sent as 0")
    epoch = (header >> 8) & 0xF
    index = header & 0xFF
    if not install and (epoch or index):
        raise ValueError("epoch and install index are 0 without an install")
    if install and kind != WORD_REQUEST:
        raise ValueError("only an uncompressed request installs")
    body = int.from_bytes(data[2:], "big")
    if kind in (WORD_REQUEST, WORD_COMPRESSED) and not (body >> (8 * len(data) - 17)) & 1:
        raise ValueError("a request word must have bit 191 set")
    if kind == WORD_RESPONSE and (body >> REQUEST_BIT) & 1:
        raise ValueError("a response word must have bit 191 clear")
    return LinkWord(kind, install, epoch, index, body)


def pack(words, breaks=()):
    """Data flit payloads of link words sent back to back.

    breaks names the word positions before which the packer ran dry, so that
    the flit in progress ends with a pad. Returns [(payload, header-start mask)],
    with bit i of the mask set where a word header starts at payload byte i.
    """
    flits, current, mask = [], bytearray(), 0
    for position, data in enumerate(words):
        if position in breaks and current:
            flits.append((bytes(current) + bytes(PAYLOAD_BYTES - len(current)), mask))
            current, mask = bytearray(), 0
        for offset, byte in enumerate(data):
            if offset == 0:
                mask |= 1 << len(current)
            current.append(byte)
            if len(current) == PAYLOAD_BYTES:
                flits.append((bytes(current), mask))
                current, mask = bytearray(), 0
    if current:
        flits.append((bytes(current) + bytes(PAYLOAD_BYTES - len(current)), mask))
    return flits


class WordStream:
    """Cuts link words out of consecutive data flit payloads."""

    def __init__(self):
        self.partial = bytearray()
        self.needed = 0

    def feed(self, payload):
        """(list of completed LinkWord, header-start mask) of one payload."""
        words, mask, position = [], 0, 0
        while position < PAYLOAD_BYTES:
            if self.needed == 0:
                length = word_length(payload[position])
                if length == 0:
                    if any(payload[position:]):
                        raise ValueError("bytes after a pad must be zero")
                    break
                mask |= 1 << position
                self.needed = length
                self.partial = bytearray()
            take = min(self.needed, PAYLOAD_BYTES - position)
            self.partial += payload[position:position + take]
            self.needed -= take
            position += take
            if self.needed == 0:
                words.append(decode_word(bytes(self.partial)))
        return words, mask


def clear_installs(payload, mask):
    """The payload as it is replayed: the install bit of every word header that starts in it is cleared."""
    data = bytearray(payload)
    for position in range(PAYLOAD_BYTES):
        if (mask >> position) & 1:
            data[position] &= 0xDF
    return bytes(data)


class DictionaryBank:
    """One 64x256 bank: 64 rows of four ways, a victim counter and install by lowest invalid way."""

    def __init__(self):
        self.rows = [[None] * WAYS for _ in range(64)]
        self.victim = 0

    def lookup(self, row, frame):
        for way, held in enumerate(self.rows[row]):
            if held == frame:
                return way
        return None

    def install(self, row, frame):
        ways = self.rows[row]
        way = next((way for way, held in enumerate(ways) if held is None), None)
        if way is None:
            way = self.victim
        self.victim = (self.victim + 1) % WAYS
        ways[way] = frame
        return way

    def invalidate(self, row, way):
        self.rows[row][way] = None

    def clear(self, row):
        self.rows[row] = [None] * WAYS


def arbitrate(requests, last_granted):
    """Round robin over the ports that request, starting after the last granted port."""
    for step in range(1, PORTS + 1):
        port = (last_granted + step) % PORTS
        if port in requests:
            return port
    return None


def lookup_win_rate(cycles, rng):
    """Share of lookups granted with every port issuing one uniform lookup a cycle."""
    last = [PORTS - 1] * BANKS
    issued = won = 0
    for _ in range(cycles):
        wanted = {}
        for port in range(PORTS):
            wanted.setdefault(bank_of(rng.randrange(SETS)), set()).add(port)
        for bank, ports in wanted.items():
            winner = arbitrate(ports, last[bank])
            last[bank] = winner
            issued += len(ports)
            won += 1
    return won / issued


def expected_win_rate():
    """Probability that a uniform lookup wins its bank against seven other busy ports."""
    return 1 - (1 - 1 / BANKS) ** PORTS
