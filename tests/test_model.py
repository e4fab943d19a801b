# ============================================================================
# test_model.py
# Tests of the reference model against the specification
# ============================================================================

import sys
from pathlib import Path

import pytest
from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import awasa_xip_model as xip  # noqa: E402

# FIPS-197, Appendix C.1
FIPS_KEY = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
FIPS_PLAINTEXT = bytes.fromhex("00112233445566778899aabbccddeeff")
FIPS_CIPHERTEXT = bytes.fromhex("69c4e0d86a7b0430d8cdb78070b4c55a")

NONCE = 0x0123456789ABCDEF
WHOLE_FLASH = xip.Window(enable=True, size_code=12, base=0, offset=0, key_slot=0)


def make_model(windows=(WHOLE_FLASH,), key=FIPS_KEY, nonce=NONCE, **options):
    model = xip.XipModel(**options)
    words = xip.key_packet(0, key, nonce)
    for index, window in enumerate(windows):
        words += xip.window_packet(index, window)
    model.configure(words)
    return model


def pattern(address, length):
    return bytes((address + position) * 7 & 0xFF for position in range(length))


def state(model):
    return (list(model.windows.windows), list(model.keys.keys), list(model.keys.nonces), model.keys.staged,
            model.cache.valid_lines(), list(model.cache.plru), model.pending_flush)


# ============================================================================
# AES-128 counter mode
# ============================================================================

def expect_fips_vector(encrypt):
    assert encrypt(FIPS_KEY, FIPS_PLAINTEXT) == FIPS_CIPHERTEXT


def test_fips_197_c1():
    expect_fips_vector(xip.aes_encrypt_block)


def test_fips_check_catches_a_wrong_cipher():
    with pytest.raises(AssertionError):
        expect_fips_vector(lambda key, block: xip.aes_encrypt_block(key[::-1], block))


def test_counter_block_layout():
    block = xip.counter_block(NONCE, 0x1FFFFF0 | 0xF)
    assert block.hex() == "0123456789abcdef" + "00000000001fffff"


def test_line_keystream_is_counter_mode():
    line = 0x0ABCDE0
    encryptor = Cipher(algorithms.AES(FIPS_KEY), modes.CTR(xip.counter_block(NONCE, line))).encryptor()
    stream = encryptor.update(bytes(32)) + encryptor.finalize()
    assert stream == xip.keystream_block(FIPS_KEY, NONCE, line) + xip.keystream_block(FIPS_KEY, NONCE, line + 16)


def test_keystream_byte_order():
    stream = xip.keystream_block(FIPS_KEY, NONCE, 0x40)
    assert xip.ctr_crypt(FIPS_KEY, NONCE, 0x40, bytes(16)) == stream
    assert xip.ctr_crypt(FIPS_KEY, NONCE, 0x4F, b"\x00") == stream[15:]


def test_engine_vectors_agree():
    lines = (ROOT / "tests" / "cases" / "aes_vectors.txt").read_text().splitlines()
    vectors = [line.split() for line in lines if line and not line.startswith("#")]
    assert vectors
    for key, nonce, line_address, stream in vectors:
        flash_address = int(line_address, 16) << 5
        expected = xip.ctr_crypt(bytes.fromhex(key), int(nonce, 16), flash_address, bytes(32))
        assert expected.hex() == stream


# ============================================================================
# Configuration stream
# ============================================================================

GOOD_WINDOW = xip.Window(enable=True, size_code=3, base=0x20000000, offset=0x00010000, key_slot=1)
GOOD_WORD0, GOOD_WORD1 = GOOD_WINDOW.words()

