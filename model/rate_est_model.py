from dataclasses import dataclass

CANDIDATES = 3
PALETTE_MAX = 8
CACHE_MAX = 16
COLOR_BITS = 10
TABLE_WORDS = 92
VCOST_BYTES = 74
VCOST_WORDS = 19
RESULT_BITS = 24
OUT_OF_RANGE_COST = (1 << RESULT_BITS) - 1
UNUSED_SIZE_CODE = 7
UNUSED_COST = (1 << RESULT_BITS) - 1
VECTOR_LIMIT = 1 << 14
ID_BASE = 0x52450100

ADDRESS_ID = 0x000
ADDRESS_STATUS = 0x001
ADDRESS_TABLE = 0x100
ADDRESS_VCOST = 0x200

CONTEXT_OF_HASH = {2: 0, 5: 4, 6: 3, 7: 2, 8: 1}
CONTEXTS = 5
RANKS = 8


def ceil_log2(value):
    if value < 2:
        return 0
    return (value - 1).bit_length()


def uniform_bits(index, count):
    width = count.bit_length()
    short = (1 << width) - count
    if index < short:
        return width - 1
    return width


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def pack_fields(fields):
    """Concatenate (value, width) pairs, first pair most significant."""
    packed = 0
    for value, width in fields:
        if value < 0 or value >> width:
            raise ValueError(f"value {value} does not fit in {width} bits")
        packed = (packed << width) | value
    return packed


def unpack_fields(packed, widths):
    values = []
    for width in reversed(widths):
        values.append(packed & ((1 << width) - 1))
        packed >>= width
    return list(reversed(values))


# cost table layout

def color_index_word(plane, size_code, context):
    return plane * 35 + size_code * 5 + context


def palette_size_word(plane, bsize_context):
    return 70 + plane * 7 + bsize_context


def mode_flag_word(plane, bsize_context):
    # chroma has a single mode flag word, whatever the block size context
    if plane:
        return 91
    return 84 + bsize_context


def mode_flag_byte(mode_context, flag=1):
    return mode_context * 2 + flag


def table_byte(table, word, byte):
    value = table[word]
    if value is None:
        raise ValueError(f"table word {word} read before it was written")
    return (value >> (8 * byte)) & 0xFF


# color context and rank

def neighbor_scores(left, top, top_left):
    scores = [0] * PALETTE_MAX
    if left is not None:
        scores[left] += 2
    if top is not None:
        scores[top] += 2
    if top_left is not None:
        scores[top_left] += 1
    return scores


def color_order(scores):
    """Three steps of move-to-front by score, as the AV1 decoder orders colors.

    The search covers all eight colors, not only those below the palette size.
    For a legal map the two agree, because a color at or above the palette
    size never scores. For an index at or above the palette size this gives
    the rank that the closed form gives.
    """
    scores = list(scores)
    order = list(range(PALETTE_MAX))
    for position in range(3):
        best = position
        for candidate in range(position + 1, PALETTE_MAX):
            if scores[candidate] > scores[best]:
                best = candidate
        scores.insert(position, scores.pop(best))
        order.insert(position, order.pop(best))
    return order, scores


def context_of_scores(sorted_scores):
    color_hash = sorted_scores[0] + 2 * sorted_scores[1] + 2 * sorted_scores[2]
    return CONTEXT_OF_HASH[color_hash]


def neighbors(index_map, row, column):
    left = index_map[row][column - 1] if column > 0 else None
    top = index_map[row - 1][column] if row > 0 else None
    top_left = index_map[row - 1][column - 1] if row > 0 and column > 0 else None
    return left, top, top_left


def context_and_rank(pixel, left, top, top_left):
    order, sorted_scores = color_order(neighbor_scores(left, top, top_left))
    return context_of_scores(sorted_scores), order.index(pixel)


def pixel_context(index_map, row, column):
    left, top, top_left = neighbors(index_map, row, column)
    return context_and_rank(index_map[row][column], left, top, top_left)


def rank_closed_form(pixel, left, top, top_left):
    """Rank by the closed form of the specification, for cross-checking."""
    scores = neighbor_scores(left, top, top_left)
    if scores[pixel]:
        ahead = [color for color in range(PALETTE_MAX)
                 if scores[color] > scores[pixel]
                 or (scores[color] == scores[pixel] and color < pixel)]
        return len(ahead)
    return pixel + sum(1 for color in range(pixel + 1, PALETTE_MAX) if scores[color])


# index map cost

