# ---------------------------------------------------------------------------
# ardara_model.py : bit-exact reference model of Ardara-MC
# ---------------------------------------------------------------------------
from dataclasses import dataclass, field as dataclass_field

# ------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------
PACKET_MACROBLOCK = 1
PACKET_SLICE      = 2
PACKET_REORDER    = 3
PACKET_WEIGHTS    = 4
PACKET_STORE      = 5

STRUCTURE_FRAME  = 0
STRUCTURE_TOP    = 1
STRUCTURE_BOTTOM = 2

WEIGHTING_DEFAULT  = 0
WEIGHTING_EXPLICIT = 1
WEIGHTING_IMPLICIT = 2

MARKING_UNUSED     = 0
MARKING_SHORT_TERM = 1
MARKING_LONG_TERM  = 2

ERROR_REGION_BASE = 0xF0000000
LUMA_LINE_BYTES   = 64
CHROMA_LINE_PAIRS = 16
LIST_ENTRIES      = 32
STORES            = 16
MACROBLOCK_WORDS  = 96

SIX_TAP = (1, -5, 20, 20, -5, 1)


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clip1(value):
    return 0 if value < 0 else 255 if value > 255 else value


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator >= 0) else -quotient


# ------------------------------------------------------------------
# Reference memory
# ------------------------------------------------------------------
def memory_byte(address):
    hashed = (address * 0x9E3779B1) & 0xFFFFFFFF
    return ((hashed >> 24) ^ (hashed >> 8)) & 0xFF


def memory_error(address):
    return address >= ERROR_REGION_BASE


# ------------------------------------------------------------------
# Configuration state
# ------------------------------------------------------------------
@dataclass
class FrameStore:
    marking: int = MARKING_UNUSED
    top_used: bool = False
    bottom_used: bool = False
    frame_num: int = 0
    long_term_frame_idx: int = 0
    top_poc: int = 0
    bottom_poc: int = 0
    luma_base: int = 0
    chroma_base: int = 0

    def field_used(self, bottom):
        return self.bottom_used if bottom else self.top_used

    def field_poc(self, bottom):
        return self.bottom_poc if bottom else self.top_poc

    @classmethod
    def decode(cls, words):
        return cls(marking=bits(words[0], 4, 2),
                   top_used=bool(bits(words[0], 6, 1)),
                   bottom_used=bool(bits(words[0], 7, 1)),
                   frame_num=bits(words[0], 16, 16),
                   long_term_frame_idx=bits(words[0], 32, 16),
                   top_poc=signed(bits(words[1], 0, 16), 16),
                   bottom_poc=signed(bits(words[1], 16, 16), 16),
                   luma_base=bits(words[2], 0, 32),
                   chroma_base=bits(words[2], 32, 32))


@dataclass
class SliceParams:
    structure: int = STRUCTURE_FRAME
    b_slice: bool = False
    weighting: int = WEIGHTING_DEFAULT
    active_l0_minus1: int = 0
    active_l1_minus1: int = 0
    luma_log2_denom: int = 0
    chroma_log2_denom: int = 0
    log2_max_frame_num_minus4: int = 0
    frame_num: int = 0
    poc: int = 0
    width_mbs: int = 0
    height_mbs: int = 0
    stride: int = 0

    @property
    def field(self):
        return self.structure != STRUCTURE_FRAME

    @property
    def bottom(self):
        return self.structure == STRUCTURE_BOTTOM

    @property
    def max_frame_num(self):
        return 1 << (self.log2_max_frame_num_minus4 + 4)

    def active_minus1(self, list_index):
        return self.active_l1_minus1 if list_index else self.active_l0_minus1

    @classmethod
    def decode(cls, words):
        return cls(structure=bits(words[0], 0, 2),
                   b_slice=bool(bits(words[0], 2, 1)),
                   weighting=bits(words[0], 3, 2),
                   active_l0_minus1=bits(words[0], 8, 5),
                   active_l1_minus1=bits(words[0], 16, 5),
                   luma_log2_denom=bits(words[0], 24, 3),
                   chroma_log2_denom=bits(words[0], 28, 3),
                   log2_max_frame_num_minus4=bits(words[0], 32, 4),
                   frame_num=bits(words[0], 48, 16),
                   poc=signed(bits(words[1], 0, 16), 16),
                   width_mbs=bits(words[2], 0, 8),
                   height_mbs=bits(words[2], 8, 8),
                   stride=bits(words[2], 16, 16))


