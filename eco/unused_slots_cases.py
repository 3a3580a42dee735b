import os
import sys

if len(sys.argv) != 2:
    sys.exit("usage: unused_slots_cases.py COPY")
copy = sys.argv[1]
sys.path.insert(0, os.path.join(copy, "model"))

import gen_cases
import rate_est_model as model

C = model.CANDIDATES
UNUSED_CODE = 7
UNUSED_COST = (1 << 24) - 1
COST_MASK = (1 << 24) - 1

# palette line from the top: id, cand, plane, size, colors a, colors b, cache, cache count
PALETTE_SIZE_BIT = 5 + 160 + 80 + 80
PALETTE_PLANE_BIT = PALETTE_SIZE_BIT + 3


def slot_codes(rng, unused):
    return [UNUSED_CODE if (unused >> k) & 1 else rng.randrange(UNUSED_CODE) for k in range(C)]


def slot_patterns(rng, rounds):
    patterns = []
    for _ in range(rounds):
        order = list(range(1 << C))
        rng.shuffle(order)
        if patterns and order[0] == patterns[-1]:
            order.append(order.pop(0))
        patterns += order
    return patterns


def add_block(case, width, height, unused):
    descriptor = case.descriptor(width, height, size_codes=slot_codes(case.rng, unused))
    case.add_block(descriptor, case.random_maps(descriptor))


def add_unused_palette(case):
    rng = case.rng
    transfer = gen_cases.random_palette(rng, case.next_pal_id(), size=6, cache_count=rng.choice([0, 3, 8, 16]))
    transfer.size = UNUSED_CODE
    case.add_palette(transfer)


def build_case():
    case = gen_cases.Case("unused", 12)
    rng = case.rng
    all_unused = (1 << C) - 1

    # small blocks between larger ones, no two neighbors with the same unused slots
    patterns = iter(slot_patterns(rng, 20))
    larger = [(64, 64, 0b101), (16, 16, all_unused), (32, 32, 0b010), (64, 16, 0b001), (16, 64, 0b110), (8, 8, 0b100)]
    for run in range(4):
        for _ in range(40):
            add_block(case, 4, 4, next(patterns))
        for width, height, unused in larger[2 * run:2 * run + 2]:
            add_block(case, width, height, unused)

    # runs of unused candidates between ordinary ones
    while len(case.lines["pal"]) < 200:
        case.add_random_palettes(rng.randint(1, 4))
        for _ in range(rng.choice([1, 1, 2, 3, 4])):
            add_unused_palette(case)

    case.add_random_vectors(150, out_of_range=0.02)
    return case


def complete_blocks(map_lines):
    """Size codes of each complete block, in result order."""
    blocks = []
    codes = None
    groups = 0
    total = 0
    for line in map_lines:
        tag = line >> (24 * C)
        if (tag >> (22 + 3 * C)) & 1:
            codes = [(tag >> (22 + 3 * k)) & 7 for k in range(C)]
            groups = 0
            total = (((tag >> 8) & 15) + 1) * (((tag >> 12) & 15) + 1) * 2
        if codes is None:
            continue
        groups += 1
        if groups == total:
            blocks.append(codes)
            codes = None
    return blocks


def check_expectations(case):
    errors = []

    # map fields
    blocks = complete_blocks(case.lines["map"])
    expected = case.lines["map_exp"]
    if len(blocks) != len(expected):
        errors.append(f"{len(blocks)} complete blocks but {len(expected)} expected map results")
    unused_fields = [0] * C
    for number, (codes, line) in enumerate(zip(blocks, expected)):
        for k in range(C):
            cost = (line >> (24 * k)) & COST_MASK
            if codes[k] == UNUSED_CODE:
                unused_fields[k] += 1
                if cost != UNUSED_COST:
                    errors.append(f"block {number}: map {k} has size code 7 but expected cost {cost}")
            elif cost == UNUSED_COST:
                errors.append(f"block {number}: map {k} has size code {codes[k]} but expected cost {cost}")
    for k in range(C):
        if not unused_fields[k]:
            errors.append(f"no block has size code 7 in map {k}")

    # color costs
    unused_colors = [0, 0]
    for number, (line, result) in enumerate(zip(case.lines["pal"], case.lines["pal_exp"])):
        size = (line >> PALETTE_SIZE_BIT) & 7
        plane = (line >> PALETTE_PLANE_BIT) & 1
        cost = result & COST_MASK
        if size == UNUSED_CODE:
            unused_colors[plane] += 1
            if cost != UNUSED_COST:
                errors.append(f"palette {number}: size 7 but expected cost {cost}")
        elif cost == UNUSED_COST:
            errors.append(f"palette {number}: size {size} but expected cost {cost}")
    for plane in range(2):
        if not unused_colors[plane]:
            errors.append(f"no palette of plane {plane} has size 7")
    return errors


case = build_case()
errors = check_expectations(case)
if errors:
    sys.exit("unused slot expectations:\n" + "\n".join(errors))

directory = os.path.join(copy, "tests", "cases")
os.makedirs(directory, exist_ok=True)
case.write(directory)
