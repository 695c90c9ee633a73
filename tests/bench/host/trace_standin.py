# Stand-in trace decoder for the host program's tests

import sys

OUTCOMES = ("accepted", "late", "early", "not_accepting", "malformed")
REASONS = {1: "the sdram domain was reset during the stream and the remaining words were sent as zero",
           2: "the bridge took a byte out of order during the stream"}


class DecodeError(ValueError):
    pass


def decode_read(data, first_word):
    """The fixed decoder API for reads that start at a record; a cut tail is reported, not decoded."""
    if len(data) < 8:
        raise DecodeError(f"{len(data)} bytes are too few for a response header")
    result = {"status": data[2], "tag": data[1], "first_word": first_word, "words": 0, "trailer": None,
              "leading_partial": None, "cut_tail": None, "resume_word": first_word, "records": []}
    if data[2] != 0:
        return result
    count = int.from_bytes(data[4:8], "big")
    if len(data) != 8 + 4 * count + 4:
        raise DecodeError(f"{len(data)} bytes for {count} words")
    words = [int.from_bytes(data[8 + 4 * i:12 + 4 * i], "big") for i in range(count)]
    trailer = data[8 + 4 * count:]
    result["words"] = count
    result["trailer"] = {"stream_status": trailer[2],
                         "reason": "; ".join(text for bit, text in REASONS.items() if trailer[2] & bit) or None}
    index = 0
    while index < count:
        head = words[index]
        kind, length = head >> 30, head & 0xFFF
        if kind not in (1, 2) or length < 2 or head >> 12 & 0xF:
            raise DecodeError(f"word {first_word + index} (0x{head:08X}) does not start a record")
        if index + length > count:
            result["cut_tail"] = {"word": first_word + index, "words": count - index}
            break
        body = words[index:index + length]
        record = {"word": first_word + index}
        if kind == 2:
            record.update(type="symbol", sequence=body[1] >> 24, symbol=body[1] & 0x1FF,
                          accepted=[value >> 16 for value in body[2:6]], dropped=[value & 0xFFFF for value in body[2:6]])
        else:
            size = head >> 16 & 0xFFF
            raw = b"".join(value.to_bytes(4, "big") for value in body[1:-1])[:size]
            decision = body[-1]
            record.update(type="section", port=head >> 28 & 3, section_bytes=size, length=length, bytes=raw.hex(),
                          outcome=OUTCOMES[decision >> 29] if decision >> 29 < 5 else str(decision >> 29),
                          code=decision >> 25 & 0xF, symbol=decision >> 16 & 0x1FF, cycles=decision & 0xFFFF)
        result["records"].append(record)
        index += length
    result["resume_word"] = first_word + index
    return result


if __name__ == "__main__":
    import dlrx_bench
    sys.modules["dlrx_bench.trace"] = sys.modules[__name__]
    dlrx_bench.trace = sys.modules[__name__]
    from dlrx_bench.cli import main
    sys.exit(main(sys.argv[1:]))
