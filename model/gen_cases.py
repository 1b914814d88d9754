#!/usr/bin/env python3
"""Write the testbench cases (quads, expected pixels, meta) to tests/cases."""

import argparse
import os
import random
import sys

from oit_model import (
    BANK_PIXELS, BANKS, CTRL_ENABLE, CTRL_LANE_ERROR_MASK, CTRL_OVERFLOW_MASK, CTRL_RESET,
    DEPTH_MASK, POOL_NODES, SORT_WIDTH, Quad, lane_of, meta_lines, pack, run_quads, tile_index,
)

GENERATOR = "python3 model/gen_cases.py"
DEFAULT_OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

TIE_DEPTHS = (0, 1, 0x7FFFFF, 0x800000, 0xFFFFFE, 0xFFFFFF)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.quads = []
        self.tile_ctrl = []
        self.ctrl = CTRL_RESET
        self.tile_open = False

    # Fragment fields
    def depth(self, ties=0.0):
        if self.rng.random() < ties:
            return self.rng.choice(TIE_DEPTHS)
        return self.rng.randrange(DEPTH_MASK + 1)

    def colour(self, overbright=0.0):
        rng = self.rng
        if rng.random() < overbright:
            return pack(rng.randrange(256), rng.randrange(256), rng.randrange(256), rng.randrange(256))
        alpha = rng.choice((0, 255, rng.randrange(256), rng.randrange(256)))
        return pack(rng.randrange(alpha + 1), rng.randrange(alpha + 1), rng.randrange(alpha + 1), alpha)

    def gap(self, weights):
        limits, chances = zip(*weights)
        low, high = self.rng.choices(limits, chances)[0]
        return self.rng.randint(low, high)

    # Quads
    def add(self, lanes, gap=0, last=False):
        """Append one quad; lanes maps lane to (tile index, depth, rgba)."""
        if not self.tile_open:
            self.tile_ctrl.append(self.ctrl)
            self.tile_open = True
        rng = self.rng
        quad = Quad(gap=gap, last=last)

        # Invalid lanes carry noise, wrong low bits included
        for lane in range(BANKS):
            if lane in lanes:
                quad.lane_valid |= 1 << lane
                quad.pixel[lane], quad.depth[lane], quad.rgba[lane] = lanes[lane]
            else:
                quad.pixel[lane] = rng.randrange(1024)
                quad.depth[lane] = rng.randrange(DEPTH_MASK + 1)
                quad.rgba[lane] = rng.randrange(1 << 32)

        self.quads.append(quad)
        if last:
            self.tile_open = False

    def set_ctrl(self, value):
        if self.tile_open:
            raise ValueError("CTRL changes only between tiles")
        self.ctrl = value

    def stream(self, banks, gap=None, holes=0.0, last=True):
        """Send per-bank streams of (local, depth, rgba), one fragment per bank and quad."""
        positions = [0] * BANKS
        while any(positions[bank] < len(banks[bank]) for bank in range(BANKS)):
            lanes = {}
            for bank in range(BANKS):
                if positions[bank] < len(banks[bank]) and self.rng.random() >= holes:
                    local, depth, rgba = banks[bank][positions[bank]]
                    lanes[bank] = (tile_index(bank, local), depth, rgba)
                    positions[bank] += 1
            if not lanes:
                continue
            done = all(positions[bank] == len(banks[bank]) for bank in range(BANKS))
            self.add(lanes, gap=gap() if gap else 0, last=last and done)

    def last_alone(self, gap=0):
        self.add({}, gap=gap, last=True)

    def fragments(self, locals_, ties=0.0, overbright=0.0):
        return [(local, self.depth(ties), self.colour(overbright)) for local in locals_]


def mixed_lengths(rng, total, empties=0):
    """Lengths for the 256 pixels of a bank: empties at 0, one each of 1..16, the rest from 1 up."""
    order = rng.sample(range(BANK_PIXELS), BANK_PIXELS)
    lengths = [1] * BANK_PIXELS
    for local in order[:empties]:
        lengths[local] = 0
    for length, local in enumerate(order[empties:empties + SORT_WIDTH], 1):
        lengths[local] = length
    rest = order[empties + SORT_WIDTH:]
    spare = total - sum(lengths)
    while spare > 0:
        local = rng.choice(rest)
        if lengths[local] < SORT_WIDTH - 1:
            lengths[local] += 1
            spare -= 1
    return lengths


