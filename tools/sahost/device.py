"""Analyzer operations over a bridge session: registers, readout, playback and flash."""

import struct
import zlib

from . import protocol as p
from .session import BridgeError, Refused, StateLost

# Registers
VERSION = 0x0000
BUILD_ID = 0x0004
FEATURES = 0x0008
CLOCK_STATUS = 0x0014
REBOOT = 0x0018
REBOOT_KEY = 0x5245_424F
SDRAM_STATUS = 0x0200
EVLOG_WRITTEN = 0x020C
PLAY_CTRL = 0x0300
PLAY_FIRST = 0x0304
PLAY_COUNT = 0x0308
PLAY_MODE = 0x030C
PLAY_STATUS = 0x0310
FLASH_STATUS = 0x0408
FLASH_ID = 0x040C
CORE_SOURCE = 0x1004
COUNTER_CTRL = 0x1100
SNAP_FIRST = 0x1104
SNAP_LAST = 0x11FC
HIST_STATUS = 0x1204
HIST_HELD_BLOCKS = 0x1208
EV_STATUS = 0x1304
CAP_STATUS = 0x140C
CAP_DONE = 0x1410
LINK_STATUS = 0x1504

# Windows
HISTOGRAM_WINDOW = (0x0001_0000, 0x0001_4000)
HISTOGRAM_BINS = 4096
EV_WINDOW = 0x0001_8000
EV_WORDS = 324
SDRAM_BASE = 0x1000_0000
SDRAM_BYTES = 0x0200_0000
CAPTURE_SLOT_BYTES = 0x2_0000
CAPTURE_SLOTS = 32
CAPTURE_SYMBOLS = 16384
CAPTURE_FLAGS = 0x1_0000
CAPTURE_DESCRIPTOR = 0x1_2000
EVLOG_BASE = 0x040_0000
EVLOG_WORDS = 524_288
WAVE_TABLE = 0x060_0000
WAVE_AREA = 0x070_0000
WAVE_SLOT_BYTES = 0x4_0000
WAVE_SLOTS = 100

# Flash layout
PAGE_BYTES = 256
BLOCK_BYTES = 0x1_0000
PRIMARY_BYTES = 0x40_0000
SYNC_WORD = b"\xff\xff\xbd\xb3"


class CheckFailed(BridgeError):
    exit_code = 6