MALFORMED = {
    "opcode 0":             ([xip.header(0, 2, 2), GOOD_WORD0, GOOD_WORD1], "opcode"),
    "opcode 4":             ([xip.header(4, 0, 0)], "opcode"),
    "opcode 15 long":       ([xip.header(15, 0, 5)] + [0] * 5, "opcode"),
    "window length 3":      ([xip.header(1, 2, 3), GOOD_WORD0, GOOD_WORD1, 0], "length"),
    "key length 5":         ([xip.header(2, 0, 5)] + [0] * 5, "length"),
    "flush length 1":       ([xip.header(3, 0, 1), 0], "length"),
    "window index 8":       ([xip.header(1, 8, 2), GOOD_WORD0, GOOD_WORD1], "index"),
    "key slot 4":           ([xip.header(2, 4, 6)] + [0] * 6, "index"),
    "flush index 1":        ([xip.header(3, 1, 0)], "index"),
    "reserved header bit":  ([xip.header(3, 0, 0, reserved=0x8000)], "reserved"),
    "word 0 bit 6":         ([xip.header(1, 2, 2), GOOD_WORD0 | 1 << 6, GOOD_WORD1], "other bits"),
    "word 0 bit 8":         ([xip.header(1, 2, 2), GOOD_WORD0 | 1 << 8, GOOD_WORD1], "other bits"),
    "word 1 bit 0":         ([xip.header(1, 2, 2), GOOD_WORD0, GOOD_WORD1 | 1], "other bits"),
    "word 1 bit 25":        ([xip.header(1, 2, 2), GOOD_WORD0, GOOD_WORD1 | 1 << 25], "other bits"),
    "size code 13":         ([xip.header(1, 2, 2), GOOD_WORD0 & ~0xF | 13, 0], "size code"),
    "base below size":      ([xip.header(1, 2, 2), GOOD_WORD0 | 1 << 13, GOOD_WORD1], "base alignment"),
    "offset below size":    ([xip.header(1, 2, 2), GOOD_WORD0, GOOD_WORD1 | 1 << 15], "offset alignment"),
}


@pytest.mark.parametrize("name", MALFORMED)
def test_malformed_packet(name):
    words, rule = MALFORMED[name]
    model = make_model()
    model.read("code", 0x100)
    before = state(model)
    packets = model.configure(words)
    assert [packet.error for packet in packets] == [rule]
    assert packets[0].last_word == model.parser.words_taken
    assert model.cfg_error_words == [model.parser.words_taken]
    assert state(model) == before
    assert model.configure(xip.flush_packet())[0].error is None


def test_window_write():
    model = xip.XipModel()
    packets = model.configure(xip.window_packet(2, GOOD_WINDOW))
    assert [packet.error for packet in packets] == [None]
    assert model.windows.windows[2] == GOOD_WINDOW
    assert model.cfg_error_words == []


def test_key_write_is_staged_then_committed():
    model = xip.XipModel()
    for word in xip.key_packet(3, FIPS_KEY, NONCE):
        model.cfg_word(word)
    assert model.keys.staged == (3, FIPS_KEY, NONCE)
    assert model.keys.keys[3] == bytes(16)
    assert not model.cfg_ready
    model.settle()
    assert (model.keys.keys[3], model.keys.nonces[3], model.keys.staged) == (FIPS_KEY, NONCE, None)
    assert model.cfg_ready


def test_rst_n_drops_a_partial_packet():
    model = xip.XipModel()
    model.cfg_word(xip.header(1, 2, 2))
    model.reset()
    packet = model.configure(xip.flush_packet())[0]
    assert (packet.opcode, packet.error) == (xip.OPCODE_FLUSH, None)


def test_key_bytes_follow_fips_order():
    words = xip.key_packet(0, FIPS_KEY, NONCE)
    assert words[1:] == [0x00010203, 0x04050607, 0x08090A0B, 0x0C0D0E0F, 0x01234567, 0x89ABCDEF]


def test_window_count_limits():
    for count in (3, 13):
        with pytest.raises(ValueError):
            xip.XipModel(num_windows=count)
    for count in (4, 12):
        model = xip.XipModel(num_windows=count)
        last = model.configure(xip.window_packet(count - 1, GOOD_WINDOW))
        beyond = model.configure(xip.window_packet(count, GOOD_WINDOW))
        assert (last[0].error, beyond[0].error) == (None, "index")


