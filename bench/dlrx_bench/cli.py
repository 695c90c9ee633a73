# Host program command line

import argparse
import json
import sys
from pathlib import Path

from . import procedures, registers, script
from .protocol import DeviceError
from .registers import RegisterError
from .transport import LinkError, open_transport

EXIT_DONE = 0
EXIT_DEVICE = 1
EXIT_USAGE = 2
EXIT_LINK = 3


class UsageError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise UsageError(message)


def build_parser():
    parser = Parser(prog="python3 -m dlrx_bench", description="Host program of the downlink U-plane receiver.")
    link = parser.add_mutually_exclusive_group()
    link.add_argument("--sim", nargs=2, metavar=("PIPE_IN", "PIPE_OUT"),
                      help="lock step with the top-level testbench over two named pipes")
    link.add_argument("--ftdi", nargs="?", const="", metavar="DEVICE",
                      help="the board's USB bridge through libftdi1 (the default), optionally by libftdi "
                           "device string such as s:0x0403:0x6014:SERIAL")
    parser.add_argument("--log", type=Path, help="append every byte moved, with its usb_clk cycle, to this file")
    commands = parser.add_subparsers(dest="command", required=True, parser_class=Parser)

    command = commands.add_parser("read", help="read a register, field or counter")
    command.add_argument("name")
    command = commands.add_parser("write", help="write a register or field")
    command.add_argument("name")
    command.add_argument("value")
    command = commands.add_parser("dump", help="read every counter and the status registers")
    command.add_argument("--json", type=Path)
    command = commands.add_parser("reset", help="reset domains with DOMAIN_RESET and wait until they are back")
    command.add_argument("domains", nargs="+", metavar="DOMAIN")
    command = commands.add_parser("trim", help="the lane trim procedure")
    command.add_argument("--mode", type=int, choices=(2, 3), default=2)
    command.add_argument("codes", nargs="+", metavar="PAIR=CODE")
    command = commands.add_parser("trace", help="trace capture and trace reads")
    trace = command.add_subparsers(dest="action", required=True, parser_class=Parser)
    action = trace.add_parser("setup")
    action.add_argument("--port", type=int, default=0)
    trace.add_parser("start")
    trace.add_parser("stop")
    action = trace.add_parser("read")
    action.add_argument("first", type=int)
    action.add_argument("count", help="number of words, or 'all' for every word up to TRACE_WORDS")
    action.add_argument("--json", type=Path)
    action.add_argument("--chunk", type=int, default=procedures.TRACE_CHUNK_WORDS,
                        help="words per read command")
    command = commands.add_parser("run", help="run a host-program script")
    command.add_argument("script", type=Path)
    commands.add_parser("finish", help="end a simulation session")
    return parser


def plain_ftdi(argv):
    """Take a command name right after --ftdi as the command, not as the device."""
    commands = ("read", "write", "dump", "reset", "trim", "trace", "run", "finish")
    for index, item in enumerate(argv[:-1]):
        if item == "--ftdi" and argv[index + 1] in commands:
            return argv[:index] + ["--ftdi="] + argv[index + 1:]
    return argv


def trim_codes(items):
    codes = {}
    for item in items:
        pair, _, code = item.partition("=")
        try:
            codes[int(pair)] = int(code, 0)
        except ValueError:
            raise UsageError(f"'{item}' is not PAIR=CODE") from None
    return codes


def check(args):
    """Refuse a bad name, value, domain or script before the link is opened."""
    if args.command in ("read", "write"):
        registers.resolve(args.name)
    if args.command == "write":
        procedures.parse_value(args.value)
    elif args.command == "trim":
        trim_codes(args.codes)
    elif args.command == "reset":
        unknown = [name for name in args.domains if name not in procedures.DOMAINS]
        if unknown:
            raise UsageError(f"unknown domain {' '.join(unknown)}; domains are {', '.join(procedures.DOMAINS)} "
                             f"(the usb domain has no reset bit)")
    elif args.command == "run":
        try:
            script.parse(args.script.read_text(), str(args.script))
        except OSError as error:
            raise UsageError(f"cannot read {args.script}: {error.strerror}") from None


def execute(device, args):
    show = procedures.report
    if args.command == "read":
        target, word, value = procedures.read(device, args.name)
        fields = registers.describe(target, word) if target.field is None else ""
        show(f"{target.name} = 0x{value:08X} ({value}){'  ' + fields if fields else ''}")
    elif args.command == "write":
        target, word = procedures.write(device, args.name, procedures.parse_value(args.value))
        show(f"{target.name} written, register 0x{target.address:03X} = 0x{word:08X}")
    elif args.command == "dump":
        values = procedures.dump(device)
        for name, value in values:
            show(f"{name:32s} {value}")
        if args.json:
            args.json.write_text(json.dumps(dict(values), indent=1) + "\n")
    elif args.command == "reset":
        procedures.reset(device, args.domains)
    elif args.command == "trim":
        procedures.trim(device, args.mode, trim_codes(args.codes))
    elif args.command == "trace":
        if args.action == "setup":
            procedures.trace_setup(device, args.port)
        elif args.action == "start":
            procedures.trace_start(device)
        elif args.action == "stop":
            procedures.trace_stop(device)
        else:
            if args.count == "all":
                count = procedures.read(device, "TRACE_WORDS")[2] - args.first
            else:
                count = procedures.parse_value(args.count)
            result = procedures.trace_read(device, args.first, count, args.chunk)
            for record in result["records"]:
                show(procedures.record_text(record))
            show(f"trace: {len(result['records'])} records in words {args.first} to {args.first + count - 1}, "
                 f"last whole record ends before word {result['resume_word']}")
            if args.json:
                args.json.write_text(json.dumps(result, indent=1) + "\n")
    elif args.command == "run":
        try:
            text = args.script.read_text()
        except OSError as error:
            raise UsageError(f"cannot read {args.script}: {error.strerror}") from None
        script.run(device, script.parse(text, str(args.script)), str(args.script))
    elif args.command == "finish":
        if not hasattr(device.transport, "finish"):
            raise UsageError("finish ends a simulation session and needs --sim")
        device.transport.finish()


def main(argv=None):
    from .protocol import Device

    transport = None
    log = None
    try:
        args = build_parser().parse_args(plain_ftdi(sys.argv[1:] if argv is None else list(argv)))
        check(args)
        if args.log:
            log = args.log.open("a")
        transport = open_transport(args.sim, args.ftdi, log)
        execute(Device(transport), args)
        code = EXIT_DONE
    except (UsageError, RegisterError, script.ScriptError) as error:
        print(f"dlrx_bench: {error}", file=sys.stderr)
        code = EXIT_USAGE
    except DeviceError as error:
        print(f"dlrx_bench: {error}", file=sys.stderr)
        code = EXIT_DEVICE
    except LinkError as error:
        print(f"dlrx_bench: {error}", file=sys.stderr)
        code = EXIT_LINK
    finally:
        if transport:
            transport.close()
        if log:
            log.close()
    return code
