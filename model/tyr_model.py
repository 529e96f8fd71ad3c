import math
from dataclasses import dataclass, field

LANES = 6
CHAINS = 8
PARTITIONS = 4
STREAMS = 8
SUBCHANNELS = 16
TABLE_WORDS = 256
TABLE_ENTRIES = 7936

CODE_PLUS = 0
CODE_MINUS = 1
CODE_NULL = 2
CODE_GUARD = 3
MASK_PUNCTURE = 1
MASK_SMOOTH = 2

# apb map
ADDR_KEY = 0x0010
ADDR_NONCE = 0x0030
ADDR_KEY_LOAD = 0x003C
ADDR_CSD_STEP = 0x0040
ADDR_LTF = 0x1000
ADDR_MASK = 0x1800
ADDR_COEFFICIENT = 0x2000

ERROR_BANDWIDTH = 1
ERROR_NO_KEY = 2
ERROR_FEW_LTF = 4

REVISION = 3


def id_value(lanes=LANES, revision=REVISION):
    return 0x54590000 + 256 * lanes + revision


# aes-256

def _gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def _make_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _gf_multiply(a, b) == 1:
                inverse[a] = b
                break
    sbox = []
    for a in range(256):
        x = inverse[a]
        y = x
        for shift in range(1, 5):
            y ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        sbox.append(y ^ 0x63)
    return sbox


SBOX = _make_sbox()
XTIME = [_gf_multiply(a, 2) for a in range(256)]