# A deliberate fault: a parser without the base alignment rule must fail this check
def expect_rejects_misaligned_base(parser):
    packet = None
    for word in [xip.header(1, 2, 2), GOOD_WORD0 | 1 << 13, GOOD_WORD1]:
        packet = parser.push(word)
    assert packet is not None and packet.malformed


class ParserWithoutBaseRule(xip.ConfigParser):
    rules = tuple(rule for rule in xip.ConfigParser.rules if rule[0] != "base alignment")


def test_parser_rejects_misaligned_base():
    expect_rejects_misaligned_base(xip.ConfigParser())


def test_check_catches_a_parser_without_the_rule():
    with pytest.raises(AssertionError):
        expect_rejects_misaligned_base(ParserWithoutBaseRule())


# ============================================================================
# Window map
# ============================================================================

def test_window_match_and_remap():
    window = xip.Window(enable=True, size_code=4, base=0x10000000, offset=0x01000000, key_slot=2)
    assert window.matches(0x1001FFFC) and not window.matches(0x10020000)
    assert window.remap(0x1001FFFC) == 0x0101FFFC
    assert xip.set_index(0x1001FFFC) == xip.set_index(window.remap(0x1001FFFC))


def test_lowest_window_wins():
    windows = xip.WindowMap(4)
    windows.write(1, xip.Window(enable=True, size_code=12, offset=0))
    windows.write(3, xip.Window(enable=True, size_code=0, base=0x2000, offset=0x4000))
    assert windows.match(0x2010).index == 1
    windows.write(0, xip.Window(enable=True, size_code=0, base=0x2000, offset=0x6000))
    assert (windows.match(0x2010).index, windows.match(0x2010).flash_address) == (0, 0x6010)
    windows.write(0, xip.Window(enable=False, size_code=0, base=0x2000, offset=0x6000))
    assert windows.match(0x2010).index == 1


def test_disabled_window_never_matches():
    assert xip.WindowMap(8).match(0) is None


# ============================================================================
# Read responses
# ============================================================================

def test_read_responses():
    window = xip.Window(enable=True, size_code=4, base=0x10000000, offset=0x01000000, key_slot=2)
    flash = xip.FlashImage()
    flash.write_plaintext(0x01000040, bytes.fromhex("11223344"), FIPS_KEY, NONCE)
    model = xip.XipModel(flash)
    model.configure(xip.key_packet(2, FIPS_KEY, NONCE) + xip.window_packet(1, window))
    assert model.read("code", 0x10000040) == xip.Response(True, 0x44332211, "miss", None, 0x01000040, 2)
    assert model.read("system", 0x10000043, size=0).data == 0x44332211
    assert model.read("code", 0x10020000).error == "window"
    assert model.read("code", 0x10000040, write=True).error == "write"
    assert model.read("code", 0x10000040, size=3).error == "size"
    assert model.read("code", 0x10020000).data == 0


def test_decrypted_image_reads_back():
    flash = xip.FlashImage()
    text = pattern(0x3000, 64)
    flash.write_plaintext(0x3000, text, FIPS_KEY, NONCE)
    assert flash.read(0x3000, 64) != text
    model = make_model()
    model.flash = flash
    words = [model.read("code", 0x3000 + offset).data for offset in range(0, 64, 4)]
    assert b"".join(word.to_bytes(4, "little") for word in words) == text


def test_phy_reset_serves_hits_and_fails_misses():
    model = make_model()
    model.read("code", 0x104)
    model.set_phy_reset(True)
    assert model.read("system", 0x104).source == "hit"
    assert model.read("system", 0x904).error == "phy reset"
    model.set_phy_reset(False)
    assert model.read("system", 0x904).source == "miss"


def test_phy_reset_drops_the_fill_in_flight():
    model = make_model()
    pending = model.begin_read("code", 0x204)
    model.set_phy_reset(True)
    model.set_phy_reset(False)
    assert model.finish_read(pending).error == "phy reset"
    assert model.read("code", 0x204).source == "miss"


