# ---------------------------------------------------------------------------
# test_model.py : hand-worked unit tests of the reference model
# ---------------------------------------------------------------------------
import pytest

from ardara_model import (
    ArdaraModel, FrameStore, MARKING_LONG_TERM, MARKING_SHORT_TERM, MARKING_UNUSED,
    Partition, Reference, STRUCTURE_BOTTOM, STRUCTURE_FRAME, STRUCTURE_TOP, SliceParams,
    chroma_block, encode_macroblock, encode_reorder,
    encode_slice, encode_store, header_word, implicit_weights, initial_lists,
    luma_block, memory_byte, truncate_list, weight_bi, weight_single)


# ------------------------------------------------------------------
# Store table
# ------------------------------------------------------------------
def short_term(frame_num, top_poc, bottom_poc, top=True, bottom=True):
    return FrameStore(MARKING_SHORT_TERM, top, bottom, frame_num, 0, top_poc, bottom_poc)


def long_term(index, top_poc, bottom_poc):
    return FrameStore(MARKING_LONG_TERM, True, True, 0, index, top_poc, bottom_poc)


def store_table():
    stores = [FrameStore() for _ in range(16)]
    stores[0] = short_term(5, 10, 11)
    stores[1] = short_term(6, 14, 15)
    stores[2] = short_term(3, 2, 3)
    stores[3] = short_term(7, 18, 19, bottom=False)
    stores[4] = long_term(1, -20, -19)
    stores[5] = long_term(0, -30, -29)
    stores[6] = FrameStore(MARKING_UNUSED, True, True, 2, 0, 0, 1)
    stores[7] = short_term(13, -6, -5)
    stores[8] = short_term(4, 6, 7, top=False)
    stores[9] = short_term(1, 0, 1, top=False, bottom=False)
    return stores


def params(structure, b_slice=False, poc=12, active0=31, active1=31):
    return SliceParams(structure=structure, b_slice=b_slice, active_l0_minus1=active0,
                       active_l1_minus1=active1, log2_max_frame_num_minus4=0,
                       frame_num=8, poc=poc, width_mbs=4, height_mbs=4, stride=64)


def names(entries):
    """Entries as 's0', 's1T', 's1B' or '-' for no picture."""
    text = []
    for entry in entries:
        if entry is None:
            text.append('-')
        else:
            text.append('s%d' % entry.store)
    return text


def field_names(entries):
    return ['-' if e is None else 's%d%s' % (e.store, 'B' if e.bottom else 'T') for e in entries]


# ------------------------------------------------------------------
# List initialization
# ------------------------------------------------------------------
def test_p_frame_list():
    list0, list1 = initial_lists(store_table(), params(STRUCTURE_FRAME))
    # Short-term by FrameNumWrap 6, 5, 3, -3, then long-term by index 0, 1
    assert names(list0) == ['s1', 's0', 's2', 's7', 's5', 's4']
    assert [e.long_term for e in list0] == [False] * 4 + [True] * 2
    assert list1 == []


def test_p_top_field_list():
    list0, _ = initial_lists(store_table(), params(STRUCTURE_TOP))
    assert field_names(list0) == ['s3T', 's1B', 's1T', 's0B', 's0T', 's8B', 's2T', 's2B',
                                  's7T', 's7B', 's5T', 's5B', 's4T', 's4B']


def test_p_bottom_field_list():
    list0, _ = initial_lists(store_table(), params(STRUCTURE_BOTTOM))
    assert field_names(list0) == ['s1B', 's3T', 's0B', 's1T', 's8B', 's0T', 's2B', 's2T',
                                  's7B', 's7T', 's5B', 's5T', 's4B', 's4T']


def test_b_frame_lists():
    list0, list1 = initial_lists(store_table(), params(STRUCTURE_FRAME, True, poc=12))
    assert names(list0) == ['s0', 's2', 's7', 's1', 's5', 's4']
    assert names(list1) == ['s1', 's0', 's2', 's7', 's5', 's4']


