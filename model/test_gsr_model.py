"""Directed cases of the reference model, worked out by hand."""

import pytest

from gsr_model import (
    KIND_ATTRIBUTE,
    KIND_POSITION,
    GsrModel,
    ProtocolError,
    Record,
)


def position_of(key):
    return 0x1000 + key


def attribute_of(key):
    return 0x2000 + key


def emit(model, producer, key, port=0):
    model.emit(port, producer, key, position_of(key), attribute_of(key))


def vertex(producer, slot, key, tri=None, last=False):
    return Record(producer=producer, last=last, tri=tri, vtx_slot=slot,
                  vtx_data=(attribute_of(key) << 128) | position_of(key))


def reference(producer, tri=None, last=False):
    return Record(producer=producer, last=last, tri=tri)


def counters(model):
    return {name: model.read_register(offset) for name, offset in
            (("hit", 0x10), ("store", 0x14), ("drop", 0x18), ("evict", 0x1C),
             ("vertex", 0x20), ("triangle", 0x24))}


def test_strip_of_five_with_one_cut():
    model = GsrModel()
    producer = model.launch(5)
    assert producer == 0x00
    for key in (10, 11, 12, 13):
        emit(model, producer, key)
    model.cut(0, producer)
    emit(model, producer, 14)
    model.end(0, producer)

    assert model.release() == [
        vertex(0x00, 0, 10),
        vertex(0x00, 1, 11),
        vertex(0x00, 2, 12, tri=(0, 1, 2)),
        vertex(0x00, 3, 13, tri=(2, 1, 3)),
        vertex(0x00, 4, 14, last=True),
    ]
    assert counters(model) == {"hit": 0, "store": 5, "drop": 0, "evict": 0, "vertex": 5, "triangle": 2}


def test_vertex_data_layout():
    model = GsrModel()
    producer = model.launch(1)
    model.emit(0, producer, 7, 0x44444444_33333333_22222222_11111111, 0x88888888_77777777_66666666_55555555)
    model.end(0, producer)
    (record,) = model.release()
    assert record.vtx_data == 0x88888888_77777777_66666666_55555555_44444444_33333333_22222222_11111111


def test_reuse_hit_after_cut():
    model = GsrModel()
    producer = model.launch(6)
    for key in (1, 2, 3):
        emit(model, producer, key)
    model.cut(0, producer)
    for key in (2, 3, 4):
        emit(model, producer, key)
    model.end(0, producer)

    assert model.release() == [
        vertex(0x00, 0, 1),
        vertex(0x00, 1, 2),
        vertex(0x00, 2, 3, tri=(0, 1, 2)),
        reference(0x00),
        reference(0x00),
        vertex(0x00, 5, 4, tri=(1, 2, 5), last=True),
    ]
    assert counters(model) == {"hit": 2, "store": 4, "drop": 0, "evict": 0, "vertex": 4, "triangle": 2}


def test_eviction_by_round_robin_pointer():
    model = GsrModel()
    producer = model.launch(8)
    same_set = [(tag << 6) | 5 for tag in (1, 2, 3, 4, 5, 1, 3, 2)]
    for key in same_set:
        emit(model, producer, key)
    model.end(0, producer)

    # ways fill 0..3, then the pointer evicts way 0 (tag 1), way 1 (tag 2), way 2 (tag 3)
    assert model.release() == [
        vertex(0x00, 0, same_set[0]),
        vertex(0x00, 1, same_set[1]),
        vertex(0x00, 2, same_set[2], tri=(0, 1, 2)),
        vertex(0x00, 3, same_set[3], tri=(2, 1, 3)),
        vertex(0x00, 4, same_set[4], tri=(2, 3, 4)),
        vertex(0x00, 5, same_set[5], tri=(4, 3, 5)),
        reference(0x00, tri=(4, 5, 2)),
        vertex(0x00, 7, same_set[7], tri=(2, 5, 7), last=True),
    ]
    assert counters(model) == {"hit": 1, "store": 7, "drop": 0, "evict": 3, "vertex": 7, "triangle": 6}


def test_overflow_dropped_and_next_producer_released():
    model = GsrModel()
    first = model.launch(3)
    second = model.launch(1)
    assert (first, second) == (0x00, 0x10)
    for key in (1, 2, 3, 4):
        emit(model, first, key)
    model.end(0, first)
    emit(model, second, 9, port=1)
    model.end(1, second)

    assert model.release() == [
        vertex(0x00, 0, 1),
        vertex(0x00, 1, 2),
        vertex(0x00, 2, 3, tri=(0, 1, 2), last=True),
        vertex(0x10, 512, 9, last=True),
    ]
    assert counters(model)["drop"] == 1
    assert counters(model)["store"] == 4
    assert model.read_register(0x08) == 0


def test_end_only_producer():
    model = GsrModel()
    producer = model.launch(5)
    model.end(2, producer)
    assert model.release() == [Record(producer=0x00, last=True)]
    assert model.read_register(0x08) == 0
    assert counters(model) == {"hit": 0, "store": 0, "drop": 0, "evict": 0, "vertex": 0, "triangle": 0}
    assert model.launch(5) == 0x10


