# ============================================================
# genet_model.py  Reference model of the Genet-BIN binner
# ============================================================

import sys
from dataclasses import dataclass

# ------------------------------------------------------------
# Constants
# ------------------------------------------------------------
TILE_SIZE      = 1024
MAX_WIDTH      = 60
MAX_HEIGHT     = 34
TILE_ROW       = 60
ERROR_BOUND    = 256
DEPTH_STEP     = 65536
EMPTY          = 0xFFFF
SLOT_COUNT     = 4
SLICE_COUNT    = 4
STEEP_RATIO    = 1 << 14
GRADIENT_SCALE = 1 << 18
TRI_WIDTH      = 186
RECORD_WIDTH   = 365
COUNTER_NAMES  = ("TRIANGLES", "DROPPED", "TILES", "PAIRS", "CULLED", "REPLACED", "CLEARS")
BANK_WORDS     = 256
MACRO_KINDS    = ("DEPTH_A", "DEPTH_C", "SCORE")

# ------------------------------------------------------------
# Bit fields
# ------------------------------------------------------------
TRIANGLE_LAYOUT = (
    ("x0",        0, 16),
    ("y0",       16, 16),
    ("z0",       32, 24),
    ("x1",       56, 16),
    ("y1",       72, 16),
    ("z1",       88, 24),
    ("x2",      112, 16),
    ("y2",      128, 16),
    ("z2",      144, 24),
    ("id",      168, 16),
    ("no_store", 184, 1),
    ("no_cull", 185,  1),
)

# name, low bit, width, signed
RECORD_LAYOUT = (
    ("kind",       0,  1, False),
    ("id",         1, 16, False),
    ("no_store",  17,  1, False),
    ("no_cull",   18,  1, False),
    ("cull_en",   19,  1, False),
    ("steep",     20,  1, False),
    ("tx0",       21,  6, False),
    ("tx1",       27,  6, False),
    ("ty0",       33,  6, False),
    ("ty1",       39,  6, False),
    ("e0",        45, 36, True),
    ("a0",        81, 17, True),
    ("b0",        98, 17, True),
    ("e1",       115, 36, True),
    ("a1",       151, 17, True),
    ("b1",       168, 17, True),
    ("e2",       185, 36, True),
    ("a2",       221, 17, True),
    ("b2",       238, 17, True),
    ("zs",       255, 44, True),
    ("gx",       299, 33, True),
    ("gy",       332, 33, True),
)


def get_bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def to_signed(value, width):
    if value >= 1 << (width - 1):
        return value - (1 << width)
    return value


def put_field(name, value, low, width, signed):
    if signed:
        if not -(1 << (width - 1)) <= value < 1 << (width - 1):
            raise ValueError(f"{name} = {value} does not fit {width} signed bits")
        value &= (1 << width) - 1
    elif not 0 <= value < 1 << width:
        raise ValueError(f"{name} = {value} does not fit {width} bits")
    return value << low


# ------------------------------------------------------------
# Triangle word
# ------------------------------------------------------------
@dataclass
class Triangle:
    x0: int
    y0: int
    z0: int
    x1: int
    y1: int
    z1: int
    x2: int
    y2: int
    z2: int
    id: int = 0
    no_store: int = 0
    no_cull: int = 0

    def vertex(self, k):
        return (getattr(self, f"x{k}"), getattr(self, f"y{k}"), getattr(self, f"z{k}"))


def pack_triangle(triangle):
    word = 0
    for name, low, width in TRIANGLE_LAYOUT:
        word |= put_field(name, getattr(triangle, name), low, width, False)
    return word


def unpack_triangle(word):
    values = {name: get_bits(word, low, width) for name, low, width in TRIANGLE_LAYOUT}
    return Triangle(**values)


