"""Transaction-level reference model of Sotkamo-GSR."""

from dataclasses import dataclass, field

SLICES = 4
PRODUCERS = 16
CTX_W = 4
SLOTS = 512
WAYS = 4
SETS = 64
MAX_EMIT = 64

KIND_POSITION = 0
KIND_ATTRIBUTE = 1
KIND_CUT = 2
KIND_END = 3

ID_VALUE = 0x47535201
REGISTER_ID = 0x00
REGISTER_CONTROL = 0x04
REGISTER_STATUS = 0x08
COUNTER_OFFSETS = {
    0x10: "hit",
    0x14: "store",
    0x18: "drop",
    0x1C: "evict",
    0x20: "vertex",
    0x24: "triangle",
}
MASK_32 = 0xFFFFFFFF


class ProtocolError(Exception):
    """A stimulus that breaks the port rules of the interface."""


@dataclass(frozen=True)
class Record:
    """One output record as seen on out_."""

    producer: int
    last: bool
    tri: tuple | None = None
    vtx_slot: int | None = None
    vtx_data: int | None = None

    @property
    def tri_valid(self):
        return self.tri is not None

    @property
    def vtx_valid(self):
        return self.vtx_slot is not None


@dataclass
class SlotRecord:
    reference: int | None
    cut_before: bool
    position: int = 0
    attribute: int = 0


@dataclass
class TagEntry:
    valid: bool = False
    owner: int = 0
    tag: int = 0
    slot: int = 0


@dataclass
class Context:
    base: int
    count: int
    write_index: int = 0
    cut_pending: bool = False
    ended: bool = False
    read_index: int = 0
    port: int | None = None


@dataclass
class Emission:
    """Lookup result held from the position beat to the attribute beat."""

    context: int
    port: int
    store: bool
    hit_slot: int | None
    position: int


@dataclass
class Slice:
    head: int = 0
    free_slots: int = SLOTS
    contexts: dict = field(default_factory=dict)
    slots: dict = field(default_factory=dict)
    tags: list = field(default_factory=lambda: [[TagEntry() for _ in range(WAYS)] for _ in range(SETS)])
    victim_pointer: int = 0
    emission: Emission | None = None


def global_slot(slice_index, slot):
    return (slice_index << 9) | slot


