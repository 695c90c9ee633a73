# Trace records and trace read responses for the decoder tests

import random

SECTION, SYMBOL = 1, 2
OUTCOMES = ["accepted", "late", "early", "not_accepting", "malformed"]
READ_TRACE = 0xA3
TRAILER = 0xBF


def first_word(kind, port, section_bytes, length):
    return (kind << 30) | (port << 28) | (section_bytes << 16) | length


def decision_word(outcome, code, symbol, cycles):
    return (OUTCOMES.index(outcome) << 29) | (code << 25) | (symbol << 16) | cycles


class Record:
    """Words of one record and the fields that the decoder must report for it."""

    def __init__(self, words, fields):
        self.words = words
        self.fields = fields

    def __len__(self):
        return len(self.words)


def section_record(port, data, outcome="accepted", code=0, symbol=0, cycles=0):
    padded = bytes(data) + bytes(-len(data) % 4)
    length = 2 + len(padded) // 4
    words = [first_word(SECTION, port, len(data), length)]
    words += [int.from_bytes(padded[at:at + 4], "big") for at in range(0, len(padded), 4)]
    words.append(decision_word(outcome, code, symbol, cycles))
    fields = {"type": "section", "port": port, "section_bytes": len(data), "length": length,
              "bytes": bytes(data).hex(), "outcome": outcome, "code": code, "symbol": symbol,
              "cycles": cycles}
    return Record(words, fields)


def symbol_record(sequence, symbol, accepted, dropped):
    words = [first_word(SYMBOL, 0, 0, 6), (sequence << 24) | symbol]
    words += [(accepted[port] << 16) | dropped[port] for port in range(4)]
    fields = {"type": "symbol", "sequence": sequence, "symbol": symbol, "accepted": list(accepted),
              "dropped": list(dropped)}
    return Record(words, fields)


def section_header(symbol=0, layer=0, priority=0, method=1, width=9, start=0, count=1, mask=0xFFF,
                   payload_length=None, section_id=0x1234):
    if payload_length is None:
        carried = bin(mask).count("1")
        payload_length = count * (1 + (2 * width * carried + 7) // 8)
    return (section_id.to_bytes(2, "big") + symbol.to_bytes(2, "big")
            + bytes([(layer << 6) | (priority << 4) | (method << 2), width, start, count])
            + mask.to_bytes(2, "big") + payload_length.to_bytes(2, "big"))


def section(blocks, seed, width=9, mask=0xFFF, **fields):
    """Header and payload of a well-formed section, whose words never look like a first word."""
    header = section_header(count=blocks, width=width, mask=mask, **fields)
    generator = random.Random(seed)
    payload = bytearray(generator.randrange(256) for _ in range(int.from_bytes(header[10:12], "big")))
    data = bytearray(header) + payload

    # Clear bits 31:30 of every word of the record, as layer 0 does in the header.
    for at in range(0, len(data), 4):
        data[at] &= 0x3F
    return bytes(data)


def response(words, tag=0x5C, status=0, stream_status=0, command=READ_TRACE + 0x10, count=None,
             trailer=None):
    """Bytes of a trace read response as they come over the bus."""
    count = len(words) if count is None else count
    header = bytes([command, tag, status, 0]) + count.to_bytes(4, "big")
    if status != 0:
        return header
    body = b"".join(word.to_bytes(4, "big") for word in words)
    return header + body + (trailer if trailer is not None else bytes([TRAILER, tag, stream_status, 0]))


def stream(records):
    words = []
    starts = []
    for record in records:
        starts.append(len(words))
        words += record.words
    return words, starts


def record_length(word):
    """Length of the record that a first word starts, or None when the word cannot start one."""
    kind, port, count, length = word >> 30, (word >> 28) & 3, (word >> 16) & 0xFFF, word & 0xFFF
    if word & 0xF000:
        return None
    if kind == SECTION and length == 2 + (count + 3) // 4:
        return length
    if kind == SYMBOL and port == 0 and count == 0 and length == 6:
        return length
    return None


def record_fields(words, at):
    """Fields of the whole record at a word, as the decoder must report them."""
    first = words[at]
    if first >> 30 == SYMBOL:
        counts = words[at + 2:at + 6]
        return {"type": "symbol", "sequence": words[at + 1] >> 24, "symbol": words[at + 1] & 0x1FF,
                "accepted": [count >> 16 for count in counts], "dropped": [count & 0xFFFF for count in counts]}
    count, length = (first >> 16) & 0xFFF, first & 0xFFF
    data = b"".join(word.to_bytes(4, "big") for word in words[at + 1:at + length - 1])[:count]
    decision = words[at + length - 1]
    return {"type": "section", "port": (first >> 28) & 3, "section_bytes": count, "length": length,
            "bytes": data.hex(), "outcome": OUTCOMES[decision >> 29], "code": (decision >> 25) & 0xF,
            "symbol": (decision >> 16) & 0x1FF, "cycles": decision & 0xFFFF}


def record_starts(words):
    """First word of every record in words that a capture wrote from word 0."""
    starts = []
    at = 0
    while at < len(words):
        length = record_length(words[at])
        if length is None:
            raise ValueError(f"word {at}: {words[at]:08X} starts no record")
        starts.append(at)
        at += length
    return starts
