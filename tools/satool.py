#!/usr/bin/env python3
"""Symbol analyzer host tool: registers, readout, playback and flash updates over the register bridge."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from sahost import protocol  # noqa: E402
from sahost.device import Device, decode_records, words_to_bytes  # noqa: E402
from sahost.session import BridgeError, Session, UdpTransport  # noqa: E402

EXIT_OK = 0
EXIT_USAGE = 2


def number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text!r} is not a number") from None


def parse_arguments(argv):
    parser = argparse.ArgumentParser(prog="satool", description=__doc__)
    parser.add_argument("--host", default="192.168.10.10", help="analyzer IP address (default %(default)s)")
    parser.add_argument("--port", type=number, default=17000, help="bridge UDP port (default %(default)s)")
    parser.add_argument("--timeout", type=float, default=0.02, help="seconds before a resend (default %(default)s)")
    parser.add_argument("--deadline", type=float, default=2.0,
                        help="seconds a register access may take with its resends (default %(default)s)")
    parser.add_argument("--long-deadline", type=float, default=12.0,
                        help="seconds a flash command or SDRAM burst may take (default %(default)s)")
    parser.add_argument("-v", "--verbose", action="store_true", help="report session and update steps")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("status", help="identification, clock, flash and unit status registers")

    command = commands.add_parser("read", help="read COUNT words from ADDRESS")
    command.add_argument("address", type=number)
    command.add_argument("count", type=number, nargs="?", default=1)

    command = commands.add_parser("write", help="write words to ADDRESS and on")
    command.add_argument("address", type=number)
    command.add_argument("values", type=number, nargs="+")

    commands.add_parser("counters", help="take a counter snapshot and print it")

    command = commands.add_parser("events", help="event log records from a word position")
    command.add_argument("--from", dest="start", type=number, default=0)
    command.add_argument("--max", dest="limit", type=number, default=65536, help="most words read")
    command.add_argument("--slips", action="store_true", help="slip records only")

    command = commands.add_parser("histogram", help="held histogram copy of X or Y as 64 lines of 64 counts")
    command.add_argument("polarization", choices=("x", "y"))
    command.add_argument("--out", type=Path, help="write CSV here instead of standard output")

    commands.add_parser("evstats", help="error-vector snapshot: count, mean and RMS per point")

    command = commands.add_parser("capture", help="read capture C from its SDRAM slot")
    command.add_argument("number", type=number)
    command.add_argument("--out", type=Path, help="write the symbol words here (binary, big-endian)")

    command = commands.add_parser("upload", help="upload one block of a samodel symbols.bin into a slot")
    command.add_argument("slot", type=number)
    command.add_argument("symbols", type=Path)
    command.add_argument("--block", type=number, default=0, help="block of blocks.txt (default 0)")
    command.add_argument("--blocks", type=Path, help="blocks.txt beside symbols.bin (default: that file)")
    command.add_argument("--header-bad", action="store_true", help="mark the block's header as bad")

    command = commands.add_parser("play", help="play COUNT slots from FIRST through the chain")
    command.add_argument("first", type=number)
    command.add_argument("count", type=number)
    command.add_argument("--loop", action="store_true")

    commands.add_parser("stop", help="stop playback")

    commands.add_parser("flash-id", help="JEDEC ID of the configuration flash")

    command = commands.add_parser("flash-read", help="read the flash page at ADDRESS")
    command.add_argument("address", type=number)

    command = commands.add_parser("flash-update", help="write IMAGE as the primary image and reboot")
    command.add_argument("image", type=Path)
    command.add_argument("--no-reboot", action="store_true")

    commands.add_parser("reboot", help="reconfigure the device from the flash")
    return parser.parse_args(argv)


def block_layout(blocks_path, block):
    """(offset, symbols) of one block from samodel's blocks.txt."""
    with open(blocks_path) as lines:
        for line in lines:
            fields = line.split()
            if fields and not fields[0].startswith("#") and int(fields[0]) == block:
                return int(fields[2]), int(fields[1])
    raise BridgeError(f"{blocks_path}: no block {block}")


def print_records(start, words, slips_only):
    position = start
    for kind, record in decode_records(words):
        if kind == "slip":
            polarization = "XY"[record[0] >> 23 & 1]
            print(f"{position:9d} slip  block {record[1]} {polarization} k0 {record[0] & 0xFFFF} "
                  f"step {record[0] >> 16 & 3}")
        elif slips_only:
            pass
        elif kind == "block":
            print(f"{position:9d} block {record[1]} " + " ".join(f"{word:08x}" for word in record[2:]))
        elif kind == "void":
            print(f"{position:9d} void  block 0x{record[1]:08x} cause {record[0] >> 20 & 15}")
        else:
            print(f"{position:9d} {kind}: " + " ".join(f"{word:08x}" for word in record[:8]))
        position += len(record)