def test_b_frame_equal_count_follows():
    stores = store_table()
    stores[10] = short_term(2, 12, 13)
    list0, list1 = initial_lists(stores, params(STRUCTURE_FRAME, True, poc=12))
    assert names(list0) == ['s0', 's2', 's7', 's10', 's1', 's5', 's4']
    assert names(list1) == ['s10', 's1', 's0', 's2', 's7', 's5', 's4']


def test_b_top_field_lists():
    list0, list1 = initial_lists(store_table(), params(STRUCTURE_TOP, True, poc=12))
    assert field_names(list0) == ['s0T', 's0B', 's2T', 's8B', 's7T', 's2B', 's1T', 's7B',
                                  's3T', 's1B', 's5T', 's5B', 's4T', 's4B']
    assert field_names(list1) == ['s1T', 's1B', 's3T', 's0B', 's0T', 's8B', 's2T', 's2B',
                                  's7T', 's7B', 's5T', 's5B', 's4T', 's4B']


def test_b_field_equal_count_comes_first():
    stores = store_table()
    list0, list1 = initial_lists(stores, params(STRUCTURE_BOTTOM, True, poc=10))
    # Store 0 has order count 10, equal to the current field, so it is in the first group
    assert field_names(list0)[:2] == ['s0B', 's0T']
    assert field_names(list1)[:2] == ['s1B', 's1T']


def test_swap_rule():
    stores = [FrameStore() for _ in range(16)]
    stores[0] = short_term(5, 10, 11)
    stores[2] = short_term(3, 2, 3)
    list0, list1 = initial_lists(stores, params(STRUCTURE_TOP, True, poc=40))
    assert field_names(list0) == ['s0T', 's0B', 's2T', 's2B']
    assert field_names(list1) == ['s0B', 's0T', 's2T', 's2B']


def test_swap_rule_needs_two_entries():
    stores = [FrameStore() for _ in range(16)]
    stores[2] = short_term(3, 2, 3, bottom=False)
    list0, list1 = initial_lists(stores, params(STRUCTURE_TOP, True, poc=40))
    assert field_names(list0) == ['s2T']
    assert field_names(list1) == ['s2T']


def test_swap_rule_before_truncation():
    stores = [FrameStore() for _ in range(16)]
    stores[0] = short_term(5, 10, 11)
    stores[1] = short_term(6, 14, 15)
    model = ArdaraModel()
    model.stores = stores
    # Lists differ in full but agree in their first entry
    model.slice_header(params(STRUCTURE_FRAME, True, poc=12, active0=0, active1=0))
    assert names(model.lists[0][:1]) == ['s0']
    assert names(model.lists[1][:1]) == ['s1']
    model.slice_header(params(STRUCTURE_FRAME, True, poc=20, active0=0, active1=0))
    assert names(model.lists[0][:1]) == ['s1']
    assert names(model.lists[1][:1]) == ['s0']


def test_truncation_pads_no_picture():
    list0, _ = initial_lists(store_table(), params(STRUCTURE_FRAME))
    entries = truncate_list(list0, 7)
    assert names(entries[:8]) == ['s1', 's0', 's2', 's7', 's5', 's4', '-', '-']
    assert all(e is None for e in entries[8:])


# ------------------------------------------------------------------
# List modification
# ------------------------------------------------------------------
def model_with_slice(structure, active0):
    model = ArdaraModel()
    model.stores = store_table()
    model.slice_header(params(structure, active0=active0))
    return model


