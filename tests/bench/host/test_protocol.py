# Commands, procedures and scripts against a device stand-in

import pytest

from dlrx_bench import procedures, registers, script
from dlrx_bench.protocol import Device, DeviceError, RESPONSE_CYCLES
from dlrx_bench.transport import LinkError, Transport

from dlrx_bench.trace import decode_read


class FakeDevice(Transport):
    """Answers each command at once from its registers and SDRAM, 40 usb_clk cycles a response."""

    def __init__(self, words=()):
        super().__init__()
        self.registers = {}
        self.words = list(words)
        self.pending = b""
        self.breaks = {}
        self.responses = 0
        self.status = 0
        self.writes = []
        self.reach = True

    def send(self, data):
        opcode, tag = data[0], data[1]
        self.responses += 1
        if opcode == 0xA3:
            first, count = int.from_bytes(data[2:5], "big"), int.from_bytes(data[5:8], "big")
            body = b"".join(word.to_bytes(4, "big") for word in self.words[first:first + count])
            response = bytes([0xB3, tag, self.status, 0]) + count.to_bytes(4, "big")
            if not self.status:
                response += body + bytes([0xBF, tag, 0, 0])
        else:
            address, value = int.from_bytes(data[2:4], "big"), int.from_bytes(data[4:8], "big")
            if opcode == 0xA2:
                self.writes.append((address, value))
                if 0x0C0 <= address < 0x0F8 and self.reach:
                    value = (value & 0x7F) * 0x1_0001
                self.registers[address] = value
                value = 0
            else:
                value = self.registers.get(address, 0)
            response = bytes([opcode + 0x10, tag, self.status, 0]) + value.to_bytes(4, "big")
        self.pending += self.breaks.get(self.responses, lambda response: response)(response)

    def receive(self, count, within):
        self.cycle += min(within, 40 + count)
        taken, self.pending = self.pending[:count], self.pending[count:]
        return taken

    def wait(self, cycles):
        self.cycle += cycles


def test_read_and_field_write():
    fake = FakeDevice()
    device = Device(fake)
    fake.registers[0x0CC] = 0x0040_0040
    assert procedures.read(device, "TRIM[3].reached")[2] == 64
    procedures.write(device, "TRIM[3].code", 70)
    assert fake.writes == [(0x0CC, 0x0040_0046)]
    with pytest.raises(registers.RegisterError, match="read-only"):
        procedures.write(device, "TRIM[3].reached", 1)
    with pytest.raises(registers.RegisterError, match="write-only"):
        procedures.read(device, "DOMAIN_RESET")
    with pytest.raises(registers.RegisterError, match="does not fit"):
        procedures.write(device, "OUTPUT_MODE.mode", 4)


@pytest.mark.parametrize("change, error, message", [
    (lambda response: b"", LinkError, f"stopped answering: no response to read of ID (tag 1) within "
                                      f"{RESPONSE_CYCLES} usb_clk cycles"),
    (lambda response: response[:5], LinkError, "short response to read of ID (tag 1): 5 of 8 bytes"),
    (lambda response: b"\xb2" + response[1:], LinkError, "unexpected response 0xB2 to read of ID"),
    (lambda response: response[:1] + b"\x07" + response[2:], LinkError, "wrong tag 7"),
    (lambda response: response[:2] + b"\x01" + response[3:], DeviceError, "status 1, the domain that serves"),
    (lambda response: response[:3] + b"\x01" + response[4:], LinkError, "byte 3 is 0x01"),
])
def test_broken_register_response(change, error, message):
    fake = FakeDevice()
    fake.registers[0] = 0x444C5258
    fake.breaks[1] = change
    with pytest.raises(error, match=message.replace("(", r"\(").replace(")", r"\)")):
        procedures.read(Device(fake), "ID")


def section(index, payload):
    """Words of a section record with a well-formed 12-byte header and the given payload bytes."""
    data = index.to_bytes(2, "big") + (index % 280).to_bytes(2, "big") + bytes([0x44, 9, 0, 1, 0x0F, 0xFF]) \
        + payload.to_bytes(2, "big") + bytes(range(1, payload + 1))
    length = 2 + (len(data) + 3) // 4
    first = 1 << 30 | len(data) << 16 | length
    data += bytes(4 * (length - 2) - len(data))
    return [first] + [int.from_bytes(data[k:k + 4], "big") for k in range(0, len(data), 4)] \
        + [(index % 280) << 16 | 7]


def records(count):
    """A trace of section records of 5 to 9 words and a symbol record after every fourth."""
    words = []
    for index in range(count):
        words += section(index, 4 * (index % 5) + 1)
        if index % 4 == 3:
            words += [2 << 30 | 6, index << 24 | index, 0x0001_0000, 0, 0, 0]
    return words


