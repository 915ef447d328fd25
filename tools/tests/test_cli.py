"""The command line over a real UDP socket on 127.0.0.1: output and exit codes."""

import contextlib
import io
import socket
import tempfile
import threading
import unittest

import satool
from tests.fake_bridge import FakeBridge


class BridgeServer:
    """FakeBridge on a loopback UDP port, served by a thread that stops within 0.2 s of stop()."""

    def __init__(self, bridge):
        self.bridge = bridge
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("127.0.0.1", 0))
        self.socket.settimeout(0.01)
        self.port = self.socket.getsockname()[1]
        self.running = True
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()

    def serve(self):
        while self.running:
            try:
                datagram, source = self.socket.recvfrom(2048)
            except socket.timeout:
                self.bridge.tick()
                self.flush(None)
                continue
            self.bridge.receive(datagram)
            self.bridge.tick()
            self.flush(source)

    def flush(self, source):
        self.source = source or getattr(self, "source", None)
        while self.bridge.outbox:
            self.socket.sendto(self.bridge.outbox.pop(0), self.source)

    def stop(self):
        self.running = False
        self.thread.join(1.0)
        self.socket.close()


def run(port, *arguments):
    out, err = io.StringIO(), io.StringIO()
    with contextlib.redirect_stdout(out), contextlib.redirect_stderr(err):
        try:
            code = satool.main(["--host", "127.0.0.1", "--port", str(port), "--deadline", "0.5",
                                "--long-deadline", "2", *arguments])
        except SystemExit as exit:
            code = exit.code
    return code, out.getvalue(), err.getvalue()


class CommandLine(unittest.TestCase):
    def setUp(self):
        self.bridge = FakeBridge(long_ticks=2)
        self.server = BridgeServer(self.bridge)

    def tearDown(self):
        self.server.stop()

    def test_write_then_read(self):
        self.assertEqual(run(self.server.port, "write", "0x0c", "0x1234")[0], 0)
        code, out, _ = run(self.server.port, "read", "0x0c")
        self.assertEqual(code, 0)
        self.assertEqual(out.strip(), "0x0000000c 0x00001234")

    def test_failed_verify_exits_4(self):
        original = self.bridge.flash.program
        self.bridge.flash.program = lambda number, data: original(number, bytes(256) if number == 1 else data)
        with tempfile.NamedTemporaryFile(suffix=".bit") as image:
            image.write(b"\xff\xff\xbd\xb3" + b"\x5a" * 1000)
            image.flush()
            code, _, err = run(self.server.port, "flash-update", image.name)
        self.assertEqual(code, 4)
        self.assertIn("verify failed (status 8)", err)

    def test_usage_errors_exit_2(self):
        self.assertEqual(run(self.server.port, "write", "0x0c")[0], 2)
        code, _, err = run(self.server.port, "read", "0x402")
        self.assertEqual(code, 2)
        self.assertIn("not word aligned", err)

    def test_flash_id(self):
        code, out, _ = run(self.server.port, "flash-id")
        self.assertEqual((code, out.strip()), (0, "0xef4018"))

    def test_silent_bridge_exits_3(self):
        self.bridge.rebooted = True
        code, _, err = run(self.server.port, "status")
        self.assertEqual(code, 3)
        self.assertIn("no answer", err)

    def test_update_refuses_an_image_without_sync_word(self):
        with tempfile.NamedTemporaryFile(suffix=".bit") as image:
            image.write(bytes(1000))
            image.flush()
            code, _, err = run(self.server.port, "flash-update", image.name)
        self.assertEqual(code, 6)
        self.assertIn("sync word", err)


if __name__ == "__main__":
    unittest.main()
