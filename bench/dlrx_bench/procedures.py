# Register access by name and the bench procedures

from . import registers
from .protocol import DeviceError, SDRAM_WORDS
from .registers import RegisterError

# Waits in usb_clk cycles (60 MHz)

# A mode change waits for the symbol in flight: at most the 760 sclk cycles of
# latency and 2,177 words of two sclk cycles (34.1 us, 2,046 cycles), plus the
# crossings and the poll reads around it.
MODE_APPLY_CYCLES = 2_400

# A move across the whole range is 127 taps of 93.3 ns (11.9 us, 712 cycles),
# and every pair moves at once.
SETTLE_CYCLES = 900

# DOMAIN_RESET pulses 17 + 64 core cycles after the write (1.62 us, 98
# cycles). A second write within 80 core cycles of the first is ignored, so
# every reset request waits for this much.
RESET_PULSE_CYCLES = 100

# After the core reset the grid store is cleared within 512 core cycles, and
# after an sdram reset the SDRAM takes 200 us to initialize.
CORE_READY_CYCLES = 1_200
SDRAM_READY_CYCLES = 13_000

# The lvds clock sequence stops lvds_sclk for about 1.4 us.
LVDS_RESTART_CYCLES = 200

# A stopped capture completes its last record and writes out the 4,096 words
# of the capture FIFO.
TRACE_STOP_CYCLES = 3_000

TRACE_CHUNK_WORDS = 4_096

DOMAINS = {"core": 8, "lvds": 5, "sdram": 6, "tx": 4, "rx0": 0, "rx1": 1, "rx2": 2, "rx3": 3}
MODES = {0: "normal", 1: "idle", 2: "clock pattern", 3: "PRBS7"}


def report(text):
    print(text, flush=True)


def parse_value(text):
    try:
        value = int(text, 0)
    except ValueError:
        raise RegisterError(f"'{text}' is not a decimal or 0x hex value") from None
    if not 0 <= value <= 0xFFFF_FFFF:
        raise RegisterError(f"{text} does not fit in 32 bits")
    return value


def read(device, name):
    """(target, register word, value of the name): the field's value for a field name."""
    target = registers.resolve(name) if isinstance(name, str) else name
    if not target.readable:
        raise RegisterError(f"{target.name} is write-only")
    word = device.read(target.address, target.name)
    value = target.field.extract(word) if target.field else word
    return target, word, value


def write(device, name, value):
    """Write a register, or a field after reading its register."""
    target = registers.resolve(name) if isinstance(name, str) else name
    if not target.writable:
        raise RegisterError(f"{target.name} is read-only")
    if target.field:
        word = device.read(target.address, target.register.name)
        value = target.field.insert(word, value)
    device.write(target.address, value, target.name)
    return target, value


def poll(device, name, expected, mask=0xFFFF_FFFF, within=0):
    """Read until the value under the mask is the expected one, for at most within usb_clk cycles."""
    target = registers.resolve(name) if isinstance(name, str) else name
    transport = device.transport
    deadline = transport.cycle + within + transport.allowance
    reads = 0
    while True:
        _, _, value = read(device, target)
        reads += 1
        if value & mask == expected & mask:
            return value
        if transport.cycle >= deadline:
            raise DeviceError(f"{target.name} still reads 0x{value:X} after {reads} reads and "
                              f"{within} usb_clk cycles, expected 0x{expected:X} under mask 0x{mask:X}")


def dump(device):
    """Every counter and the status registers, as (name, value) in address order."""
    names = ["STATUS", "TRACE_STATUS", "TRACE_WORDS", "LANE_STATUS", "OUTPUT_MODE"] + registers.counter_names()
    return [(name, read(device, name)[2]) for name in names]


def reset(device, domains):
    """Reset the named domains with one DOMAIN_RESET write and wait until they are back."""
    unknown = [name for name in domains if name not in DOMAINS]
    if unknown or not domains:
        raise RegisterError(f"reset takes domains from {', '.join(DOMAINS)}, not {' '.join(unknown) or 'none'}"
                            f" (the usb domain has no reset bit)")
    bits = sum(1 << DOMAINS[name] for name in set(domains))
    device.write(registers.resolve("DOMAIN_RESET").address, bits, "DOMAIN_RESET")
    report(f"reset: DOMAIN_RESET 0x{bits:03X} written, waiting {RESET_PULSE_CYCLES} usb_clk cycles for the pulse")
    device.transport.wait(RESET_PULSE_CYCLES)
    if "lvds" in domains:
        device.transport.wait(LVDS_RESTART_CYCLES)
    if "core" in domains:
        # A command in the first cycles after the release can still get status 1
        deadline = device.transport.cycle + CORE_READY_CYCLES + device.transport.allowance
        while True:
            try:
                poll(device, "STATUS.store_ready", 1, within=max(0, deadline - device.transport.cycle))
                break
            except DeviceError as error:
                if "status 1" not in str(error) or device.transport.cycle >= deadline:
                    raise
        report("reset: core back, grid store ready")
    if "sdram" in domains:
        poll(device, "TRACE_STATUS.ready", 1, within=SDRAM_READY_CYCLES)
        report("reset: SDRAM initialized")


