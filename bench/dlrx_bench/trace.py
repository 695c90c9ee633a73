# Trace read decoder

import argparse
import json
import sys

RESPONSE = 0xB3
TRAILER = 0xBF
HEADER_BYTES = 8
TRAILER_BYTES = 4

SECTION = 1
SYMBOL = 2
SYMBOL_WORDS = 6
SECTION_HEADER_BYTES = 12
MAX_SECTION_BYTES = 1496
# A leading partial record is shorter than the longest record, that of a section of 1,496 bytes
MAX_RECORD_WORDS = 2 + MAX_SECTION_BYTES // 4
SYMBOLS = 280
NO_SYMBOL = 511

OUTCOMES = ("accepted", "late", "early", "not_accepting", "malformed")
MALFORMED = 4
STATUS_TEXT = {0: "done", 1: "the sdram domain is in reset or not initialized",
               3: "the range passes word 8,388,608"}
STREAM_REASONS = ((1, "sdram reset"), (2, "byte out of order"))
SDRAM_RESET = 1


class TraceError(ValueError):
    """A response that is malformed or a record that does not parse where a whole one is due.

    result holds what was decoded up to the fault.
    """

    def __init__(self, message, result=None):
        super().__init__(message)
        self.result = result


# words of a record

def first_word_problem(word):
    """Why a word cannot begin a record, or None."""
    kind = word >> 30
    port = word >> 28 & 3
    section_bytes = word >> 16 & 0xFFF
    length = word & 0xFFF
    if word >> 12 & 0xF:
        return f"reserved bits 15:12 are 0x{word >> 12 & 0xF:X}"
    if kind == SYMBOL:
        if port or section_bytes or length != SYMBOL_WORDS:
            return (f"a symbol record must have port 0, 0 section bytes and length 6, "
                    f"not {port}, {section_bytes} and {length}")
        return None
    if kind == SECTION:
        if section_bytes > MAX_SECTION_BYTES:
            return f"{section_bytes} section bytes are more than {MAX_SECTION_BYTES}"
        if length != 2 + (section_bytes + 3) // 4:
            return f"length {length} does not fit {section_bytes} section bytes"
        return None
    return f"type {kind} is neither 1 (section) nor 2 (symbol)"


def _symbol_valid(symbol):
    return symbol < SYMBOLS or symbol == NO_SYMBOL


def section_header(data):
    """Fields of the section header, from its 12 bytes."""
    byte4 = data[4]
    return {"section_id": int.from_bytes(data[0:2], "big"),
            "symbol_number": int.from_bytes(data[2:4], "big"),
            "layer": byte4 >> 6,
            "priority": byte4 >> 4 & 3,
            "method": byte4 >> 2 & 3,
            "width": data[5],
            "start_block": data[6],
            "block_count": data[7],
            "re_mask": int.from_bytes(data[8:10], "big") & 0xFFF,
            "payload_length": int.from_bytes(data[10:12], "big")}