def test_reorder_frame_every_idc():
    model = model_with_slice(STRUCTURE_FRAME, 5)
    # idc 0, 8 - 2 = 6, already first
    model.reorder(0, 0, 1)
    assert names(model.lists[0][:6]) == ['s1', 's0', 's2', 's7', 's5', 's4']
    # idc 0, 6 - 9 wraps to 13, PicNum -3 is store 7
    model.reorder(0, 0, 8)
    assert names(model.lists[0][:6]) == ['s1', 's7', 's0', 's2', 's5', 's4']
    # idc 1, 13 + 12 wraps to 9, PicNum -7 names no picture
    model.reorder(1, 0, 11)
    assert names(model.lists[0][:6]) == ['s1', 's7', '-', 's0', 's2', 's5']
    # idc 2, LongTermPicNum 1 is store 4
    model.reorder(2, 0, 1)
    assert names(model.lists[0][:6]) == ['s1', 's7', '-', 's4', 's0', 's2']
    assert model.lists[0][3].long_term


def test_reorder_field_every_idc():
    model = model_with_slice(STRUCTURE_TOP, 3)
    assert field_names(model.lists[0][:4]) == ['s3T', 's1B', 's1T', 's0B']
    # idc 0, 17 - 5 = 12, even so the bottom field of FrameNumWrap 6
    model.reorder(0, 0, 4)
    assert field_names(model.lists[0][:4]) == ['s1B', 's3T', 's1T', 's0B']
    # idc 1, 12 + 3 = 15, odd so the top field of FrameNumWrap 7
    model.reorder(1, 0, 2)
    assert field_names(model.lists[0][:4]) == ['s1B', 's3T', 's1T', 's0B']
    # idc 2, LongTermPicNum 0 is the bottom field of index 0
    model.reorder(2, 0, 0)
    assert field_names(model.lists[0][:4]) == ['s1B', 's3T', 's5B', 's1T']


def test_reorder_lists_are_independent():
    model = ArdaraModel()
    model.stores = store_table()
    model.slice_header(params(STRUCTURE_FRAME, True, poc=12, active0=2, active1=2))
    # List 1 starts from CurrPicNum again: 8 - 3 = 5 is store 0
    model.reorder(0, 0, 0)
    model.reorder(0, 1, 2)
    assert names(model.lists[0][:3]) == ['-', 's0', 's2']
    assert names(model.lists[1][:3]) == ['s0', 's1', 's2']


# ------------------------------------------------------------------
# Luma interpolation
# ------------------------------------------------------------------
def tiny_picture(background, impulses):
    picture = [[background] * 8 for _ in range(8)]
    for (x, y), value in impulses.items():
        picture[y][x] = value

    def sample(x, y):
        return picture[min(max(y, 0), 7)][min(max(x, 0), 7)]
    return sample


# Background 10, 74 at (3, 3) and 138 at (2, 4), integer position (2, 3).
# Intermediates: b1 1600, h1 2880, s1 2880, m1 1600, j1 87040, so
# b 50, h 90, s 90, m 50, j 85.
SIXTEEN_POSITIONS = {
    (0, 0): 10, (1, 0): 30, (2, 0): 50, (3, 0): 62,
    (0, 1): 50, (1, 1): 70, (2, 1): 68, (3, 1): 50,
    (0, 2): 90, (1, 2): 88, (2, 2): 85, (3, 2): 68,
    (0, 3): 114, (1, 3): 90, (2, 3): 88, (3, 3): 70,
}


@pytest.mark.parametrize('position', sorted(SIXTEEN_POSITIONS))
def test_six_tap_positions(position):
    sample = tiny_picture(10, {(3, 3): 74, (2, 4): 138})
    rows = luma_block(sample, 2, 3, position[0], position[1], 1, 1)
    assert rows == [[SIXTEEN_POSITIONS[position]]]


def test_six_tap_each_tap_and_edge():
    sample = tiny_picture(10, {(3, 3): 74})
    # Half sample b at x = 0 to 5 meets the impulse under taps 1, -5, 20, 20, -5, 1
    values = [luma_block(sample, x, 3, 2, 0, 1, 1)[0][0] for x in range(6)]
    assert values == [12, 0, 50, 50, 0, 12]