@dataclass(frozen=True)
class Reference:
    store: int
    bottom: bool
    long_term: bool
    poc: int


@dataclass
class Weights:
    luma_weight: int = 0
    luma_offset: int = 0
    cb_weight: int = 0
    cb_offset: int = 0
    cr_weight: int = 0
    cr_offset: int = 0

    @classmethod
    def decode(cls, word):
        return cls(luma_weight=signed(bits(word, 0, 9), 9),
                   luma_offset=signed(bits(word, 9, 8), 8),
                   cb_weight=signed(bits(word, 17, 9), 9),
                   cb_offset=signed(bits(word, 26, 8), 8),
                   cr_weight=signed(bits(word, 34, 9), 9),
                   cr_offset=signed(bits(word, 43, 8), 8))

    def component(self, index):
        return ((self.luma_weight, self.luma_offset),
                (self.cb_weight, self.cb_offset),
                (self.cr_weight, self.cr_offset))[index]


# ------------------------------------------------------------------
# List initialization (H.264 clause 8.2.4.2)
# ------------------------------------------------------------------
def frame_num_wrap(store, params):
    if store.frame_num > params.frame_num:
        return store.frame_num - params.max_frame_num
    return store.frame_num


def frame_reference(stores, index, long_term):
    store = stores[index]
    return Reference(index, False, long_term, min(store.top_poc, store.bottom_poc))


def field_reference(stores, index, bottom, long_term):
    return Reference(index, bottom, long_term, stores[index].field_poc(bottom))


def alternate_fields(stores, order, bottom, long_term):
    same = [field_reference(stores, index, bottom, long_term)
            for index in order if stores[index].field_used(bottom)]
    other = [field_reference(stores, index, not bottom, long_term)
             for index in order if stores[index].field_used(not bottom)]
    fields = []
    while same and other:
        fields.append(same.pop(0))
        fields.append(other.pop(0))
    return fields + same + other


def store_order_count(store, field_picture):
    if not field_picture:
        return min(store.top_poc, store.bottom_poc)
    counts = [poc for used, poc in ((store.top_used, store.top_poc),
                                    (store.bottom_used, store.bottom_poc)) if used]
    return min(counts)


def initial_lists(stores, params):
    """Both initial lists before truncation, as lists of Reference."""
    if params.field:
        usable = [i for i, s in enumerate(stores) if s.top_used or s.bottom_used]
    else:
        usable = [i for i, s in enumerate(stores) if s.top_used and s.bottom_used]
    short = [i for i in usable if stores[i].marking == MARKING_SHORT_TERM]
    long = [i for i in usable if stores[i].marking == MARKING_LONG_TERM]
    long.sort(key=lambda i: (stores[i].long_term_frame_idx, i))

    # Short-term order
    if params.b_slice:
        count = {i: store_order_count(stores[i], params.field) for i in short}
        if params.field:
            before = [i for i in short if count[i] <= params.poc]
        else:
            before = [i for i in short if count[i] < params.poc]
        after = [i for i in short if i not in before]
        before.sort(key=lambda i: (-count[i], i))
        after.sort(key=lambda i: (count[i], i))
        orders = (before + after, after + before)
    else:
        short.sort(key=lambda i: (-frame_num_wrap(stores[i], params), i))
        orders = (short,)

    # Frames or fields
    lists = []
    for order in orders:
        if params.field:
            entries = (alternate_fields(stores, order, params.bottom, False)
                       + alternate_fields(stores, long, params.bottom, True))
        else:
            entries = ([frame_reference(stores, i, False) for i in order]
                       + [frame_reference(stores, i, True) for i in long])
        lists.append(entries)
    if len(lists) == 1:
        lists.append([])

    # Swap rule
    if len(lists[1]) > 1 and lists[1] == lists[0]:
        lists[1][0], lists[1][1] = lists[1][1], lists[1][0]
    return lists


def truncate_list(entries, active_minus1):
    kept = list(entries[:active_minus1 + 1])
    return kept + [None] * (LIST_ENTRIES + 1 - len(kept))