def _section_record(words, word):
    first = words[0]
    section_bytes = first >> 16 & 0xFFF
    packed = b"".join(value.to_bytes(4, "big") for value in words[1:-1])
    data = packed[:section_bytes]
    decision = words[-1]
    outcome = decision >> 29
    code = decision >> 25 & 0xF
    symbol = decision >> 16 & 0x1FF

    # check the decision word against the bytes that the record holds
    if any(packed[section_bytes:]):
        return None, "the padding bytes of the last data word are not 0"
    if outcome >= len(OUTCOMES):
        return None, f"outcome {outcome} in the decision word 0x{decision:08X} is above 4"
    if not _symbol_valid(symbol):
        return None, f"symbol {symbol} in the decision word 0x{decision:08X} is neither below 280 nor 511"
    if outcome == MALFORMED:
        if not 1 <= code <= 11:
            return None, f"malformed code {code} is not 1 to 11"
        if code <= 2 and section_bytes:
            return None, f"a frame dropped for code {code} leaves no section bytes, the record has {section_bytes}"
        if code == 3 and not 0 < section_bytes < SECTION_HEADER_BYTES:
            return None, f"a section of code 3 leaves 1 to 11 bytes, the record has {section_bytes}"
        if code >= 4 and section_bytes != SECTION_HEADER_BYTES:
            return None, f"a section of code {code} leaves its 12 header bytes, the record has {section_bytes}"
    else:
        if code:
            return None, f"malformed code {code} with outcome {OUTCOMES[outcome]}"
        if section_bytes < SECTION_HEADER_BYTES:
            return None, f"a well-formed section has 12 bytes or more, the record has {section_bytes}"
        declared = int.from_bytes(data[10:12], "big")
        if section_bytes != SECTION_HEADER_BYTES + declared:
            return None, (f"{section_bytes} section bytes differ from the header and its payload length "
                          f"of {declared}")

    record = {"word": word, "type": "section", "port": first >> 28 & 3, "section_bytes": section_bytes,
              "length": len(words), "bytes": data.hex(),
              "header": section_header(data) if section_bytes >= SECTION_HEADER_BYTES else None,
              "outcome": OUTCOMES[outcome], "code": code, "symbol": symbol, "cycles": decision & 0xFFFF}
    return record, None


def _symbol_record(words, word):
    summary = words[1]
    symbol = summary & 0x1FF
    if summary & 0x00FFFE00:
        return None, f"bits 23:9 of word 1 (0x{summary:08X}) are not 0"
    if not _symbol_valid(symbol):
        return None, f"symbol {symbol} is neither below 280 nor 511"
    record = {"word": word, "type": "symbol", "length": SYMBOL_WORDS, "sequence": summary >> 24,
              "symbol": symbol, "accepted": [value >> 16 for value in words[2:6]],
              "dropped": [value & 0xFFFF for value in words[2:6]]}
    return record, None


def parse_record(words, word):
    """(record, None) for the whole record in words, or (None, why it does not parse)."""
    problem = first_word_problem(words[0])
    if problem:
        return None, problem
    if words[0] >> 30 == SYMBOL:
        return _symbol_record(words, word)
    return _section_record(words, word)


# records of a run of words

def _walk(words, start, end, first_word):
    """Records from start until end: (records, position of the first word not in a whole record, problem)."""
    records = []
    position = start
    while position < end:
        problem = first_word_problem(words[position])
        if problem:
            return records, position, problem
        length = words[position] & 0xFFF
        if position + length > end:
            return records, position, None
        record, problem = parse_record(words[position:position + length], first_word + position)
        if problem:
            return records, position, problem
        records.append(record)
        position += length
    return records, position, None


def find_boundary(words, end, first_word=0):
    """First record boundary of a read that may start inside a record.

    The boundary is the lowest offset below the longest record's length from
    which every record parses up to the end, the last one possibly cut.
    Returns (offset, records, stop, problem). problem is None for a boundary.
    Otherwise it is the fault of the candidate that parsed a whole record
    before the boundary, or, when there is no boundary, of the one that
    parsed furthest. Returns None when no word there can begin a record.
    """
    furthest = None
    for offset in range(min(end, MAX_RECORD_WORDS)):
        if first_word_problem(words[offset]):
            continue
        records, stop, problem = _walk(words, offset, end, first_word)
        if problem is None:
            return offset, records, stop, None

        # The words before the boundary are the tail of one record, so they
        # cannot hold a whole record. One that parses there marks a fault after it.
        if records:
            return offset, records, stop, problem
        if furthest is None or stop > furthest[2]:
            furthest = offset, records, stop, problem
    return furthest


def _words(data):
    return [int.from_bytes(data[k:k + 4], "big") for k in range(0, len(data) - 3, 4)]


