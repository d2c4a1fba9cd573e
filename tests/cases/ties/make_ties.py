#!/usr/bin/env python3
"""Rounding tie cases

Makes table.hex and atoms.hex in this folder, the data of the testbench
tests/bench/ljpme_ties_tb.sv, and checks on a bit model of the spread lane which
stuck and inverted bits of its tie compare and sticky logic the cases show, in
every partition, lane and grid. Run it again after any change:
python3 tests/cases/ties/make_ties.py
"""

import pathlib
import random
import sys

sys.dont_write_bytecode = True
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent.parent / "model"))

import ljpme_model as model

# spread lane sizes
HALF_BITS = 24
TIE_BITS = 10
SHIFT = model.PRODUCT_SHIFT
COEF_BITS = model.COEFFICIENT_BITS
MODULUS = 1 << (SHIFT + 1)

BASES = (0, 4, 8, 12)
ATOMS_PER_FRAME = 50
SEED = 1


def v2(value):
    return (value & -value).bit_length() - 1


# Each case fixes coefficient times point weight modulo 2^35. With half an LSB (2^33) added,
# bits 33:24 of the sum are the tie compare, bit 34 the result LSB and bits 23:0 the sticky part.
# The odd tie takes a coefficient of -1, so that every input of the sticky AND meets a tie.
def targets():
    cases = [("tie, odd LSB", 1 << 33, None, True), ("tie, even LSB", 3 << 33, None, False)]
    for k in range(TIE_BITS - 1):
        cases.append((f"compare bit {k} alone", (1 << 33) + (1 << (HALF_BITS + k)), None, False))
    cases.append((f"compare bit {TIE_BITS - 1} alone", 1 << 34, None, False))
    for p in range(COEF_BITS):
        cases.append((f"sticky from coefficient bit {p}", (1 << 33) + (1 << (HALF_BITS - 1)), p, False))
    return cases