# ------------------------------------------------------------------
# List modification (H.264 clause 8.2.4.3)
# ------------------------------------------------------------------
def current_pic_num(params):
    return 2 * params.frame_num + 1 if params.field else params.frame_num


def max_pic_num(params):
    return 2 * params.max_frame_num if params.field else params.max_frame_num


def pic_num(reference, stores, params):
    wrap = frame_num_wrap(stores[reference.store], params)
    if not params.field:
        return wrap
    return 2 * wrap + (1 if reference.bottom == params.bottom else 0)


def long_term_pic_num(reference, stores, params):
    index = stores[reference.store].long_term_frame_idx
    if not params.field:
        return index
    return 2 * index + (1 if reference.bottom == params.bottom else 0)


def find_short_term(stores, params, number):
    for index, store in enumerate(stores):
        if store.marking != MARKING_SHORT_TERM:
            continue
        wrap = frame_num_wrap(store, params)
        if not params.field:
            if store.top_used and store.bottom_used and wrap == number:
                return frame_reference(stores, index, False)
            continue
        bottom = params.bottom if number & 1 else not params.bottom
        if store.field_used(bottom) and 2 * wrap + (number & 1) == number:
            return field_reference(stores, index, bottom, False)
    return None


def find_long_term(stores, params, number):
    for index, store in enumerate(stores):
        if store.marking != MARKING_LONG_TERM:
            continue
        if not params.field:
            if store.top_used and store.bottom_used and store.long_term_frame_idx == number:
                return frame_reference(stores, index, True)
            continue
        bottom = params.bottom if number & 1 else not params.bottom
        if store.field_used(bottom) and 2 * store.long_term_frame_idx + (number & 1) == number:
            return field_reference(stores, index, bottom, True)
    return None


@dataclass
class ModificationState:
    ref_idx: int = 0
    pic_num_pred: int = 0


def modify_list(entries, state, idc, value, stores, params, active_minus1):
    """Applies one modification command to a working list in place."""
    if idc in (0, 1):
        limit = max_pic_num(params)
        if idc == 0:
            no_wrap = state.pic_num_pred - (value + 1)
            if no_wrap < 0:
                no_wrap += limit
        else:
            no_wrap = state.pic_num_pred + (value + 1)
            if no_wrap >= limit:
                no_wrap -= limit
        state.pic_num_pred = no_wrap
        number = no_wrap - limit if no_wrap > current_pic_num(params) else no_wrap
        target = find_short_term(stores, params, number)

        def named(entry):
            return (entry is not None and not entry.long_term
                    and pic_num(entry, stores, params) == number)
    elif idc == 2:
        target = find_long_term(stores, params, value)

        def named(entry):
            return (entry is not None and entry.long_term
                    and long_term_pic_num(entry, stores, params) == value)
    else:
        return

    # Insert and remove the duplicate
    last = active_minus1 + 1
    for index in range(last, state.ref_idx, -1):
        entries[index] = entries[index - 1]
    entries[state.ref_idx] = target
    state.ref_idx += 1
    kept = state.ref_idx
    for index in range(state.ref_idx, last + 1):
        if not named(entries[index]):
            entries[kept] = entries[index]
            kept += 1


# ------------------------------------------------------------------
# Weights (H.264 clause 8.4.2.3)
# ------------------------------------------------------------------
def implicit_weights(current_poc, reference0, reference1):
    if reference0.long_term or reference1.long_term:
        return 32, 32
    if reference1.poc == reference0.poc:
        return 32, 32
    tb = clip3(-128, 127, current_poc - reference0.poc)
    td = clip3(-128, 127, reference1.poc - reference0.poc)
    tx = divide_toward_zero(16384 + abs(divide_toward_zero(td, 2)), td)
    scale = clip3(-1024, 1023, (tb * tx + 32) >> 6)
    if (scale >> 2) < -64 or (scale >> 2) > 128:
        return 32, 32
    return 64 - (scale >> 2), scale >> 2


def weight_single(sample, weight, offset, log_wd):
    if log_wd >= 1:
        return clip1(((sample * weight + (1 << (log_wd - 1))) >> log_wd) + offset)
    return clip1(sample * weight + offset)