def trim(device, mode, codes):
    """The lane trim procedure of the specification; codes maps pair to code."""
    if mode not in (2, 3):
        raise RegisterError(f"trim takes mode 2 (clock pattern) or 3 (PRBS7), not {mode}")
    for pair, code in codes.items():
        if not 0 <= pair < registers.PAIRS or not 0 <= code <= 127:
            raise RegisterError(f"pair {pair} code {code}: pairs are 0 to 13 and codes 0 to 127")

    transport = device.transport

    # enter the test mode
    write(device, "OUTPUT_MODE", mode)
    report(f"trim: OUTPUT_MODE {mode} ({MODES[mode]}) written, waiting for the framer to apply it")
    started = transport.cycle
    poll(device, "LANE_STATUS.mode", mode, within=MODE_APPLY_CYCLES)
    report(f"trim: {MODES[mode]} applied after {transport.cycle - started} usb_clk cycles")

    # move the pairs
    for pair, code in sorted(codes.items()):
        write(device, f"TRIM[{pair}]", code)
    report(f"trim: {len(codes)} codes written, waiting until every pair has settled")
    started = transport.cycle
    poll(device, "LANE_STATUS.settled", 1, within=SETTLE_CYCLES)
    for pair, code in sorted(codes.items()):
        _, word, _ = read(device, f"TRIM[{pair}]")
        target = registers.resolve(f"TRIM[{pair}].reached")
        if target.field.extract(word) != code:
            raise DeviceError(f"TRIM[{pair}] reads 0x{word:08X}: the pair reached {target.field.extract(word)}, "
                              f"not {code}, although LANE_STATUS shows every pair settled")
    report(f"trim: every pair settled at its code after {transport.cycle - started} usb_clk cycles")

    # back to normal output
    write(device, "OUTPUT_MODE", 0)
    started = transport.cycle
    poll(device, "LANE_STATUS.mode", 0, within=MODE_APPLY_CYCLES)
    report(f"trim: normal output applied after {transport.cycle - started} usb_clk cycles")


def trace_setup(device, port):
    if not 0 <= port < registers.PORTS:
        raise RegisterError(f"the traced port is 0 to 3, not {port}")
    _, status, _ = read(device, "TRACE_STATUS")
    fields = registers.resolve("TRACE_STATUS").register
    if not fields.field("ready").extract(status):
        raise DeviceError(f"TRACE_STATUS reads 0x{status:X}: the SDRAM is not ready")
    if fields.field("running").extract(status):
        raise DeviceError(f"TRACE_STATUS reads 0x{status:X}: a capture is running, stop it first")
    device.write(registers.resolve("TRACE_CONTROL").address, port << 4, "TRACE_CONTROL")
    report(f"trace: port {port} selected, capture stopped")


def trace_start(device):
    write(device, "TRACE_CONTROL.enable", 1)
    report("trace: capture enabled")


def trace_stop(device):
    """Stop the capture and wait until it has drained; returns TRACE_WORDS."""
    write(device, "TRACE_CONTROL.enable", 0)
    poll(device, "TRACE_STATUS.running", 0, within=TRACE_STOP_CYCLES)
    words = read(device, "TRACE_WORDS")[2]
    _, status, _ = read(device, "TRACE_STATUS")
    full = registers.resolve("TRACE_STATUS.full").field.extract(status)
    report(f"trace: capture stopped with {words} words{' (SDRAM full)' if full else ''}")
    return words


def trace_read(device, first, count, chunk=TRACE_CHUNK_WORDS, decode=None):
    """Stream count words from first, each read resuming after the last whole record of the one before.

    Returns {"first_word", "words", "reads": [decoded responses], "records": [...], "resume_word"}."""
    if decode is None:
        from .trace import decode_read as decode
    if first < 0 or count < 0 or first + count > SDRAM_WORDS:
        raise RegisterError(f"words {first} to {first + count} lie outside the SDRAM's {SDRAM_WORDS} words")
    end = first + count
    word = first
    size = max(1, chunk)
    reads = []
    records = []
    while word < end:
        length = min(size, end - word)
        data = device.trace_read(word, length)
        try:
            decoded = decode(data, word)
        except ValueError as error:
            raise DeviceError(f"the trace read from word {word} does not decode: {error}") from None
        reads.append(decoded)
        trailer = decoded.get("trailer") or {}
        if trailer.get("stream_status"):
            raise DeviceError(f"the trace read from word {word} ended with stream status "
                              f"{trailer['stream_status']}: {trailer.get('reason')}")
        fresh = [record for record in decoded["records"] if not records or record["word"] > records[-1]["word"]]
        records += fresh
        resume = decoded["resume_word"]
        if word + length >= end:
            word = end
        elif resume > word:
            word = resume
        elif size < TRACE_CHUNK_WORDS:
            # a record longer than the chunk: read it whole
            size = TRACE_CHUNK_WORDS
        else:
            raise DeviceError(f"no whole record in words {word} to {word + length - 1}")
        report(f"trace: read {length} words from word {reads[-1]['first_word']}, {len(fresh)} records, "
               f"next word {word}")
    resume = reads[-1]["resume_word"] if reads else first
    return {"first_word": first, "words": count, "reads": reads, "records": records, "resume_word": resume}


def record_text(record):
    """One line of text for a decoded record."""
    if record["type"] == "symbol":
        return (f"{record['word']:8d} symbol  sequence {record['sequence']} symbol {record['symbol']} "
                f"accepted {'/'.join(map(str, record['accepted']))} dropped {'/'.join(map(str, record['dropped']))}")
    return (f"{record['word']:8d} section port {record['port']} bytes {record['section_bytes']} "
            f"length {record['length']} {record['outcome']} code {record['code']} symbol {record['symbol']} "
            f"cycles {record['cycles']} data {record['bytes'][:32]}{'...' if len(record['bytes']) > 32 else ''}")
