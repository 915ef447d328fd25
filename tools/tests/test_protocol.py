"""Request and response encoding against the byte tables of the interface document."""

import unittest

from sahost import protocol as p


class RequestEncoding(unittest.TestCase):
    def test_read_request_bytes(self):
        request = p.Request(p.OP_READ, host_nonce=0x1122_3344, bridge_nonce=0x5566_7788, sequence=5,
                            address=0x0408, length=1)
        expected = bytes.fromhex("5341 01 01 11223344 55667788 00000005 00000408 0001 00 00".replace(" ", ""))
        self.assertEqual(p.encode_request(request), expected)

    def test_open_session_bytes(self):
        request = p.Request(p.OP_OPEN, host_nonce=0xCAFE_F00D)
        expected = bytes.fromhex("534101 10 cafef00d 00000000 00000000 00000000 0000 00 00".replace(" ", ""))
        self.assertEqual(p.encode_request(request), expected)

    def test_flash_program_carries_command_and_page(self):
        page = list(range(64))
        request = p.Request(p.OP_FLASH, 1, 2, 0x0102_0304, address=0x00_1200, length=64,
                            flash_command=p.FLASH_PROGRAM, payload=page)
        datagram = p.encode_request(request)
        self.assertEqual(len(datagram), 24 + 256)
        self.assertEqual(datagram[3], 0x20)
        self.assertEqual(datagram[12:16], bytes([1, 2, 3, 4]))
        self.assertEqual(datagram[16:20], bytes([0, 0, 0x12, 0]))
        self.assertEqual(datagram[20:22], bytes([0, 64]))
        self.assertEqual(datagram[22], 5)
        self.assertEqual(datagram[23], 0)
        self.assertEqual(datagram[24:28], bytes([0, 0, 0, 0]))
        self.assertEqual(datagram[28:32], bytes([0, 0, 0, 1]))
        self.assertEqual(datagram[-4:], bytes([0, 0, 0, 63]))

    def test_burst_write_payload_is_big_endian(self):
        request = p.Request(p.OP_BURST_WRITE, 0, 0, 0, 0x1070_0000, 2, payload=[0x0102_0304, 0xA0B0_C0D0])
        self.assertEqual(p.encode_request(request)[24:], bytes.fromhex("01020304a0b0c0d0"))

    def test_refuses_unaligned_address(self):
        with self.assertRaises(p.ProtocolError):
            p.encode_request(p.Request(p.OP_READ, 0, 0, 0, 0x402, 1))

    def test_flash_address_must_be_word_aligned_too(self):
        with self.assertRaises(p.ProtocolError):
            p.encode_request(p.Request(p.OP_FLASH, 0, 0, 0, 0x123, 0, p.FLASH_ERASE))

    def test_flash_length_fields(self):
        self.assertEqual([p.flash_length(code) for code in range(1, 7)], [1, 64, 0, 0, 64, 2])

    def test_read_id_request_bytes(self):
        request = p.Request(p.OP_FLASH, 0xA, 0xB, 3, 0, p.flash_length(p.FLASH_READ_ID), p.FLASH_READ_ID)
        expected = bytes.fromhex("5341 01 20 0000000a 0000000b 00000003 00000000 0001 01 00".replace(" ", ""))
        self.assertEqual(p.encode_request(request), expected)

    def test_refuses_long_burst_and_unknown_opcode(self):
        with self.assertRaises(p.ProtocolError):
            p.encode_request(p.Request(p.OP_BURST_READ, 0, 0, 0, 0, 257))
        with self.assertRaises(p.ProtocolError):
            p.encode_request(p.Request(0x05, 0, 0, 0, 0, 0))

    def test_round_trip(self):
        request = p.Request(p.OP_BURST_WRITE, 9, 8, 7, 0x40, 3, payload=[1, 2, 0xFFFF_FFFF])
        self.assertEqual(p.decode_request(p.encode_request(request)), request)


class ResponseDecoding(unittest.TestCase):
    def test_read_response(self):
        datagram = bytes.fromhex("5341 01 01 11223344 55667788 00000005 00 00 0001 deadbeef".replace(" ", ""))
        response = p.decode_response(datagram)
        self.assertEqual((response.opcode, response.host_nonce, response.bridge_nonce, response.sequence),
                         (1, 0x1122_3344, 0x5566_7788, 5))
        self.assertEqual(response.status, p.STATUS_OK)
        self.assertEqual(response.payload, [0xDEAD_BEEF])

    def test_status_byte_position(self):
        datagram = bytes.fromhex("5341 01 20 00000001 00000002 00000003 07 00 0000".replace(" ", ""))
        self.assertEqual(p.decode_response(datagram).status, p.STATUS_REFUSED_ORDER)

    def test_open_response_carries_bridge_nonce(self):
        datagram = bytes.fromhex("5341 01 10 0000abcd 12345678 00000000 00 00 0000".replace(" ", ""))
        self.assertEqual(p.decode_response(datagram).bridge_nonce, 0x1234_5678)

    def test_rejects_short_and_inconsistent_datagrams(self):
        good = bytes.fromhex("5341 01 01 00000000 00000000 00000000 00 00 0001 00000001".replace(" ", ""))
        for bad in (good[:19], good[:-1], b"\x00\x41" + good[2:], good[:2] + b"\x02" + good[3:],
                    good[:16] + b"\x01" + good[17:]):
            with self.assertRaises(p.ProtocolError):
                p.decode_response(bad)

    def test_round_trip(self):
        response = p.Response(3, 1, 2, 3, 0, [5, 6])
        self.assertEqual(p.decode_response(p.encode_response(response)), response)


if __name__ == "__main__":
    unittest.main()