def weight_bi(sample0, sample1, weight0, weight1, offset0, offset1, log_wd):
    return clip1(((sample0 * weight0 + sample1 * weight1 + (1 << log_wd)) >> (log_wd + 1))
                 + ((offset0 + offset1 + 1) >> 1))


# ------------------------------------------------------------------
# Sample interpolation (H.264 clause 8.4.2.2)
# ------------------------------------------------------------------
def luma_block(sample, x_int, y_int, frac_x, frac_y, width, height):
    """Predicted luma rows; sample(x, y) returns a clamped reference sample."""
    window = {}
    for y in range(y_int - 2, y_int + height + 4):
        for x in range(x_int - 2, x_int + width + 4):
            window[x, y] = sample(x, y)

    def full(x, y):
        return window[x, y]

    def horizontal(x, y):
        return sum(tap * window[x - 2 + k, y] for k, tap in enumerate(SIX_TAP))

    def vertical(x, y):
        return sum(tap * window[x, y - 2 + k] for k, tap in enumerate(SIX_TAP))

    def centre(x, y):
        return sum(tap * horizontal(x, y - 2 + k) for k, tap in enumerate(SIX_TAP))

    rows = []
    for y in range(y_int, y_int + height):
        row = []
        for x in range(x_int, x_int + width):
            row.append(luma_position(full, horizontal, vertical, centre, x, y, frac_x, frac_y))
        rows.append(row)
    return rows


def luma_position(full, horizontal, vertical, centre, x, y, frac_x, frac_y):
    if frac_x == 0 and frac_y == 0:
        return full(x, y)

    def b():
        return clip1((horizontal(x, y) + 16) >> 5)

    def h():
        return clip1((vertical(x, y) + 16) >> 5)

    def s():
        return clip1((horizontal(x, y + 1) + 16) >> 5)

    def m():
        return clip1((vertical(x + 1, y) + 16) >> 5)

    def j():
        return clip1((centre(x, y) + 512) >> 10)

    def average(first, second):
        return (first + second + 1) >> 1

    position = (frac_x, frac_y)
    if position == (1, 0):
        return average(full(x, y), b())
    if position == (2, 0):
        return b()
    if position == (3, 0):
        return average(full(x + 1, y), b())
    if position == (0, 1):
        return average(full(x, y), h())
    if position == (0, 2):
        return h()
    if position == (0, 3):
        return average(full(x, y + 1), h())
    if position == (1, 1):
        return average(b(), h())
    if position == (3, 1):
        return average(b(), m())
    if position == (1, 3):
        return average(h(), s())
    if position == (3, 3):
        return average(m(), s())
    if position == (2, 1):
        return average(b(), j())
    if position == (1, 2):
        return average(h(), j())
    if position == (3, 2):
        return average(j(), m())
    if position == (2, 3):
        return average(j(), s())
    return j()


def chroma_block(sample, x_int, y_int, frac_x, frac_y, width, height):
    rows = []
    for y in range(y_int, y_int + height):
        row = []
        for x in range(x_int, x_int + width):
            value = ((8 - frac_x) * (8 - frac_y) * sample(x, y)
                     + frac_x * (8 - frac_y) * sample(x + 1, y)
                     + (8 - frac_x) * frac_y * sample(x, y + 1)
                     + frac_x * frac_y * sample(x + 1, y + 1) + 32) >> 6
            row.append(value)
        rows.append(row)
    return rows


# ------------------------------------------------------------------
# Partitions and windows
# ------------------------------------------------------------------
SIZE_CODES = {4: 0, 8: 1, 16: 2}


