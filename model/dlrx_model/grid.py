# Grid store map and merge words

SYMBOL_RANGE = 280
NUM_BANKS = 16
NUM_LAYERS = 4
NUM_PORTS = 4
POSITIONS = 12
BANK_DEPTH = 512
PHASE_ENTRIES = 28
GRID_SIZES = (128, 136)


def res_per_layer(blocks):
    return POSITIONS * blocks


def stride(blocks):
    return -(-blocks // NUM_BANKS)


def bank_address(n, layer, blocks):
    if not 0 <= n < res_per_layer(blocks) or not 0 <= layer < NUM_LAYERS:
        raise ValueError(f"RE {n} of layer {layer} is outside a grid of {blocks} blocks")
    block, position = divmod(n, POSITIONS)
    width = stride(blocks)
    bank = (block + position + 4 * layer) % NUM_BANKS
    address = POSITIONS * width * layer + width * position + block // NUM_BANKS
    return bank, address


def rank(priority, port):
    return (priority & 3) << 2 | (3 - (port & 3))


def word(rank_value, i, q):
    return (rank_value & 0xF) << 32 | (i & 0xFFFF) << 16 | (q & 0xFFFF)


def split_word(value):
    i = value >> 16 & 0xFFFF
    q = value & 0xFFFF
    return value >> 32 & 0xF, i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q
