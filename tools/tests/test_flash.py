"""Flash update order and image checks against the writer's rules."""

import os
import unittest
import zlib

from sahost import protocol as p
from sahost.device import CheckFailed, Device, prepare_image
from sahost.session import Refused, Session, StateLost
from tests.fake_bridge import FakeBridge, FakeTransport


def image_of(size, seed=1):
    body = bytearray(os.urandom(0) or b"")
    state = seed
    for _ in range(size):
        state = (state * 1103515245 + 12345) & 0x7FFF_FFFF
        body.append(state >> 16 & 0xFF)
    header = b"\xff\x00Part: LFE5U-85F\x00\xff" + b"\xff\xff\xbd\xb3"
    return header + bytes(body[len(header):])


def device_with(bridge, **faults):
    transport = FakeTransport(bridge, **faults)
    session = Session(transport, timeout=0.02, short_deadline=1.0, long_deadline=5.0, clock=transport.clock)
    return Device(session), transport


class Update(unittest.TestCase):
    def test_update_writes_the_image_in_order_and_reboots(self):
        bridge = FakeBridge(long_ticks=2)
        for number in range(0, 300):
            bridge.flash.pages[number] = bytes([number & 0xFF]) * 256
        device, _ = device_with(bridge)
        image = image_of(70_000)
        device.flash_update(image)
        padded = prepare_image(image)
        written = b"".join(bridge.flash.page(n) for n in range(len(padded) // 256))
        self.assertEqual(written, padded)
        self.assertEqual(bridge.flash.page(300), b"\xff" * 256)
        commands = [command for command, _ in bridge.flash.log if command != 1 and command != 2]
        self.assertEqual(commands[0], p.FLASH_INVALIDATE)
        self.assertEqual(commands[1:3], [p.FLASH_ERASE, p.FLASH_ERASE])
        self.assertEqual(commands[-2:], [p.FLASH_VERIFY, p.FLASH_PROGRAM])
        self.assertEqual(bridge.flash.log[-1], (p.FLASH_READ_PAGE, 0))
        program_addresses = [address for command, address in bridge.flash.log if command == p.FLASH_PROGRAM]
        self.assertEqual(program_addresses[-1], 0)
        self.assertNotIn(0, program_addresses[:-1])
        self.assertEqual(bridge.reboots, 1)

    def test_verify_arguments(self):
        bridge = FakeBridge(long_ticks=1)
        device, _ = device_with(bridge)
        image = image_of(1000)
        device.flash_update(image, reboot=False)
        verify = [entry for entry in bridge.executions if entry[0] == p.OP_FLASH and entry[2] == p.FLASH_VERIFY]
        body = prepare_image(image)[256:]
        self.assertEqual(verify, [(p.OP_FLASH, 0, p.FLASH_VERIFY, (len(body), zlib.crc32(body)))])
        self.assertEqual(bridge.reboots, 0)

    def test_lost_responses_do_not_repeat_commands(self):
        bridge = FakeBridge(long_ticks=2)
        device, _ = device_with(bridge, drop_responses={3, 9, 20})
        device.flash_update(image_of(2000), reboot=False)
        erases = [entry for entry in bridge.flash.log if entry[0] == p.FLASH_ERASE]
        self.assertEqual(len(erases), 1)

    def test_damaged_page_fails_the_verify(self):
        bridge = FakeBridge(long_ticks=1)
        original = bridge.flash.program

        def faulty(number, data):
            original(number, bytes(256) if number == 3 else data)

        bridge.flash.program = faulty
        device, _ = device_with(bridge)
        with self.assertRaises(Refused) as caught:
            device.flash_update(image_of(4000), reboot=False)
        self.assertEqual(caught.exception.status, p.STATUS_VERIFY_FAILED)
        self.assertFalse(bridge.flash.armed)
        self.assertNotIn((p.FLASH_PROGRAM, 0), bridge.flash.log)

    def test_mem_reset_in_the_update_is_reported(self):
        bridge = FakeBridge(long_ticks=1)
        device, transport = device_with(bridge)
        transport.before_send = lambda index, _: bridge.mem_reset() if index == 12 else None
        with self.assertRaises(StateLost) as caught:
            device.flash_update(image_of(3000))
        self.assertIn("run the update again", str(caught.exception))
        self.assertEqual(caught.exception.exit_code, 5)
        self.assertEqual(bridge.reboots, 0)


class ImageChecks(unittest.TestCase):
    def test_padding_to_whole_pages(self):
        self.assertEqual(len(prepare_image(image_of(300))), 512)
        self.assertEqual(prepare_image(image_of(300))[300:], b"\xff" * 212)

    def test_sync_word_outside_page_zero_is_refused(self):
        image = b"\xff\x00" + b"c" * 300 + b"\xff\xff\xbd\xb3" + bytes(100)
        bridge = FakeBridge()
        device, transport = device_with(bridge)
        with self.assertRaises(CheckFailed) as caught:
            device.flash_update(image)
        self.assertEqual(caught.exception.exit_code, 6)
        self.assertEqual(transport.sent, [])

    def test_oversized_and_empty_images_are_refused(self):
        with self.assertRaises(CheckFailed):
            prepare_image(image_of(0x40_0001))
        with self.assertRaises(CheckFailed):
            prepare_image(b"")


if __name__ == "__main__":
    unittest.main()