def interleave(rng, *streams):
    """Merge streams at random, keeping the order within each."""
    pending = [list(stream) for stream in streams if stream]
    merged = []
    while pending:
        weights = [len(stream) for stream in pending]
        stream = rng.choices(pending, weights)[0]
        merged.append(stream.pop(0))
        if not stream:
            pending.remove(stream)
    return merged


def shuffled_appends(rng, lengths):
    appends = [local for local, length in enumerate(lengths) for _ in range(length)]
    rng.shuffle(appends)
    return appends


# Cases

def case_workload():
    case = Case("workload", 1)
    rng = case.rng

    # Full burst: four passes per lane, no pixel twice in three quads
    banks = []
    for bank in range(BANKS):
        order = []
        while len(order) < 4 * BANK_PIXELS:
            sweep = list(range(BANK_PIXELS))
            rng.shuffle(sweep)
            if order and (sweep[0] in order[-2:] or sweep[1] == order[-1]):
                continue
            order += sweep
        banks.append(case.fragments(order))
    for bank in range(BANKS):
        locals_ = [local for local, _, _ in banks[bank]]
        assert all(locals_[i] not in locals_[max(0, i - 2):i] for i in range(len(locals_)))
    case.stream(banks, last=False)
    case.last_alone()

    # Mixed list lengths, full and nearly full pools
    for totals in ((POOL_NODES,) * BANKS, (POOL_NODES, 1000, 960, 900)):
        banks = []
        for bank in range(BANKS):
            lengths = mixed_lengths(rng, totals[bank])
            banks.append(case.fragments(shuffled_appends(rng, lengths), ties=0.1))
        case.stream(banks)
    return case


def case_random():
    case = Case("random", 2)
    rng = case.rng
    gaps = [((0, 0), 70), ((1, 3), 20), ((4, 20), 8), ((21, 255), 2)]
    for _ in range(3):
        hot = [rng.sample(range(BANK_PIXELS), 8) for _ in range(BANKS)]
        counts = [[0] * BANK_PIXELS for _ in range(BANKS)]
        quads = rng.randint(300, 600)
        for number in range(quads):
            lanes = {}
            for bank in range(BANKS):
                if rng.random() >= 0.7:
                    continue
                local = rng.choice(hot[bank]) if rng.random() < 0.3 else rng.randrange(BANK_PIXELS)
                if counts[bank][local] == SORT_WIDTH:
                    continue
                counts[bank][local] += 1
                depth = case.depth(ties=0.25)
                lanes[bank] = (tile_index(bank, local), depth, case.colour(overbright=0.25))
            case.add(lanes, gap=case.gap(gaps), last=number == quads - 1)
    return case


def hazard_motif(rng, pixel):
    other = pixel
    while other >> 1 == pixel >> 1:
        other = rng.randrange(BANK_PIXELS)
    pair = pixel ^ 1
    motifs = [
        [pixel] * rng.randint(2, 5),
        [pixel, other, pixel],
        [pixel, other, pixel, other, pixel],
        [pixel, pair, pixel, pair, pair, pixel],
        [pixel, pair, other, pixel, pair],
        [pixel, pixel, pair, pair, pixel, other, pixel],
    ]
    return rng.choice(motifs)


