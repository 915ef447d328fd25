"""Session behaviour against the bridge rules: resends, replay, busy, state-lost, nonces."""

import unittest

from sahost import protocol as p
from sahost.session import Refused, Session, StateLost, Timeout
from tests.fake_bridge import FakeBridge, FakeTransport, response


def nonces(*values):
    values = list(values)
    return lambda: values.pop(0)


def make(bridge=None, nonce=None, **faults):
    bridge = bridge or FakeBridge()
    transport = FakeTransport(bridge, **faults)
    session = Session(transport, timeout=0.02, short_deadline=1.0, long_deadline=5.0, clock=transport.clock,
                      nonce=nonce or nonces(0xA1, 0xA2, 0xA3, 0xA4))
    return bridge, transport, session


def writes(bridge):
    return [entry for entry in bridge.executions if entry[0] == p.OP_WRITE]


class Normal(unittest.TestCase):
    def test_open_then_numbered_requests(self):
        bridge, transport, session = make()
        session.call(p.OP_WRITE, 0x0C, 1, payload=[0x1234])
        self.assertEqual(session.call(p.OP_READ, 0x0C, 1), [0x1234])
        self.assertEqual(session.next_sequence, 2)
        sequences = [p.decode_request(datagram).sequence for datagram in transport.sent]
        self.assertEqual(sequences, [0, 0, 1])
        first = p.decode_request(transport.sent[1])
        self.assertEqual((first.host_nonce, first.bridge_nonce), (0xA1, bridge.open_session[1]))

    def test_burst_read(self):
        bridge, _, session = make()
        for k in range(4):
            bridge.registers[0x1_0000 + 4 * k] = 10 + k
        self.assertEqual(session.call(p.OP_BURST_READ, 0x1_0000, 4), [10, 11, 12, 13])


class LostAndRepeated(unittest.TestCase):
    def test_lost_response_is_replayed_not_executed_again(self):
        bridge, transport, session = make(drop_responses={1})
        session.call(p.OP_WRITE, 0x0C, 1, payload=[7])
        self.assertEqual(len(writes(bridge)), 1)
        self.assertEqual(len(transport.sent), 3)

    def test_lost_request_is_sent_again(self):
        bridge, transport, session = make(drop_requests={1})
        session.call(p.OP_WRITE, 0x0C, 1, payload=[7])
        self.assertEqual(len(writes(bridge)), 1)
        self.assertEqual(session.resends, 1)

    def test_duplicated_request_executes_once(self):
        bridge, _, session = make(duplicate_requests={1, 2})
        session.call(p.OP_WRITE, 0x0C, 1, payload=[7])
        session.call(p.OP_WRITE, 0x0C, 1, payload=[8])
        self.assertEqual(len(writes(bridge)), 2)
        self.assertEqual(bridge.registers[0x0C], 8)

    def test_lost_open_response_keeps_the_bridge_nonce(self):
        bridge, _, session = make(drop_responses={0})
        session.open()
        self.assertEqual(session.bridge_nonce, bridge.open_session[1])

    def test_busy_long_command_runs_once(self):
        bridge, transport, session = make(FakeBridge(long_ticks=12))
        session.call(p.OP_FLASH, 0, 0, p.FLASH_INVALIDATE, long=True)
        self.assertEqual(len(bridge.flash.log), 1)
        self.assertGreater(len(transport.sent), 3)


class ForeignAnswers(unittest.TestCase):
    def test_answers_for_other_nonces_or_numbers_are_ignored(self):
        bridge = FakeBridge()
        bridge.registers[0x0C] = 99
        _, transport, session = make(bridge)
        session.open()
        bridge_nonce = session.bridge_nonce

        # Each foreign answer differs from the right one in one field only
        def inject(index, datagram):
            if index == 1:
                transport.inbox += [
                    response(0x01, 0xBAD, bridge_nonce, 0, 0, [1]),
                    response(0x01, 0xA1, bridge_nonce ^ 1, 0, 0, [2]),
                    response(0x01, 0xA1, bridge_nonce, 5, 0, [3]),
                    response(0x02, 0xA1, bridge_nonce, 0, 0, [4]),
                    response(0x01, 0xA1, bridge_nonce, 0, 4),
                    b"\x53\x41\x01",
                ]

        transport.before_send = inject
        self.assertEqual(session.call(p.OP_READ, 0x0C, 1), [99])


class StateLoss(unittest.TestCase):
    def test_mem_reset_gives_state_lost_and_a_new_bridge_nonce(self):
        bridge, _, session = make()
        session.call(p.OP_WRITE, 0x0C, 1, payload=[1])
        old = session.bridge_nonce
        bridge.mem_reset()
        with self.assertRaises(StateLost):
            session.call(p.OP_WRITE, 0x0C, 1, payload=[2])
        self.assertFalse(session.is_open)
        self.assertEqual(len(writes(bridge)), 1)
        session.call(p.OP_READ, 0x0C, 1)
        self.assertNotEqual(session.bridge_nonce, old)
        self.assertEqual(session.host_nonce, 0xA2)

    def test_reset_during_long_command(self):
        bridge, transport, session = make(FakeBridge(long_ticks=50))
        transport.before_send = lambda index, _: bridge.mem_reset() if index == 3 else None
        with self.assertRaises(StateLost):
            session.call(p.OP_FLASH, 0, 0, p.FLASH_INVALIDATE, long=True)

    def test_sequence_end_opens_a_new_session(self):
        bridge, _, session = make()
        session.open()
        session.next_sequence = p.SEQUENCE_LAST + 1
        session.call(p.OP_READ, 0x0C, 1)
        self.assertEqual(session.host_nonce, 0xA2)
        self.assertEqual(session.next_sequence, 1)


class Failures(unittest.TestCase):
    def test_silence_times_out_within_its_bound(self):
        bridge, transport, session = make(drop_requests=set(range(1000)))
        with self.assertRaises(Timeout) as caught:
            session.call(p.OP_READ, 0x0C, 1)
        self.assertEqual(caught.exception.exit_code, 3)
        self.assertLessEqual(len(transport.sent), int(1.0 / 0.02) + 2)
        self.assertLessEqual(transport.now, 1.1)

    def test_bad_request_is_refused_and_uses_no_number(self):
        bridge, _, session = make()
        session.open()
        with self.assertRaises(Refused) as caught:
            session.call(p.OP_READ, 0x0C, 2)
        self.assertEqual(caught.exception.status, p.STATUS_BAD_REQUEST)
        self.assertEqual(caught.exception.exit_code, 4)
        self.assertEqual(session.next_sequence, 0)
        session.call(p.OP_READ, 0x0C, 1)

    def test_refused_flash_command_uses_its_number(self):
        bridge, _, session = make()
        with self.assertRaises(Refused) as caught:
            session.call(p.OP_FLASH, 0x40_0000, 0, p.FLASH_ERASE, long=True)
        self.assertEqual(caught.exception.status, p.STATUS_REFUSED_ADDRESS)
        self.assertEqual(session.next_sequence, 1)


if __name__ == "__main__":
    unittest.main()