def solve(weight, target, sticky_position):
    """Coefficients in [-2048, 2047] whose product with the weight meets the target modulo 2^35."""
    a = v2(weight)
    t = v2(target)
    shift = t - a
    if not 0 <= shift < COEF_BITS:
        return []
    if sticky_position is not None and shift != sticky_position:
        return []
    modulus = 1 << (SHIFT + 1 - t)
    odd = (target >> t) * pow(weight >> a, -1, modulus) % modulus
    limit = 1 << (COEF_BITS - 1 - shift)
    first = odd - ((odd + limit) // modulus) * modulus
    return [value << shift for value in range(first, limit, modulus)]


def weight_pool():
    pool = {}
    for fraction in range(1, model.ONE):
        for k, weight in enumerate(model.weights(fraction)):
            if weight:
                pool.setdefault(v2(weight), []).append((fraction, k, weight))
    return pool


def find_case(pool, generator, target, sticky_position, all_bits):
    levels = sorted(pool)
    for _ in range(1000000):
        if sticky_position is not None:
            wanted = HALF_BITS - 1 - sticky_position
        else:
            wanted = generator.randint(v2(target) - COEF_BITS + 1, v2(target))
        ax = generator.choice(levels)
        ay = generator.choice(levels)
        if wanted - ax - ay not in pool:
            continue
        picks = [generator.choice(pool[level]) for level in (ax, ay, wanted - ax - ay)]
        weight = picks[0][2] * picks[1][2] * picks[2][2]
        choices = solve(weight, target, sticky_position)
        if all_bits:
            choices = [c for c in choices if c == -1]
        if choices:
            return picks, weight, choices[0]
    raise SystemExit(f"no case found for target {target:#x}")


# Bit model of the rounding in the spread lane. A node of the tie logic may be flipped, to see
# whether a stuck or inverted bit there changes the result.
def lane_nodes(coef, weight):
    pattern = coef & 0xFFF
    low_product = coef * (weight & ((1 << HALF_BITS) - 1)) + (1 << (SHIFT - 1))
    total = coef * (weight >> HALF_BITS) + (low_product >> HALF_BITS)
    nonzero = [int(weight & ((1 << (HALF_BITS - q)) - 1) != 0) for q in range(COEF_BITS)]
    return pattern, total, nonzero


def tie_of(pattern, total, nonzero, flip=None):
    name, index = flip if flip else (None, None)
    terms = []
    for q in range(COEF_BITS):
        nz = nonzero[q] ^ (name == "nz" and index == q)
        terms.append(((pattern >> q) & 1 & nz) ^ (name == "and" and index == q))
    sticky = int(any(terms)) ^ (name == "sticky")
    compare = (total & ((1 << TIE_BITS) - 1)) ^ ((1 << index) if name == "cmp" else 0)
    zero = int(compare == 0) ^ (name == "eq")
    return (zero & (sticky ^ 1)) ^ (name == "tie")


def lane(coef, weight):
    pattern, total, nonzero = lane_nodes(coef, weight)
    tie = tie_of(pattern, total, nonzero)
    return ((total >> (TIE_BITS + 1)) << 1) | ((total >> TIE_BITS) & 1 & (tie ^ 1))


def node_values(pattern, total, nonzero):
    tie = tie_of(pattern, total, nonzero)
    terms = [(pattern >> q) & 1 & nonzero[q] for q in range(COEF_BITS)]
    sticky = int(any(terms))
    zero = int(total & ((1 << TIE_BITS) - 1) == 0)
    values = {("cmp", k): (total >> k) & 1 for k in range(TIE_BITS)}
    values.update({("and", q): terms[q] for q in range(COEF_BITS)})
    values.update({("nz", q): nonzero[q] for q in range(COEF_BITS)})
    values.update({("sticky", None): sticky, ("eq", None): zero, ("tie", None): tie})
    return values


def kills(coef, weight):
    """The stuck-at and inverted faults of the tie logic that change this product's result."""
    pattern, total, nonzero = lane_nodes(coef, weight)
    found = set()
    if not (total >> TIE_BITS) & 1:
        return found
    tie = tie_of(pattern, total, nonzero)
    for node, value in node_values(pattern, total, nonzero).items():
        if tie_of(pattern, total, nonzero, node) == tie:
            continue
        found.add(node + ("inv",))
        found.add(node + ("s1" if value == 0 else "s0",))
        if node[0] == "nz":
            # one input of the OR over the weight's trailing bits moves it only when the others are zero
            q = node[1]
            low = weight & ((1 << (HALF_BITS - q)) - 1)
            for j in range(HALF_BITS - q):
                if low & ~(1 << j) == 0:
                    found.add(("or", (q, j), "inv"))
                    found.add(("or", (q, j), "s1" if value == 0 else "s0"))
    return found


def all_faults():
    faults = set()
    for mode in ("s0", "s1", "inv"):
        faults.update(("cmp", k, mode) for k in range(TIE_BITS))
        for q in range(COEF_BITS):
            faults.update({("and", q, mode), ("nz", q, mode)})
            faults.update(("or", (q, j), mode) for j in range(HALF_BITS - q))
        faults.update((name, None, mode) for name in ("eq", "tie", "sticky"))
    return faults


def route(x, y, z):
    """Partition (pos_x, pos_y) and lane of a grid point."""
    return (x & 1, y & 1), (z & 3) >> 1


def place(wanted, fractions, ks):
    """Move the case to a partition and lane by mirroring axes, as w_k(f) = w_(3-k)(1 - f)."""
    fractions = list(fractions)
    ks = list(ks)
    for axis in range(3):
        side = (ks[axis] & 1) if axis < 2 else (ks[axis] >> 1)
        if side != wanted[axis]:
            fractions[axis] = model.ONE - fractions[axis]
            ks[axis] = 3 - ks[axis]
    return fractions, ks


def check(table, frames):
    """Each product matches the model, and each fault of every partition, lane and grid is reached."""
    products = {}
    for frame in frames:
        for record, base in frame:
            coordinates, atom_type = model.decode_record(record)
            axis_weights = [model.weights(u & (model.ONE - 1)) for u in coordinates]
            for kx in range(4):
                for ky in range(4):
                    for kz in range(4):
                        partition, lane_number = route(base[0] + kx, base[1] + ky, base[2] + kz)
                        weight = axis_weights[0][kx] * axis_weights[1][ky] * axis_weights[2][kz]
                        for grid in range(model.GRIDS):
                            coef = table[atom_type][grid]
                            assert lane(coef, weight) == model.product_increment(coef, weight)
                            products.setdefault((partition, lane_number, grid), set()).add((coef, weight))

    faults = all_faults()
    alive = {}
    for place_key, pairs in sorted(products.items()):
        reached = set()
        for coef, weight in pairs:
            reached |= kills(coef, weight)
        for fault in faults - reached:
            alive.setdefault((fault[0], fault[2]), set()).add(fault[1])
    print(f"checked {len(faults)} faults at {len(products)} places (partition, lane, grid)")
    for (name, mode), sites in sorted(alive.items()):
        print(f"  not reached: {name} {mode} at {len(sites)} sites")
    return alive


def main():
    generator = random.Random(SEED)
    pool = weight_pool()

    # one product for each case, and one coefficient on all seven grids of its type
    cases = []
    for number, (name, target, sticky_position, all_bits) in enumerate(targets()):
        picks, weight, coef = find_case(pool, generator, target, sticky_position, all_bits)
        assert coef * weight % MODULUS == target
        cases.append(([pick[0] for pick in picks], [pick[1] for pick in picks], coef))
        print(f"type {number:2d}: {name:31s} c = {coef:5d}, w = {' x '.join(str(pick[2]) for pick in picks)}"
              f" = 2^{v2(weight)} x {weight >> v2(weight)}, fractions {[pick[0] for pick in picks]},"
              f" k {[pick[1] for pick in picks]}")
    table = [[coef] * model.GRIDS for _, _, coef in cases]

    # each case in every partition and lane, at disjoint stencils
    atoms = []
    for px in range(2):
        for py in range(2):
            for lane_number in range(2):
                for number, (fractions, ks, _) in enumerate(cases):
                    atoms.append((number, place((px, py, lane_number), fractions, ks)[0]))
    positions = [(x, y, z) for x in BASES for y in BASES for z in BASES]
    generator.shuffle(positions)
    frames = []
    for start in range(0, len(atoms), ATOMS_PER_FRAME):
        frame = []
        for (number, fractions), base in zip(atoms[start:start + ATOMS_PER_FRAME], positions):
            coordinates = [(b << model.FRACTION_BITS) | f for b, f in zip(base, fractions)]
            frame.append((model.encode_record(*coordinates, number), base))
        frames.append(frame)

    # A stuck-at-0 input j of the OR for coefficient bit q shows only with a weight that is fixed
    # modulo 2^(35 - q), which the search does not look for; the one at j = 23 - q is reached.
    alive = check(table, frames)
    if set(alive) - {("or", "s0")} or any(j == HALF_BITS - 1 - q for q, j in alive.get(("or", "s0"), ())):
        print("FAIL: a fault of the tie logic is not reached")
        return 1

    header = "// Made by make_ties.py in this folder; edit that, not this.\n"
    (HERE / "table.hex").write_text(header + "".join(f"{model.pack_table_entry(entry):021x}\n" for entry in table))
    lines = [header]
    for frame in frames:
        lines += [f"{record:016x}\n" for record, _ in frame]
        lines.append("f" * 16 + "\n")
    (HERE / "atoms.hex").write_text("".join(lines))
    print(f"wrote {len(table)} table entries and {len(atoms)} atoms in {len(frames)} frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