def test_incomplete_fill_is_an_error_and_not_installed():
    model = make_model()
    pending = model.begin_read("code", 0x204)
    assert model.finish_read(pending, complete=False).error == "incomplete"
    assert model.read("code", 0x204).source == "miss"


def test_rst_n_clears_windows_and_keys():
    flash = xip.FlashImage()
    flash.write_plaintext(0x80, b"\xAA\xBB\xCC\xDD", bytes(16), 0)
    model = make_model()
    model.flash = flash
    model.read("code", 0x80)
    model.reset()
    assert model.read("code", 0x80).error == "window"
    model.configure(xip.window_packet(0, WHOLE_FLASH))
    assert model.read("code", 0x80) == xip.Response(True, 0xDDCCBBAA, "miss", None, 0x80, 0)


# ============================================================================
# Cache from outside
# ============================================================================

LINES = [0x1020 * step + 0x44 for step in range(40)]


@pytest.mark.parametrize("command", ["flush", "key write", "rst_n"])
def test_every_line_misses_after(command):
    model = make_model(prefetch=False)
    assert {model.read("code", address).source for address in LINES} == {"miss"}
    assert {model.read("system", address).source for address in LINES} == {"hit"}
    if command == "flush":
        model.configure(xip.flush_packet())
    elif command == "key write":
        model.configure(xip.key_packet(3, bytes(16), 0))
    else:
        model.reset()
        model.configure(xip.window_packet(0, WHOLE_FLASH))
    assert {model.read(port, address).source for port in xip.PORTS for address in LINES[:1]} == {"miss", "hit"}
    assert [line[2] for line in model.cache.valid_lines()] == [LINES[0] & ~31]


def test_window_write_keeps_cached_lines():
    alias = xip.Window(enable=True, size_code=0, base=0x40000000, offset=0x2000, key_slot=0)
    model = make_model(windows=(WHOLE_FLASH, alias))
    assert model.read("code", 0x2010).source == "miss"
    assert model.read("code", 0x40000010).source == "hit"


def test_two_key_slots_hold_two_lines():
    other = xip.Window(enable=True, size_code=0, base=0x40000000, offset=0x2000, key_slot=1)
    model = make_model(windows=(WHOLE_FLASH, other), prefetch=False)
    model.read("code", 0x2010)
    assert model.read("code", 0x40000010).source == "miss"
    assert len(model.cache.valid_lines()) == 2


def test_stream_buffer_emptied_by_window_write():
    model = make_model()
    assert [model.read("code", address).source for address in (0x500, 0x504)] == ["miss", "stream"]
    model.configure(xip.window_packet(0, xip.Window()))
    assert model.read("code", 0x504).error == "window"


def test_sequential_reads_stream():
    # The lookahead from the missing read finds its own line not yet installed and is dropped
    model = make_model()
    model.read("code", 0x600)
    sources = [model.read("code", 0x600 + offset).source for offset in range(4, 64, 4)]
    assert sources == ["stream"] * 3 + ["hit"] + ["stream"] * 11


def test_fill_started_before_key_write():
    flash = xip.FlashImage()
    flash.write_plaintext(0x700, b"\x01\x02\x03\x04", FIPS_KEY, NONCE)
    model = make_model()
    model.flash = flash
    pending = model.begin_read("code", 0x700)
    model.configure(xip.key_packet(0, bytes(16), 0))
    assert model.finish_read(pending).data == 0x04030201
    after = model.read("code", 0x700)
    assert after.source == "miss"
    assert after.data == int.from_bytes(model.plaintext(0x700, 0), "little")


def test_two_ports_share_one_fill():
    model = make_model(prefetch=False)
    first = model.begin_read("code", 0x804)
    second = model.begin_read("system", 0x818)
    assert first.fill is second.fill
    assert [model.finish_read(read).source for read in (second, first)] == ["miss", "miss"]
    assert len(model.cache.valid_lines()) == 1