def _trailer(data, tag):
    trailer = data[-TRAILER_BYTES:]
    if trailer[0] != TRAILER:
        return None, f"trailer byte 0 is 0x{trailer[0]:02X}, not 0xBF"
    if trailer[1] != tag:
        return None, f"trailer tag 0x{trailer[1]:02X} differs from the header's 0x{tag:02X}"
    if trailer[3] != 0:
        return None, f"trailer byte 3 is 0x{trailer[3]:02X}, not 0"
    status = trailer[2]
    if status & ~3:
        return None, f"stream status 0x{status:02X} has bits above bit 1 set"
    reasons = [text for bit, text in STREAM_REASONS if status & bit]
    return {"stream_status": status, "reason": ", ".join(reasons) if reasons else None}, None


def decode_read(data: bytes, first_word: int, aligned=None) -> dict:
    """Decode the bytes of one trace read response.

    first_word is the SDRAM word that the read asked for first. A read from
    word 0, or with aligned set, starts at a record; any other read may start
    inside one. Raises TraceError on a malformed response or on a record that
    does not parse where a whole one is due.
    """
    if aligned is None:
        aligned = first_word == 0
    result = {"status": None, "tag": None, "first_word": first_word, "words": 0, "trailer": None,
              "leading_partial": None, "cut_tail": None, "zero_tail": None, "resume_word": first_word,
              "records": []}

    # response header
    if len(data) < HEADER_BYTES:
        raise TraceError(f"the response has {len(data)} bytes, fewer than the 8 of its header", result)
    if data[0] != RESPONSE:
        raise TraceError(f"response byte 0 is 0x{data[0]:02X}, not 0xB3", result)
    tag = data[1]
    status = data[2]
    count = int.from_bytes(data[4:8], "big")
    result.update(status=status, tag=tag, words=count)
    if data[3] != 0:
        raise TraceError(f"response byte 3 is 0x{data[3]:02X}, not 0", result)
    if status not in STATUS_TEXT:
        raise TraceError(f"response status {status} is not one of a trace read", result)
    if status != 0:
        if count or len(data) != HEADER_BYTES:
            raise TraceError(f"a response of status {status} is the 8-byte header with a count of 0, this one "
                             f"has a count of {count} and {len(data)} bytes", result)
        return result

    # trailer first, so that the words are read knowing why a stream was cut
    expected = HEADER_BYTES + 4 * count + TRAILER_BYTES
    if len(data) != expected:
        raise TraceError(f"a stream of {count} words is {expected} bytes with header and trailer, "
                         f"the response has {len(data)}", result)
    trailer, problem = _trailer(data, tag)
    if problem:
        raise TraceError(problem, result)
    result["trailer"] = trailer
    words = _words(data[HEADER_BYTES:HEADER_BYTES + 4 * count])

    # After an sdram reset the rest of the stream is zero words. The last
    # nonzero word bounds the words known to be real.
    end = count
    if trailer["stream_status"] & SDRAM_RESET:
        while end > 0 and words[end - 1] == 0:
            end -= 1
        if end < count:
            result["zero_tail"] = {"word": first_word + end, "words": count - end}

    # first record boundary, then the whole records and the cut tail
    if aligned or not end:
        records, stop, problem = _walk(words, 0, end, first_word)
    else:
        found = find_boundary(words, end, first_word)
        if found is None and end >= MAX_RECORD_WORDS:
            raise TraceError(f"no record can begin in words {first_word} to "
                             f"{first_word + MAX_RECORD_WORDS - 1}, where the first must lie", result)

        # A read shorter than the longest record may lie inside one
        start, records, stop, problem = found or (end, [], end, None)
        if start:
            result["leading_partial"] = {"word": first_word, "words": start}
    result["records"] = records
    if records:
        result["resume_word"] = first_word + stop
    if problem:
        why = f" (stream status {trailer['stream_status']}: {trailer['reason']})" if trailer["reason"] else ""
        raise TraceError(f"word {first_word + stop} (0x{words[stop]:08X}) does not parse where a record is due: "
                         f"{problem}{why}", result)
    if stop < end:
        result["cut_tail"] = {"word": first_word + stop, "words": end - stop}
    return result


