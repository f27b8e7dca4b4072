"""Anser-CMP reference model"""

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

LINE_WORDS = 32
LINE_BYTES = 128
COMPRESSED_LIMIT = 96

SIZE_32 = 0
SIZE_64 = 1
SIZE_96 = 2
SIZE_RAW = 3

MD_SETS = 256
MD_WAYS = 4


def leading_zero_bytes(value):
    for count in range(4):
        if (value >> (24 - 8 * count)) & 0xFF:
            return count
    return 4


def line_words(line):
    return [(line >> (32 * index)) & MASK32 for index in range(LINE_WORDS)]


def words_line(words):
    line = 0
    for index, word in enumerate(words):
        line |= (word & MASK32) << (32 * index)
    return line


def pack_line(words):
    """Return the packed bytes, the codes and the group sizes of a line."""
    packed = bytearray()
    codes = []
    group_sizes = []
    chooser = 1
    previous = 0
    before_previous = 0
    for group in range(4):
        start = len(packed)
        header = 0
        body = bytearray()
        for position in range(8):
            word = words[8 * group + position]
            last_value = word ^ previous
            stride = word ^ ((2 * previous - before_previous) & MASK32)
            last_value_zeros = leading_zero_bytes(last_value)
            stride_zeros = leading_zero_bytes(stride)
            if chooser >= 2:
                chosen, code = stride, stride_zeros
            else:
                chosen, code = last_value, last_value_zeros
            codes.append(code)
            header |= code << (3 * position)
            body += chosen.to_bytes(4, "little")[: 4 - code]

            # step the chooser
            if stride_zeros > last_value_zeros:
                chooser = min(chooser + 1, 3)
            elif stride_zeros < last_value_zeros:
                chooser = max(chooser - 1, 0)
            before_previous = previous
            previous = word
        packed += header.to_bytes(3, "little") + body
        group_sizes.append(len(packed) - start)
    return bytes(packed), codes, group_sizes


def size_code(size):
    if size <= 32:
        return SIZE_32
    if size <= 64:
        return SIZE_64
    return SIZE_96


class LineResult:
    def __init__(self, data, fab_bytes, code, raw, packed_size, group_sizes):
        self.data = data
        self.fab_bytes = fab_bytes
        self.code = code
        self.raw = raw
        self.packed_size = packed_size
        self.group_sizes = group_sizes

    @property
    def beats(self):
        return 1 if self.fab_bytes <= 64 else 2


def compress_line(line, compress_en=True):
    """Fabric view of one input line (an integer, byte j at bits 8j+7:8j)."""
    packed, _, group_sizes = pack_line(line_words(line))
    size = len(packed)
    if compress_en and size <= COMPRESSED_LIMIT:
        data = packed + bytes(LINE_BYTES - size)
        return LineResult(data, size, size_code(size), 0, size, group_sizes)
    data = line.to_bytes(LINE_BYTES, "little")
    return LineResult(data, LINE_BYTES, SIZE_RAW, 1, size, group_sizes)


def md_hash(address):
    """Initial metadata memory word at a word address (splitmix64)."""
    value = (address + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


class MetadataMemory:
    def __init__(self):
        self.words = {}

    def read(self, address):
        return self.words.get(address, md_hash(address))

    def write(self, address, data):
        self.words[address] = data


class MetadataCache:
    """Size-code cache: 256 sets of four ways, pseudo-LRU, write-back."""

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else MetadataMemory()
        self.requests = []
        self.hits = 0
        self.misses = 0
        self.write_backs = 0
        self.clear()

    def clear(self):
        self.valid = [[False] * MD_WAYS for _ in range(MD_SETS)]
        self.dirty = [[False] * MD_WAYS for _ in range(MD_SETS)]
        self.tag = [[0] * MD_WAYS for _ in range(MD_SETS)]
        self.data = [[0] * MD_WAYS for _ in range(MD_SETS)]
        self.tree = [0] * MD_SETS

    def touch(self, set_index, way):
        tree = self.tree[set_index]
        if way < 2:
            tree |= 1
            tree = (tree & ~2) | (0 if way == 1 else 2)
        else:
            tree &= ~1
            tree = (tree & ~4) | (0 if way == 3 else 4)
        self.tree[set_index] = tree

    def victim(self, set_index):
        for way in range(MD_WAYS):
            if not self.valid[set_index][way]:
                return way
        tree = self.tree[set_index]
        if tree & 1:
            return 3 if tree & 4 else 2
        return 1 if tree & 2 else 0

    def write_back(self, set_index, way):
        address = (self.tag[set_index][way] << 8) | set_index
        data = self.data[set_index][way]
        self.requests.append((1, address, data))
        self.memory.write(address, data)
        self.write_backs += 1
        self.dirty[set_index][way] = False

    def update(self, line_address, code):
        word_address = line_address >> 5
        shift = 2 * (line_address & 31)
        set_index = word_address & (MD_SETS - 1)
        tag = word_address >> 8
        way = None
        for candidate in range(MD_WAYS):
            if self.valid[set_index][candidate] and self.tag[set_index][candidate] == tag:
                way = candidate
        if way is None:
            self.misses += 1
            way = self.victim(set_index)
            if self.valid[set_index][way] and self.dirty[set_index][way]:
                self.write_back(set_index, way)
            self.requests.append((0, word_address, 0))
            self.valid[set_index][way] = True
            self.tag[set_index][way] = tag
            self.data[set_index][way] = self.memory.read(word_address)
        else:
            self.hits += 1
        self.touch(set_index, way)
        word = self.data[set_index][way] & ~(3 << shift) & MASK64
        self.data[set_index][way] = word | (code << shift)
        self.dirty[set_index][way] = True

    def flush(self):
        for set_index in range(MD_SETS):
            for way in range(MD_WAYS):
                if self.valid[set_index][way] and self.dirty[set_index][way]:
                    self.write_back(set_index, way)

    def invalidate(self):
        for set_index in range(MD_SETS):
            for way in range(MD_WAYS):
                self.valid[set_index][way] = False
                self.dirty[set_index][way] = False

    def command(self, flush, invalidate):
        if flush:
            self.flush()
        if invalidate:
            self.invalidate()
