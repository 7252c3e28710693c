# ============================================================
# test_genet_model.py  Self checks of the reference model
# ============================================================

import random
import sys
from fractions import Fraction
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import genet_model as model


# ------------------------------------------------------------
# Helpers
# ------------------------------------------------------------
def random_triangle(rng, span=65536, spread=4096):
    x = rng.randrange(span)
    y = rng.randrange(span)
    values = []
    for _ in range(3):
        values += [min(65535, max(0, x + rng.randrange(-spread, spread))),
                   min(65535, max(0, y + rng.randrange(-spread, spread))),
                   rng.randrange(1 << 24)]
    return model.Triangle(*values, id=rng.randrange(65536))


def exact_depth(triangle, cx, cy):
    """True plane at a tile corner, times 256, as a fraction."""
    x0, y0, z0 = triangle.vertex(0)
    area = model.area_term(triangle)
    normal_x, normal_y = model.depth_normal(triangle)
    px = model.TILE_SIZE * cx - x0
    py = model.TILE_SIZE * cy - y0
    return 256 * (z0 + Fraction(normal_x * px + normal_y * py, area))


def box_corners(record):
    for cy in range(record.ty0, record.ty1 + 2):
        for cx in range(record.tx0, record.tx1 + 2):
            yield cx, cy


# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------
def check_plane_error(triangle, record):
    """Corners whose plane value is 129 units or more from the true plane."""
    misses = []
    for cx, cy in box_corners(record):
        error = model.plane_depth(record, cx, cy) - exact_depth(triangle, cx, cy)
        if abs(error) >= 129:
            misses.append((cx, cy, float(error)))
    return misses


