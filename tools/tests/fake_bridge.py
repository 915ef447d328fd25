"""Register bridge and flash writer as the interface document describes them, for the tool's tests.

Datagrams are parsed here with their own byte offsets, not with sahost.protocol,
so an encoding fault in the tool cannot hide behind the same fault in the fake.
"""

import struct
import zlib

OK, BUSY, STATE_LOST, OUT_OF_ORDER, STALE, BAD_REQUEST = 0, 1, 2, 3, 4, 5
REFUSED_ADDRESS, REFUSED_ORDER, VERIFY_FAILED = 6, 7, 8

PAGE = 256
BLOCK = 0x1_0000
PRIMARY_END = 0x40_0000


def response(opcode, host_nonce, bridge_nonce, sequence, status, payload=()):
    header = bytes([0x53, 0x41, 1, opcode]) + host_nonce.to_bytes(4, "big") + bridge_nonce.to_bytes(4, "big") \
        + sequence.to_bytes(4, "big") + bytes([status, 0]) + len(payload).to_bytes(2, "big")
    return header + b"".join(word.to_bytes(4, "big") for word in payload)


class FakeFlash:
    """SPI flash behind the writer's address window and update-order flags."""

    def __init__(self):
        self.pages = {}
        self.first_invalid = False
        self.armed = False
        self.log = []

    def page(self, number):
        return self.pages.get(number, b"\xff" * PAGE)

    def program(self, number, data):
        self.pages[number] = bytes(a & b for a, b in zip(self.page(number), data))

    def reset(self):
        self.first_invalid = False
        self.armed = False

    def execute(self, command, address, payload):
        self.log.append((command, address))
        if command == 1:
            return OK, [0xEF4018]
        if command == 2:
            data = self.page((address & 0xFF_FFFF) // PAGE)
            return OK, list(struct.unpack(">64I", data))
        if command == 3:
            self.armed = False
            if self.page(0) != b"\xff" * PAGE:
                self.program(0, bytes(PAGE))
            self.first_invalid = True
            return OK, []
        if command == 4:
            if address >= PRIMARY_END:
                return REFUSED_ADDRESS, []
            if not self.first_invalid:
                return REFUSED_ORDER, []
            self.armed = False
            first = address // BLOCK * BLOCK // PAGE
            for number in range(first, first + BLOCK // PAGE):
                self.pages.pop(number, None)
            return OK, []
        if command == 5:
            if address >= PRIMARY_END:
                return REFUSED_ADDRESS, []
            number = address // PAGE
            if not (self.armed if number == 0 else self.first_invalid):
                return REFUSED_ORDER, []
            self.armed = False
            if number == 0:
                self.first_invalid = False
            self.program(number, struct.pack(">64I", *payload))
            return OK, []
        if command == 6:
            length, crc = payload
            if length > PRIMARY_END - PAGE:
                return REFUSED_ADDRESS, []
            if not self.first_invalid:
                return REFUSED_ORDER, []
            self.armed = False
            body = b"".join(self.page(number) for number in range(1, (PAGE + length + PAGE - 1) // PAGE))
            if zlib.crc32(body[:length]) != crc or self.page(0) != b"\xff" * PAGE:
                return VERIFY_FAILED, []
            self.armed = True
            return OK, []
        raise AssertionError(f"flash command {command}")


class FakeBridge:
    """The bridge's decision table, response cache of two and long executions.

    A flash command or SDRAM burst runs for long_ticks calls of tick(); the
    transport calls tick() once per receive, which stands for time passing.
    """

    def __init__(self, long_ticks=3):
        self.long_ticks = long_ticks
        self.nonce_counter = 0x1000
        self.registers = {}
        self.flash = FakeFlash()
        self.executions = []
        self.reboots = 0
        self.outbox = []
        self.open_session = None
        self.cache = {}
        self.last = None
        self.running = None
        self.rebooted = False

    def mem_reset(self):
        self.open_session = None
        self.cache = {}
        self.last = None
        self.running = None
        self.flash.reset()

    def power_cycle(self):
        self.mem_reset()
        self.nonce_counter = 0x1000
        self.rebooted = False

    def tick(self):
        self.nonce_counter += 7
        if self.running:
            self.running["ticks"] -= 1
            if self.running["ticks"] <= 0:
                run = self.running
                self.running = None
                self._commit(run["request"], *self._execute(run["request"]))

    def _commit(self, request, status, payload):
        host_nonce, bridge_nonce = self.open_session
        packet = response(request["opcode"], host_nonce, bridge_nonce, request["sequence"], status, payload)
        self.cache[request["sequence"]] = packet
        for old in [number for number in self.cache if number < request["sequence"] - 1]:
            del self.cache[old]
        self.last = request["sequence"]
        self.outbox.append(packet)

    def _execute(self, request):
        opcode, address, payload = request["opcode"], request["address"], request["payload"]
        self.executions.append((opcode, address, request["flash_command"], tuple(payload)))
        if opcode == 0x01:
            return OK, [self.registers.get(address, 0)]
        if opcode == 0x02:
            self.registers[address] = payload[0]
            if address == 0x0018 and payload[0] == 0x5245_424F:
                self.reboots += 1
                self.rebooted = True
            return OK, []
        if opcode == 0x03:
            return OK, [self.registers.get(address + 4 * k, 0) for k in range(request["length"])]
        if opcode == 0x04:
            for k, word in enumerate(payload):
                self.registers[address + 4 * k] = word
            return OK, []
        if opcode == 0x20:
            return self.flash.execute(request["flash_command"], address, payload)
        if opcode == 0x30:
            self.reboots += 1
            self.rebooted = True
            return OK, []
        raise AssertionError(f"opcode {opcode}")

    def _parse(self, datagram):
        if len(datagram) < 24 or datagram[0:2] != b"\x53\x41" or datagram[2] != 1:
            return None
        request = {
            "opcode": datagram[3],
            "host_nonce": int.from_bytes(datagram[4:8], "big"),
            "bridge_nonce": int.from_bytes(datagram[8:12], "big"),
            "sequence": int.from_bytes(datagram[12:16], "big"),
            "address": int.from_bytes(datagram[16:20], "big"),
            "length": int.from_bytes(datagram[20:22], "big"),
            "flash_command": datagram[22],
        }
        words_in = {0x01: 0, 0x02: 1, 0x03: 0, 0x04: request["length"], 0x10: 0, 0x30: 0}
        # length field and request payload of each flash command
        flash_words = {1: (1, 0), 2: (64, 0), 3: (0, 0), 4: (0, 0), 5: (64, 64), 6: (2, 2)}
        if request["opcode"] == 0x20:
            if request["flash_command"] not in flash_words or request["address"] % 4:
                return None
            length, expected = flash_words[request["flash_command"]]
            if request["length"] != length:
                return None
        elif request["opcode"] in words_in:
            expected = words_in[request["opcode"]]
            lengths = {0x01: (1,), 0x02: (1,), 0x03: range(1, 257), 0x04: range(1, 257), 0x10: (0,), 0x30: (0,)}
            if request["length"] not in lengths[request["opcode"]] or request["flash_command"]:
                return None
            if request["address"] % 4:
                return None
        else:
            return None
        if len(datagram) < 24 + 4 * expected:
            return None
        request["payload"] = [int.from_bytes(datagram[24 + 4 * k:28 + 4 * k], "big") for k in range(expected)]
        return request

    def receive(self, datagram):
        """Takes one request datagram; responses go to the outbox."""
        if self.rebooted:
            return
        request = self._parse(datagram)
        if request is None:
            self.outbox.append(response(datagram[3] if len(datagram) > 3 else 0,
                                        int.from_bytes(datagram[4:8], "big") if len(datagram) >= 8 else 0,
                                        int.from_bytes(datagram[8:12], "big") if len(datagram) >= 12 else 0,
                                        int.from_bytes(datagram[12:16], "big") if len(datagram) >= 16 else 0,
                                        BAD_REQUEST))
            return
        host_nonce, sequence = request["host_nonce"], request["sequence"]
        if request["opcode"] == 0x10:
            if self.running:
                self.outbox.append(response(0x10, host_nonce, 0, 0, BUSY))
                return
            if not self.open_session or self.open_session[0] != host_nonce:
                self.open_session = (host_nonce, self.nonce_counter & 0xFFFF_FFFF)
                self.cache = {}
                self.last = None
            self.outbox.append(response(0x10, host_nonce, self.open_session[1], 0, OK))
            return

        def answer(status):
            self.outbox.append(response(request["opcode"], host_nonce, request["bridge_nonce"], sequence, status))

        if self.open_session != (host_nonce, request["bridge_nonce"]):
            return answer(STATE_LOST)
        following = 0 if self.last is None else self.last + 1
        if self.last is not None and sequence == self.last:
            return answer(BUSY) if self.running else self.outbox.append(self.cache[sequence])
        if self.last is not None and sequence == self.last - 1:
            return self.outbox.append(self.cache[sequence])
        if sequence == following:
            if self.running:
                return answer(BUSY)
            long = request["opcode"] == 0x20 or request["opcode"] in (0x03, 0x04) and request["address"] >= 0x1000_0000
            if long:
                self.running = {"request": request, "ticks": self.long_ticks}
                self.last_running = sequence
                return None
            self._commit(request, *self._execute(request))
            return None
        if sequence > following:
            return answer(OUT_OF_ORDER)
        return answer(STALE)


class FakeTransport:
    """Carries datagrams between a session and a FakeBridge with planned faults and a fake clock.

    drop_requests and drop_responses hold the indices (from 0) of the datagrams
    to lose, duplicate_requests those delivered twice, and inject holds raw
    datagrams handed to the session before anything else.
    """

    def __init__(self, bridge, drop_requests=(), drop_responses=(), duplicate_requests=(), inject=()):
        self.bridge = bridge
        self.drop_requests = set(drop_requests)
        self.drop_responses = set(drop_responses)
        self.duplicate_requests = set(duplicate_requests)
        self.inbox = list(inject)
        self.now = 0.0
        self.sent = []
        self.responses = 0
        self.before_send = None

    def clock(self):
        return self.now

    def send(self, datagram):
        index = len(self.sent)
        self.sent.append(datagram)
        if self.before_send:
            self.before_send(index, datagram)
        if index in self.drop_requests:
            return
        self.bridge.receive(datagram)
        if index in self.duplicate_requests:
            self.bridge.receive(datagram)

    def receive(self, timeout):
        self.bridge.tick()
        while self.bridge.outbox:
            datagram = self.bridge.outbox.pop(0)
            index = self.responses
            self.responses += 1
            if index not in self.drop_responses:
                self.inbox.append(datagram)
        if self.inbox:
            self.now += 0.0001
            return self.inbox.pop(0)
        self.now += timeout
        return None