def test_late_end_gives_an_empty_last_record():
    model = GsrModel()
    first = model.launch(1)
    second = model.launch(1)
    emit(model, first, 3)
    emit(model, second, 4, port=1)
    model.end(1, second)

    # the first producer's only record leaves before its end marker arrives
    assert model.release() == [vertex(0x00, 0, 3)]
    model.end(0, first)
    assert model.release() == [
        Record(producer=0x00, last=True),
        vertex(0x10, 512, 4, last=True),
    ]


def test_release_while_writing():
    model = GsrModel()
    producer = model.launch(4)
    emit(model, producer, 1)
    emit(model, producer, 2)
    assert model.release() == [vertex(0x00, 0, 1), vertex(0x00, 1, 2)]
    emit(model, producer, 3)
    assert model.release() == [vertex(0x00, 2, 3, tri=(0, 1, 2))]
    emit(model, producer, 4)
    model.end(0, producer)
    assert model.release() == [vertex(0x00, 3, 4, tri=(2, 1, 3), last=True)]


def test_ring_wrap():
    model = GsrModel()
    for _ in range(32):
        passing = model.launch(60)
        model.end(0, passing)
        model.release()

    producer = model.launch(60)
    assert producer == 0x00
    for key in range(34):
        emit(model, producer, key)
    emit(model, producer, 31)
    model.end(0, producer)
    records = model.release()

    assert len(records) == 35
    assert records[0] == vertex(0x00, 480, 0)
    assert records[31:] == [
        vertex(0x00, 511, 31, tri=(510, 509, 511)),
        vertex(0x00, 0, 32, tri=(510, 511, 0)),
        vertex(0x00, 1, 33, tri=(0, 511, 1)),
        reference(0x00, tri=(0, 1, 511), last=True),
    ]


def test_owner_check_between_producers_of_one_slice():
    model = GsrModel()
    producers = [model.launch(4) for _ in range(5)]
    assert producers == [0x00, 0x10, 0x20, 0x30, 0x01]
    emit(model, 0x00, 77)
    emit(model, 0x01, 77, port=1)
    emit(model, 0x01, 77, port=1)
    for producer in producers:
        model.end(0 if producer == 0x00 else 1, producer)
    records = model.release()

    assert records[0] == vertex(0x00, 0, 77, last=True)
    assert records[4:] == [vertex(0x01, 4, 77), reference(0x01, last=True)]
    assert counters(model)["hit"] == 1
    assert counters(model)["store"] == 2


def test_no_stale_hit_after_context_reuse():
    model = GsrModel()
    first = model.launch(2)
    emit(model, first, 77)
    model.end(0, first)
    for _ in range(3):
        model.end(1, model.launch(2))
    model.release()

    again = model.launch(2)
    assert again == 0x00
    emit(model, again, 77)
    model.end(0, again)
    assert model.release() == [vertex(0x00, 2, 77, last=True)]
    assert counters(model)["hit"] == 0


def test_release_clear_keeps_another_producers_insert():
    model = GsrModel()
    oldest = model.launch(4)
    for tag in (1, 2, 3, 4):
        emit(model, oldest, (tag << 6) | 7)
    for _ in range(3):
        model.end(1, model.launch(1))
    younger = model.launch(2)
    assert younger == 0x01

    # the younger producer evicts the oldest's way 0, then the oldest is released
    emit(model, younger, (9 << 6) | 7, port=2)
    model.end(0, oldest)
    assert model.release()[-1] == vertex(0x01, 4, (9 << 6) | 7)
    emit(model, younger, (9 << 6) | 7, port=2)
    model.end(2, younger)

    assert model.release() == [reference(0x01, last=True)]
    assert counters(model)["evict"] == 1
    assert counters(model)["hit"] == 1


def test_launch_waits_for_free_slots_and_reuses_lowest_context():
    model = GsrModel()
    launched = [model.launch(64) for _ in range(32)]
    assert launched[:5] == [0x00, 0x10, 0x20, 0x30, 0x01]
    assert launched[-1] == 0x37
    assert model.launch(1) is None

    model.end(0, 0x00)
    assert model.release() == [Record(producer=0x00, last=True)]
    assert model.launch(1) == 0x00
    assert model.read_register(0x08) == 32


def test_registers():
    model = GsrModel()
    assert model.read_register(0x00) == 0x47535201
    assert model.read_register(0x04) == 0x00000001
    assert model.read_register(0x0C) == 0
    model.write_register(0x00, 0)
    assert model.read_register(0x00) == 0x47535201

    model.write_register(0x04, 0)
    assert model.launch(3) is None
    model.write_register(0x04, 1)
    producer = model.launch(3)
    emit(model, producer, 5)
    assert model.read_register(0x08) == 1
    assert model.read_register(0x14) == 1

    model.write_register(0x04, 3)
    assert model.read_register(0x04) == 1
    assert model.read_register(0x14) == 0


def test_protocol_errors():
    model = GsrModel()
    with pytest.raises(ProtocolError):
        model.beat(0, KIND_POSITION, 0x00, 1, 1)
    producer = model.launch(2)
    model.beat(0, KIND_POSITION, producer, 1, 1)
    with pytest.raises(ProtocolError):
        model.beat(0, KIND_POSITION, producer, 2, 2)
    with pytest.raises(ProtocolError):
        model.launch(0)
    model.beat(0, KIND_ATTRIBUTE, producer, data=3)
    with pytest.raises(ProtocolError):
        model.beat(0, KIND_ATTRIBUTE, producer, data=3)
