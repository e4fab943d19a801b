# ============================================================================
# awasa_xip_model.py
# Transaction-level reference model of Awasa-XIP
# ============================================================================

from __future__ import annotations

import copy
from dataclasses import dataclass

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

# ============================================================================
# Sizes and codes
# ============================================================================

FLASH_BITS         = 25
FLASH_SIZE         = 1 << FLASH_BITS
LINE_BYTES         = 32
HALF_LINE_BYTES    = 16
SETS               = 256
WAYS               = 4
KEY_SLOTS          = 4
MIN_WINDOWS        = 4
MAX_WINDOWS        = 12
DEFAULT_WINDOWS    = 8
MAX_SIZE_CODE      = 12

OPCODE_WINDOW      = 1
OPCODE_KEY         = 2
OPCODE_FLUSH       = 3
OPCODE_KEY_LOCK    = 4
PACKET_LENGTH      = {OPCODE_WINDOW: 2, OPCODE_KEY: 6, OPCODE_FLUSH: 0}
METAL_LENGTH       = {**PACKET_LENGTH, OPCODE_KEY_LOCK: 0}
REVISIONS          = ("base", "metal")
WINDOW_WORD0_USED  = 0xFFFFE000 | 0x80 | 0x30 | 0x0F
WINDOW_WORD1_USED  = 0x01FFE000

READ_COMMAND       = 0xEE11
TRANSACTION_CYCLES = 29
FIRST_DUMMY_CYCLE  = 4
FIRST_DATA_CYCLE   = 14
BURST_HALFWORDS    = 16
LAST_DATA_EDGE     = 34
MAX_RETURN_DELAY   = 4

PORTS              = ("code", "system")


class ModelError(Exception):
    """A request that the block would stall on or that the model cannot order."""


# ============================================================================
# AES-128 counter mode
# ============================================================================

def aes_encrypt_block(key: bytes, block: bytes) -> bytes:
    """One AES-128 block encryption (FIPS-197)."""
    encryptor = Cipher(algorithms.AES(bytes(key)), modes.ECB()).encryptor()
    return encryptor.update(bytes(block)) + encryptor.finalize()


def counter_block(nonce: int, flash_address: int) -> bytes:
    """Counter block: nonce, 43 zero bits, flash address bits 24 to 4."""
    if not 0 <= nonce < 1 << 64:
        raise ValueError("nonce is 64 bits")
    block_number = (flash_address % FLASH_SIZE) >> 4
    return ((nonce << 64) | block_number).to_bytes(16, "big")


def keystream_block(key: bytes, nonce: int, flash_address: int) -> bytes:
    """Keystream of the 16-byte block that holds a flash address."""
    return aes_encrypt_block(key, counter_block(nonce, flash_address))


def ctr_crypt(key: bytes, nonce: int, flash_address: int, data: bytes) -> bytes:
    """Encrypts or decrypts bytes that start at a flash address."""
    result = bytearray()
    stream = b""
    for position, byte in enumerate(data):
        address = (flash_address + position) % FLASH_SIZE
        if position == 0 or address % 16 == 0:
            stream = keystream_block(key, nonce, address)
        result.append(byte ^ stream[address % 16])
    return bytes(result)


# ============================================================================
# Flash image
# ============================================================================