def test_prefetch_of_next_line():
    model = make_model()
    model.read("code", 0x904)
    assert model.read("system", 0x924).source == "hit"
    edge = make_model(windows=(xip.Window(enable=True, size_code=0, base=0, offset=0),))
    edge.read("code", 0x1FE4)
    assert edge.cache.find(0x2000, 0) is None


# ============================================================================
# Replacement
# ============================================================================

def test_plru_victim_table():
    # Bits are written as bit 2, bit 1, bit 0
    victims = {0b000: 0, 0b010: 1, 0b001: 2, 0b101: 3, 0b100: 0, 0b110: 1, 0b011: 2, 0b111: 3}
    assert {bits: xip.plru_victim(bits) for bits in victims} == victims


def test_plru_touch_points_away():
    for bits in range(8):
        for way in range(4):
            touched = xip.plru_touch(bits, way)
            assert xip.plru_victim(touched) != way
            assert touched & (0b100 if way < 2 else 0b010) == bits & (0b100 if way < 2 else 0b010)


def test_sibling_rule():
    bits = 0
    first, bits = xip.plru_allocate(bits)
    bits = xip.plru_touch(xip.plru_touch(bits, 1), 2)
    assert (first, xip.plru_victim(bits)) == (0, 0)
    second, bits = xip.plru_allocate(bits, other_way=first)
    assert second == 1 and xip.plru_victim(bits) == 3


def test_sibling_rule_through_the_queue():
    model = make_model(prefetch=False, lookahead=False)
    lines = [0x0064 + 0x2000 * step for step in range(6)]
    for address in lines[:4]:
        model.read("code", address)
    first = model.begin_read("code", lines[4])
    model.read("system", lines[2])
    model.read("system", lines[1])
    assert xip.plru_victim(model.cache.plru[3]) == first.fill.way == 0
    second = model.begin_read("system", lines[5])
    assert second.fill.way == 1
    model.finish_read(first)
    model.finish_read(second)
    assert [model.cache.find(address, 0) for address in lines] == [None, 2, None, 3, 0, 1]


def test_eviction_order_in_one_set():
    model = make_model()
    lines = [0x0064 + 0x2000 * step for step in range(5)]
    for address in lines[:4]:
        model.read("code", address)
    assert [model.cache.find(address, 0) for address in lines[:4]] == [0, 2, 1, 3]
    assert model.read("code", lines[0]).source == "hit"
    model.read("code", lines[4])
    assert [model.cache.find(address, 0) for address in lines] == [0, None, 1, 3, 2]
    assert model.read("system", lines[1]).source == "miss"
    assert [model.cache.find(address, 0) for address in lines] == [0, 1, None, 3, 2]


def test_stream_hit_is_no_access():
    model = make_model()
    model.read("code", 0x0064)
    bits = model.cache.plru[3]
    assert model.read("code", 0x0068).source == "stream"
    assert model.cache.plru[3] == bits


# ============================================================================
# Flash transaction
# ============================================================================

def test_read_transaction_sequence():
    cycles = xip.read_transaction(0x1234568)
    assert len(cycles) == 30
    assert cycles[:3] == [xip.PhyCycle(0, 1, 0xEE11), xip.PhyCycle(0, 1, 0x0123), xip.PhyCycle(0, 1, 0x4568)]
    assert set(cycles[3:29]) == {xip.PhyCycle(0, 0, 0)}
    assert cycles[29] == xip.PhyCycle(1, 0, 0)


def test_wrap_burst_order():
    assert xip.burst_offsets(0x1234574) == [0x14, 0x16, 0x18, 0x1A, 0x1C, 0x1E] + list(range(0, 0x14, 2))
    assert xip.burst_offsets(0x40) == list(range(0, 32, 2))


def test_burst_carries_the_line():
    flash = xip.FlashImage()
    text = pattern(0x2A0, 32)
    flash.write_plaintext(0x2A0, text, FIPS_KEY, NONCE)
    halfwords = xip.burst_halfwords(flash, 0x2B8)
    line = xip.assemble_line(halfwords, 0x2B8)
    assert xip.ctr_crypt(FIPS_KEY, NONCE, 0x2A0, line) == text
    critical = halfwords[0] | halfwords[1] << 16
    assert critical.to_bytes(4, "little") == flash.read(0x2B8, 4)