def symbol_counts(index_map):
    counts = [[0] * RANKS for _ in range(CONTEXTS)]
    for row in range(len(index_map)):
        for column in range(len(index_map[0])):
            if row == 0 and column == 0:
                continue
            context, rank = pixel_context(index_map, row, column)
            counts[context][rank] += 1
    return counts


def index_map_cost(index_map, plane, bsize_context, mode_context, size_code, table):
    colors = size_code + 2
    counts = symbol_counts(index_map)

    total = 0
    for context in range(CONTEXTS):
        word = color_index_word(plane, size_code, context)
        for rank in range(RANKS):
            if counts[context][rank]:
                total += counts[context][rank] * table_byte(table, word, rank)

    total += 16 * uniform_bits(index_map[0][0], colors)
    total += table_byte(table, palette_size_word(plane, bsize_context), size_code)
    total += table_byte(table, mode_flag_word(plane, bsize_context), mode_flag_byte(mode_context))
    return total


# map tag and group packing

def tag_width(candidates=CANDIDATES):
    return 23 + 3 * candidates


def descriptor_width(candidates=CANDIDATES):
    return 22 + 3 * candidates


@dataclass
class BlockDescriptor:
    block_id: int
    width: int
    height: int
    plane: int
    bsize_context: int
    mode_context: int
    size_codes: list

    def groups(self):
        return (self.width // 4) * (self.height // 2)


def encode_tag(descriptor, first, candidates=CANDIDATES):
    tag = descriptor.block_id & 0xFF
    tag |= (descriptor.width // 4 - 1) << 8
    tag |= (descriptor.height // 4 - 1) << 12
    tag |= descriptor.plane << 16
    tag |= descriptor.bsize_context << 17
    tag |= descriptor.mode_context << 20
    for map_number in range(candidates):
        tag |= descriptor.size_codes[map_number] << (22 + 3 * map_number)
    tag |= (1 if first else 0) << (22 + 3 * candidates)
    return tag


def decode_tag(tag, candidates=CANDIDATES):
    descriptor = BlockDescriptor(
        block_id=tag & 0xFF,
        width=(((tag >> 8) & 0xF) + 1) * 4,
        height=(((tag >> 12) & 0xF) + 1) * 4,
        plane=(tag >> 16) & 1,
        bsize_context=(tag >> 17) & 7,
        mode_context=(tag >> 20) & 3,
        size_codes=[(tag >> (22 + 3 * k)) & 7 for k in range(candidates)],
    )
    first = (tag >> (22 + 3 * candidates)) & 1
    return descriptor, first


def group_position(group, width):
    columns = width // 4
    return group % columns, group // columns


def pack_group_index(maps, group, width, candidates=CANDIDATES):
    column_group, row_pair = group_position(group, width)
    index = 0
    for j in range(4):
        for r in range(2):
            for k in range(candidates):
                pixel = maps[k][2 * row_pair + r][4 * column_group + j]
                index |= pixel << (((j * 2 + r) * candidates + k) * 3)
    return index


def unpack_group_index(index, group, width, maps, candidates=CANDIDATES):
    column_group, row_pair = group_position(group, width)
    for j in range(4):
        for r in range(2):
            for k in range(candidates):
                pixel = (index >> (((j * 2 + r) * candidates + k) * 3)) & 7
                maps[k][2 * row_pair + r][4 * column_group + j] = pixel


def block_groups(descriptor, maps, candidates=CANDIDATES):
    """(tag, index) of every group of a block, in raster order of groups."""
    first_tag = encode_tag(descriptor, True, candidates)
    later_tag = encode_tag(descriptor, False, candidates)
    groups = []
    for group in range(descriptor.groups()):
        tag = first_tag if group == 0 else later_tag
        groups.append((tag, pack_group_index(maps, group, descriptor.width, candidates)))
    return groups


def block_result(descriptor, maps, table, candidates=CANDIDATES):
    costs = []
    for k in range(candidates):
        if descriptor.size_codes[k] == UNUSED_SIZE_CODE:
            costs.append(UNUSED_COST)
            continue
        costs.append(index_map_cost(maps[k], descriptor.plane, descriptor.bsize_context,
                                    descriptor.mode_context, descriptor.size_codes[k], table))
    return descriptor.block_id, costs


def pack_map_costs(costs):
    packed = 0
    for k, cost in enumerate(costs):
        packed |= cost << (RESULT_BITS * k)
    return packed


class MapStream:
    """Map writer behaviour at the port: the first-group rule and abandoned blocks."""

    def __init__(self, registers, candidates=CANDIDATES):
        self.registers = registers
        self.candidates = candidates
        self.reset()

    def reset(self):
        self.descriptor = None
        self.maps = None
        self.group = 0

    def push(self, tag, index):
        _, first = decode_tag(tag, self.candidates)

        # a first group opens a block and abandons any open one
        if first:
            self.descriptor, _ = decode_tag(tag, self.candidates)
            self.maps = [[[0] * self.descriptor.width for _ in range(self.descriptor.height)]
                         for _ in range(self.candidates)]
            self.group = 0
        elif self.descriptor is None:
            return None

        unpack_group_index(index, self.group, self.descriptor.width, self.maps, self.candidates)
        self.group += 1
        if self.group < self.descriptor.groups():
            return None

        # the table in force when the last group arrives
        result = block_result(self.descriptor, self.maps, self.registers.table, self.candidates)
        self.reset()
        return result


# walk schedule and crossbar history

def walk_schedule(width, height):
    """(diagonal, segment) issued in each cycle of a block's walk."""
    schedule = []
    segments = (height + 7) // 8
    for diagonal in range(width + height - 1):
        low = max(0, diagonal - width + 1) >> 3
        high = min(segments - 1, diagonal >> 3)
        for segment in range(low, high + 1):
            schedule.append((diagonal, segment))
    return schedule


def walk_cycles(width, height):
    return len(walk_schedule(width, height))


def walk_neighbors(index_map, lane7_slots=3):
    """Neighbors of every pixel as the crossbar history delivers them.

    Lanes keep two diagonals per segment and lane 7 keeps lane7_slots. With
    two slots for lane 7, segment j-1 overwrites the top-left of lane 0 of
    segment j before it is read, which is the hazard that the third slot
    removes.
    """
    height = len(index_map)
    width = len(index_map[0])
    segments = (height + 7) // 8
    history = [[[None, None] for _ in range(8)] for _ in range(segments)]
    history7 = [[None] * lane7_slots for _ in range(segments)]
    seen = {}

    for diagonal, segment in walk_schedule(width, height):
        pixels = []
        for lane in range(8):
            row = 8 * segment + lane
            column = diagonal - row
            inside = row < height and 0 <= column < width
            pixel = index_map[row][column] if inside else None

            if inside:
                left = history[segment][lane][(diagonal - 1) % 2] if column > 0 else None
                if lane > 0:
                    top = history[segment][lane - 1][(diagonal - 1) % 2]
                    top_left = history[segment][lane - 1][(diagonal - 2) % 2]
                elif segment > 0:
                    top = history7[segment - 1][(diagonal - 1) % lane7_slots]
                    top_left = history7[segment - 1][(diagonal - 2) % lane7_slots]
                else:
                    top = None
                    top_left = None
                if row == 0:
                    top = None
                if row == 0 or column == 0:
                    top_left = None
                seen[(row, column)] = (left, top, top_left)
            pixels.append(pixel)

        # history is written after every lane has read it
        for lane in range(8):
            history[segment][lane][diagonal % 2] = pixels[lane]
        history7[segment][diagonal % lane7_slots] = pixels[7]
    return seen


# color cost

def cache_flags(colors_a, colors, cache, cache_count):
    """Flag bits and the palette entries that stay unmarked, in palette order.

    Only the eight entries on the port exist, so a size code of 7 (nine
    colors) marks among eight entries and can never stop the flags early.
    """
    entries = min(colors, PALETTE_MAX)
    marked = [False] * entries
    marked_count = 0
    flags = 0
    for value in cache[:min(cache_count, CACHE_MAX)]:
        if marked_count >= colors:
            break
        flags += 1
        for position in range(entries):
            if not marked[position] and colors_a[position] == value:
                marked[position] = True
                marked_count += 1
                break
    unmarked = [colors_a[position] for position in range(entries) if not marked[position]]
    return flags, unmarked


def delta_bits(values, min_delta):
    """Ascending delta code of plane A colors, closed form of the bit widths.

    Differences are taken as signed integers. For colors that are not
    ascending (an illegal input) a negative difference then never widens the
    first delta width, which stays at its minimum of 7 bits for any
    difference below 128.
    """
    if not values:
        return 0
    bits = COLOR_BITS
    if len(values) == 1:
        return bits
    bits += 2
    largest = max(values[i] - values[i - 1] for i in range(1, len(values)))
    first_width = max(ceil_log2(largest + 1 - min_delta), COLOR_BITS - 3)
    bits += first_width
    for i in range(1, len(values) - 1):
        bits += min(first_width, ceil_log2((1 << COLOR_BITS) - min_delta - values[i]))
    return bits


def v_bits(colors_b, colors):
    """V plane: the smaller of raw and wrapped delta coding, plus its selector bit.

    With nine colors (size code 7) the deltas are taken over the eight entries
    present, and n = 9 is used wherever the formula has n.
    """
    entries = min(colors, PALETTE_MAX)
    distances = []
    for i in range(1, entries):
        step = abs(colors_b[i] - colors_b[i - 1])
        distances.append(min(step, (1 << COLOR_BITS) - step))
    width = max(ceil_log2(max(distances) + 1), COLOR_BITS - 4)
    zeros = distances.count(0)
    raw = COLOR_BITS * colors
    delta = 2 + COLOR_BITS + (width + 1) * (colors - 1) - zeros
    return 1 + min(raw, delta)


@dataclass
class PaletteTransfer:
    pal_id: int
    cand: int
    plane: int
    size: int
    colors_a: list
    colors_b: list
    cache: list
    cache_count: int

    def pack(self):
        return pack_fields([
            (self.pal_id, 8), (self.cand, 3), (self.plane, 1), (self.size, 3),
            (pack_list(self.colors_a, COLOR_BITS), 80), (pack_list(self.colors_b, COLOR_BITS), 80),
            (pack_list(self.cache, COLOR_BITS), 160), (self.cache_count, 5),
        ])

    @classmethod
    def unpack(cls, packed):
        pal_id, cand, plane, size, colors_a, colors_b, cache, cache_count = unpack_fields(
            packed, [8, 3, 1, 3, 80, 80, 160, 5])
        return cls(pal_id, cand, plane, size, unpack_list(colors_a, COLOR_BITS, 8),
                   unpack_list(colors_b, COLOR_BITS, 8), unpack_list(cache, COLOR_BITS, 16), cache_count)


PALETTE_TRANSFER_BITS = 340


def pack_list(values, width):
    packed = 0
    for i, value in enumerate(values):
        packed |= value << (width * i)
    return packed


def unpack_list(packed, width, count):
    return [(packed >> (width * i)) & ((1 << width) - 1) for i in range(count)]


def color_cost_bits(transfer):
    """(flag bits, plane A delta bits, V bits) of one palette candidate."""
    colors = transfer.size + 2
    flags, unmarked = cache_flags(transfer.colors_a, colors, transfer.cache, transfer.cache_count)
    plane_a = delta_bits(unmarked, 0 if transfer.plane else 1)
    plane_b = v_bits(transfer.colors_b, colors) if transfer.plane else 0
    return flags, plane_a, plane_b


def color_cost(transfer):
    if transfer.size == UNUSED_SIZE_CODE:
        return UNUSED_COST
    return 16 * sum(color_cost_bits(transfer))


# vector cost

def split_vector(packed):
    """(row, column) of a 32-bit vector field, two's complement, 1/8 pel."""
    return to_signed(packed >> 16, 16), to_signed(packed, 16)


def join_vector(row, column):
    return ((row & 0xFFFF) << 16) | (column & 0xFFFF)


def vector_class(magnitude_minus_one):
    if magnitude_minus_one >= 8192:
        return 10
    return max((magnitude_minus_one >> 3).bit_length() - 1, 0)


def component_cost(value, component, vcost):
    base = 4 + 35 * component
    z = abs(value) - 1
    mv_class = vector_class(z)
    offset = z - ((2 << (mv_class + 2)) if mv_class else 0)
    integer = offset >> 3

    cost = vcost[base + (1 if value < 0 else 0)] + vcost[base + 2 + mv_class]
    if mv_class == 0:
        cost += vcost[base + 13 + (integer & 1)]
    else:
        for i in range(mv_class):
            cost += vcost[base + 15 + 2 * i + ((integer >> i) & 1)]
    return cost


def vector_cost(vector, references, vcost):
    """(cost, reference) of one present vector; vectors and references are (row, column)."""
    row, column = vector
    distances = [abs(row - ref_row) + abs(column - ref_column) for ref_row, ref_column in references]
    choice = 1 if distances[1] < distances[0] else 0
    ref_row, ref_column = references[choice]
    diff_row = row - ref_row
    diff_column = column - ref_column

    components = (row, column, ref_row, ref_column, diff_row, diff_column)
    if any(abs(value) >= VECTOR_LIMIT for value in components):
        return OUT_OF_RANGE_COST, choice

    joint = (2 if diff_row else 0) | (1 if diff_column else 0)
    cost = vcost[joint]
    if diff_row:
        cost += component_cost(diff_row, 0, vcost)
    if diff_column:
        cost += component_cost(diff_column, 1, vcost)
    return cost, choice


@dataclass
class VectorTransfer:
    bv_id: int
    mask: int
    vectors: list
    references: list

    def pack(self):
        vectors = 0
        for i, (row, column) in enumerate(self.vectors):
            vectors |= join_vector(row, column) << (32 * i)
        references = 0
        for j, (row, column) in enumerate(self.references):
            references |= join_vector(row, column) << (32 * j)
        return pack_fields([(self.bv_id, 8), (self.mask, 4), (vectors, 128), (references, 64)])

    @classmethod
    def unpack(cls, packed):
        bv_id, mask, vectors, references = unpack_fields(packed, [8, 4, 128, 64])
        return cls(bv_id, mask,
                   [split_vector(vectors >> (32 * i)) for i in range(4)],
                   [split_vector(references >> (32 * j)) for j in range(2)])


VECTOR_TRANSFER_BITS = 204


def vector_set_cost(transfer, vcost):
    """Costs of the four vectors (0 for an absent one) and the reference bits."""
    if any(value is None for value in vcost):
        raise ValueError("vector cost register read before it was written")
    costs = []
    reference_bits = 0
    for i in range(4):
        if (transfer.mask >> i) & 1:
            cost, choice = vector_cost(transfer.vectors[i], transfer.references, vcost)
            costs.append(cost)
            reference_bits |= choice << i
        else:
            costs.append(0)
    return costs, reference_bits


# register map

def table_address(word, high):
    return ADDRESS_TABLE + 2 * word + (1 if high else 0)


def vcost_address(index):
    return ADDRESS_VCOST + index


def table_writes(table):
    writes = []
    for word, value in enumerate(table):
        writes.append((table_address(word, False), value & 0xFFFFFFFF))
        writes.append((table_address(word, True), value >> 32))
    return writes


def vcost_words(vcost):
    words = []
    for index in range(VCOST_WORDS):
        word = 0
        for byte in range(4):
            entry = 4 * index + byte
            if entry < VCOST_BYTES:
                word |= vcost[entry] << (8 * byte)
        words.append(word)
    return words


def vcost_writes(vcost):
    return [(vcost_address(index), word) for index, word in enumerate(vcost_words(vcost))]


class RegisterFile:
    """Register map as seen at the register port.

    Tables and vector cost registers start undefined (None), as they are not
    reset. The C tables always hold the same words, so one copy is kept.
    STATUS reads 0, the value of an idle block.
    """

    def __init__(self, candidates=CANDIDATES):
        self.candidates = candidates
        self.table = [None] * TABLE_WORDS
        self.staging = None
        self.vcost = [None] * VCOST_BYTES

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if ADDRESS_TABLE <= address < ADDRESS_TABLE + 2 * TABLE_WORDS:
            word = (address - ADDRESS_TABLE) >> 1
            if address & 1:
                low = self.staging
                self.table[word] = None if low is None else (data << 32) | low
            else:
                self.staging = data
        elif ADDRESS_VCOST <= address < ADDRESS_VCOST + VCOST_WORDS:
            index = address - ADDRESS_VCOST
            for byte in range(4):
                entry = 4 * index + byte
                if entry < VCOST_BYTES:
                    self.vcost[entry] = (data >> (8 * byte)) & 0xFF

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_BASE + self.candidates
        if address == ADDRESS_STATUS:
            return 0
        if ADDRESS_TABLE <= address < ADDRESS_TABLE + 2 * TABLE_WORDS:
            value = self.table[(address - ADDRESS_TABLE) >> 1]
            if value is None:
                return None
            if address & 1:
                return value >> 32
            return value & 0xFFFFFFFF
        if ADDRESS_VCOST <= address < ADDRESS_VCOST + VCOST_WORDS:
            index = address - ADDRESS_VCOST
            word = 0
            for byte in range(4):
                entry = 4 * index + byte
                if entry < VCOST_BYTES:
                    if self.vcost[entry] is None:
                        return None
                    word |= self.vcost[entry] << (8 * byte)
            return word
        return 0