def test_six_tap_centre_uses_unclipped_intermediates():
    sample = tiny_picture(0, {(3, 3): 255})
    # Row 3 gives b1 = -1275 under tap -5, clipped to 0 as b, but j1 = 6375
    assert luma_block(sample, 1, 3, 2, 0, 1, 1) == [[0]]
    assert luma_block(sample, 1, 1, 2, 2, 1, 1) == [[6]]


# ------------------------------------------------------------------
# Chroma interpolation
# ------------------------------------------------------------------
def test_chroma_bilinear():
    picture = {(1, 1): 10, (2, 1): 50, (1, 2): 90, (2, 2): 130}

    def sample(x, y):
        return picture.get((min(max(x, 0), 3), min(max(y, 0), 3)), 0)
    # 5*3*10 + 3*3*50 + 5*5*90 + 3*5*130 + 32 = 4832, >> 6 = 75
    assert chroma_block(sample, 1, 1, 3, 5, 1, 1) == [[75]]
    assert chroma_block(sample, 1, 1, 0, 0, 1, 1) == [[10]]
    assert chroma_block(sample, 1, 1, 4, 0, 1, 1) == [[30]]


def test_chroma_edge_clamp():
    picture = {(3, 3): 200}

    def sample(x, y):
        return picture.get((min(max(x, 0), 3), min(max(y, 0), 3)), 0)
    assert chroma_block(sample, 3, 3, 7, 7, 1, 1) == [[200]]
    assert chroma_block(sample, 5, 9, 2, 3, 1, 1) == [[200]]


def test_chroma_parity_offset():
    model = ArdaraModel()
    model.stores[0] = short_term(5, 10, 11)
    model.slice_header(SliceParams(structure=STRUCTURE_TOP, active_l0_minus1=1, frame_num=8,
                                   width_mbs=4, height_mbs=4, stride=64))
    partition = Partition(0, 0, 16, 16, mv_l0=(0, 8))
    # Entry 0 is the top field (same parity), entry 1 the bottom field
    same = model.windows(1, 1, partition, 0)[1]
    partition.ref_idx_l0 = 1
    other = model.windows(1, 1, partition, 0)[1]
    assert (same.y0, same.frac_y) == (9, 0)
    assert (other.y0, other.frac_y) == (8, 6)
    model.slice_header(SliceParams(structure=STRUCTURE_BOTTOM, active_l0_minus1=1, frame_num=8,
                                   width_mbs=4, height_mbs=4, stride=64))
    partition.ref_idx_l0 = 1
    other = model.windows(1, 1, partition, 0)[1]
    assert (other.y0, other.frac_y) == (9, 2)


# ------------------------------------------------------------------
# Weights
# ------------------------------------------------------------------
def reference(poc, long=False):
    return Reference(0, False, long, poc)


@pytest.mark.parametrize('current, poc0, poc1, expected', [
    (4, 0, 8, (32, 32)),     # tb 4, tx 2048, scale 128
    (2, 0, 8, (48, 16)),     # scale 64
    (6, 8, 0, (48, 16)),     # td -8, tx -2048, scale 64
    (3, 0, 7, (37, 27)),     # tx 16387 / 7 = 2341, scale 110
    (-3, 0, 8, (88, -24)),   # scale -6112 >> 6 = -96
    (20, 0, 2, (32, 32)),    # scale clipped to 1023, weight 255 out of range
    (4, 8, 8, (32, 32)),     # equal order counts
])
def test_implicit_weights(current, poc0, poc1, expected):
    assert implicit_weights(current, reference(poc0), reference(poc1)) == expected


def test_implicit_weights_long_term():
    assert implicit_weights(2, reference(0, long=True), reference(8)) == (32, 32)
    assert implicit_weights(2, reference(0), reference(8, long=True)) == (32, 32)


def test_explicit_formulas():
    assert weight_single(100, 40, -3, 5) == 122
    assert weight_single(100, 3, 7, 0) == 255
    assert weight_single(10, -20, 0, 2) == 0
    assert weight_bi(100, 200, 20, 10, 4, -7, 4) == 124
    assert weight_bi(100, 200, 1, 1, 0, 0, 0) == 150