def test_rx_valid_edges():
    assert xip.rx_valid_edges(0)[0] == 15 and xip.rx_valid_edges(4)[-1] == xip.LAST_DATA_EDGE
    with pytest.raises(ValueError):
        xip.rx_valid_edges(5)


# ============================================================================
# Key lock (metal revision)
# ============================================================================

KEY_LOCK = xip.header(xip.OPCODE_KEY_LOCK, 0, 0)
OTHER_KEY = bytes(range(0x10, 0x20))
OTHER_NONCE = 0x0F1E2D3C4B5A6978


def metal_model():
    flash = xip.FlashImage()
    flash.write_plaintext(0x3000, pattern(0x3000, 64), FIPS_KEY, NONCE)
    model = make_model(revision="metal")
    model.flash = flash
    return model


def errors_of(model, words):
    return [packet.error for packet in model.configure(words)]


def test_revision_defaults_to_base():
    assert xip.XipModel().parser.revision == "base"
    with pytest.raises(ValueError):
        xip.XipModel(revision="spare")


def test_base_revision_rejects_every_key_lock_form():
    model = make_model(revision="base")
    assert errors_of(model, xip.key_lock_packet()) == ["opcode"]
    assert errors_of(model, xip.key_packet(0, OTHER_KEY, OTHER_NONCE)) == [None]
    assert model.keys.keys[0] == OTHER_KEY


def test_key_lock_is_one_word_and_changes_nothing_visible():
    model = metal_model()
    assert model.read("code", 0x3000).source == "miss"
    before = state(model)
    packets = [model.cfg_word(word) for word in xip.key_lock_packet()]
    assert [packet.error for packet in packets] == [None]
    assert model.cfg_ready and model.cfg_error_words == []
    assert state(model) == before
    assert model.read("code", 0x3004).source == "stream"


def test_key_write_after_key_lock_is_malformed():
    model = metal_model()
    model.configure(xip.key_lock_packet())
    words = xip.key_packet(0, OTHER_KEY, OTHER_NONCE)
    before = state(model)
    packets = model.configure(words)
    assert [packet.error for packet in packets] == ["key lock"]
    assert model.cfg_error_words == [model.parser.words_taken]
    assert state(model) == before

    # the old key still decrypts after a flush
    assert errors_of(model, xip.flush_packet()) == [None]
    response = model.read("code", 0x3010)
    assert response.source == "miss"
    assert response.data.to_bytes(4, "little") == pattern(0x3010, 4)


def test_every_key_slot_is_locked():
    model = metal_model()
    model.configure(xip.key_lock_packet())
    for slot in range(xip.KEY_SLOTS):
        assert errors_of(model, xip.key_packet(slot, OTHER_KEY, OTHER_NONCE)) == ["key lock"]
    assert model.keys.keys == [FIPS_KEY, bytes(16), bytes(16), bytes(16)]


def test_window_write_and_flush_after_key_lock():
    model = metal_model()
    model.configure(xip.key_lock_packet())
    assert model.read("code", 0x3000).source == "miss"
    assert errors_of(model, xip.window_packet(3, GOOD_WINDOW)) == [None]
    assert model.windows.windows[3] == GOOD_WINDOW
    assert errors_of(model, xip.flush_packet()) == [None]
    assert model.read("code", 0x3000).source == "miss"


def test_second_key_lock_changes_nothing():
    model = metal_model()
    model.configure(xip.key_lock_packet())
    before = state(model)
    assert errors_of(model, xip.key_lock_packet()) == [None]
    assert state(model) == before and model.parser.key_locked
    assert model.cfg_error_words == []


