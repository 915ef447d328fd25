"""Register bridge session: nonces, sequence numbers, resends and status handling."""

import os
import socket
import time

from . import protocol as p


class BridgeError(Exception):
    """Base of every error the tool reports; exit_code is the process exit status."""
    exit_code = 1


class Timeout(BridgeError):
    exit_code = 3


class Refused(BridgeError):
    """The bridge or the flash writer refused the request (status 5 to 9)."""
    exit_code = 4

    def __init__(self, status, what):
        super().__init__(f"{what}: {p.status_name(status)} (status {status})")
        self.status = status


class StateLost(BridgeError):
    exit_code = 5


class NetworkError(BridgeError):
    exit_code = 7


class UdpTransport:
    """One UDP socket to the bridge."""

    def __init__(self, host, port, bind_host=""):
        try:
            self.address = (socket.gethostbyname(host), port)
            self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            self.socket.bind((bind_host, 0))
        except OSError as error:
            raise NetworkError(f"cannot open a UDP socket to {host}:{port}: {error}") from error

    def send(self, datagram):
        try:
            self.socket.sendto(datagram, self.address)
        except OSError as error:
            raise NetworkError(f"send to {self.address[0]}:{self.address[1]} failed: {error}") from error

    def receive(self, timeout):
        """One datagram from the bridge, or None when timeout seconds pass first."""
        self.socket.settimeout(max(timeout, 0.0001))
        try:
            datagram, source = self.socket.recvfrom(2048)
        except socket.timeout:
            return None
        except OSError as error:
            raise NetworkError(f"receive failed: {error}") from error
        return datagram if source == self.address else b""

    def close(self):
        self.socket.close()


def draw_nonce():
    return int.from_bytes(os.urandom(4), "big")


class Session:
    """One session with the bridge, one request outstanding at a time.

    timeout is the wait before a resend (also after busy). A short request
    gives up after short_deadline seconds and a flash command or a burst after
    long_deadline, so every wait is bounded.
    """

    def __init__(self, transport, timeout=0.02, short_deadline=2.0, long_deadline=12.0,
                 clock=time.monotonic, nonce=draw_nonce, log=None):
        self.transport = transport
        self.timeout = timeout
        self.short_deadline = short_deadline
        self.long_deadline = long_deadline
        self.clock = clock
        self.nonce = nonce
        self.log = log
        self.host_nonce = None
        self.bridge_nonce = None
        self.next_sequence = 0
        self.resends = 0

    @property
    def is_open(self):
        return self.bridge_nonce is not None

    def _note(self, text):
        if self.log:
            self.log(text)

    def open(self):
        self.host_nonce = self.nonce()
        self.bridge_nonce = None
        request = p.Request(p.OP_OPEN, self.host_nonce)
        response = self._exchange(request, self.short_deadline, "open session")
        if response.status != p.STATUS_OK:
            raise Refused(response.status, "open session")
        self.bridge_nonce = response.bridge_nonce
        self.next_sequence = 0
        self._note(f"session open, host nonce 0x{self.host_nonce:08x}, bridge nonce 0x{self.bridge_nonce:08x}")

    def call(self, opcode, address=0, length=0, flash_command=0, payload=(), long=False, what="request"):
        """Executes one request and returns its response payload."""
        if not self.is_open:
            self.open()
        if self.next_sequence > p.SEQUENCE_LAST:
            self._note("sequence numbers used up, opening a new session")
            self.open()
        request = p.Request(opcode, self.host_nonce, self.bridge_nonce, self.next_sequence, address, length,
                            flash_command, list(payload))
        response = self._exchange(request, self.long_deadline if long else self.short_deadline, what)
        if response.status == p.STATUS_STATE_LOST:
            self.bridge_nonce = None
            raise StateLost(f"{what}: session lost (mem reset, reconfiguration or another host); "
                            "the request may or may not have been executed")
        if response.status == p.STATUS_BAD_REQUEST:
            raise Refused(response.status, what)
        self.next_sequence += 1
        if response.status != p.STATUS_OK:
            raise Refused(response.status, what)
        return response.payload

    def _matches(self, request, response):
        if response.opcode != request.opcode or response.host_nonce != request.host_nonce:
            return False
        if request.opcode == p.OP_OPEN:
            return True
        return response.bridge_nonce == request.bridge_nonce and response.sequence == request.sequence

    def _exchange(self, request, deadline, what):
        datagram = p.encode_request(request)
        start = self.clock()
        # The wait is bounded by the deadline, and the loop by the number of
        # timeouts that fit in it plus the datagrams one resend can draw.
        rounds = int(deadline / self.timeout) + 2
        out_of_order = 0
        for _ in range(rounds):
            self.transport.send(datagram)
            resend_at = self.clock() + self.timeout
            for _ in range(64):
                left = resend_at - self.clock()
                if left <= 0:
                    break
                raw = self.transport.receive(left)
                if raw is None:
                    break
                try:
                    response = p.decode_response(raw)
                except p.ProtocolError as error:
                    self._note(f"ignored a datagram: {error}")
                    continue
                if not self._matches(request, response):
                    continue
                if response.status in (p.STATUS_BUSY, p.STATUS_STALE):
                    continue
                if response.status == p.STATUS_OUT_OF_ORDER:
                    out_of_order += 1
                    if out_of_order > 3:
                        raise BridgeError(f"{what}: the bridge keeps answering out of order")
                    break
                return response
            if self.clock() - start >= deadline:
                break
            self.resends += 1
        raise Timeout(f"{what}: no answer from the bridge within {deadline:g} s")