# ------------------------------------------------------------
# Setup record
# ------------------------------------------------------------
@dataclass
class SetupRecord:
    kind: int = 0
    id: int = 0
    no_store: int = 0
    no_cull: int = 0
    cull_en: int = 0
    steep: int = 0
    tx0: int = 0
    tx1: int = 0
    ty0: int = 0
    ty1: int = 0
    e0: int = 0
    a0: int = 0
    b0: int = 0
    e1: int = 0
    a1: int = 0
    b1: int = 0
    e2: int = 0
    a2: int = 0
    b2: int = 0
    zs: int = 0
    gx: int = 0
    gy: int = 0

    def edge(self, k):
        return (getattr(self, f"e{k}"), getattr(self, f"a{k}"), getattr(self, f"b{k}"))


def pack_record(record):
    bits = 0
    for name, low, width, signed in RECORD_LAYOUT:
        bits |= put_field(name, getattr(record, name), low, width, signed)
    return bits


def unpack_record(bits):
    values = {}
    for name, low, width, signed in RECORD_LAYOUT:
        value = get_bits(bits, low, width)
        values[name] = to_signed(value, width) if signed else value
    return SetupRecord(**values)


def clear_record():
    return SetupRecord(kind=1)


# ------------------------------------------------------------
# Setup arithmetic
# ------------------------------------------------------------
def sign(value):
    return (value > 0) - (value < 0)


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if sign(numerator) * sign(denominator) >= 0 else -quotient


def area_term(triangle):
    x0, y0, _ = triangle.vertex(0)
    x1, y1, _ = triangle.vertex(1)
    x2, y2, _ = triangle.vertex(2)
    return (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)


def depth_normal(triangle):
    x0, y0, z0 = triangle.vertex(0)
    x1, y1, z1 = triangle.vertex(1)
    x2, y2, z2 = triangle.vertex(2)
    normal_x = (z1 - z0) * (y2 - y0) - (z2 - z0) * (y1 - y0)
    normal_y = (x1 - x0) * (z2 - z0) - (x2 - x0) * (z1 - z0)
    return normal_x, normal_y