def run(arguments, device):
    command = arguments.command
    if command == "status":
        for name, address in (("VERSION", 0x0000), ("BUILD_ID", 0x0004), ("FEATURES", 0x0008),
                              ("CLOCK_STATUS", 0x0014), ("SDRAM_STATUS", 0x0200), ("PLAY_STATUS", 0x0310),
                              ("FLASH_STATUS", 0x0408), ("FLASH_ID", 0x040C), ("CORE_STATUS", 0x1008),
                              ("HIST_STATUS", 0x1204), ("CAP_STATUS", 0x140C), ("LINK_STATUS", 0x1504)):
            print(f"{name:13s} 0x{device.read(address):08x}")
    elif command == "read":
        words = [device.read(arguments.address)] if arguments.count == 1 else \
            device.read_words(arguments.address, arguments.count)
        for offset, word in enumerate(words):
            print(f"0x{arguments.address + 4 * offset:08x} 0x{word:08x}")
    elif command == "write":
        if len(arguments.values) == 1:
            device.write(arguments.address, arguments.values[0])
        else:
            device.write_words(arguments.address, arguments.values)
    elif command == "counters":
        for name, value in device.counters().items():
            print(f"{name:16s} {value}")
    elif command == "events":
        start, words = device.event_words(arguments.start, arguments.limit)
        print_records(start, words, arguments.slips)
    elif command == "histogram":
        rows = device.histogram("xy".index(arguments.polarization))
        text = "".join(",".join(str(count) for count in row) + "\n" for row in rows)
        if arguments.out:
            arguments.out.write_text(text)
        else:
            sys.stdout.write(text)
    elif command == "evstats":
        stats = device.error_vectors()
        print(f"blocks {stats['blocks']} last index 0x{stats['last_index']:08x} "
              f"overflow X {int(stats['overflow_x'])} Y {int(stats['overflow_y'])}")
        for (polarization, point), sums in stats["points"].items():
            count = sums["count"]
            if count:
                mean = (sums["sum_i"] / count, sums["sum_q"] / count)
                rms = ((sums["sum_i2"] + sums["sum_q2"]) / count) ** 0.5
                print(f"{polarization} {point:2d} count {count} mean {mean[0]:.3f} {mean[1]:.3f} rms {rms:.3f}")
            else:
                print(f"{polarization} {point:2d} count 0")
    elif command == "capture":
        descriptor, symbols, flags = device.capture(arguments.number)
        print(" ".join(f"{word:08x}" for word in descriptor[:6]))
        if arguments.out:
            arguments.out.write_bytes(words_to_bytes(symbols) + words_to_bytes(flags))
    elif command == "upload":
        blocks = arguments.blocks or arguments.symbols.with_name("blocks.txt")
        offset, count = block_layout(blocks, arguments.block)
        with open(arguments.symbols, "rb") as data:
            data.seek(4 * offset)
            raw = data.read(4 * count)
        if len(raw) != 4 * count:
            raise BridgeError(f"{arguments.symbols}: block {arguments.block} is cut short")
        symbols = [int.from_bytes(raw[4 * k:4 * k + 4], "big") for k in range(count)]
        device.upload(arguments.slot, symbols, arguments.block, not arguments.header_bad)
    elif command == "play":
        device.play(arguments.first, arguments.count, arguments.loop)
    elif command == "stop":
        device.stop()
    elif command == "flash-id":
        print(f"0x{device.flash_id():06x}")
    elif command == "flash-read":
        page = device.flash_page(arguments.address)
        for offset in range(0, len(page), 16):
            print(f"{(arguments.address & ~0xFF) + offset:06x} " + page[offset:offset + 16].hex(" "))
    elif command == "flash-update":
        device.flash_update(arguments.image.read_bytes(), reboot=not arguments.no_reboot)
    elif command == "reboot":
        device.reboot()


def main(argv=None):
    arguments = parse_arguments(argv)
    log = (lambda text: print(text, file=sys.stderr)) if arguments.verbose else None
    transport = None
    try:
        transport = UdpTransport(arguments.host, arguments.port)
        session = Session(transport, timeout=arguments.timeout, short_deadline=arguments.deadline,
                          long_deadline=arguments.long_deadline, log=log)
        run(arguments, Device(session, log=log))
    except BridgeError as error:
        print(f"satool: {error}", file=sys.stderr)
        return error.exit_code
    except protocol.ProtocolError as error:
        print(f"satool: {error}", file=sys.stderr)
        return EXIT_USAGE
    except OSError as error:
        print(f"satool: {error}", file=sys.stderr)
        return 1
    finally:
        if transport:
            transport.close()
    return EXIT_OK


if __name__ == "__main__":
    sys.exit(main())