@dataclass
class Partition:
    x4: int
    y4: int
    width: int
    height: int
    pred_l0: bool = True
    pred_l1: bool = False
    ref_idx_l0: int = 0
    ref_idx_l1: int = 0
    mv_l0: tuple = (0, 0)
    mv_l1: tuple = (0, 0)

    def encode(self):
        word_a = (self.x4 | self.y4 << 2 | SIZE_CODES[self.width] << 4
                  | SIZE_CODES[self.height] << 6 | int(self.pred_l0) << 8
                  | int(self.pred_l1) << 9 | self.ref_idx_l0 << 16 | self.ref_idx_l1 << 24)
        word_b = ((self.mv_l0[0] & 0xFFFF) | (self.mv_l0[1] & 0xFFFF) << 16
                  | (self.mv_l1[0] & 0xFFFF) << 32 | (self.mv_l1[1] & 0xFFFF) << 48)
        return word_a, word_b

    @classmethod
    def decode(cls, word_a, word_b):
        sizes = {0: 4, 1: 8, 2: 16}
        return cls(x4=bits(word_a, 0, 2), y4=bits(word_a, 2, 2),
                   width=sizes.get(bits(word_a, 4, 2), 16),
                   height=sizes.get(bits(word_a, 6, 2), 16),
                   pred_l0=bool(bits(word_a, 8, 1)), pred_l1=bool(bits(word_a, 9, 1)),
                   ref_idx_l0=bits(word_a, 16, 5), ref_idx_l1=bits(word_a, 24, 5),
                   mv_l0=(signed(bits(word_b, 0, 16), 16), signed(bits(word_b, 16, 16), 16)),
                   mv_l1=(signed(bits(word_b, 32, 16), 16), signed(bits(word_b, 48, 16), 16)))

    def mv(self, list_index):
        return self.mv_l1 if list_index else self.mv_l0

    def ref_idx(self, list_index):
        return self.ref_idx_l1 if list_index else self.ref_idx_l0

    def lists(self):
        return [index for index, used in enumerate((self.pred_l0, self.pred_l1)) if used]


@dataclass
class Window:
    """Reference window of one component, as the cache looks it up."""
    chroma: bool
    list_index: int
    store: int
    structure: int
    base: int
    stride: int
    x0: int
    y0: int
    columns: int
    rows: int
    pic_width: int
    pic_height: int
    frac_x: int
    frac_y: int

    @property
    def parity(self):
        return 1 if self.structure == STRUCTURE_BOTTOM else 0

    def frame_line(self, row):
        if self.structure == STRUCTURE_FRAME:
            return row
        return 2 * row + self.parity

    def clamp_x(self, x):
        return clip3(0, self.pic_width - 1, x)

    def clamp_y(self, y):
        return clip3(0, self.pic_height - 1, y)

    def extra(self):
        return 1 if self.chroma else 5

    def line_rows(self):
        return sorted({self.clamp_y(y) for y in range(self.y0, self.y0 + self.rows + self.extra())})

    def line_columns(self):
        unit = CHROMA_LINE_PAIRS if self.chroma else LUMA_LINE_BYTES
        first = self.clamp_x(self.x0) // unit
        last = self.clamp_x(self.x0 + self.columns + self.extra() - 1) // unit
        return list(range(first, last + 1))

    def lines(self):
        """(row, xl) of every line of the window, in lookup order."""
        return [(row, xl) for row in self.line_rows() for xl in self.line_columns()]

    def line_address(self, row, xl):
        step = 32 if self.chroma else LUMA_LINE_BYTES
        return self.base + self.frame_line(row) * self.stride + xl * step

    def touches_error(self):
        # Every line of the window counts, whatever the fraction, because the
        # cache looks up and reads the whole window.
        return any(memory_error(self.line_address(row, xl)) for row, xl in self.lines())


# ------------------------------------------------------------------
# Macroblock results
# ------------------------------------------------------------------
@dataclass
class MacroblockResult:
    mb_x: int
    mb_y: int
    luma: list
    cb: list
    cr: list
    error: bool
    windows: list = dataclass_field(default_factory=list)

    def words(self):
        samples = []
        for plane in (self.luma, self.cb, self.cr):
            for row in plane:
                samples.extend(row)
        words = []
        for index in range(0, len(samples), 4):
            group = samples[index:index + 4]
            words.append(group[0] | group[1] << 8 | group[2] << 16 | group[3] << 24)
        return words