class Device:
    def __init__(self, session, log=None):
        self.session = session
        self.log = log or (lambda text: None)

    # Registers and bursts
    def read(self, address):
        return self.session.call(p.OP_READ, address, 1, what=f"read 0x{address:08x}")[0]

    def write(self, address, value):
        self.session.call(p.OP_WRITE, address, 1, payload=[value], what=f"write 0x{address:08x}")

    def read_words(self, address, count):
        words = []
        for offset in range(0, count, p.MAX_WORDS):
            length = min(p.MAX_WORDS, count - offset)
            where = address + 4 * offset
            words += self.session.call(p.OP_BURST_READ, where, length, long=where >= SDRAM_BASE,
                                       what=f"burst read 0x{where:08x}")
            if len(words) != offset + length:
                raise BridgeError(f"burst read 0x{where:08x}: {len(words) - offset} words for {length}")
        return words

    def write_words(self, address, words):
        for offset in range(0, len(words), p.MAX_WORDS):
            chunk = words[offset:offset + p.MAX_WORDS]
            where = address + 4 * offset
            self.session.call(p.OP_BURST_WRITE, where, len(chunk), payload=chunk, long=where >= SDRAM_BASE,
                              what=f"burst write 0x{where:08x}")

    # Counters: snapshot, then one burst of the SNAP_ registers
    def counters(self):
        self.write(COUNTER_CTRL, 1)
        words = self.read_words(SNAP_FIRST, (SNAP_LAST - SNAP_FIRST) // 4 + 1)

        def at(address):
            return words[(address - SNAP_FIRST) // 4]

        def wide(address):
            return at(address) | (at(address + 4) & 0xFFFF) << 32

        result = {
            "blocks_valid": at(0x1104),
            "blocks_void": at(0x110C),
            "last_index": at(0x1110),
            "slips_x": at(0x1114),
            "slips_y": at(0x1118),
            "results_dropped": at(0x111C),
        }
        for polarization, name in enumerate("xy"):
            for tributary in range(4):
                base = 0x1140 + 0x40 * polarization + 0x10 * tributary
                result[f"bits_{name}{tributary}"] = wide(base)
                result[f"errors_{name}{tributary}"] = wide(base + 8)
        for cause in range(1, 16):
            result[f"voids_cause{cause}"] = at(0x11C0 + 4 * cause)
        return result

    # Histograms and error vectors
    def histogram(self, polarization):
        words = self.read_words(HISTOGRAM_WINDOW[polarization], HISTOGRAM_BINS)
        return [[words[64 * i + q] & 0x3FFFF for q in range(64)] for i in range(64)]

    def error_vectors(self):
        words = self.read_words(EV_WINDOW, EV_WORDS)
        if words[0] >> 24 != 0xB4:
            raise CheckFailed(f"error-vector snapshot starts with 0x{words[0]:08x}, not 0xB4")
        return decode_error_vectors(words)

    # Event log: words from position start up to EVLOG_WRITTEN
    def event_words(self, start=0, limit=EVLOG_WORDS):
        written = self.read(EVLOG_WRITTEN)
        if written - start > EVLOG_WORDS:
            self.log(f"event log: {written - start - EVLOG_WORDS} words were overwritten")
            start = written - EVLOG_WORDS
        count = min(max(written - start, 0), limit)
        words = []
        position = start
        while len(words) < count:
            index = position % EVLOG_WORDS
            run = min(count - len(words), EVLOG_WORDS - index)
            words += self.read_words(SDRAM_BASE + EVLOG_BASE + 4 * index, run)
            position += run
        return start, words

    def capture(self, number):
        slot = SDRAM_BASE + CAPTURE_SLOT_BYTES * (number % CAPTURE_SLOTS)
        descriptor = self.read_words(slot + CAPTURE_DESCRIPTOR, 16)
        if descriptor[0] >> 24 != 0xB3 or descriptor[1] != number:
            raise CheckFailed(f"capture {number}: slot {number % CAPTURE_SLOTS} holds descriptor "
                              f"0x{descriptor[0]:08x} for capture {descriptor[1]}, not complete")
        symbols = self.read_words(slot, CAPTURE_SYMBOLS)
        flags = self.read_words(slot + CAPTURE_FLAGS, CAPTURE_SYMBOLS // 8)
        return descriptor, symbols, flags

    # Waveform upload and playback
    def upload(self, slot, symbols, index, header_good=True):
        if not 0 <= slot < WAVE_SLOTS:
            raise CheckFailed(f"waveform slot {slot} is outside 0 to {WAVE_SLOTS - 1}")
        if not 0 < len(symbols) <= WAVE_SLOT_BYTES // 4:
            raise CheckFailed(f"a waveform block holds 1 to {WAVE_SLOT_BYTES // 4} symbols, not {len(symbols)}")
        self.write_words(SDRAM_BASE + WAVE_AREA + WAVE_SLOT_BYTES * slot, symbols)
        self.write_words(SDRAM_BASE + WAVE_TABLE + 16 * slot, [index, len(symbols), int(header_good), 0])

    def play(self, first, count, loop=False):
        self.write(PLAY_FIRST, first)
        self.write(PLAY_COUNT, count)
        self.write(PLAY_MODE, int(loop))
        self.write(CORE_SOURCE, 1)
        self.write(PLAY_CTRL, 1)
        status = self.read(PLAY_STATUS)
        if status >> 17 & 1:
            raise CheckFailed(f"playback start refused (PLAY_STATUS 0x{status:08x})")
        return status

    def stop(self):
        self.write(PLAY_CTRL, 2)

    # Flash
    def flash(self, command, address=0, payload=()):
        words_in, _ = p.FLASH_WORDS[command]
        if len(payload) != words_in:
            raise BridgeError(f"flash command {command} takes {words_in} words, not {len(payload)}")
        return self.session.call(p.OP_FLASH, address, p.flash_length(command), command, payload, long=True,
                                 what=f"flash command {command} at 0x{address:06x}")

    def flash_id(self):
        return self.flash(p.FLASH_READ_ID)[0] & 0xFF_FFFF

    def flash_page(self, address):
        return words_to_bytes(self.flash(p.FLASH_READ_PAGE, address & ~(PAGE_BYTES - 1)))

    def reboot(self):
        self.session.call(p.OP_REBOOT, what="reboot")

    def flash_update(self, image, reboot=True):
        """Writes image as the primary image in the writer's order, then reboots."""
        image = prepare_image(image)
        pages = len(image) // PAGE_BYTES
        self.log(f"flash: JEDEC ID 0x{self.flash_id():06x}, image {len(image)} bytes in {pages} pages")
        try:
            self.flash(p.FLASH_INVALIDATE)
            self.log("flash: first page invalidated")
            for block in range((len(image) + BLOCK_BYTES - 1) // BLOCK_BYTES):
                self.flash(p.FLASH_ERASE, block * BLOCK_BYTES)
            self.log("flash: erased")
            for page in range(1, pages):
                data = image[page * PAGE_BYTES:(page + 1) * PAGE_BYTES]
                if data != b"\xff" * PAGE_BYTES:
                    self.flash(p.FLASH_PROGRAM, page * PAGE_BYTES, bytes_to_words(data))
            self.log("flash: programmed")
            body = image[PAGE_BYTES:]
            self.flash(p.FLASH_VERIFY, 0, [len(body), zlib.crc32(body)])
            self.log("flash: verified, armed")
            self.flash(p.FLASH_PROGRAM, 0, bytes_to_words(image[:PAGE_BYTES]))
        except StateLost as error:
            raise StateLost(f"{error}. The writer's flags are cleared, so run the update again "
                            "from the start; the device boots its golden image until it completes.") from error
        if self.flash_page(0) != image[:PAGE_BYTES]:
            raise CheckFailed("flash: page 0 reads back wrong, the update must be run again")
        self.log("flash: page 0 written and read back")
        if reboot:
            self.reboot()
            self.log("flash: reboot requested")


def bytes_to_words(data):
    return list(struct.unpack(f">{len(data) // 4}I", data))


def words_to_bytes(words):
    return struct.pack(f">{len(words)}I", *words)


def prepare_image(image):
    """Pads an image to whole pages and checks that the writer can invalidate it."""
    if not image:
        raise CheckFailed("flash image is empty")
    if len(image) > PRIMARY_BYTES:
        raise CheckFailed(f"flash image of {len(image)} bytes is larger than the primary image ({PRIMARY_BYTES})")
    position = image.find(SYNC_WORD)
    if position < 0 or position + len(SYNC_WORD) > PAGE_BYTES:
        raise CheckFailed("flash image has no sync word (FF FF BD B3) inside its first 256 bytes, "
                          "so invalidating page 0 would not stop it from loading")
    padding = -len(image) % PAGE_BYTES
    return bytes(image) + b"\xff" * padding


def decode_error_vectors(words):
    def value(index, signed):
        number = words[index] | words[index + 1] << 32
        if signed and number >> 63:
            number -= 1 << 64
        return number

    points = {}
    for polarization, name in enumerate("xy"):
        for point in range(16):
            base = 4 + 160 * polarization + 10 * point
            points[(name, point)] = {
                "count": value(base, False),
                "sum_i": value(base + 2, True),
                "sum_q": value(base + 4, True),
                "sum_i2": value(base + 6, False),
                "sum_q2": value(base + 8, False),
            }
    return {
        "overflow_x": bool(words[0] & 1),
        "overflow_y": bool(words[0] & 2),
        "blocks": words[1],
        "last_index": words[2],
        "points": points,
    }


def decode_records(words):
    """Splits result-stream words into (kind, words) records; an unknown word ends the split."""
    records = []
    index = 0
    while index < len(words):
        tag = words[index] >> 24
        if tag == 0xB1:
            size = words[index] & 0xFFFF
            kind = "block"
        elif tag == 0xB2:
            size, kind = 2, "slip"
        elif tag == 0xB0:
            size, kind = 2, "void"
        else:
            records.append(("unknown", words[index:]))
            break
        if size < 2 or index + size > len(words):
            records.append(("partial", words[index:]))
            break
        records.append((kind, words[index:index + size]))
        index += size
    return records


__all__ = ["Device", "CheckFailed", "Refused", "prepare_image", "decode_records", "decode_error_vectors",
           "bytes_to_words", "words_to_bytes"]