def case_hazard():
    case = Case("hazard", 3)
    rng = case.rng
    gaps = [((0, 0), 70), ((1, 1), 15), ((2, 2), 10), ((3, 3), 5)]
    last_pixels = None
    for _ in range(2):
        banks = [[] for _ in range(BANKS)]

        # Same pixels as the previous tile's last quad, right after quad_last
        if last_pixels is not None:
            for bank in range(BANKS):
                banks[bank] += [last_pixels[bank]] * 3

        # Independent motifs per lane
        for bank in range(BANKS):
            while len(banks[bank]) < 120:
                banks[bank] += hazard_motif(rng, rng.randrange(BANK_PIXELS))

        # One run past the list limit per lane, at staggered times
        for bank in range(BANKS):
            banks[bank] += [rng.randrange(BANK_PIXELS)] * (4 * bank + 1)
        runs = [rng.randrange(BANK_PIXELS) for _ in range(BANKS)]
        for bank in range(BANKS):
            banks[bank] += [runs[bank]] * (SORT_WIDTH + 2)

        # All lanes on the same local pixels in lockstep
        length = max(len(stream) for stream in banks)
        for bank in range(BANKS):
            banks[bank] += [rng.randrange(BANK_PIXELS) for _ in range(length - len(banks[bank]))]
        for _ in range(12):
            motif = hazard_motif(rng, rng.randrange(BANK_PIXELS))
            for bank in range(BANKS):
                banks[bank] += motif

        last_pixels = [stream[-1] for stream in banks]
        fragments = [case.fragments(stream, ties=0.3, overbright=0.1) for stream in banks]
        case.stream(fragments, gap=lambda: case.gap(gaps))
    return case


def case_limits():
    case = Case("limits", 4)
    rng = case.rng
    near = pack(255, 0, 0, 255)

    def over_limit(local, count, nearer_after=SORT_WIDTH):
        # Fragments past the limit are nearest and opaque, so keeping one shows at once.
        result = []
        for position in range(count):
            if position >= nearer_after:
                result.append((local, 0, near))
            else:
                result.append((local, case.depth(ties=0.1), case.colour()))
        return result

    def with_fillers(special, fillers, avoid=()):
        taken = {local for local, _, _ in special} | set(avoid)
        others = [local for local in range(BANK_PIXELS) if local not in taken]
        return interleave(rng, special, case.fragments([rng.choice(others) for _ in range(fillers)]))

    # List limit: bank 0 at 20, bank 1 at 17 back to back, bank 2 exactly 16, bank 3 at 16 and 24
    picks = [rng.sample(range(BANK_PIXELS), 2) for _ in range(BANKS)]
    banks = [
        with_fillers(over_limit(picks[0][0], 20), 40),
        with_fillers([], 40, avoid=picks[1]) + over_limit(picks[1][0], 17),
        with_fillers(over_limit(picks[2][0], 16), 40),
        with_fillers(interleave(rng, over_limit(picks[3][0], 16), over_limit(picks[3][1], 24)), 40),
    ]
    case.stream(banks, holes=0.1)

    # Pool full: bank 0 and 2 past 1,024 nodes, bank 1 exactly full, bank 3 past the list limit only
    banks = []
    for bank in range(BANKS):
        lengths = mixed_lengths(rng, (POOL_NODES, POOL_NODES, POOL_NODES, 1000)[bank], empties=1)
        empty = lengths.index(0)
        stream = case.fragments(shuffled_appends(rng, lengths), ties=0.1)
        if bank in (0, 2):
            extras = [empty] + [rng.randrange(BANK_PIXELS) for _ in range((10, 0, 39)[bank])]
            if bank == 2:
                extras += [lengths.index(SORT_WIDTH)] * 3
            stream += [(local, 0, near) for local in extras]
        if bank == 3:
            stream += over_limit(lengths.index(1), 19)[1:]
        banks.append(stream)
    case.stream(banks)

    # Eight layers over every pixel: 2,048 full quads
    banks = [[] for _ in range(BANKS)]
    for _ in range(8):
        for bank in range(BANKS):
            sweep = list(range(BANK_PIXELS))
            rng.shuffle(sweep)
            banks[bank] += case.fragments(sweep)
    case.stream(banks)

    # Overflow mask set: drops stay silent
    case.set_ctrl(CTRL_ENABLE | CTRL_OVERFLOW_MASK)
    banks = [[], over_limit(rng.randrange(BANK_PIXELS), 18), [], over_limit(rng.randrange(BANK_PIXELS), 17)]
    banks[0] = case.fragments([rng.randrange(BANK_PIXELS) for _ in range(10)])
    banks[2] = case.fragments([rng.randrange(BANK_PIXELS) for _ in range(10)])
    case.stream(banks)
    case.set_ctrl(CTRL_RESET)
    return case


