"""Register bridge datagrams: request and response encoding."""

import struct
from dataclasses import dataclass, field

MAGIC = 0x5341
VERSION = 1

OP_READ = 0x01
OP_WRITE = 0x02
OP_BURST_READ = 0x03
OP_BURST_WRITE = 0x04
OP_OPEN = 0x10
OP_FLASH = 0x20
OP_REBOOT = 0x30

OPCODES = (OP_READ, OP_WRITE, OP_BURST_READ, OP_BURST_WRITE, OP_OPEN, OP_FLASH, OP_REBOOT)

FLASH_READ_ID = 1
FLASH_READ_PAGE = 2
FLASH_INVALIDATE = 3
FLASH_ERASE = 4
FLASH_PROGRAM = 5
FLASH_VERIFY = 6

# Request and response payload words of each flash command. The length field
# carries the request's words, or for the two reads the words they return.
FLASH_WORDS = {
    FLASH_READ_ID: (0, 1),
    FLASH_READ_PAGE: (0, 64),
    FLASH_INVALIDATE: (0, 0),
    FLASH_ERASE: (0, 0),
    FLASH_PROGRAM: (64, 0),
    FLASH_VERIFY: (2, 0),
}



def flash_length(command):
    words_in, words_out = FLASH_WORDS[command]
    return words_out if command in (FLASH_READ_ID, FLASH_READ_PAGE) else words_in


STATUS_OK = 0
STATUS_BUSY = 1
STATUS_STATE_LOST = 2
STATUS_OUT_OF_ORDER = 3
STATUS_STALE = 4
STATUS_BAD_REQUEST = 5
STATUS_REFUSED_ADDRESS = 6
STATUS_REFUSED_ORDER = 7
STATUS_VERIFY_FAILED = 8
STATUS_FLASH_TIMEOUT = 9

STATUS_NAMES = {
    STATUS_OK: "OK",
    STATUS_BUSY: "busy",
    STATUS_STATE_LOST: "state lost",
    STATUS_OUT_OF_ORDER: "out of order",
    STATUS_STALE: "stale",
    STATUS_BAD_REQUEST: "bad request",
    STATUS_REFUSED_ADDRESS: "refused for its flash address",
    STATUS_REFUSED_ORDER: "refused for the update order",
    STATUS_VERIFY_FAILED: "verify failed",
    STATUS_FLASH_TIMEOUT: "flash timeout",
}

# Statuses of an executed request: the sequence number is used
EXECUTED = (STATUS_OK, STATUS_REFUSED_ADDRESS, STATUS_REFUSED_ORDER, STATUS_VERIFY_FAILED,
            STATUS_FLASH_TIMEOUT)

MAX_WORDS = 256
SEQUENCE_LAST = 0xFFFF_FFFF

_REQUEST = struct.Struct(">HBBIIIIHBB")
_RESPONSE = struct.Struct(">HBBIIIBBH")
REQUEST_HEADER = _REQUEST.size
RESPONSE_HEADER = _RESPONSE.size


class ProtocolError(Exception):
    """A datagram that does not follow the bridge's format."""


@dataclass
class Request:
    opcode: int
    host_nonce: int
    bridge_nonce: int = 0
    sequence: int = 0
    address: int = 0
    length: int = 0
    flash_command: int = 0
    payload: list = field(default_factory=list)


@dataclass
class Response:
    opcode: int
    host_nonce: int
    bridge_nonce: int
    sequence: int
    status: int
    payload: list = field(default_factory=list)


def _check_u32(name, value):
    if not 0 <= value <= 0xFFFF_FFFF:
        raise ProtocolError(f"{name} 0x{value:x} does not fit in 32 bits")


def encode_request(request):
    if request.opcode not in OPCODES:
        raise ProtocolError(f"unknown opcode 0x{request.opcode:02x}")
    for name in ("host_nonce", "bridge_nonce", "sequence", "address"):
        _check_u32(name, getattr(request, name))
    if not 0 <= request.length <= MAX_WORDS:
        raise ProtocolError(f"length {request.length} is outside 0 to {MAX_WORDS}")
    if request.address % 4:
        raise ProtocolError(f"address 0x{request.address:08x} is not word aligned")
    for word in request.payload:
        _check_u32("payload word", word)
    header = _REQUEST.pack(MAGIC, VERSION, request.opcode, request.host_nonce, request.bridge_nonce,
                           request.sequence, request.address, request.length, request.flash_command, 0)
    return header + struct.pack(f">{len(request.payload)}I", *request.payload)


def decode_request(datagram):
    if len(datagram) < REQUEST_HEADER:
        raise ProtocolError(f"request of {len(datagram)} bytes is shorter than its header")
    magic, version, opcode, host_nonce, bridge_nonce, sequence, address, length, flash_command, _ = \
        _REQUEST.unpack_from(datagram)
    if magic != MAGIC or version != VERSION:
        raise ProtocolError(f"bad magic 0x{magic:04x} or version {version}")
    body = datagram[REQUEST_HEADER:]
    if len(body) % 4:
        raise ProtocolError("request payload is not whole words")
    payload = list(struct.unpack(f">{len(body) // 4}I", body))
    return Request(opcode, host_nonce, bridge_nonce, sequence, address, length, flash_command, payload)


def encode_response(response):
    header = _RESPONSE.pack(MAGIC, VERSION, response.opcode, response.host_nonce, response.bridge_nonce,
                            response.sequence, response.status, 0, len(response.payload))
    return header + struct.pack(f">{len(response.payload)}I", *response.payload)


def decode_response(datagram):
    if len(datagram) < RESPONSE_HEADER:
        raise ProtocolError(f"response of {len(datagram)} bytes is shorter than its header")
    magic, version, opcode, host_nonce, bridge_nonce, sequence, status, _, length = \
        _RESPONSE.unpack_from(datagram)
    if magic != MAGIC or version != VERSION:
        raise ProtocolError(f"bad magic 0x{magic:04x} or version {version}")
    if length > MAX_WORDS:
        raise ProtocolError(f"response length {length} is over {MAX_WORDS} words")
    if len(datagram) < RESPONSE_HEADER + 4 * length:
        raise ProtocolError(f"response announces {length} words and carries {len(datagram) - RESPONSE_HEADER} bytes")
    if length and status != STATUS_OK:
        raise ProtocolError(f"response with status {status} carries a payload")
    payload = list(struct.unpack_from(f">{length}I", datagram, RESPONSE_HEADER))
    return Response(opcode, host_nonce, bridge_nonce, sequence, status, payload)


def status_name(status):
    return STATUS_NAMES.get(status, f"status {status}")