# ------------------------------------------------------------------
# Command stream
# ------------------------------------------------------------------
def configured_model(base=0x4000, chroma_base=0x6000):
    model = ArdaraModel()
    store = short_term(3, 0, 1)
    store.luma_base = base
    store.chroma_base = chroma_base
    for word in encode_store(2, store):
        model.feed(word)
    slice_params = SliceParams(structure=STRUCTURE_FRAME, active_l0_minus1=0, frame_num=4,
                               width_mbs=4, height_mbs=4, stride=128)
    for word in encode_slice(slice_params):
        model.feed(word)
    return model


def test_stream_copy_and_output_order():
    model = configured_model()
    results = []
    for word in encode_macroblock(1, 2, [Partition(0, 0, 16, 16)]):
        results += model.feed(word)
    words = results[0].words()
    assert len(words) == 96 and not results[0].error
    # Luma row 0 of the macroblock is frame line 32 from x 16, Cb row 0 is chroma line 16 from x 8
    first = [memory_byte(0x4000 + 32 * 128 + 16 + i) for i in range(4)]
    assert words[0] == first[0] | first[1] << 8 | first[2] << 16 | first[3] << 24
    cb = [memory_byte(0x6000 + 16 * 128 + 2 * (8 + i)) for i in range(4)]
    assert words[64] == cb[0] | cb[1] << 8 | cb[2] << 16 | cb[3] << 24
    cr = memory_byte(0x6000 + 16 * 128 + 2 * 8 + 1)
    assert words[80] & 0xFF == cr


def test_unknown_packets_are_skipped():
    model = configured_model()
    stray = encode_macroblock(0, 0, [Partition(0, 0, 16, 16)])
    for word in [header_word(7, len(stray))] + stray + [header_word(0, 0)]:
        assert model.feed(word) == []
    results = []
    for word in encode_macroblock(0, 0, [Partition(0, 0, 16, 16)]):
        results += model.feed(word)
    assert len(results) == 1


def test_error_partitions_are_constant():
    model = configured_model()
    partitions = [Partition(0, 0, 8, 16), Partition(2, 0, 8, 16, ref_idx_l0=1)]
    results = []
    for word in encode_macroblock(0, 0, partitions):
        results += model.feed(word)
    result = results[0]
    assert result.error
    assert all(row[8:] == [128] * 8 for row in result.luma)
    assert all(row[4:] == [128] * 4 for row in result.cb + result.cr)
    assert result.luma[0][0] == memory_byte(0x4000)

    # No list flag, and list 1 in a P slice
    for partition in (Partition(0, 0, 16, 16, pred_l0=False),
                      Partition(0, 0, 16, 16, pred_l1=True)):
        results = []
        for word in encode_macroblock(0, 0, [partition]):
            results += model.feed(word)
        assert results[0].error
        assert set(results[0].words()) == {0x80808080}


def test_error_region_flags_macroblock():
    model = configured_model(base=0xF0000000 - 40 * 128)
    results = []
    for y, mv_y in ((0, 2), (1, 42)):
        for word in encode_macroblock(0, y, [Partition(0, 0, 16, 16, mv_l0=(0, mv_y))]):
            results += model.feed(word)
    # Window rows -2 to 18 stay below frame line 40, rows 24 to 44 do not
    assert not results[0].error
    assert results[1].error


def test_reorder_packet_in_stream():
    model = ArdaraModel()
    for index, store in enumerate(store_table()):
        for word in encode_store(index, store):
            model.feed(word)
    for word in encode_slice(params(STRUCTURE_FRAME, active0=5)):
        model.feed(word)
    for word in encode_reorder([(0, 0, 1), (0, 0, 8), (1, 0, 11), (2, 0, 1)]):
        model.feed(word)
    assert names(model.lists[0][:6]) == ['s1', 's7', '-', 's4', 's0', 's2']