KEY_LOCK_FORMS = {
    "index 1":        ([xip.header(4, 1, 0)], "index"),
    "index 15":       ([xip.header(4, 15, 0)], "index"),
    "length 1":       ([xip.header(4, 0, 1), KEY_LOCK], "length"),
    "length 6":       ([xip.header(4, 0, 6)] + [KEY_LOCK] * 6, "length"),
    "all reserved":   ([xip.header(4, 0, 0, reserved=0xFFFF)], "reserved"),
    **{f"reserved bit {bit}": ([xip.header(4, 0, 0, reserved=1 << bit)], "reserved") for bit in range(16)},
}


@pytest.mark.parametrize("name", KEY_LOCK_FORMS)
def test_malformed_key_lock_sets_no_lock(name):
    words, rule = KEY_LOCK_FORMS[name]
    model = metal_model()
    before = state(model)
    assert errors_of(model, words) == [rule]
    assert state(model) == before and not model.parser.key_locked
    assert errors_of(model, xip.key_packet(1, OTHER_KEY, OTHER_NONCE)) == [None]


def test_payload_word_equal_to_key_lock_sets_no_lock():
    lookalike = xip.Window.from_words(KEY_LOCK, 0)
    assert lookalike.words() == (KEY_LOCK, 0)
    model = metal_model()
    assert errors_of(model, xip.window_packet(3, lookalike)) == [None]
    assert errors_of(model, [xip.header(1, 3, 2), GOOD_WORD0, KEY_LOCK]) == ["other bits"]
    key = KEY_LOCK.to_bytes(4, "big") * 4
    assert errors_of(model, xip.key_packet(2, key, KEY_LOCK << 32 | KEY_LOCK)) == [None]
    assert not model.parser.key_locked
    assert errors_of(model, xip.key_packet(3, OTHER_KEY, OTHER_NONCE)) == [None]


@pytest.mark.parametrize("before", ["window write", "key write", "malformed window write"])
def test_key_lock_right_after_a_payload_word(before):
    words = {
        "window write":           xip.window_packet(2, GOOD_WINDOW),
        "key write":              xip.key_packet(1, OTHER_KEY, OTHER_NONCE),
        "malformed window write": [xip.header(1, 2, 2), GOOD_WORD0, GOOD_WORD1 | 1],
    }[before]
    model = metal_model()
    packets = model.configure(words + xip.key_lock_packet() + xip.key_packet(0, OTHER_KEY, OTHER_NONCE))
    assert [packet.opcode for packet in packets] == [words[0] >> 28, xip.OPCODE_KEY_LOCK, xip.OPCODE_KEY]
    assert packets[1].error is None and packets[2].error == "key lock"


def test_rst_n_clears_the_key_lock():
    model = metal_model()
    model.configure(xip.key_lock_packet())
    model.set_phy_reset(True)
    model.set_phy_reset(False)
    assert errors_of(model, xip.key_packet(0, OTHER_KEY, OTHER_NONCE)) == ["key lock"]
    model.reset()
    assert not model.parser.key_locked
    assert errors_of(model, xip.key_packet(0, OTHER_KEY, OTHER_NONCE)) == [None]
    assert model.keys.keys[0] == OTHER_KEY


def test_key_lock_after_rst_n_takes_effect():
    model = metal_model()
    model.reset()
    assert errors_of(model, xip.key_lock_packet() + xip.key_packet(0, OTHER_KEY, OTHER_NONCE)) == [None, "key lock"]


# A deliberate fault: a metal parser that ignores the lock must fail this check
def expect_rejects_key_write_after_lock(parser):
    packets = [parser.push(word) for word in xip.key_lock_packet() + xip.key_packet(0, OTHER_KEY, OTHER_NONCE)]
    assert packets[-1] is not None and packets[-1].error == "key lock"


class ParserWithoutLockRule(xip.ConfigParser):
    rules = tuple(rule for rule in xip.ConfigParser.rules if rule[0] != "key lock")


def test_parser_rejects_key_write_after_lock():
    expect_rejects_key_write_after_lock(xip.ConfigParser(revision="metal"))


def test_check_catches_a_parser_without_the_lock():
    with pytest.raises(AssertionError):
        expect_rejects_key_write_after_lock(ParserWithoutLockRule(revision="metal"))