def wrong_pixel(rng, lane):
    while True:
        index = rng.randrange(1024)
        if lane_of(index) != lane:
            return index


def right_pixel(rng, lane):
    return tile_index(lane, rng.randrange(BANK_PIXELS))


def case_lane_error():
    case = Case("lane_error", 5)
    rng = case.rng

    def lane_error_tile(quads, wrong_share):
        for number in range(quads):
            lanes = {}
            for lane in range(BANKS):
                if rng.random() < 0.75:
                    pixel = wrong_pixel(rng, lane) if rng.random() < wrong_share else right_pixel(rng, lane)
                    lanes[lane] = (pixel, case.depth(), case.colour())
            case.add(lanes, gap=rng.choice((0, 0, 0, 1, 2)), last=number == quads - 1)

    lane_error_tile(200, 0.3)

    case.set_ctrl(CTRL_ENABLE | CTRL_LANE_ERROR_MASK)
    lane_error_tile(200, 0.3)
    case.set_ctrl(CTRL_RESET)

    # Only wrong lanes, the last quad included
    lane_error_tile(30, 1.0)
    return case


def case_empty():
    case = Case("empty", 6)
    rng = case.rng
    case.last_alone()
    for number in range(5):
        lanes = {lane: (right_pixel(rng, lane), case.depth(), case.colour()) for lane in range(BANKS)
                 if rng.random() < 0.6}
        lanes = lanes or {0: (right_pixel(rng, 0), case.depth(), case.colour())}
        case.add(lanes, last=number == 4)
    case.last_alone(gap=7)
    return case


