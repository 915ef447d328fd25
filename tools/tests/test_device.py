"""Readout helpers against the readout formats of the interface document."""

import unittest

from sahost.device import CheckFailed, Device, decode_records
from sahost.session import Session
from tests.fake_bridge import FakeBridge, FakeTransport

SDRAM = 0x1000_0000


def device_on(bridge):
    transport = FakeTransport(bridge)
    return Device(Session(transport, timeout=0.02, short_deadline=1.0, long_deadline=5.0, clock=transport.clock))


class Records(unittest.TestCase):
    def test_block_slip_and_void_records(self):
        block = [0xB1C0_0016, 7] + list(range(20))
        words = [0xB200_0005, 7, 0xB281_0010, 7] + block + [0xB0C0_0000, 0xFFFF_FFFF]
        records = decode_records(words)
        self.assertEqual([kind for kind, _ in records], ["slip", "slip", "block", "void"])
        self.assertEqual(records[2][1], block)
        self.assertEqual(records[3][1][0] >> 20 & 15, 12)

    def test_cut_and_unknown_words(self):
        self.assertEqual(decode_records([0xB1C0_0016, 1, 2])[0][0], "partial")
        self.assertEqual(decode_records([0x1234_5678])[0][0], "unknown")


class Readout(unittest.TestCase):
    def test_event_log_wraps_at_the_ring_end(self):
        bridge = FakeBridge(long_ticks=1)
        ring = SDRAM + 0x40_0000
        bridge.registers[0x020C] = 524_288 + 3
        bridge.registers[ring + 4 * 524_287] = 0xAAAA
        for n in range(3):
            bridge.registers[ring + 4 * n] = 0xB000 + n
        start, words = device_on(bridge).event_words(start=524_287)
        self.assertEqual(start, 524_287)
        self.assertEqual(words, [0xAAAA, 0xB000, 0xB001, 0xB002])

    def test_event_log_skips_overwritten_words(self):
        bridge = FakeBridge(long_ticks=1)
        bridge.registers[0x020C] = 524_288 + 10
        start, words = device_on(bridge).event_words(start=0, limit=4)
        self.assertEqual(start, 10)
        self.assertEqual(len(words), 4)

    def test_histogram_bins_in_rows_of_iq(self):
        bridge = FakeBridge(long_ticks=1)
        bridge.registers[0x0001_4000 + 4 * 3640] = 0xFFFC_0005
        rows = device_on(bridge).histogram(1)
        self.assertEqual(rows[56][56], 5)
        self.assertEqual(sum(map(sum, rows)), 5)

    def test_error_vector_words(self):
        bridge = FakeBridge(long_ticks=1)
        base = 0x0001_8000
        bridge.registers[base] = 0xB400_0002
        bridge.registers[base + 4] = 3
        point = base + 4 * (164 + 10 * 5)
        values = [10, 0, 0xFFFF_FFF6, 0xFFFF_FFFF, 4, 0, 50, 0, 0, 1]
        for k, word in enumerate(values):
            bridge.registers[point + 4 * k] = word
        stats = device_on(bridge).error_vectors()
        self.assertTrue(stats["overflow_y"])
        self.assertFalse(stats["overflow_x"])
        self.assertEqual(stats["points"][("y", 5)],
                         {"count": 10, "sum_i": -10, "sum_q": 4, "sum_i2": 50, "sum_q2": 1 << 32})

    def test_error_vector_snapshot_needs_its_tag(self):
        with self.assertRaises(CheckFailed):
            device_on(FakeBridge(long_ticks=1)).error_vectors()

    def test_counters_take_a_snapshot_and_join_48_bit_words(self):
        bridge = FakeBridge(long_ticks=1)
        bridge.registers[0x1104] = 12
        bridge.registers[0x1140 + 0x40 + 0x10 * 2] = 0x89AB_CDEF
        bridge.registers[0x1144 + 0x40 + 0x10 * 2] = 0xFFFF_0123
        bridge.registers[0x1148] = 7
        counters = device_on(bridge).counters()
        self.assertEqual(bridge.registers[0x1100], 1)
        self.assertEqual(counters["blocks_valid"], 12)
        self.assertEqual(counters["bits_y2"], 0x0123_89AB_CDEF)
        self.assertEqual(counters["errors_x0"], 7)

    def test_upload_writes_symbols_and_table_entry(self):
        bridge = FakeBridge(long_ticks=1)
        symbols = list(range(300))
        device_on(bridge).upload(2, symbols, index=9)
        slot = SDRAM + 0x70_0000 + 2 * 0x4_0000
        self.assertEqual([bridge.registers[slot + 4 * k] for k in (0, 255, 256, 299)], [0, 255, 256, 299])
        self.assertEqual([bridge.registers[SDRAM + 0x60_0000 + 32 + 4 * k] for k in range(4)], [9, 300, 1, 0])

    def test_capture_needs_a_complete_descriptor(self):
        bridge = FakeBridge(long_ticks=1)
        slot = SDRAM + 0x2_0000 * 3
        bridge.registers[slot + 0x1_2000] = 0xB3C0_4000
        bridge.registers[slot + 0x1_2004] = 35
        with self.assertRaises(CheckFailed):
            device_on(bridge).capture(3)
        descriptor, symbols, flags = device_on(bridge).capture(35)
        self.assertEqual(descriptor[1], 35)
        self.assertEqual((len(symbols), len(flags)), (16384, 2048))


if __name__ == "__main__":
    unittest.main()