# text

def _header_text(header):
    return (f"id 0x{header['section_id']:04X}  symbol {header['symbol_number']}  layer {header['layer']}  "
            f"priority {header['priority']}  method {header['method']}  width {header['width']}  "
            f"blocks {header['start_block']}+{header['block_count']}  mask 0x{header['re_mask']:03X}  "
            f"payload {header['payload_length']}")


def record_lines(record, all_bytes=False):
    if record["type"] == "symbol":
        counts = "  ".join(f"{a}/{d}" for a, d in zip(record["accepted"], record["dropped"]))
        return [f"word {record['word']:8d}  symbol   sequence {record['sequence']:3d}  symbol {record['symbol']:3d}  "
                f"accepted/dropped by port {counts}"]
    code = f" {record['code']}" if record["outcome"] == "malformed" else ""
    lines = [f"word {record['word']:8d}  section  port {record['port']}  {record['section_bytes']:4d} bytes  "
             f"{record['length']:3d} words  {record['outcome']}{code}  symbol {record['symbol']}  "
             f"cycles {record['cycles']}"]
    if record["header"]:
        lines.append("               header " + _header_text(record["header"]))
    text = record["bytes"].upper()
    shown = text if all_bytes else text[:64]
    for k in range(0, len(shown), 64):
        lines.append("               bytes  " + " ".join(shown[j:j + 8] for j in range(k, min(k + 64, len(shown)), 8)))
    if len(shown) < len(text):
        lines.append(f"               ... {(len(text) - len(shown)) // 2} bytes more")
    return lines


def result_lines(result, all_bytes=False):
    status = result["status"]
    lines = [f"trace read tag {result['tag']}, status {status} ({STATUS_TEXT.get(status, 'unknown')}), "
             f"{result['words']} words from word {result['first_word']}"]
    trailer = result["trailer"]
    if trailer:
        reason = f" ({trailer['reason']})" if trailer["reason"] else ""
        lines.append(f"stream status {trailer['stream_status']}{reason}")
    partial = result["leading_partial"]
    if partial:
        lines.append(f"leading partial record: {partial['words']} words from word {partial['word']}")
    for record in result["records"]:
        lines += record_lines(record, all_bytes)
    cut = result["cut_tail"]
    if cut:
        lines.append(f"cut tail: {cut['words']} words of a record from word {cut['word']}")
    zeros = result.get("zero_tail")
    if zeros:
        lines.append(f"zero words after the sdram reset: {zeros['words']} from word {zeros['word']}")
    sections = sum(1 for r in result["records"] if r["type"] == "section")
    lines.append(f"{len(result['records'])} whole records ({sections} section, "
                 f"{len(result['records']) - sections} symbol), resume at word {result['resume_word']}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m dlrx_bench.trace",
                                     description="Decode the bytes of one trace read response.")
    parser.add_argument("file", help="response bytes: header, words and trailer as they came over the bus")
    parser.add_argument("--first-word", type=lambda text: int(text, 0), default=0,
                        help="SDRAM word that the read asked for first (default 0)")
    parser.add_argument("--aligned", action="store_true",
                        help="the read starts at a record, as one resumed at resume_word does")
    parser.add_argument("--json", help="write the decoded read to this file")
    parser.add_argument("--bytes", action="store_true", help="print every byte of each section")
    args = parser.parse_args(argv)

    try:
        with open(args.file, "rb") as handle:
            data = handle.read()
    except OSError as error:
        print(f"trace: cannot read {args.file}: {error.strerror}", file=sys.stderr)
        return 2

    error = None
    try:
        result = decode_read(data, args.first_word, aligned=True if args.aligned else None)
    except TraceError as fault:
        error = str(fault)
        result = dict(fault.result, error=error)
    if result["status"] is not None:
        print("\n".join(result_lines(result, args.bytes)))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")
    if error:
        print(f"trace: {args.file}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