def tile_box(triangle, width, height):
    xs = [triangle.vertex(k)[0] for k in range(3)]
    ys = [triangle.vertex(k)[1] for k in range(3)]
    tx0 = min(xs) // TILE_SIZE
    tx1 = min(max(xs) // TILE_SIZE, width - 1)
    ty0 = min(ys) // TILE_SIZE
    ty1 = min(max(ys) // TILE_SIZE, height - 1)
    if tx0 > tx1 or ty0 > ty1:
        return None
    return tx0, tx1, ty0, ty1


def setup(triangle, cull_en, width, height):
    """Return the setup record of one triangle, or None when it is dropped."""
    area = area_term(triangle)
    if area == 0:
        return None
    box = tile_box(triangle, width, height)
    if box is None:
        return None
    tx0, tx1, ty0, ty1 = box
    record = SetupRecord(kind=0, id=triangle.id, no_store=triangle.no_store,
                         no_cull=triangle.no_cull, cull_en=cull_en,
                         tx0=tx0, tx1=tx1, ty0=ty0, ty1=ty1)

    # edge functions at the box corner
    orientation = sign(area)
    for k in range(3):
        xk, yk, _ = triangle.vertex(k)
        xn, yn, _ = triangle.vertex((k + 1) % 3)
        a = -orientation * (yn - yk)
        b = orientation * (xn - xk)
        e = a * (TILE_SIZE * tx0 - xk) + b * (TILE_SIZE * ty0 - yk)
        setattr(record, f"e{k}", e)
        setattr(record, f"a{k}", a)
        setattr(record, f"b{k}", b)

    # depth plane
    # A steep record carries zero in gx and gy, so zs is 256 z0; the slices never use them.
    normal_x, normal_y = depth_normal(triangle)
    x0, y0, z0 = triangle.vertex(0)
    if abs(normal_x) >= STEEP_RATIO * abs(area) or abs(normal_y) >= STEEP_RATIO * abs(area):
        record.steep = 1
    else:
        record.gx = divide_toward_zero(normal_x * GRADIENT_SCALE, area)
        record.gy = divide_toward_zero(normal_y * GRADIENT_SCALE, area)
    offset = record.gx * (TILE_SIZE * tx0 - x0) + record.gy * (TILE_SIZE * ty0 - y0)
    record.zs = 256 * z0 + offset // TILE_SIZE
    return record


# ------------------------------------------------------------
# Tile geometry
# ------------------------------------------------------------
def corner_points(tx, ty):
    return ((tx, ty), (tx + 1, ty), (tx, ty + 1), (tx + 1, ty + 1))


def edge_value(record, k, cx, cy):
    e, a, b = record.edge(k)
    return e + TILE_SIZE * a * (cx - record.tx0) + TILE_SIZE * b * (cy - record.ty0)


def plane_depth(record, cx, cy):
    return record.zs + record.gx * (cx - record.tx0) + record.gy * (cy - record.ty0)


def clamp_depth(value):
    return max(0, min(EMPTY, value))


def near_depth(depth):
    return clamp_depth((depth - ERROR_BOUND) // DEPTH_STEP)


def far_depth(depth):
    return clamp_depth(-((-(depth + ERROR_BOUND)) // DEPTH_STEP))


def coverage(record, tx, ty):
    """Return (touched, fully covered) of one tile."""
    inside = [[edge_value(record, k, cx, cy) >= 0 for cx, cy in corner_points(tx, ty)]
              for k in range(3)]
    touched = all(any(corners) for corners in inside)
    covered = all(all(corners) for corners in inside)
    return touched, covered


def tile_index(tx, ty):
    return TILE_ROW * ty + tx


def slice_of(tx, ty):
    return (tx % 2) + 2 * (ty % 2)


def bank_and_address(tx, ty):
    lx = tx // 2
    ly = ty // 2
    return (lx + ly) % 2, (30 * ly + lx) // 2


def walk(record, slice_index):
    """Own tiles of the record's box in serpentine order."""
    column_parity = slice_index % 2
    row_parity = slice_index // 2
    first_column = record.tx0 + ((column_parity - record.tx0) % 2)
    first_row = record.ty0 + ((row_parity - record.ty0) % 2)
    columns = list(range(first_column, record.tx1 + 1, 2))
    tiles = []
    for row_number, ty in enumerate(range(first_row, record.ty1 + 1, 2)):
        ordered = columns if row_number % 2 == 0 else columns[::-1]
        tiles.extend((tx, ty) for tx in ordered)
    return tiles


# ------------------------------------------------------------
# Occluder sets
# ------------------------------------------------------------
@dataclass
class Slot:
    corners: tuple = (EMPTY, EMPTY, EMPTY, EMPTY)
    score: int = EMPTY


def empty_set():
    return [Slot() for _ in range(SLOT_COUNT)]


def victim_slot(occluders):
    best = 0
    for s in range(1, SLOT_COUNT):
        if occluders[s].score > occluders[best].score:
            best = s
    return best


@dataclass
class TileResult:
    tx: int
    ty: int
    touched: bool
    covered: bool
    culled: bool
    replaced: bool
    emitted: bool
    slot: int = -1


def test_tile(record, occluders, tx, ty, eco=False):
    """Test one tile against its set and replace a slot in place."""
    touched, covered = coverage(record, tx, ty)
    depths = [plane_depth(record, cx, cy) for cx, cy in corner_points(tx, ty)]
    near = [near_depth(z) for z in depths]
    far = [far_depth(z) for z in depths]

    cull_ok = record.cull_en and not record.steep and not (eco and record.no_cull)
    hidden = any(all(slot.corners[c] < near[c] for c in range(4)) for slot in occluders)
    culled = bool(cull_ok and touched and hidden)

    victim = victim_slot(occluders)
    score = max(far)
    store_ok = record.cull_en and not record.steep and not (eco and record.no_store)
    replaced = bool(store_ok and covered and not hidden and score < occluders[victim].score)
    if replaced:
        occluders[victim] = Slot(tuple(far), score)

    emitted = touched and not culled
    return TileResult(tx, ty, touched, covered, culled, replaced, emitted, victim if replaced else -1)


class Slice:
    def __init__(self, index, eco=False):
        self.index = index
        self.eco = eco
        self.sets = {}

    def clear(self):
        self.sets = {}

    def occluders(self, tx, ty):
        return self.sets.setdefault((tx, ty), empty_set())

    def process(self, record):
        results = []
        for tx, ty in walk(record, self.index):
            results.append(test_tile(record, self.occluders(tx, ty), tx, ty, self.eco))
        return results


# ------------------------------------------------------------
# Whole block
# ------------------------------------------------------------
class GenetBin:
    """Block behaviour seen at the triangle port, the bin lanes and the counters."""

    def __init__(self, eco=False):
        self.eco = eco
        self.frame_register = (MAX_WIDTH, MAX_HEIGHT)
        self.cull_register = 1
        self.core_reset()

    def core_reset(self):
        self.slices = [Slice(k, self.eco) for k in range(SLICE_COUNT)]
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.reset_accesses()
        self.lanes = [[] for _ in range(SLICE_COUNT)]
        self.records = []
        self.last_results = []
        self.cull_enable = self.cull_register
        self.clear()

    def write_frame(self, width, height):
        self.frame_register = (max(1, min(MAX_WIDTH, width)), max(1, min(MAX_HEIGHT, height)))

    def write_cull_enable(self, enable):
        self.cull_register = enable
        self.cull_enable = enable

    # Reads and writes of each macro kind, summed over a slice's two banks. Every
    # input queue entry is written once and read twice, into all three macros.
    def reset_accesses(self):
        self.accesses = {(kind, k): [0, 0] for kind in MACRO_KINDS for k in range(SLICE_COUNT)}
        self.accesses[("QUEUE", 0)] = [0, 0]

    def queue_entry(self):
        self.accesses[("QUEUE", 0)][0] += 2
        self.accesses[("QUEUE", 0)][1] += 1

    def clear(self):
        self.counters["CLEARS"] += 1
        self.frame = self.frame_register
        self.records.append(clear_record())
        self.queue_entry()
        for unit in self.slices:
            unit.clear()
            for kind in MACRO_KINDS:
                self.accesses[(kind, unit.index)][1] += 2 * BANK_WORDS

    def send(self, word):
        triangle = unpack_triangle(word)
        self.counters["TRIANGLES"] += 1
        self.queue_entry()
        record = setup(triangle, self.cull_enable, *self.frame)
        if record is None:
            self.counters["DROPPED"] += 1
            self.last_results = []
            return None
        self.records.append(record)
        self.last_results = [unit.process(record) for unit in self.slices]
        for unit, results in zip(self.slices, self.last_results):
            for result in results:
                for kind in MACRO_KINDS:
                    self.accesses[(kind, unit.index)][0] += 1
                if result.replaced:
                    self.accesses[("DEPTH_A" if result.slot < 2 else "DEPTH_C", unit.index)][1] += 1
                    self.accesses[("SCORE", unit.index)][1] += 1
                self.counters["TILES"] += 1
                self.counters["CULLED"] += result.culled
                self.counters["REPLACED"] += result.replaced
                if result.emitted:
                    self.counters["PAIRS"] += 1
                    self.lanes[unit.index].append((tile_index(result.tx, result.ty), record.id))
        return record

    def command(self, fields):
        kind = fields[0]
        if kind == "F":
            self.write_frame(int(fields[1]), int(fields[2]))
        elif kind == "C":
            self.clear()
        elif kind == "E":
            self.write_cull_enable(int(fields[1]))
        elif kind == "T":
            self.send(int(fields[1], 16))
        elif kind not in ("W", "END"):
            raise ValueError(f"unknown command {fields}")


# ------------------------------------------------------------
# Case files
# ------------------------------------------------------------
def read_commands(path):
    commands = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            commands.append(fields)
            if fields[0] == "END":
                break
    return commands


def main(arguments):
    records = arguments[:1] == ["--records"]
    if records:
        arguments = arguments[1:]
    if len(arguments) != 1:
        print("usage: genet_model.py [--records] CASE.cmd", file=sys.stderr)
        return 2
    block = GenetBin()
    for fields in read_commands(arguments[0]):
        block.command(fields)
    if records:
        for record in block.records:
            print(f"{pack_record(record):092x}")
        return 0
    for lane, pairs in enumerate(block.lanes):
        for tile, triangle_id in pairs:
            print(lane, tile, triangle_id)
    for name in COUNTER_NAMES:
        print(name, block.counters[name])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