class FlashImage:
    """Sparse 32 MiB flash contents as stored, that is ciphertext."""

    def __init__(self, erased: int = 0xFF):
        self.erased = erased
        self.lines: dict[int, bytearray] = {}

    def read(self, address: int, length: int) -> bytes:
        result = bytearray()
        for position in range(length):
            byte_address = (address + position) % FLASH_SIZE
            line = self.lines.get(byte_address // LINE_BYTES)
            result.append(self.erased if line is None else line[byte_address % LINE_BYTES])
        return bytes(result)

    def write(self, address: int, data: bytes) -> None:
        for position, byte in enumerate(data):
            byte_address = (address + position) % FLASH_SIZE
            line = self.lines.setdefault(byte_address // LINE_BYTES, bytearray([self.erased] * LINE_BYTES))
            line[byte_address % LINE_BYTES] = byte

    def write_plaintext(self, address: int, plaintext: bytes, key: bytes, nonce: int) -> None:
        """Stores plaintext encrypted as the block will decrypt it."""
        self.write(address, ctr_crypt(key, nonce, address, plaintext))


# ============================================================================
# Address windows
# ============================================================================

@dataclass(frozen=True)
class Window:
    """One address window; base and offset are byte addresses."""

    enable: bool = False
    size_code: int = 0
    base: int = 0
    offset: int = 0
    key_slot: int = 0

    @property
    def size(self) -> int:
        return 1 << (13 + self.size_code)

    def matches(self, address: int) -> bool:
        return self.enable and ((address ^ self.base) & 0xFFFFFFFF) >> (13 + self.size_code) == 0

    def remap(self, address: int) -> int:
        return (self.offset | (address & (self.size - 1))) % FLASH_SIZE

    def words(self) -> tuple[int, int]:
        """Payload words of a window write."""
        word0 = (self.base & 0xFFFFE000) | (int(self.enable) << 7) | (self.key_slot << 4) | self.size_code
        return word0, self.offset & WINDOW_WORD1_USED

    @classmethod
    def from_words(cls, word0: int, word1: int) -> Window:
        return cls(enable=bool(word0 >> 7 & 1), size_code=word0 & 0xF, base=word0 & 0xFFFFE000,
                   offset=word1 & WINDOW_WORD1_USED, key_slot=word0 >> 4 & 3)


@dataclass(frozen=True)
class WindowMatch:
    index: int
    window: Window
    flash_address: int


class WindowMap:
    """The NUM_WINDOWS windows; the lowest matching index wins."""

    def __init__(self, num_windows: int = DEFAULT_WINDOWS):
        if not MIN_WINDOWS <= num_windows <= MAX_WINDOWS:
            raise ValueError(f"NUM_WINDOWS must be {MIN_WINDOWS} to {MAX_WINDOWS}")
        self.num_windows = num_windows
        self.windows = [Window()] * num_windows

    def clear(self) -> None:
        self.windows = [Window()] * self.num_windows

    def write(self, index: int, window: Window) -> None:
        self.windows[index] = window

    def match(self, address: int) -> WindowMatch | None:
        for index, window in enumerate(self.windows):
            if window.matches(address):
                return WindowMatch(index, window, window.remap(address))
        return None


# ============================================================================
# Configuration packets
# ============================================================================

def header(opcode: int, index: int, length: int, reserved: int = 0) -> int:
    return (opcode & 0xF) << 28 | (index & 0xF) << 24 | (length & 0xFF) << 16 | (reserved & 0xFFFF)


def window_packet(index: int, window: Window) -> list[int]:
    return [header(OPCODE_WINDOW, index, 2), *window.words()]


def key_packet(slot: int, key: bytes, nonce: int) -> list[int]:
    key_words = [int.from_bytes(key[position:position + 4], "big") for position in range(0, 16, 4)]
    return [header(OPCODE_KEY, slot, 6), *key_words, nonce >> 32 & 0xFFFFFFFF, nonce & 0xFFFFFFFF]


def flush_packet() -> list[int]:
    return [header(OPCODE_FLUSH, 0, 0)]


def key_lock_packet() -> list[int]:
    return [header(OPCODE_KEY_LOCK, 0, 0)]


@dataclass(frozen=True)
class Packet:
    """A whole packet as taken; cfg_error pulses in the cycle after word number last_word."""

    header: int
    payload: tuple[int, ...]
    last_word: int
    error: str | None = None

    @property
    def opcode(self) -> int:
        return self.header >> 28

    @property
    def index(self) -> int:
        return self.header >> 24 & 0xF

    @property
    def malformed(self) -> bool:
        return self.error is not None


def _bad_opcode(parser, header_word, payload):
    return header_word >> 28 not in parser.lengths


def _bad_length(parser, header_word, payload):
    return len(payload) != parser.lengths[header_word >> 28]


def _bad_index(parser, header_word, payload):
    limits = {OPCODE_WINDOW: parser.num_windows, OPCODE_KEY: KEY_SLOTS, OPCODE_FLUSH: 1, OPCODE_KEY_LOCK: 1}
    return header_word >> 24 & 0xF >= limits[header_word >> 28]


def _reserved_bits(parser, header_word, payload):
    return header_word & 0xFFFF != 0


def _key_locked(parser, header_word, payload):
    return header_word >> 28 == OPCODE_KEY and parser.key_locked


def _window_other_bits(parser, header_word, payload):
    if header_word >> 28 != OPCODE_WINDOW:
        return False
    return payload[0] & ~WINDOW_WORD0_USED != 0 or payload[1] & ~WINDOW_WORD1_USED != 0


def _window_size_code(parser, header_word, payload):
    return header_word >> 28 == OPCODE_WINDOW and payload[0] & 0xF > MAX_SIZE_CODE


def _window_base_alignment(parser, header_word, payload):
    if header_word >> 28 != OPCODE_WINDOW:
        return False
    window = Window.from_words(*payload)
    return window.base & (window.size - 1) != 0


def _window_offset_alignment(parser, header_word, payload):
    if header_word >> 28 != OPCODE_WINDOW:
        return False
    window = Window.from_words(*payload)
    return window.offset & (window.size - 1) != 0


class ConfigParser:
    """Word-by-word packet parser of the configuration stream."""

    # Header rules come first, so the payload rules only see a known opcode and length
    rules = (
        ("opcode",           _bad_opcode),
        ("length",           _bad_length),
        ("index",            _bad_index),
        ("reserved",         _reserved_bits),
        ("key lock",         _key_locked),
        ("other bits",       _window_other_bits),
        ("size code",        _window_size_code),
        ("base alignment",   _window_base_alignment),
        ("offset alignment", _window_offset_alignment),
    )

    def __init__(self, num_windows: int = DEFAULT_WINDOWS, revision: str = "base"):
        if revision not in REVISIONS:
            raise ValueError(f"revision must be one of {', '.join(REVISIONS)}")
        self.num_windows = num_windows
        self.revision = revision
        self.lengths = METAL_LENGTH if revision == "metal" else PACKET_LENGTH
        self.words_taken = 0
        self.key_locked = False
        self.reset()

    def reset(self) -> None:
        self.current_header: int | None = None
        self.payload: list[int] = []

    def check(self, header_word: int, payload: tuple[int, ...]) -> str | None:
        """Name of the first rule that the packet breaks, or None."""
        for name, rule in self.rules:
            if rule(self, header_word, payload):
                return name
        return None

    def push(self, word: int) -> Packet | None:
        """Takes one word; returns the packet that it completes."""
        self.words_taken += 1
        if self.current_header is None:
            self.current_header = word & 0xFFFFFFFF
        else:
            self.payload.append(word & 0xFFFFFFFF)
        if len(self.payload) < (self.current_header >> 16 & 0xFF):
            return None
        payload = tuple(self.payload)
        packet = Packet(self.current_header, payload, self.words_taken, self.check(self.current_header, payload))
        if packet.opcode == OPCODE_KEY_LOCK and not packet.malformed:
            self.key_locked = True
        self.reset()
        return packet


# ============================================================================
# Key slots
# ============================================================================

class KeyStore:
    """Four key slots; a key write is staged and then committed."""

    def __init__(self):
        self.clear()

    def clear(self) -> None:
        self.keys = [bytes(16)] * KEY_SLOTS
        self.nonces = [0] * KEY_SLOTS
        self.staged: tuple[int, bytes, int] | None = None

    def stage(self, slot: int, key: bytes, nonce: int) -> None:
        self.staged = (slot, bytes(key), nonce)

    def commit(self) -> bool:
        if self.staged is None:
            return False
        slot, key, nonce = self.staged
        self.keys[slot] = key
        self.nonces[slot] = nonce
        self.staged = None
        return True

    @staticmethod
    def decode(payload: tuple[int, ...]) -> tuple[bytes, int]:
        key = b"".join(word.to_bytes(4, "big") for word in payload[:4])
        return key, payload[4] << 32 | payload[5]


# ============================================================================
# Tree pseudo-LRU
# ============================================================================

def plru_victim(bits: int) -> int:
    """Way that the three tree bits point at, followed from bit 0."""
    if bits & 1 == 0:
        return bits >> 1 & 1
    return 2 + (bits >> 2 & 1)


def plru_touch(bits: int, way: int) -> int:
    """Tree bits after an access to a way: its path points away from it."""
    if way < 2:
        bits |= 1
        return (bits & ~2) | (2 if way == 0 else 0)
    bits &= ~1
    return (bits & ~4) | (4 if way == 2 else 0)


def plru_allocate(bits: int, other_way: int | None = None) -> tuple[int, int]:
    """Victim and new tree bits; other_way is the way of the other queued fill in the set."""
    way = plru_victim(bits)
    if way == other_way:
        way ^= 1
    return way, plru_touch(bits, way)


# ============================================================================
# Cache
# ============================================================================

def set_index(address: int) -> int:
    return address >> 5 & (SETS - 1)


@dataclass(frozen=True)
class CacheLine:
    line_address: int
    key_slot: int
    data: bytes


class Cache:
    """256 sets of four ways, each with its own tree bits."""

    def __init__(self, plru_reset: int = 0):
        self.plru_reset = plru_reset
        self.reset()

    def reset(self) -> None:
        self.ways: list[list[CacheLine | None]] = [[None] * WAYS for _ in range(SETS)]
        self.plru = [self.plru_reset] * SETS

    def invalidate_all(self) -> None:
        self.ways = [[None] * WAYS for _ in range(SETS)]

    def find(self, flash_address: int, key_slot: int) -> int | None:
        """Way that holds a line, without an access."""
        line_address = flash_address & ~(LINE_BYTES - 1)
        for way, line in enumerate(self.ways[set_index(flash_address)]):
            if line is not None and line.line_address == line_address and line.key_slot == key_slot:
                return way
        return None

    def lookup(self, flash_address: int, key_slot: int) -> CacheLine | None:
        """Lookup; a hit is an access of the tree."""
        way = self.find(flash_address, key_slot)
        if way is None:
            return None
        index = set_index(flash_address)
        self.plru[index] = plru_touch(self.plru[index], way)
        return self.ways[index][way]

    def allocate(self, index: int, other_way: int | None = None) -> int:
        way, self.plru[index] = plru_allocate(self.plru[index], other_way)
        return way

    def install(self, way: int, flash_address: int, key_slot: int, data: bytes) -> None:
        line_address = flash_address & ~(LINE_BYTES - 1)
        self.ways[set_index(flash_address)][way] = CacheLine(line_address, key_slot, bytes(data))

    def valid_lines(self) -> list[tuple[int, int, int]]:
        return [(index, way, line.line_address) for index, ways in enumerate(self.ways)
                for way, line in enumerate(ways) if line is not None]


class StreamBuffer:
    """Last two half-lines that a port looked up, tagged by bus address."""

    def __init__(self):
        self.entries: list[tuple[int, bytes]] = []

    def clear(self) -> None:
        self.entries = []

    def find(self, address: int) -> bytes | None:
        for tag, data in self.entries:
            if tag == address & ~(HALF_LINE_BYTES - 1):
                return data
        return None

    def load(self, address: int, data: bytes) -> None:
        tag = address & ~(HALF_LINE_BYTES - 1)
        self.entries = [entry for entry in self.entries if entry[0] != tag][-1:] + [(tag, bytes(data))]


# ============================================================================
# Flash transaction
# ============================================================================

@dataclass(frozen=True)
class PhyCycle:
    cs_n: int
    tx_oe: int
    tx_data: int


def transaction_address(flash_address: int) -> tuple[int, int]:
    """phy_tx_data of flash cycles 2 and 3 for the critical word's address."""
    address = flash_address % FLASH_SIZE & ~3
    return address >> 16, address & 0xFFFF


def read_transaction(flash_address: int) -> list[PhyCycle]:
    """Outputs in flash cycles 1 to 29 and the idle cycle after them."""
    high, low = transaction_address(flash_address)
    cycles = [PhyCycle(0, 1, READ_COMMAND), PhyCycle(0, 1, high), PhyCycle(0, 1, low)]
    cycles += [PhyCycle(0, 0, 0)] * (TRANSACTION_CYCLES - 3)
    return cycles + [PhyCycle(1, 0, 0)]


def burst_offsets(flash_address: int) -> list[int]:
    """Line offset of the lower byte of halfwords 0 to 15 of the wrap burst."""
    start = flash_address & (LINE_BYTES - 1) & ~3
    return [(start + 2 * halfword) % LINE_BYTES for halfword in range(BURST_HALFWORDS)]


def burst_halfwords(flash: FlashImage, flash_address: int) -> list[int]:
    """phy_rx_data values of the burst, lower address in bits 7 to 0."""
    line = flash.read(flash_address & ~(LINE_BYTES - 1), LINE_BYTES)
    return [line[offset] | line[offset + 1] << 8 for offset in burst_offsets(flash_address)]


def assemble_line(halfwords: list[int], flash_address: int) -> bytes:
    """Line in address order from the 16 halfwords of its burst."""
    line = bytearray(LINE_BYTES)
    for offset, halfword in zip(burst_offsets(flash_address), halfwords):
        line[offset] = halfword & 0xFF
        line[offset + 1] = halfword >> 8
    return bytes(line)


def rx_valid_edges(return_delay: int) -> list[int]:
    """phy_clk edges, counted from the edge at which phy_cs_n falls, that deliver each halfword."""
    if not 0 <= return_delay <= MAX_RETURN_DELAY:
        raise ValueError("return delay is 0 to 4")
    return [FIRST_DATA_CYCLE + 1 + halfword + return_delay for halfword in range(BURST_HALFWORDS)]


# ============================================================================
# Read responses
# ============================================================================

@dataclass(frozen=True)
class Response:
    """A completed transfer; source is stream, hit or miss, error names the ERROR case."""

    okay: bool
    data: int = 0
    source: str | None = None
    error: str | None = None
    flash_address: int | None = None
    key_slot: int | None = None


@dataclass
class Fill:
    flash_address: int
    key_slot: int
    way: int
    key: bytes
    nonce: int
    epoch: int
    prefetch: bool = False
    state: str = "queued"
    data: bytes = b""

    @property
    def line_address(self) -> int:
        return self.flash_address & ~(LINE_BYTES - 1)


@dataclass
class PendingRead:
    port: str
    address: int
    epoch: int
    flash_address: int | None = None
    key_slot: int | None = None
    response: Response | None = None
    fill: Fill | None = None


# ============================================================================
# Block
# ============================================================================

class XipModel:
    """The block as seen at its ports, one transaction at a time."""

    def __init__(self, flash: FlashImage | None = None, num_windows: int = DEFAULT_WINDOWS,
                 prefetch: bool = True, lookahead: bool = True, plru_reset: int = 0, revision: str = "base"):
        self.flash = flash if flash is not None else FlashImage()
        self.windows = WindowMap(num_windows)
        self.parser = ConfigParser(num_windows, revision)
        self.keys = KeyStore()
        self.cache = Cache(plru_reset)
        self.streams = {port: StreamBuffer() for port in PORTS}
        self.prefetch = prefetch
        self.lookahead = lookahead
        self.epoch = 0
        self.queue: list[Fill] = []
        self.pending_flush = False
        self.phy_in_reset = False
        self.cfg_error_words: list[int] = []

    def copy(self) -> XipModel:
        return copy.deepcopy(self)

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def reset(self) -> None:
        """rst_n: windows, keys, key lock, tags, tree bits, buffers and the fill queue cleared."""
        self.windows.clear()
        self.keys.clear()
        self.parser.reset()
        self.parser.key_locked = False
        self.cache.reset()
        self._drop_fills("reset")
        self._clear_streams()
        self.pending_flush = False
        self.epoch += 1

    def set_phy_reset(self, asserted: bool) -> None:
        """phy_rst_n as seen in the core domain."""
        if asserted and not self.phy_in_reset:
            self._drop_fills("phy reset")
            self.epoch += 1
        self.phy_in_reset = asserted

    # ------------------------------------------------------------------------
    # Configuration stream
    # ------------------------------------------------------------------------

    @property
    def cfg_ready(self) -> bool:
        return not self.pending_flush

    def cfg_word(self, word: int) -> Packet | None:
        """Takes one word, waiting first for a sweep in progress."""
        self.settle()
        packet = self.parser.push(word)
        if packet is None:
            return None
        if packet.malformed:
            self.cfg_error_words.append(packet.last_word)
        elif packet.opcode == OPCODE_WINDOW:
            self.windows.write(packet.index, Window.from_words(*packet.payload))
            self._clear_streams()
        elif packet.opcode == OPCODE_KEY:
            self.keys.stage(packet.index, *KeyStore.decode(packet.payload))
            self.pending_flush = True
        elif packet.opcode == OPCODE_FLUSH:
            self.pending_flush = True
        return packet

    def configure(self, words: list[int]) -> list[Packet]:
        """Takes every word and lets the last packet take effect."""
        packets = [packet for packet in map(self.cfg_word, words) if packet is not None]
        self.settle()
        return packets

    def settle(self) -> None:
        """Commits a staged key and runs the sweep of a key write or flush."""
        if not self.pending_flush:
            return
        self.keys.commit()
        self.cache.invalidate_all()
        self._clear_streams()
        self.pending_flush = False
        self.epoch += 1

    # ------------------------------------------------------------------------
    # Reads
    # ------------------------------------------------------------------------

    def read(self, port: str, address: int, size: int = 2, write: bool = False) -> Response:
        """One transfer, with the block idle before it and after it."""
        return self.finish_read(self.begin_read(port, address, size, write))

    def begin_read(self, port: str, address: int, size: int = 2, write: bool = False) -> PendingRead:
        """Address phase and lookup; a miss leaves its fill in the queue."""
        self.settle()
        address &= 0xFFFFFFFF
        pending = PendingRead(port, address, self.epoch)
        if write:
            pending.response = Response(False, error="write")
            return pending
        if size > 2:
            pending.response = Response(False, error="size")
            return pending

        match = self.windows.match(address)
        if match is None:
            pending.response = Response(False, error="window")
            return pending
        pending.flash_address = match.flash_address & ~3
        pending.key_slot = match.window.key_slot

        stream = self.streams[port]
        buffered = stream.find(address)
        if buffered is not None:
            pending.response = self._word_response(pending, buffered, "stream")
        else:
            line = self.cache.lookup(match.flash_address, match.window.key_slot)
            if line is not None:
                half = _half_line(line.data, address)
                stream.load(address, half)
                pending.response = self._word_response(pending, half, "hit")
            elif self.phy_in_reset:
                pending.response = Response(False, error="phy reset")
                return pending
            else:
                pending.fill = self._demand_fill(address, match)

        # Lookahead is looked up while the fill is still in flight, so it misses its own line
        if self.lookahead and address & 0xC == 0:
            self._lookahead(port, ((address & ~(HALF_LINE_BYTES - 1)) + HALF_LINE_BYTES) & 0xFFFFFFFF)
        return pending

    def finish_read(self, pending: PendingRead, complete: bool = True) -> Response:
        """Data phase; complete False ends the fill without all of its data."""
        if pending.response is not None:
            return pending.response
        fill = pending.fill
        if fill.state == "queued":
            if complete:
                self._complete_fill(fill)
            else:
                fill.state = "incomplete"
                self.queue.remove(fill)
            for other in [entry for entry in self.queue if entry.prefetch]:
                self._complete_fill(other)
        if fill.state in ("reset", "phy reset", "incomplete"):
            return Response(False, error=fill.state)

        half = _half_line(fill.data, pending.address)
        if pending.epoch == self.epoch:
            self.streams[pending.port].load(pending.address, half)
        return self._word_response(pending, half, "miss")

    def plaintext(self, flash_address: int, key_slot: int, length: int = 4) -> bytes:
        """Plaintext that the flash image gives under a slot's current key."""
        return ctr_crypt(self.keys.keys[key_slot], self.keys.nonces[key_slot], flash_address,
                         self.flash.read(flash_address, length))

    # ------------------------------------------------------------------------
    # Fills
    # ------------------------------------------------------------------------

    def _demand_fill(self, address: int, match: WindowMatch) -> Fill:
        flash_address = match.flash_address & ~3
        key_slot = match.window.key_slot
        joined = self._queued_fill(flash_address, key_slot)
        if joined is not None:
            joined.prefetch = False
            return joined

        for prefetch in [entry for entry in self.queue if entry.prefetch]:
            prefetch.state = "dropped"
            self.queue.remove(prefetch)
        if len(self.queue) >= 2:
            raise ModelError("fill queue full: the miss waits for an entry")
        fill = self._start_fill(flash_address, key_slot, prefetch=False)

        next_address = (flash_address & ~(LINE_BYTES - 1)) + LINE_BYTES
        next_bus = (address & ~(LINE_BYTES - 1)) + LINE_BYTES
        if (self.prefetch and len(self.queue) < 2 and match.window.matches(next_bus)
                and self.cache.find(next_address, key_slot) is None
                and self._queued_fill(next_address, key_slot) is None):
            self._start_fill(next_address, key_slot, prefetch=True)
        return fill

    def _start_fill(self, flash_address: int, key_slot: int, prefetch: bool) -> Fill:
        index = set_index(flash_address)
        others = [entry.way for entry in self.queue if set_index(entry.flash_address) == index]
        way = self.cache.allocate(index, others[0] if others else None)
        fill = Fill(flash_address, key_slot, way, self.keys.keys[key_slot], self.keys.nonces[key_slot],
                    self.epoch, prefetch)
        self.queue.append(fill)
        return fill

    def _complete_fill(self, fill: Fill) -> None:
        line_address = fill.line_address
        fill.data = ctr_crypt(fill.key, fill.nonce, line_address, self.flash.read(line_address, LINE_BYTES))
        fill.state = "done"
        self.queue.remove(fill)
        if fill.epoch == self.epoch:
            self.cache.install(fill.way, fill.flash_address, fill.key_slot, fill.data)

    def _queued_fill(self, flash_address: int, key_slot: int) -> Fill | None:
        for fill in self.queue:
            if (fill.line_address == flash_address & ~(LINE_BYTES - 1) and fill.key_slot == key_slot
                    and fill.epoch == self.epoch):
                return fill
        return None

    def _drop_fills(self, reason: str) -> None:
        for fill in self.queue:
            fill.state = reason
        self.queue = []

    # ------------------------------------------------------------------------
    # Stream buffers
    # ------------------------------------------------------------------------

    def _lookahead(self, port: str, address: int) -> None:
        stream = self.streams[port]
        match = self.windows.match(address)
        if stream.find(address) is not None or match is None:
            return
        line = self.cache.lookup(match.flash_address, match.window.key_slot)
        if line is not None:
            stream.load(address, _half_line(line.data, address))

    def _clear_streams(self) -> None:
        for stream in self.streams.values():
            stream.clear()

    @staticmethod
    def _word_response(pending: PendingRead, half: bytes, source: str) -> Response:
        offset = pending.address & 0xC
        word = int.from_bytes(half[offset:offset + 4], "little")
        return Response(True, word, source, flash_address=pending.flash_address, key_slot=pending.key_slot)


def _half_line(line: bytes, address: int) -> bytes:
    offset = address & HALF_LINE_BYTES
    return line[offset:offset + HALF_LINE_BYTES]
