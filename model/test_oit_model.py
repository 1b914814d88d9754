"""Tests of the reference model and of the committed cases."""

import os
import unittest

import gen_cases
from oit_model import (
    CTRL_ENABLE, CTRL_LANE_ERROR_MASK, CTRL_OVERFLOW_MASK, DROP_COUNT_MAX, ID_VALUE, POOL_NODES,
    REG_CTRL, REG_DROP_COUNT, REG_ID, REG_STATUS, REG_TILE_COUNT, Quad, Resolver, blend, div255,
    lane_of, local_index, output_order, over, pack, parse_pixel_line, pixel_line, resolve_pixel,
    sort_list, status_next, tile_index,
)

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def single(lane, index, depth=0, rgba=0, last=False):
    quad = Quad(last=last)
    quad.lane_valid = 1 << lane
    quad.pixel[lane] = index
    quad.depth[lane] = depth
    quad.rgba[lane] = rgba
    return quad


class RoundingTest(unittest.TestCase):

    def test_matches_round_half_up_over_full_range(self):
        for product in range(255 * 255 + 1):
            # p/255 is never half-way: 2p is even and 255 is odd.
            self.assertNotEqual((2 * product) % 510, 255)
            self.assertEqual(div255(product), (2 * product + 255) // 510, product)

    def test_sample_values(self):
        self.assertEqual(div255(0), 0)
        self.assertEqual(div255(127), 0)
        self.assertEqual(div255(128), 1)
        self.assertEqual(div255(382), 1)
        self.assertEqual(div255(383), 2)
        self.assertEqual(div255(65025), 255)

    def test_range_is_enforced(self):
        with self.assertRaises(ValueError):
            div255(65026)
        with self.assertRaises(ValueError):
            div255(-1)


class OverTest(unittest.TestCase):

    def test_hand_worked(self):
        # Cover 127: R 100 + round(25400/255 = 99.6), G 50 + round(49.8), B 0 + round(19.9), A 128 + 127
        self.assertEqual(over(pack(100, 50, 0, 128), pack(200, 100, 40, 255)), pack(200, 100, 20, 255))
        # Cover 191: R 10 + 191, G 20 + round(95.9), B 30 + 0, A 64 + round(149.8)
        self.assertEqual(over(pack(10, 20, 30, 64), pack(255, 128, 0, 200)), pack(201, 116, 30, 214))

    def test_saturation(self):
        self.assertEqual(over(pack(200, 0, 0, 0), pack(100, 0, 0, 0)), pack(255, 0, 0, 0))
        self.assertEqual(over(pack(0, 200, 0, 0), pack(0, 100, 0, 0)), pack(0, 255, 0, 0))
        self.assertEqual(over(pack(0, 0, 200, 0), pack(0, 0, 100, 0)), pack(0, 0, 255, 0))
        self.assertEqual(over(pack(250, 10, 10, 100), pack(200, 200, 200, 200)), pack(255, 132, 132, 222))

    def test_opaque_front_hides_back(self):
        self.assertEqual(over(pack(10, 20, 30, 255), pack(255, 255, 255, 255)), pack(10, 20, 30, 255))

    def test_transparent_black_is_identity(self):
        for colour in (pack(1, 2, 3, 4), pack(255, 0, 255, 0), pack(90, 90, 90, 90), 0xFFFFFFFF):
            self.assertEqual(over(0, colour), colour)
            self.assertEqual(over(colour, 0), colour)


class SortTest(unittest.TestCase):

    def test_depth_order(self):
        near, far = pack(1, 0, 0, 1), pack(2, 0, 0, 2)
        self.assertEqual(sort_list([(9, far), (3, near)])[:2], [near, far])

    def test_tie_goes_to_earlier_arrival(self):
        red, blue = pack(100, 0, 0, 128), pack(0, 0, 100, 128)
        self.assertEqual(sort_list([(5, red), (5, blue)])[:2], [red, blue])
        self.assertEqual(sort_list([(5, blue), (5, red)])[:2], [blue, red])

        # Red on top: B 0 + round(100*127/255 = 49.8), A 128 + round(128*127/255 = 63.75)
        self.assertEqual(resolve_pixel([(5, red), (5, blue)]), pack(100, 0, 50, 192))
        self.assertEqual(resolve_pixel([(5, blue), (5, red)]), pack(50, 0, 100, 192))

    def test_padding(self):
        colour = pack(9, 9, 9, 9)
        self.assertEqual(sort_list([(0, colour)]), [colour] + [0] * 15)
        self.assertEqual(sort_list([(0, colour)], 8), [colour] + [0] * 7)

    def test_farthest_depth_stays_valid(self):
        colour = pack(30, 40, 50, 60)
        self.assertEqual(resolve_pixel([(0xFFFFFF, colour)]), colour)
        self.assertEqual(resolve_pixel([(0xFFFFFF, colour), (0xFFFFFF, pack(0, 0, 0, 255))]),
                         pack(30, 40, 50, 255))

    def test_list_longer_than_width_is_refused(self):
        with self.assertRaises(ValueError):
            sort_list([(0, 0)] * 9, 8)


class BlendTest(unittest.TestCase):
    half = pack(0, 0, 0, 128)

    def test_group_tree_order(self):
        # Pairs give A 128 + round(63.75) = 192, then 192 + round(192*63/255 = 47.4) = 239.
        # A chain of single "over" steps would give 240.
        self.assertEqual(blend([self.half] * 4 + [0] * 12), pack(0, 0, 0, 239))

    def test_accumulate_front_to_back(self):
        # Group 0 gives A 239, group 1 gives A 128: 239 + round(128*16/255 = 8.03) = 247
        self.assertEqual(resolve_pixel([(depth, self.half) for depth in range(5)]), pack(0, 0, 0, 247))

        # Opaque red behind group 0: R round(200*16/255 = 12.5) = 13
        fragments = [(depth, self.half) for depth in range(4)] + [(4, pack(200, 0, 0, 255))]
        self.assertEqual(resolve_pixel(fragments), pack(13, 0, 0, 255))

    def test_saturation_in_group_tree(self):
        # f2 over f3 saturates at 255, so the group gives round(255*127/255) = 127, not 199
        fragments = [(0, self.half), (1, 0), (2, pack(200, 0, 0, 0)), (3, pack(200, 0, 0, 0))]
        self.assertEqual(resolve_pixel(fragments), pack(127, 0, 0, 128))

    def test_saturation_in_accumulator(self):
        # Group 0 gives 240, group 1 gives 60, sum clamps to 255
        self.assertEqual(resolve_pixel([(depth, pack(60, 60, 60, 0)) for depth in range(5)]),
                         pack(255, 255, 255, 0))

    def test_saturated_group_behind_accumulator(self):
        # Group 1 saturates at 255 before it meets the accumulator's cover of 127
        fragments = [(0, self.half), (1, 0), (2, 0), (3, 0)] + [(4 + n, pack(120, 0, 0, 0)) for n in range(4)]
        self.assertEqual(resolve_pixel(fragments), pack(127, 0, 0, 128))

    def test_empty_list(self):
        self.assertEqual(resolve_pixel([]), 0)

    def test_widths_agree_up_to_eight(self):
        # Alpha stays below 255, so any pad that is not transparent black would show
        fragments = [(depth % 3, pack(5 * depth, 40, 100 - depth, 10 * depth)) for depth in range(6)]
        self.assertEqual(resolve_pixel(fragments, 8), resolve_pixel(fragments, 16))


class IndexTest(unittest.TestCase):

    def test_hand_worked(self):
        # x 5, y 6: index 197, lane {y[0], x[0]} = 1, local {y[4:1], x[4:1]} = 3*16 + 2
        self.assertEqual(lane_of(197), 1)
        self.assertEqual(local_index(197), 50)
        self.assertEqual(tile_index(1, 50), 197)

    def test_round_trip(self):
        for index in range(1024):
            self.assertEqual(tile_index(lane_of(index), local_index(index)), index)

    def test_output_order(self):
        order = output_order()
        self.assertEqual(sorted(order), list(range(1024)))
        self.assertEqual(order[:8], [0, 1, 32, 33, 2, 3, 34, 35])
        self.assertEqual(order[64:68], [64, 65, 96, 97])
        self.assertEqual(order[-1], 1023)


class ResolverTest(unittest.TestCase):

    def test_registers_after_reset(self):
        resolver = Resolver()
        self.assertEqual(resolver.read(REG_ID), ID_VALUE)
        self.assertEqual(resolver.read(REG_CTRL), CTRL_ENABLE)
        self.assertEqual(resolver.read(REG_STATUS), 0)
        self.assertEqual(resolver.read(REG_TILE_COUNT), 0)
        self.assertEqual(resolver.read(REG_DROP_COUNT), 0)
        resolver.write(REG_CTRL, 0xFFFFFFFF)
        self.assertEqual(resolver.read(REG_CTRL), 0x7)
        resolver.write(REG_ID, 0)
        self.assertEqual(resolver.read(REG_ID), ID_VALUE)
        with self.assertRaises(KeyError):
            resolver.read(0x05)

    def test_status_set_wins_over_clear(self):
        self.assertEqual(status_next(0x10, 0x10, 0x10), 0x10)
        self.assertEqual(status_next(0x13, 0x00, 0x11), 0x02)
        self.assertEqual(status_next(0x01, 0x04, 0x01), 0x04)

    def test_arrival_order_within_bank(self):
        resolver = Resolver()
        for depth in (7, 3, 5, 7):
            resolver.push(single(2, tile_index(2, 9), depth, pack(0, 0, 0, depth)))
        result = resolver.push(Quad(last=True))
        self.assertEqual(result.lists[tile_index(2, 9)], [(7, 7), (3, 3), (5, 5), (7, 7)])

    def test_empty_tile(self):
        result = Resolver().push(Quad(last=True))
        self.assertEqual([index for index, _ in result.pixels], output_order())
        self.assertEqual({rgba for _, rgba in result.pixels}, {0})
        self.assertEqual(result.tile_count, 1)

    def test_list_limit(self):
        for ctrl, flag in ((CTRL_ENABLE, 0x8), (CTRL_ENABLE | CTRL_OVERFLOW_MASK, 0)):
            resolver = Resolver()
            resolver.write(REG_CTRL, ctrl)
            for depth in range(17):
                resolver.push(single(3, tile_index(3, 200), 100 - depth, pack(depth, 0, 0, 255)))
            result = resolver.push(Quad(last=True))
            self.assertEqual(result.dropped, [0, 0, 0, 1])
            self.assertEqual(result.raised, flag)
            self.assertEqual(resolver.read(REG_STATUS), flag)
            self.assertEqual(dict(result.pixels)[tile_index(3, 200)], pack(15, 0, 0, 255))

    def test_pool_limit(self):
        resolver = Resolver()
        for node in range(POOL_NODES):
            resolver.push(single(0, tile_index(0, node % 256), node))
        resolver.push(single(0, tile_index(0, 5), 0, 0xFFFFFFFF))
        resolver.push(single(1, tile_index(1, 5), 0, 0xFFFFFFFF))
        result = resolver.push(Quad(last=True))
        self.assertEqual(result.appended, [POOL_NODES, 1, 0, 0])
        self.assertEqual(result.dropped, [1, 0, 0, 0])
        self.assertEqual(result.overflow, 0x1)
        self.assertEqual(dict(result.pixels)[tile_index(0, 5)], 0)

    def test_lane_error(self):
        for ctrl, flag in ((CTRL_ENABLE, 1), (CTRL_ENABLE | CTRL_LANE_ERROR_MASK, 0)):
            resolver = Resolver()
            resolver.write(REG_CTRL, ctrl)
            # Lane 0 has the wrong x bit, lane 2 the wrong y bit
            quad = Quad(lane_valid=0xF, pixel=[1, 1, 0, 33], rgba=[pack(0, 0, 0, 9)] * 4, last=True)
            result = resolver.push(quad)
            self.assertEqual(result.lane_dropped, 2)
            self.assertEqual(result.lane_error, flag)
            self.assertEqual(result.appended, [0, 1, 0, 1])
            self.assertEqual(dict(result.pixels)[1], pack(0, 0, 0, 9))

    def test_invalid_lane_is_ignored(self):
        quad = Quad(lane_valid=0, pixel=[1, 0, 0, 0], rgba=[0xFFFFFFFF] * 4, last=True)
        result = Resolver().push(quad)
        self.assertEqual((result.fragments, result.raised), (0, 0))

    def test_tiles_start_empty(self):
        resolver = Resolver()
        resolver.push(single(0, 0, 0, pack(1, 1, 1, 1), last=True))
        result = resolver.push(Quad(last=True))
        self.assertEqual(dict(result.pixels)[0], 0)
        self.assertEqual(result.tile_count, 2)

    def test_tile_count_wraps(self):
        resolver = Resolver()
        resolver.tile_count = 0xFFFF
        self.assertEqual(resolver.push(Quad(last=True)).tile_count, 0)

    def test_drop_count_saturates_and_clears(self):
        resolver = Resolver(drop_counter=True)
        full = Quad(lane_valid=0xF)
        for quad_number in range(2048):
            full.pixel = [tile_index(bank, quad_number % 256) for bank in range(4)]
            resolver.push(full)
        resolver.push(Quad(last=True))
        self.assertEqual(resolver.read(REG_DROP_COUNT), DROP_COUNT_MAX)
        result = resolver.push(single(0, 0, last=True))
        self.assertEqual(result.drop_count, 0)

    def test_width_eight(self):
        resolver = Resolver(sort_width=8)
        for depth in range(9):
            resolver.push(single(1, 1, depth))
        self.assertEqual(resolver.push(Quad(last=True)).dropped, [0, 1, 0, 0])

    def test_disabled_refuses_tile(self):
        resolver = Resolver()
        resolver.write(REG_CTRL, 0)
        with self.assertRaises(ValueError):
            resolver.push(Quad(last=True))


class FileFormatTest(unittest.TestCase):

    def test_quad_fields(self):
        quad = Quad(lane_valid=0x5, pixel=[0, 0x3FF, 0, 0], depth=[0, 0, 0xABCDEF, 0],
                    rgba=[0, 0, 0, 0x12345678], last=True, gap=0xAB)
        text = quad.to_hex()
        self.assertEqual(len(text), 70)
        # [279:264] = gap << 5 | last << 4 | lane_valid
        self.assertEqual(text[:4], "1575")
        value = int(text, 16)
        self.assertEqual((value >> 234) & 0x3FF, 0x3FF)
        self.assertEqual((value >> 176) & 0xFFFFFF, 0xABCDEF)
        self.assertEqual((value >> 96) & 0xFFFFFFFF, 0x12345678)
        self.assertEqual(Quad.from_hex(text), quad)

    def test_pixel_line(self):
        self.assertEqual(pixel_line(0x3FF, 0x12345678), "3ff12345678")
        self.assertEqual(parse_pixel_line("00512345678"), (5, 0x12345678))


class CasesTest(unittest.TestCase):

    def test_committed_cases_match_generator(self):
        for name, build in gen_cases.CASES.items():
            for filename, text in gen_cases.render(build(), 16).items():
                with open(os.path.join(CASES_DIR, filename)) as handle:
                    self.assertTrue(handle.read() == text, f"{filename} is stale")

    def test_workload_burst(self):
        case = gen_cases.case_workload()
        burst = case.quads[:1024]
        self.assertEqual({quad.lane_valid for quad in burst}, {0xF})
        self.assertEqual({quad.gap for quad in burst}, {0})
        self.assertFalse(any(quad.last for quad in burst))
        for lane in range(4):
            pixels = [quad.pixel[lane] for quad in burst]
            for number in range(2, len(pixels)):
                self.assertEqual(len(set(pixels[number - 2:number + 1])), 3)
        last = case.quads[1024]
        self.assertEqual((last.last, last.lane_valid, last.gap), (True, 0, 0))


if __name__ == "__main__":
    unittest.main()