# ------------------------------------------------------------------
# Block model
# ------------------------------------------------------------------
class ArdaraModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.stores = [FrameStore() for _ in range(STORES)]
        self.params = SliceParams()
        self.lists = [[None] * (LIST_ENTRIES + 1), [None] * (LIST_ENTRIES + 1)]
        self.modification = [ModificationState(), ModificationState()]
        self.weights = {}
        self.header = None
        self.payload = []
        self.last_packet = None

    # Command stream
    def feed(self, word):
        """Takes one command word and returns the macroblocks it completed."""
        done = []
        if self.header is None:
            self.header = word
            self.payload = []
        else:
            self.payload.append(word)
        if len(self.payload) == bits(self.header, 54, 6):
            header, payload = self.header, self.payload
            self.header = None
            self.last_packet = (header, payload)
            result = self.packet(header, payload)
            if result is not None:
                done.append(result)
        return done

    def packet(self, header, payload):
        kind = bits(header, 60, 4)
        if kind == PACKET_MACROBLOCK:
            partitions = [Partition.decode(payload[i], payload[i + 1])
                          for i in range(0, len(payload) - 1, 2)]
            return self.macroblock(bits(header, 0, 8), bits(header, 8, 8), partitions)
        if kind == PACKET_SLICE and len(payload) >= 3:
            self.slice_header(SliceParams.decode(payload))
        elif kind == PACKET_REORDER:
            for word in payload:
                self.reorder(bits(word, 0, 2), bits(word, 8, 1), bits(word, 16, 16))
        elif kind == PACKET_WEIGHTS:
            for word in payload:
                self.weights[bits(word, 56, 1), bits(word, 51, 5)] = Weights.decode(word)
        elif kind == PACKET_STORE and len(payload) >= 3:
            self.stores[bits(payload[0], 0, 4)] = FrameStore.decode(payload)
        return None

    # Configuration
    def slice_header(self, params):
        self.params = params
        initial = initial_lists(self.stores, params)
        self.lists = [truncate_list(initial[0], params.active_l0_minus1),
                      truncate_list(initial[1], params.active_l1_minus1)]
        start = current_pic_num(params)
        self.modification = [ModificationState(0, start), ModificationState(0, start)]
        self.weights = {}

    def reorder(self, idc, list_index, value):
        active = self.params.active_minus1(list_index)
        modify_list(self.lists[list_index], self.modification[list_index], idc, value,
                    self.stores, self.params, active)

    def entry(self, list_index, ref_idx):
        if ref_idx > self.params.active_minus1(list_index):
            return None
        return self.lists[list_index][ref_idx]

    # Prediction
    def partition_error(self, partition):
        used = partition.lists()
        if not used:
            return True
        if partition.pred_l1 and not self.params.b_slice:
            return True
        return any(self.entry(index, partition.ref_idx(index)) is None for index in used)

    def windows(self, mb_x, mb_y, partition, list_index):
        params = self.params
        reference = self.entry(list_index, partition.ref_idx(list_index))
        store = self.stores[reference.store]
        structure = (STRUCTURE_FRAME if not params.field
                     else STRUCTURE_BOTTOM if reference.bottom else STRUCTURE_TOP)
        height = 16 * params.height_mbs // (2 if params.field else 1)
        mv_x, mv_y = partition.mv(list_index)
        mv_chroma_y = mv_y
        if params.field and reference.bottom != params.bottom:
            mv_chroma_y += -2 if reference.bottom else 2
        luma = Window(False, list_index, reference.store, structure, store.luma_base,
                      params.stride,
                      16 * mb_x + 4 * partition.x4 + (mv_x >> 2) - 2,
                      16 * mb_y + 4 * partition.y4 + (mv_y >> 2) - 2,
                      partition.width, partition.height,
                      16 * params.width_mbs, height, mv_x & 3, mv_y & 3)
        chroma = Window(True, list_index, reference.store, structure, store.chroma_base,
                        params.stride,
                        8 * mb_x + 2 * partition.x4 + (mv_x >> 3),
                        8 * mb_y + 2 * partition.y4 + (mv_chroma_y >> 3),
                        partition.width // 2, partition.height // 2,
                        8 * params.width_mbs, height // 2, mv_x & 7, mv_chroma_y & 7)
        return luma, chroma

    def predict_window(self, window, component):
        if component == 0:
            def sample(x, y):
                return memory_byte(window.base + window.frame_line(window.clamp_y(y)) * window.stride
                                   + window.clamp_x(x))
            return luma_block(sample, window.x0 + 2, window.y0 + 2, window.frac_x,
                              window.frac_y, window.columns, window.rows)

        def sample(x, y):
            return memory_byte(window.base + window.frame_line(window.clamp_y(y)) * window.stride
                               + 2 * window.clamp_x(x) + component - 1)
        return chroma_block(sample, window.x0, window.y0, window.frac_x, window.frac_y,
                            window.columns, window.rows)

    def combine(self, partition, predictions, component):
        params = self.params
        used = partition.lists()
        log_wd = params.luma_log2_denom if component == 0 else params.chroma_log2_denom
        if params.weighting == WEIGHTING_EXPLICIT:
            weights = [self.weights.get((index, partition.ref_idx(index)), Weights()).component(component)
                       for index in (0, 1)]
            if len(used) == 1:
                weight, offset = weights[used[0]]
                return [[weight_single(value, weight, offset, log_wd) for value in row]
                        for row in predictions[used[0]]]
            return [[weight_bi(a, b, weights[0][0], weights[1][0], weights[0][1], weights[1][1], log_wd)
                     for a, b in zip(row0, row1)]
                    for row0, row1 in zip(predictions[0], predictions[1])]
        if len(used) == 1:
            return predictions[used[0]]
        if params.weighting == WEIGHTING_IMPLICIT and params.b_slice:
            weight0, weight1 = implicit_weights(params.poc,
                                                self.entry(0, partition.ref_idx_l0),
                                                self.entry(1, partition.ref_idx_l1))
            return [[weight_bi(a, b, weight0, weight1, 0, 0, 5) for a, b in zip(row0, row1)]
                    for row0, row1 in zip(predictions[0], predictions[1])]
        return [[(a + b + 1) >> 1 for a, b in zip(row0, row1)]
                for row0, row1 in zip(predictions[0], predictions[1])]

    def macroblock(self, mb_x, mb_y, partitions):
        planes = [[[0] * 16 for _ in range(16)], [[0] * 8 for _ in range(8)],
                  [[0] * 8 for _ in range(8)]]
        result = MacroblockResult(mb_x, mb_y, planes[0], planes[1], planes[2], False)
        for partition in partitions:
            origin = (4 * partition.x4, 4 * partition.y4)
            if self.partition_error(partition):
                result.error = True
                blocks = [[[128] * partition.width for _ in range(partition.height)]]
                blocks += [[[128] * (partition.width // 2) for _ in range(partition.height // 2)]] * 2
            else:
                predictions = [[None, None], [None, None], [None, None]]
                for index in partition.lists():
                    luma, chroma = self.windows(mb_x, mb_y, partition, index)
                    result.windows.extend((luma, chroma))
                    if luma.touches_error() or chroma.touches_error():
                        result.error = True
                    predictions[0][index] = self.predict_window(luma, 0)
                    predictions[1][index] = self.predict_window(chroma, 1)
                    predictions[2][index] = self.predict_window(chroma, 2)
                blocks = [self.combine(partition, predictions[c], c) for c in range(3)]
            for component, block in enumerate(blocks):
                scale = 1 if component == 0 else 2
                left, top = origin[0] // scale, origin[1] // scale
                for row, values in enumerate(block):
                    for column, value in enumerate(values):
                        target_row = top + row
                        target_column = left + column
                        if target_row < len(planes[component]) and target_column < len(planes[component][0]):
                            planes[component][target_row][target_column] = value
        return result


# ------------------------------------------------------------------
# Packet encoding
# ------------------------------------------------------------------
def header_word(kind, length, fields=0):
    return (kind & 0xF) << 60 | (length & 0x3F) << 54 | (fields & ((1 << 54) - 1))


def encode_macroblock(mb_x, mb_y, partitions):
    words = [header_word(PACKET_MACROBLOCK, 2 * len(partitions), mb_x | mb_y << 8)]
    for partition in partitions:
        words.extend(partition.encode())
    return words


def encode_slice(params):
    word0 = (params.structure | int(params.b_slice) << 2 | params.weighting << 3
             | params.active_l0_minus1 << 8 | params.active_l1_minus1 << 16
             | params.luma_log2_denom << 24 | params.chroma_log2_denom << 28
             | params.log2_max_frame_num_minus4 << 32 | params.frame_num << 48)
    word1 = params.poc & 0xFFFF
    word2 = params.width_mbs | params.height_mbs << 8 | params.stride << 16
    return [header_word(PACKET_SLICE, 3), word0, word1, word2]


def encode_reorder(commands):
    """commands: (idc, list, value) tuples."""
    words = [header_word(PACKET_REORDER, len(commands))]
    for idc, list_index, value in commands:
        words.append(idc | list_index << 8 | value << 16)
    return words


def encode_weights(entries):
    """entries: (list, ref_idx, Weights) tuples."""
    words = [header_word(PACKET_WEIGHTS, len(entries))]
    for list_index, ref_idx, weights in entries:
        words.append((weights.luma_weight & 0x1FF) | (weights.luma_offset & 0xFF) << 9
                     | (weights.cb_weight & 0x1FF) << 17 | (weights.cb_offset & 0xFF) << 26
                     | (weights.cr_weight & 0x1FF) << 34 | (weights.cr_offset & 0xFF) << 43
                     | ref_idx << 51 | list_index << 56)
    return words


def encode_store(index, store):
    word0 = (index | store.marking << 4 | int(store.top_used) << 6
             | int(store.bottom_used) << 7 | store.frame_num << 16
             | store.long_term_frame_idx << 32)
    word1 = (store.top_poc & 0xFFFF) | (store.bottom_poc & 0xFFFF) << 16
    word2 = store.luma_base | store.chroma_base << 32
    return [header_word(PACKET_STORE, 3), word0, word1, word2]


# ------------------------------------------------------------------
# Cache analysis
# ------------------------------------------------------------------
def line_key(window, row, xl):
    return (window.chroma, window.structure, window.store, row, xl)


def macroblock_line_counts(result):
    """Distinct luma and chroma lines that one macroblock reads."""
    luma = set()
    chroma = set()
    for window in result.windows:
        target = chroma if window.chroma else luma
        target.update(line_key(window, row, xl) for row, xl in window.lines())
    return len(luma), len(chroma)


class CacheModel:
    """Two-way, 128-set LRU tags of both components, without locks or timing."""

    SETS = 128

    def __init__(self):
        self.ways = {False: [[None, None] for _ in range(self.SETS)],
                     True: [[None, None] for _ in range(self.SETS)]}
        self.lru = {False: [0] * self.SETS, True: [0] * self.SETS}

    @staticmethod
    def set_index(window, row, xl):
        offset = 21 * ((2 * window.store + window.parity) % 3)
        return ((row + offset) % 64) << 1 | (xl & 1)

    @staticmethod
    def tag(window, row, xl):
        offset = 21 * ((2 * window.store + window.parity) % 3)
        return (window.structure, window.store, (row + offset) >> 6, xl >> 1)

    def lookup(self, window, row, xl):
        """Looks one line up, fills it on a miss and returns True on a hit."""
        index = self.set_index(window, row, xl)
        tag = self.tag(window, row, xl)
        ways = self.ways[window.chroma][index]
        for way in (0, 1):
            if ways[way] == tag:
                self.lru[window.chroma][index] = 1 - way
                return True
        if ways[0] is None:
            victim = 0
        elif ways[1] is None:
            victim = 1
        else:
            victim = self.lru[window.chroma][index]
        ways[victim] = tag
        self.lru[window.chroma][index] = 1 - victim
        return False

    def contains(self, window, row, xl, structure=None):
        tag = list(self.tag(window, row, xl))
        if structure is not None:
            tag[0] = structure
        return tuple(tag) in self.ways[window.chroma][self.set_index(window, row, xl)]

    def invalidate(self, store):
        for chroma in (False, True):
            for ways in self.ways[chroma]:
                for way in (0, 1):
                    if ways[way] is not None and ways[way][1] == store:
                        ways[way] = None

    def clear(self):
        self.__init__()

    def copy(self):
        other = CacheModel.__new__(CacheModel)
        other.ways = {chroma: [list(ways) for ways in sets] for chroma, sets in self.ways.items()}
        other.lru = {chroma: list(order) for chroma, order in self.lru.items()}
        return other

    def macroblock(self, result):
        """Lookups and misses of one macroblock as (luma lookups, luma misses,
        chroma lookups, chroma misses)."""
        counts = [0, 0, 0, 0]
        for window in result.windows:
            for row, xl in window.lines():
                hit = self.lookup(window, row, xl)
                base = 2 if window.chroma else 0
                counts[base] += 1
                counts[base + 1] += 0 if hit else 1
        return tuple(counts)