def check_walk(record, slice_index, tiles):
    """Ownership, completeness, unit steps and bank alternation of one walk."""
    misses = []
    expected = {(tx, ty) for tx in range(record.tx0, record.tx1 + 1)
                for ty in range(record.ty0, record.ty1 + 1)
                if model.slice_of(tx, ty) == slice_index}
    if sorted(tiles) != sorted(expected):
        misses.append("tile set")
    for (tx, ty), (nx, ny) in zip(tiles, tiles[1:]):
        step = abs(nx // 2 - tx // 2) + abs(ny // 2 - ty // 2)
        if step != 1:
            misses.append(f"step {tx},{ty} to {nx},{ny}")
        if model.bank_and_address(tx, ty)[0] == model.bank_and_address(nx, ny)[0]:
            misses.append(f"bank {tx},{ty} to {nx},{ny}")
    if tiles and tiles[0][0] != min(tx for tx, _ in tiles):
        misses.append("first row not west to east")
    return misses


def raster_walk(record, slice_index):
    tiles = model.walk(record, slice_index)
    return sorted(tiles, key=lambda tile: (tile[1], tile[0]))


# ------------------------------------------------------------
# Tests
# ------------------------------------------------------------
def test_word_round_trip():
    rng = random.Random(11)
    for number in range(400):
        triangle = random_triangle(rng, spread=4096 if number % 2 else 65536)
        triangle.no_store = rng.randrange(2)
        triangle.no_cull = rng.randrange(2)
        word = model.pack_triangle(triangle)
        assert word < 1 << model.TRI_WIDTH
        assert model.unpack_triangle(word) == triangle
        record = model.setup(triangle, rng.randrange(2), 60, 34)
        if record is not None:
            bits = model.pack_record(record)
            assert bits < 1 << model.RECORD_WIDTH
            assert model.unpack_record(bits) == record
    assert model.pack_record(model.clear_record()) == 1


def test_hand_example():
    flat = model.Triangle(0, 0, 0x100000, 4096, 0, 0x100000, 0, 4096, 0x100000, id=7)
    record = model.setup(flat, 1, 60, 34)
    assert (record.tx0, record.tx1, record.ty0, record.ty1) == (0, 4, 0, 4)
    assert record.edge(0) == (0, 0, 4096)
    assert record.edge(1) == (16777216, -4096, -4096)
    assert record.edge(2) == (0, 4096, 0)
    assert (record.gx, record.gy, record.zs, record.steep) == (0, 0, 0x10000000, 0)
    assert model.coverage(record, 1, 1) == (True, True)
    assert model.coverage(record, 2, 2) == (True, False)
    assert model.coverage(record, 3, 3) == (False, False)
    assert model.near_depth(record.zs) == 0x0FFF
    assert model.far_depth(record.zs) == 0x1001

    # truncation toward zero, floor of the offset
    tilted = model.Triangle(1500, 1500, 10000, 2500, 1500, 10700, 1500, 2524, 10000)
    record = model.setup(tilted, 1, 60, 34)
    assert (record.tx0, record.ty0, record.gx, record.gy) == (1, 1, 183500, 0)
    assert record.zs == 2474701
    mirrored = model.Triangle(1500, 1500, 10000, 1500, 2524, 10000, 2500, 1500, 10700)
    assert model.area_term(mirrored) == -1024000
    assert (model.setup(mirrored, 1, 60, 34).gx, model.setup(mirrored, 1, 60, 34).zs) == (183500, 2474701)
    falling = model.Triangle(1500, 1500, 10000, 2500, 1500, 9300, 1500, 2524, 10000)
    record = model.setup(falling, 1, 60, 34)
    assert (record.gx, record.zs) == (-183500, 2645298)


def test_depth_rounding():
    assert model.near_depth(0) == 0
    assert model.far_depth(0) == 1
    assert model.near_depth(65536 + 256) == 1
    assert model.near_depth(65536 + 255) == 0
    assert model.far_depth(65536 - 256) == 1
    assert model.far_depth(65536 - 255) == 2
    assert model.far_depth(0xFFFFFF * 256) == 0xFFFF
    assert model.near_depth(0xFFFFFF * 256) == 0xFFFF
    assert model.near_depth(1 << 40) == 0xFFFF
    assert model.far_depth(-(1 << 40)) == 0


def test_drops_and_steep():
    line = model.Triangle(0, 0, 0, 1000, 1000, 0, 3000, 3000, 0)
    assert model.setup(line, 1, 60, 34) is None
    outside = model.Triangle(40000, 100, 0, 41000, 100, 0, 40000, 900, 0)
    assert model.setup(outside, 1, 30, 17) is None
    assert model.setup(outside, 1, 60, 34) is not None
    steep = model.Triangle(0, 0, 0, 16, 0, 0xFFFFFF, 0, 2048, 0)
    assert model.setup(steep, 1, 60, 34).steep == 1
    edge = model.Triangle(0, 0, 0, 1024, 0, 0xFFFFFF, 0, 1024, 0)
    assert model.setup(edge, 1, 60, 34).steep == 0


def test_plane_error_bound():
    rng = random.Random(12)
    checked = 0
    while checked < 400:
        triangle = random_triangle(rng, spread=4096 if checked % 2 else 65536)
        record = model.setup(triangle, 1, 60, 34)
        if record is None or record.steep:
            continue
        assert not check_plane_error(triangle, record), triangle
        checked += 1


def test_plane_error_check_fails_on_bad_plane():
    triangle = model.Triangle(1500, 1500, 10000, 2500, 1500, 10700, 1500, 2524, 10000)
    record = model.setup(triangle, 1, 60, 34)
    assert not check_plane_error(triangle, record)
    record.zs += 1000
    assert check_plane_error(triangle, record)


def test_walk():
    rng = random.Random(13)
    for _ in range(300):
        tx0 = rng.randrange(60)
        ty0 = rng.randrange(34)
        record = model.SetupRecord(tx0=tx0, tx1=rng.randrange(tx0, 60),
                                   ty0=ty0, ty1=rng.randrange(ty0, 34))
        seen = []
        for k in range(4):
            tiles = model.walk(record, k)
            assert not check_walk(record, k, tiles), (record, k)
            seen += tiles
        assert len(seen) == len(set(seen)) == (record.tx1 - tx0 + 1) * (record.ty1 - ty0 + 1)


def test_walk_check_fails_on_raster_order():
    record = model.SetupRecord(tx0=0, tx1=7, ty0=0, ty1=7)
    assert not check_walk(record, 0, model.walk(record, 0))
    assert check_walk(record, 0, raster_walk(record, 0))


def test_coverage_against_pixels():
    rng = random.Random(14)
    for _ in range(60):
        triangle = random_triangle(rng, span=8192)
        record = model.setup(triangle, 1, 60, 34)
        if record is None:
            continue
        for ty in range(record.ty0, record.ty1 + 1):
            for tx in range(record.tx0, record.tx1 + 1):
                touched, covered = model.coverage(record, tx, ty)
                for py in range(8, 1024, 128):
                    for px in range(8, 1024, 128):
                        x = model.TILE_SIZE * tx + px
                        y = model.TILE_SIZE * ty + py
                        e = [record.edge(k) for k in range(3)]
                        inside = all(
                            ek + ak * (x - model.TILE_SIZE * record.tx0)
                            + bk * (y - model.TILE_SIZE * record.ty0) >= 0
                            for ek, ak, bk in e)
                        assert touched or not inside
                        assert inside or not covered


def test_culling_is_conservative():
    rng = random.Random(15)
    culled = 0
    for _ in range(20):
        occluders = model.empty_set()
        owners = [None] * model.SLOT_COUNT
        tx, ty = 5, 4
        for _ in range(120):
            x = model.TILE_SIZE * tx - rng.randrange(0, 3000)
            y = model.TILE_SIZE * ty - rng.randrange(0, 3000)
            size = rng.randrange(3000, 9000)
            base = rng.randrange(1 << 24)
            slope = rng.randrange(-40000, 40000)
            depths = [min((1 << 24) - 1, max(0, base + rng.randrange(-1, 2) * slope)) for _ in range(3)]
            triangle = model.Triangle(x, y, depths[0], x + size, y, depths[1], x, y + size, depths[2])
            record = model.setup(triangle, 1, 60, 34)
            victim = model.victim_slot(occluders)
            before = list(occluders)
            result = model.test_tile(record, occluders, tx, ty)
            if result.culled:
                culled += 1
                near = [model.near_depth(model.plane_depth(record, cx, cy))
                        for cx, cy in model.corner_points(tx, ty)]
                for slot, owner in zip(before, owners):
                    if all(slot.corners[c] < near[c] for c in range(4)):
                        for cx, cy in model.corner_points(tx, ty):
                            assert exact_depth(owner, cx, cy) < exact_depth(triangle, cx, cy)
            if result.replaced:
                owners[victim] = triangle
    assert culled > 100


def test_block_scenario():
    def word(x, y, size, depth, triangle_id):
        return model.pack_triangle(model.Triangle(x, y, depth, x + size, y, depth, x, y + size, depth,
                                                  id=triangle_id))

    block = model.GenetBin()
    block.write_frame(30, 17)
    block.clear()
    block.send(word(0, 0, 8192, 0x100000, 1))
    block.send(word(0, 0, 8192, 0x200000, 2))
    assert (0, 1) in block.lanes[0] and (0, 2) not in block.lanes[0]
    block.write_cull_enable(0)
    block.send(word(0, 0, 8192, 0x080000, 3))
    block.send(word(0, 0, 8192, 0x300000, 4))
    assert (0, 4) in block.lanes[0]
    block.write_cull_enable(1)
    block.send(word(0, 0, 8192, 0x0C0000, 5))
    assert (0, 5) in block.lanes[0]
    block.send(word(40000, 0, 8192, 0x100000, 6))
    assert block.counters["DROPPED"] == 1
    block.clear()
    block.send(word(0, 0, 8192, 0x300000, 7))
    assert (0, 7) in block.lanes[0]
    assert block.counters["TRIANGLES"] == 7
    assert block.counters["CLEARS"] == 3


def test_case_files_match_model():
    folder = Path(__file__).resolve().parents[1] / "tests" / "cases"
    names = sorted(path.stem for path in folder.glob("*.cmd")
                   if path.read_text().startswith("# generated by tests/cases/gen_cases.py"))
    assert names, "no case files"
    for name in names:
        block = model.GenetBin()
        for fields in model.read_commands(folder / f"{name}.cmd"):
            block.command(fields)
        pairs = [fields for fields in model.read_commands(folder / f"{name}.exp") if fields[0] != "END"]
        expected = [[] for _ in range(model.SLICE_COUNT)]
        for lane, tile, triangle_id in pairs:
            expected[int(lane)].append((int(tile), int(triangle_id)))
        assert expected == block.lanes, name
        for fields in model.read_commands(folder / f"{name}.cnt"):
            if fields[0] in block.counters:
                assert block.counters[fields[0]] == int(fields[1]), (name, fields)
            elif fields[0] == "WALKED":
                assert block.counters["TILES"] == int(fields[1]), name


def test_eco_flags():
    def word(depth, triangle_id, no_store=0, no_cull=0):
        return model.pack_triangle(model.Triangle(0, 0, depth, 8192, 0, depth, 0, 8192, depth, id=triangle_id,
                                                  no_store=no_store, no_cull=no_cull))

    for eco in (False, True):
        block = model.GenetBin(eco=eco)
        block.send(word(0x100000, 1, no_store=1))
        assert bool(block.counters["REPLACED"]) != eco
        block.send(word(0x100000, 2))
        block.send(word(0x200000, 3, no_cull=1))
        assert ((0, 3) in block.lanes[0]) == eco


# ------------------------------------------------------------
# Runner
# ------------------------------------------------------------
def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