def expand_key(key):
    """Return the 15 round keys of a 32-byte AES-256 key, 16 bytes each."""
    if len(key) != 32:
        raise ValueError("AES-256 takes a 32-byte key")
    words = [list(key[4 * i:4 * i + 4]) for i in range(8)]
    rcon = 1
    for i in range(8, 60):
        temp = list(words[i - 1])
        if i % 8 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = XTIME[rcon]
        elif i % 8 == 4:
            temp = [SBOX[b] for b in temp]
        words.append([words[i - 8][j] ^ temp[j] for j in range(4)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(15)]


def encrypt_block(round_keys, block):
    state = [block[i] ^ round_keys[0][i] for i in range(16)]
    for round_index in range(1, 15):
        state = [SBOX[b] for b in state]

        # shift rows, state is column-major
        state = [state[(i + 4 * (i % 4)) % 16] for i in range(16)]

        if round_index < 14:
            mixed = []
            for column in range(4):
                a = state[4 * column:4 * column + 4]
                total = a[0] ^ a[1] ^ a[2] ^ a[3]
                mixed += [a[j] ^ total ^ XTIME[a[j] ^ a[(j + 1) % 4]] for j in range(4)]
            state = mixed

        key = round_keys[round_index]
        state = [state[i] ^ key[i] for i in range(16)]
    return bytes(state)


def key_bytes(key):
    return key.to_bytes(32, "big")


class Keystream:
    """Counter-mode keystream of one NDP, read 3 bits at a time."""

    def __init__(self, key, nonce, ctr):
        self.round_keys = expand_key(key_bytes(key))
        self.nonce = nonce
        self.counter = ctr & 0xFFFFFFFF
        self.bits = ""
        self.position = 0
        self.blocks = 0

    def _next_block(self):
        block = ((self.nonce << 32) | self.counter).to_bytes(16, "big")
        output = encrypt_block(self.round_keys, block)
        self.counter = (self.counter + 1) & 0xFFFFFFFF
        self.blocks += 1
        self.bits = self.bits[self.position:] + format(int.from_bytes(output, "big"), "0128b")
        self.position = 0

    def take(self, count=3):
        while len(self.bits) - self.position < count:
            self._next_block()
        value = int(self.bits[self.position:self.position + count], 2)
        self.position += count
        return value


# tone values

P4 = [[1, -1, 1, 1], [1, 1, -1, 1], [1, 1, 1, -1], [-1, 1, 1, 1]]
P8 = [row + row for row in P4] + [row + [-x for x in row] for row in P4]


def round_half_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


def _make_phasors():
    phasors = []
    for phi in range(1024):
        angle = 2 * math.pi * phi / 1024
        phasors.append((round_half_away(1023 * math.cos(angle)), round_half_away(1023 * math.sin(angle))))
    return phasors


PHASORS = _make_phasors()


def tone_count(bw):
    return 256 << bw


def tone_groups(bw, lanes=LANES):
    return -(-tone_count(bw) // lanes)


def symbol_words(bw):
    return 64 << bw


def table_index(bw, tone):
    return 256 * ((1 << bw) - 1) + tone


def table_code(table, bw, tone):
    entry = table_index(bw, tone)
    return (table[entry >> 5] >> (2 * (entry & 31))) & 3


def set_table_code(table, bw, tone, code):
    entry = table_index(bw, tone)
    shift = 2 * (entry & 31)
    table[entry >> 5] = (table[entry >> 5] & ~(3 << shift)) | ((code & 3) << shift)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


@dataclass
class Descriptor:
    bw: int = 0
    nss: int = 0
    nltf: int = 0
    secure: bool = False
    smooth: bool = False
    punct: int = 0
    ctr: int = 0

    @property
    def word(self):
        return ((self.bw & 7) | (self.nss & 7) << 3 | (self.nltf & 7) << 6
                | int(self.secure) << 9 | int(self.smooth) << 10
                | (self.punct & 0xFFFF) << 16 | (self.ctr & 0xFFFFFFFF) << 32)

    @classmethod
    def from_word(cls, word):
        return cls(bw=word & 7, nss=(word >> 3) & 7, nltf=(word >> 6) & 7,
                   secure=bool(word >> 9 & 1), smooth=bool(word >> 10 & 1),
                   punct=(word >> 16) & 0xFFFF, ctr=(word >> 32) & 0xFFFFFFFF)

    @property
    def streams(self):
        return self.nss + 1

    @property
    def symbols(self):
        return self.nltf + 1


def _zero_coefficients():
    return [[[[(0, 0) for _ in range(2)] for _ in range(STREAMS)] for _ in range(SUBCHANNELS)]
            for _ in range(PARTITIONS)]


@dataclass
class Config:
    key: int = 0
    nonce: int = 0
    key_loaded: bool = True
    csd_steps: list = field(default_factory=lambda: [0] * STREAMS)
    ltf: list = field(default_factory=lambda: [0] * TABLE_WORDS)
    mask: list = field(default_factory=lambda: [0] * TABLE_WORDS)
    # coefficients[partition][subchannel][stream][chain] = (I, Q)
    coefficients: list = field(default_factory=_zero_coefficients)
    lanes: int = LANES

    def __post_init__(self):
        if not 3 <= self.lanes <= 6:
            raise ValueError("LANES must be 3 to 6")

    def coefficient(self, chain, subchannel, stream):
        return self.coefficients[chain >> 1][subchannel][stream][chain & 1]


def smoothing_starts(config, bw):
    starts = []
    start = 0
    for tone in range(tone_count(bw)):
        if tone == 0 or table_code(config.mask, bw, tone) & MASK_SMOOTH:
            start = tone
        starts.append(start)
    return starts


def tone_value(config, desc, tone, stream, symbol, key_value, starts=None):
    n = tone_count(desc.bw)
    code = table_code(config.ltf, desc.bw, tone)
    if code in (CODE_NULL, CODE_GUARD):
        return (0, 0)
    if table_code(config.mask, desc.bw, tone) & MASK_PUNCTURE and desc.punct >> (tone >> 8) & 1:
        return (0, 0)

    shift_tone = tone
    if desc.smooth:
        shift_tone = starts[tone] if starts is not None else smoothing_starts(config, desc.bw)[tone]
    cyclic = ((shift_tone - n // 2) * (config.csd_steps[stream] & 0x3FF)) % 1024
    base = 1 if code == CODE_MINUS else 0
    sign = 1 if P8[stream][symbol] < 0 else 0
    phase = (512 * base + 128 * key_value + 512 * sign + cyclic) % 1024
    return PHASORS[phase]


def stream_values(config, desc):
    """values[symbol][stream][tone] = (I, Q), in the keystream's order of use."""
    lanes = config.lanes
    n = tone_count(desc.bw)
    groups = tone_groups(desc.bw, lanes)
    keystream = Keystream(config.key, config.nonce, desc.ctr) if desc.secure else None
    starts = smoothing_starts(config, desc.bw)
    values = [[[None] * n for _ in range(desc.streams)] for _ in range(desc.symbols)]
    for symbol in range(desc.symbols):
        for group in range(groups):
            for stream in range(desc.streams):
                for lane in range(lanes):
                    key_value = keystream.take(3) if keystream else 0
                    tone = lanes * group + lane
                    if tone < n:
                        values[symbol][stream][tone] = tone_value(config, desc, tone, stream, symbol,
                                                                  key_value, starts)
    return values


# broadcast

def broadcast_fields(lanes=LANES):
    valid = 22 * lanes
    return {"valid": valid, "header": valid + 1, "first": valid + 2, "last": valid + 3,
            "stream": valid + 4, "last_stream": valid + 7, "width": valid + 8}


def header_word(desc, lanes=LANES):
    bits = broadcast_fields(lanes)
    fields = (desc.bw & 7) | (desc.nss & 7) << 3 | (desc.nltf & 7) << 6
    return fields | 1 << bits["valid"] | 1 << bits["header"]


def broadcast_words(config, desc, values=None):
    lanes = config.lanes
    bits = broadcast_fields(lanes)
    n = tone_count(desc.bw)
    groups = tone_groups(desc.bw, lanes)
    if values is None:
        values = stream_values(config, desc)
    words = [header_word(desc, lanes)]
    for symbol in range(desc.symbols):
        for group in range(groups):
            for stream in range(desc.streams):
                word = 1 << bits["valid"] | stream << bits["stream"]
                if group == 0 and stream == 0:
                    word |= 1 << bits["first"]
                if stream == desc.nss:
                    word |= 1 << bits["last_stream"]
                    if group == groups - 1:
                        word |= 1 << bits["last"]
                for lane in range(lanes):
                    tone = lanes * group + lane
                    if tone < n:
                        i_value, q_value = values[symbol][stream][tone]
                        word |= ((q_value & 0x7FF) << 11 | (i_value & 0x7FF)) << (22 * lane)
                words.append(word)
    return words


# spatial mapping and grids

def map_tone(accumulator_i, accumulator_q):
    return sat16((accumulator_i + 128) >> 8), sat16((accumulator_q + 128) >> 8)


def pack_word(tones):
    word = 0
    for slot, (i_value, q_value) in enumerate(tones):
        word |= ((q_value & 0xFFFF) << 16 | (i_value & 0xFFFF)) << (32 * slot)
    return word


def unpack_word(word):
    return [(to_signed(word >> (32 * slot), 16), to_signed(word >> (32 * slot + 16), 16))
            for slot in range(4)]


def grid_words(config, desc, values=None):
    """words[chain][symbol][w] as the IFFT reads them."""
    n = tone_count(desc.bw)
    if values is None:
        values = stream_values(config, desc)
    grids = []
    for chain in range(CHAINS):
        symbols = []
        for symbol in range(desc.symbols):
            tones = []
            for tone in range(n):
                sum_i = 0
                sum_q = 0
                for stream in range(desc.streams):
                    v_i, v_q = values[symbol][stream][tone]
                    w_i, w_q = config.coefficient(chain, tone >> 8, stream)
                    sum_i += v_i * w_i - v_q * w_q
                    sum_q += v_i * w_q + v_q * w_i
                tones.append(map_tone(sum_i, sum_q))
            symbols.append([pack_word(tones[4 * w:4 * w + 4]) for w in range(n // 4)])
        grids.append(symbols)
    return grids


def grid_from_broadcast(config, words):
    """Replay a broadcast word stream as the partitions take it."""
    lanes = config.lanes
    bits = broadcast_fields(lanes)
    grids = [[] for _ in range(CHAINS)]
    bw = None
    group = 0
    sums = None
    tones = None
    for word in words:
        if not word >> bits["valid"] & 1:
            continue
        if word >> bits["header"] & 1:
            bw = word & 7
            continue
        n = tone_count(bw)
        if word >> bits["first"] & 1:
            group = 0
            tones = [[None] * n for _ in range(CHAINS)]
        stream = (word >> bits["stream"]) & 7
        if stream == 0:
            sums = [[(0, 0)] * lanes for _ in range(CHAINS)]
        for lane in range(lanes):
            tone = lanes * group + lane
            if tone >= n:
                continue
            v_i = to_signed(word >> (22 * lane), 11)
            v_q = to_signed(word >> (22 * lane + 11), 11)
            for chain in range(CHAINS):
                w_i, w_q = config.coefficient(chain, tone >> 8, stream)
                sum_i, sum_q = sums[chain][lane]
                sums[chain][lane] = (sum_i + v_i * w_i - v_q * w_q, sum_q + v_i * w_q + v_q * w_i)
        if word >> bits["last_stream"] & 1:
            for chain in range(CHAINS):
                for lane in range(lanes):
                    tone = lanes * group + lane
                    if tone < n:
                        tones[chain][tone] = map_tone(*sums[chain][lane])
            group += 1
        if word >> bits["last"] & 1:
            for chain in range(CHAINS):
                grids[chain].append([pack_word(tones[chain][4 * w:4 * w + 4]) for w in range(n // 4)])
    return grids


# descriptor checks and a run of several NDPs

def check_descriptor(config, desc):
    """The ERROR bit that a descriptor sets, 0 for one that runs; the first fault found is the only one."""
    if desc.bw > 4:
        return ERROR_BANDWIDTH
    if desc.secure and not config.key_loaded:
        return ERROR_NO_KEY
    if desc.nltf < desc.nss:
        return ERROR_FEW_LTF
    return 0


def write_error(error, data, faults=0):
    """ERROR after a write of data that takes effect at the edge at which faults are recorded."""
    return (error & ~data | faults) & (ERROR_BANDWIDTH | ERROR_NO_KEY | ERROR_FEW_LTF)


def run(config, descriptors):
    """Return (ERROR bits, words[chain] in read order, broadcast words) of a descriptor list."""
    errors = 0
    reads = [[] for _ in range(CHAINS)]
    broadcast = []
    for desc in descriptors:
        refused = check_descriptor(config, desc)
        if refused:
            errors |= refused
            continue
        values = stream_values(config, desc)
        broadcast += broadcast_words(config, desc, values)
        for chain, symbols in enumerate(grid_words(config, desc, values)):
            for words in symbols:
                reads[chain] += words
    return errors, reads, broadcast


# configuration as apb writes

def coefficient_address(partition, subchannel, stream, chain):
    return ADDR_COEFFICIENT | partition << 10 | subchannel << 6 | stream << 3 | chain << 2


def coefficient_data(i_value, q_value):
    return (q_value & 0x3FF) << 16 | (i_value & 0x3FF)


def table_words_of(bandwidths):
    words = set()
    for bw in bandwidths:
        first = table_index(bw, 0) >> 5
        last = table_index(bw, tone_count(bw) - 1) >> 5
        words.update(range(first, last + 1))
    return sorted(words)


def apb_writes(config, bandwidths=range(5), load_key=True):
    """(address, data) writes that load a configuration, limited to the tables of some bandwidths."""
    writes = []
    if load_key:
        for i in range(8):
            writes.append((ADDR_KEY + 4 * i, (config.key >> (224 - 32 * i)) & 0xFFFFFFFF))
        for i in range(3):
            writes.append((ADDR_NONCE + 4 * i, (config.nonce >> (64 - 32 * i)) & 0xFFFFFFFF))
        writes.append((ADDR_KEY_LOAD, 1))

    for stream in range(STREAMS):
        writes.append((ADDR_CSD_STEP + 4 * stream, config.csd_steps[stream] & 0x3FF))

    table_words = table_words_of(bandwidths)
    for base, table in ((ADDR_LTF, config.ltf), (ADDR_MASK, config.mask)):
        for word in table_words:
            writes.append((base + 8 * word, table[word] & 0xFFFFFFFF))
            writes.append((base + 8 * word + 4, table[word] >> 32 & 0xFFFFFFFF))

    subchannels = 1 << max(bandwidths)
    for partition in range(PARTITIONS):
        for subchannel in range(subchannels):
            for stream in range(STREAMS):
                for chain in range(2):
                    i_value, q_value = config.coefficients[partition][subchannel][stream][chain]
                    writes.append((coefficient_address(partition, subchannel, stream, chain),
                                   coefficient_data(i_value, q_value)))
    return writes


def config_from_apb(writes, lanes=LANES):
    """Rebuild a configuration from its writes, as the registers and memories hold it."""
    config = Config(lanes=lanes, key_loaded=False)
    key_hold = [0] * 8
    nonce_hold = [0] * 3
    for address, data in writes:
        if ADDR_KEY <= address < ADDR_KEY + 32:
            key_hold[(address - ADDR_KEY) >> 2] = data
        elif ADDR_NONCE <= address < ADDR_NONCE + 12:
            nonce_hold[(address - ADDR_NONCE) >> 2] = data
        elif address == ADDR_KEY_LOAD and data & 1:
            config.key = sum(value << (224 - 32 * i) for i, value in enumerate(key_hold))
            config.nonce = sum(value << (64 - 32 * i) for i, value in enumerate(nonce_hold))
            config.key_loaded = True
        elif ADDR_CSD_STEP <= address < ADDR_CSD_STEP + 32:
            config.csd_steps[(address - ADDR_CSD_STEP) >> 2] = data & 0x3FF
        elif ADDR_LTF <= address < ADDR_COEFFICIENT:
            table = config.ltf if address < ADDR_MASK else config.mask
            index = (address & 0x7FF) >> 2
            shift = 32 * (index & 1)
            table[index >> 1] = (table[index >> 1] & ~(0xFFFFFFFF << shift)) | data << shift
        elif ADDR_COEFFICIENT <= address < ADDR_COEFFICIENT + 0x1000:
            config.coefficients[(address >> 10) & 3][(address >> 6) & 15][(address >> 3) & 7][(address >> 2) & 1] = (
                to_signed(data, 10), to_signed(data >> 16, 10))
    return config