class GsrModel:
    """Launches, write beats and releases in the order the slices take them.

    Beats are given in the order in which the write crossbar hands them to the
    slices, so the two beats of an emission are adjacent for their slice.
    release() lets the output take every record that can leave now; a test
    calls it where the output should catch up with the writes.
    """

    def __init__(self):
        self.slices = [Slice() for _ in range(SLICES)]
        self.launch_order = []
        self.last_launch_slice = SLICES - 1
        self.launch_enable = True
        self.counters = dict.fromkeys(COUNTER_OFFSETS.values(), 0)
        self.output = []
        self.strips = {}

    # launch

    def launch(self, count):
        """Return the producer id {slice, context}, or None while ln_ready is low."""
        if not 1 <= count <= MAX_EMIT:
            raise ProtocolError(f"ln_count {count} outside 1 to {MAX_EMIT}")
        if not self.launch_enable:
            return None
        for step in range(1, SLICES + 1):
            slice_index = (self.last_launch_slice + step) % SLICES
            slice_ = self.slices[slice_index]
            free_contexts = [c for c in range(PRODUCERS) if c not in slice_.contexts]
            if free_contexts and slice_.free_slots >= MAX_EMIT:
                context = free_contexts[0]
                slice_.contexts[context] = Context(base=slice_.head, count=count)
                slice_.head = (slice_.head + count) % SLOTS
                slice_.free_slots -= count
                self.last_launch_slice = slice_index
                producer = (slice_index << CTX_W) | context
                self.launch_order.append(producer)
                return producer
        return None

    # write beats

    def beat(self, port, kind, producer, key=0, data=0):
        slice_index, context_index = divmod(producer, 1 << CTX_W)
        slice_ = self.slices[slice_index]
        context = slice_.contexts.get(context_index)
        if context is None:
            raise ProtocolError(f"beat for producer {producer:#x}, which is not live")
        if context.port is None:
            context.port = port
        elif context.port != port:
            raise ProtocolError(f"producer {producer:#x} moved from port {context.port} to {port}")
        pending = slice_.emission
        if pending is not None and (kind != KIND_ATTRIBUTE or pending.context != context_index or pending.port != port):
            raise ProtocolError("beat between the position and attribute beats of an emission")
        if context.ended:
            raise ProtocolError(f"beat for producer {producer:#x} after its end marker")

        if kind == KIND_POSITION:
            self._position(slice_, context_index, context, port, key, data)
        elif kind == KIND_ATTRIBUTE:
            if pending is None:
                raise ProtocolError("attribute beat without its position beat")
            self._attribute(slice_, context, pending, data)
        elif kind == KIND_CUT:
            if context.write_index < context.count:
                context.cut_pending = True
        elif kind == KIND_END:
            context.ended = True
        else:
            raise ProtocolError(f"beat kind {kind}")

    def emit(self, port, producer, key, position, attribute):
        self.beat(port, KIND_POSITION, producer, key, position)
        self.beat(port, KIND_ATTRIBUTE, producer, data=attribute)

    def cut(self, port, producer):
        self.beat(port, KIND_CUT, producer)

    def end(self, port, producer):
        self.beat(port, KIND_END, producer)

    def _position(self, slice_, context_index, context, port, key, data):
        set_index = key & (SETS - 1)
        tag = key >> 6
        ways = slice_.tags[set_index]
        store = context.write_index < context.count
        hit_slot = None
        for entry in ways:
            if entry.valid and entry.owner == context_index and entry.tag == tag:
                hit_slot = entry.slot
        # victim: first invalid way, else the pointer's way; the pointer moves on each eviction
        if store and hit_slot is None:
            invalid = [w for w, entry in enumerate(ways) if not entry.valid]
            if invalid:
                way = invalid[0]
            else:
                way = slice_.victim_pointer
                slice_.victim_pointer = (slice_.victim_pointer + 1) % WAYS
                self._count("evict")
            slot = (context.base + context.write_index) % SLOTS
            ways[way] = TagEntry(valid=True, owner=context_index, tag=tag, slot=slot)
        if store and hit_slot is not None and slice_.slots[hit_slot].position != data:
            raise ProtocolError(f"key {key:#x} repeated with other position data")
        slice_.emission = Emission(context=context_index, port=port, store=store, hit_slot=hit_slot, position=data)

    def _attribute(self, slice_, context, pending, data):
        slice_.emission = None
        if not pending.store:
            self._count("drop")
            return
        slot = (context.base + context.write_index) % SLOTS
        if pending.hit_slot is None:
            slice_.slots[slot] = SlotRecord(reference=None, cut_before=context.cut_pending, position=pending.position, attribute=data)
            self._count("store")
        else:
            if slice_.slots[pending.hit_slot].attribute != data:
                raise ProtocolError("repeated key with other attribute data")
            slice_.slots[slot] = SlotRecord(reference=pending.hit_slot, cut_before=context.cut_pending)
            self._count("hit")
        context.cut_pending = False
        context.write_index += 1

    # release in launch order

    def release(self):
        """Send every record that can leave now; return the records sent."""
        sent = []
        while self.launch_order:
            producer = self.launch_order[0]
            slice_index, context_index = divmod(producer, 1 << CTX_W)
            slice_ = self.slices[slice_index]
            context = slice_.contexts[context_index]
            strip = self.strips.setdefault(producer, [])
            done = False
            while context.read_index < context.write_index:
                index = context.read_index
                context.read_index += 1
                done = context.ended and context.read_index == context.write_index
                sent.append(self._record(producer, slice_index, slice_, context, index, strip, done))

            # The end marker came after the final record left, or there was no emission.
            if not done and context.ended:
                sent.append(Record(producer=producer, last=True))
                done = True
            if not done:
                break
            self._free(slice_index, context_index)

        for record in sent:
            if record.tri_valid:
                self._count("triangle")
            if record.vtx_valid:
                self._count("vertex")
        self.output.extend(sent)
        return sent

    def _record(self, producer, slice_index, slice_, context, index, strip, last):
        slot = (context.base + index) % SLOTS
        stored = slice_.slots[slot]
        if stored.cut_before:
            strip.clear()
        vertex = slot if stored.reference is None else stored.reference
        strip.append(vertex)
        tri = None
        if len(strip) >= 3:
            first, second, third = strip[-3], strip[-2], strip[-1]
            if (len(strip) - 3) % 2 == 1:
                first, second = second, first
            tri = (global_slot(slice_index, first), global_slot(slice_index, second), global_slot(slice_index, third))
        if stored.reference is None:
            return Record(producer=producer, last=last, tri=tri, vtx_slot=global_slot(slice_index, slot),
                          vtx_data=(stored.attribute << 128) | stored.position)
        return Record(producer=producer, last=last, tri=tri)

    def _free(self, slice_index, context_index):
        slice_ = self.slices[slice_index]
        context = slice_.contexts.pop(context_index)
        for index in range(context.count):
            slice_.slots.pop((context.base + index) % SLOTS, None)
        slice_.free_slots += context.count
        for ways in slice_.tags:
            for entry in ways:
                if entry.valid and entry.owner == context_index:
                    entry.valid = False
        self.launch_order.pop(0)
        self.strips.pop((slice_index << CTX_W) | context_index, None)

    # registers

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & MASK_32

    def read_register(self, offset):
        offset &= 0xFC
        if offset == REGISTER_ID:
            return ID_VALUE
        if offset == REGISTER_CONTROL:
            return int(self.launch_enable)
        if offset == REGISTER_STATUS:
            return len(self.launch_order) & 0xFF
        if offset in COUNTER_OFFSETS:
            return self.counters[COUNTER_OFFSETS[offset]]
        return 0

    def write_register(self, offset, value):
        if offset & 0xFC == REGISTER_CONTROL:
            self.launch_enable = bool(value & 1)
            if value & 2:
                self.counters = dict.fromkeys(COUNTER_OFFSETS.values(), 0)