def case_short_after_long():
    case = Case("short_after_long", 7)
    rng = case.rng
    patterns = [
        [16, 0, 1, 12, 2, 0, 0, 1],
        [16, 16, 0, 0, 0, 0, 0, 0],
        [1, 16, 1, 0, 14, 0, 0, 0],
        [15, 2, 15, 0, 0, 0, 0, 0],
    ]

    def fragments_for(lengths):
        # Long lists are near and opaque, so a stale entry would sort in front of or between
        # the short list's fragments.
        appends = shuffled_appends(rng, lengths)
        result = []
        for local in appends:
            if lengths[local] >= 12:
                opaque = pack(rng.randrange(256), rng.randrange(256), rng.randrange(256), 255)
                result.append((local, rng.randrange(0x100), opaque))
            else:
                depth = rng.choice((0xFFFFFF, 0xFFFFFE, rng.randrange(0x800000, 0x1000000), rng.randrange(0x200)))
                result.append((local, depth, case.colour()))
        return result

    banks = []
    for bank in range(BANKS):
        lengths = []
        for block in range(BANK_PIXELS // 8):
            lengths += patterns[(block + bank) % len(patterns)]
        banks.append(fragments_for(lengths))
    case.stream(banks)

    long_first = [SORT_WIDTH] * 64 + [0] * (BANK_PIXELS - 64)
    case.stream([fragments_for(long_first) for _ in range(BANKS)])

    short_next = [(0, 1, 2, 3)[local % 4] if local < 64 else 0 for local in range(BANK_PIXELS)]
    short_next[200] = 1
    case.stream([fragments_for(short_next) for _ in range(BANKS)])
    return case


def case_saturate():
    case = Case("saturate", 8)
    rng = case.rng
    lists = [
        [pack(200, 0, 0, 0), pack(100, 0, 0, 0)],
        [pack(0, 200, 0, 0), pack(0, 100, 0, 0)],
        [pack(0, 0, 200, 0), pack(0, 0, 100, 0)],
        [pack(0, 0, 0, 128), 0, pack(200, 0, 0, 0), pack(200, 0, 0, 0)],
        [pack(60, 60, 60, 0)] * 5,
        [pack(0, 0, 0, 128), 0, 0, 0] + [pack(120, 0, 0, 0)] * 4,
        [pack(250, 10, 10, 100), pack(200, 200, 200, 200)],
        [pack(255, 255, 255, 0)] * SORT_WIDTH,
    ]

    banks = [[] for _ in range(BANKS)]
    used = [set() for _ in range(BANKS)]
    for bank in range(BANKS):
        for colours in lists:
            local = rng.choice([pixel for pixel in range(BANK_PIXELS) if pixel not in used[bank]])
            used[bank].add(local)
            banks[bank] += [(local, 0x1000 * (position + 1), colour) for position, colour in enumerate(colours)]

    # Random overbright lists on the rest
    for bank in range(BANKS):
        for local in range(BANK_PIXELS):
            if local not in used[bank] and len(banks[bank]) < POOL_NODES - SORT_WIDTH:
                count = rng.randint(0, 6)
                banks[bank] += case.fragments([local] * count, ties=0.2, overbright=0.8)
        rng.shuffle(banks[bank])
    case.stream(banks)
    return case


def case_tile_run():
    """Twelve tiles in a row with no reset between them.

    Each tile opens with short runs of one pixel in every lane. A bank appends a run at one
    fragment in three cycles (a fragment waits while the stages after it hold its pixel), so
    the four input queues fill and the credits alone pace the input. Every fragment is seen
    through: its alpha is 64 to 160 and a list holds at most seven, so a fragment lost or taken
    twice changes its pixel. The quad that carries quad_last leaves out a different set of
    lanes from tile to tile, and each lane is left out of it in at least eight tiles before
    the last one.
    """
    case = Case("tile_run", 9)
    rng = case.rng
    endings = [(), (0, 1, 2), (), (1, 2, 3), (), (0, 2, 3), (), (0, 1, 3), (), (), (), (3,)]

    def seen_through():
        alpha = rng.randint(64, 160)
        return pack(rng.randrange(alpha + 1), rng.randrange(alpha + 1), rng.randrange(alpha + 1), alpha)

    for ending in endings:
        banks = []
        for bank in range(BANKS):
            stream = []
            for local in rng.sample(range(BANK_PIXELS), 24):
                stream += [(local, case.depth(), seen_through()) for _ in range(rng.randint(3, 6))]
            banks.append(stream)
        case.stream(banks, last=False)
        case.add({lane: (right_pixel(rng, lane), case.depth(), seen_through()) for lane in ending}, last=True)
    return case


CASES = {
    "workload": case_workload,
    "random": case_random,
    "hazard": case_hazard,
    "limits": case_limits,
    "lane_error": case_lane_error,
    "empty": case_empty,
    "short_after_long": case_short_after_long,
    "saturate": case_saturate,
    "tile_run": case_tile_run,
}


def render(case, sort_width):
    results = run_quads(case.quads, sort_width, case.tile_ctrl)
    quads = "".join(quad.to_hex() + "\n" for quad in case.quads)
    pixels = "".join(line + "\n" for result in results for line in result.pixel_lines())
    meta = [f"case = {case.name}", f"generator = {GENERATOR}"] + meta_lines(results, sort_width)
    return {
        f"{case.name}.quads.hex": quads,
        f"{case.name}.pixels.hex": pixels,
        f"{case.name}.meta": "".join(line + "\n" for line in meta),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help=f"cases to write (default all: {', '.join(CASES)})")
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--sort-width", type=int, default=SORT_WIDTH)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    args = parser.parse_args(argv)

    if not args.check:
        os.makedirs(args.out, exist_ok=True)
    stale = 0
    for name in args.names or CASES:
        files = render(CASES[name](), args.sort_width)
        for filename, text in files.items():
            path = os.path.join(args.out, filename)
            if args.check:
                try:
                    with open(path) as handle:
                        current = handle.read()
                except FileNotFoundError:
                    current = None
                if current != text:
                    print(f"{path}: differs from the generator")
                    stale += 1
            else:
                with open(path, "w") as handle:
                    handle.write(text)
        print(f"{name}: {files[name + '.meta'].count(chr(10))} meta lines, "
              f"{files[name + '.quads.hex'].count(chr(10))} quads")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