def test_streamed_read_resumes_after_whole_records():
    words = records(40)
    fake = FakeDevice(words)
    whole = procedures.trace_read(Device(fake), 0, len(words), 100000, decode_read)
    streamed = procedures.trace_read(Device(FakeDevice(words)), 0, len(words), 16, decode_read)
    assert len(whole["records"]) == 50
    assert streamed["records"] == whole["records"]
    assert len(streamed["reads"]) > len(words) // 16
    assert [read["first_word"] for read in streamed["reads"][1:]] == \
        [read["resume_word"] for read in streamed["reads"][:-1]]


def test_streamed_read_grows_past_a_long_record():
    words = section(99, 140) + records(3)
    result = procedures.trace_read(Device(FakeDevice(words)), 0, len(words), 16, decode_read)
    assert [record["word"] for record in result["records"]] == [0, 40, 46, 53]


def test_trace_read_checks():
    fake = FakeDevice(records(4))
    fake.breaks[1] = lambda response: response[:-10]
    with pytest.raises(LinkError, match="short stream"):
        Device(fake).trace_read(0, 20)
    fake = FakeDevice(records(4))
    fake.breaks[1] = lambda response: response[:-3] + b"\x09\x00\x00"
    with pytest.raises(LinkError, match="wrong tag 9 in the trailer"):
        Device(fake).trace_read(0, 20)
    fake = FakeDevice(records(4))
    fake.status = 1
    with pytest.raises(DeviceError, match="sdram domain is in reset"):
        Device(fake).trace_read(0, 20)


def test_poll_counts_cycles():
    fake = FakeDevice()
    with pytest.raises(DeviceError, match=r"LANE_STATUS.settled still reads 0x0 after 7 reads and 300"):
        procedures.poll(Device(fake), "LANE_STATUS.settled", 1, within=300)
    print(f"poll gave up at cycle {fake.cycle}")
    assert 300 <= fake.cycle < 400


def test_trim_writes_in_order():
    fake = FakeDevice()
    fake.registers[0x080] = 0x12
    with pytest.raises(DeviceError, match="LANE_STATUS.mode still reads 0x2"):
        procedures.trim(Device(fake), 2, {3: 80, 0: 1})
    assert fake.writes == [(0x03C, 2), (0x0C0, 1), (0x0CC, 80), (0x03C, 0)]
    fake = FakeDevice()
    fake.registers[0x080] = 0x12
    fake.reach = False
    with pytest.raises(DeviceError, match="TRIM\\[3\\] reads 0x00000050: the pair reached 0, not 80"):
        procedures.trim(Device(fake), 2, {3: 80})


def test_script_parse_and_run(tmp_path):
    text = ("# export of a case\nwrite GAIN[0][1] 0x2D412D41 before strobe 1\n"
            "write PHASE[2] 16384 before frame 1 3\nread GAIN[0][1] 0x2D412D41\n"
            "read LANE_STATUS 0x10 0x13   # settled\npoll TRACE_STATUS 4 4 within 500\nwait 100\n")
    actions = script.parse(text)
    assert [action.kind for action in actions] == ["write", "write", "read", "read", "poll", "wait"]
    fake = FakeDevice()
    fake.registers[0x080] = 0x30
    fake.registers[0x028] = 4
    script.run(Device(fake), actions)
    assert fake.writes == [(0x044, 0x2D412D41), (0x108, 16384)]
    fake.registers[0x044] = 1
    with pytest.raises(DeviceError, match="script:4: GAIN\\[0\\]\\[1\\] reads 0x1, expected 0x2D412D41"):
        script.run(Device(fake), actions[2:])


@pytest.mark.parametrize("line, message", [
    ("writ ID 1", "cannot parse"),
    ("write NOPE 1", "no register or counter is named NOPE"),
    ("write T_GUARD 1200 before strobe", "before strobe K"),
    ("read ID 0xZZ", "not a decimal or 0x hex value"),
    ("poll LANE_STATUS 1 within", "cannot parse"),
    ("wait 99999999999", "does not fit in 32 bits"),
])
def test_script_errors(line, message):
    with pytest.raises(script.ScriptError, match=message):
        script.parse(f"wait 1\n{line}\n", "case.txt")


def test_undecodable_trace_stops():
    words = records(3) + [0x0000_1234] + records(2)
    with pytest.raises(DeviceError, match="the trace read from word 0 does not decode"):
        procedures.trace_read(Device(FakeDevice(words)), 0, len(words), 100000, decode_read)
