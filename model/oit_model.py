#!/usr/bin/env python3
"""Bit-exact reference model of the Painswick-OIT tile resolver."""

import argparse
import sys
from dataclasses import dataclass, field

# Tile and banks
TILE_PIXELS = 1024
BANKS = 4
BANK_PIXELS = 256
POOL_NODES = 1024
SORT_WIDTHS = (8, 16)
SORT_WIDTH = 16
DEPTH_MASK = 0xFFFFFF
GAP_MAX = 255

# Core registers, word addresses
REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_TILE_COUNT = 0x03
REG_DROP_COUNT = 0x04

ID_VALUE = 0x4F495401

CTRL_ENABLE = 0x1
CTRL_OVERFLOW_MASK = 0x2
CTRL_LANE_ERROR_MASK = 0x4
CTRL_WRITABLE = 0x7
CTRL_RESET = CTRL_ENABLE

STATUS_OVERFLOW = 0x0F
STATUS_LANE_ERROR = 0x10

TILE_COUNT_MASK = 0xFFFF
DROP_COUNT_MAX = 4095

# Case file lines
QUAD_HEX_DIGITS = 70
PIXEL_HEX_DIGITS = 11


# Pixel index and banks

def lane_of(index):
    return (index & 1) | (((index >> 5) & 1) << 1)


def local_index(index):
    return ((index >> 6) << 4) | ((index >> 1) & 0xF)


def tile_index(bank, local):
    return ((local >> 4) << 6) | ((bank >> 1) << 5) | ((local & 0xF) << 1) | (bank & 1)


def output_order():
    return [tile_index(bank, slot) for slot in range(BANK_PIXELS) for bank in range(BANKS)]


def pixel_xy(index):
    return index & 31, index >> 5


# Colour arithmetic

def div255(product):
    """Round product/255 to nearest, for 0 <= product <= 255*255."""
    if not 0 <= product <= 255 * 255:
        raise ValueError(f"product {product} out of range")
    biased = product + 128
    return (biased + (biased >> 8)) >> 8


def unpack(rgba):
    return (rgba >> 24) & 0xFF, (rgba >> 16) & 0xFF, (rgba >> 8) & 0xFF, rgba & 0xFF


def pack(red, green, blue, alpha):
    return (red << 24) | (green << 16) | (blue << 8) | alpha


def over(front, back):
    front_channels = unpack(front)
    back_channels = unpack(back)
    cover = 255 - front_channels[3]
    out = [min(255, f + div255(b * cover)) for f, b in zip(front_channels, back_channels)]
    return pack(*out)


# Sort and blend

def sort_list(fragments, sort_width=SORT_WIDTH):
    """Order a list of (depth, rgba) in arrival order and pad it to sort_width colours."""
    if len(fragments) > sort_width:
        raise ValueError(f"list of {len(fragments)} exceeds sort width {sort_width}")
    order = sorted(range(len(fragments)), key=lambda position: (fragments[position][0], position))
    colours = [fragments[position][1] for position in order]
    return colours + [0] * (sort_width - len(colours))


def reduce_group(colours):
    f0, f1, f2, f3 = colours
    return over(over(f0, f1), over(f2, f3))


def blend(sorted_colours):
    if len(sorted_colours) % 4:
        raise ValueError("sorted list must hold whole groups of four")
    accumulator = 0
    for start in range(0, len(sorted_colours), 4):
        accumulator = over(accumulator, reduce_group(sorted_colours[start:start + 4]))
    return accumulator


def resolve_pixel(fragments, sort_width=SORT_WIDTH):
    return blend(sort_list(fragments, sort_width))


def status_next(status, set_bits, clear_bits):
    # Set wins over a write-1-clear in the same cycle.
    return (status & ~clear_bits | set_bits) & (STATUS_OVERFLOW | STATUS_LANE_ERROR)


# Quads

@dataclass
class Quad:
    lane_valid: int = 0
    pixel: list = field(default_factory=lambda: [0] * 4)
    depth: list = field(default_factory=lambda: [0] * 4)
    rgba: list = field(default_factory=lambda: [0] * 4)
    last: bool = False
    gap: int = 0

    def word(self):
        if not 0 <= self.gap <= GAP_MAX:
            raise ValueError(f"gap {self.gap} out of range")
        pixels = sum((self.pixel[lane] & 0x3FF) << (10 * lane) for lane in range(4))
        depths = sum((self.depth[lane] & DEPTH_MASK) << (24 * lane) for lane in range(4))
        colours = sum((self.rgba[lane] & 0xFFFFFFFF) << (32 * lane) for lane in range(4))
        value = self.gap << 269
        value |= int(self.last) << 268
        value |= (self.lane_valid & 0xF) << 264
        value |= pixels << 224
        value |= depths << 128
        value |= colours
        return value

    def to_hex(self):
        return f"{self.word():0{QUAD_HEX_DIGITS}x}"

    @classmethod
    def from_hex(cls, line):
        text = line.strip()
        if len(text) != QUAD_HEX_DIGITS:
            raise ValueError(f"quad line has {len(text)} digits, expected {QUAD_HEX_DIGITS}")
        value = int(text, 16)
        if value >> 277:
            raise ValueError("quad line sets bits [279:277]")
        return cls(
            lane_valid=(value >> 264) & 0xF,
            pixel=[(value >> (224 + 10 * lane)) & 0x3FF for lane in range(4)],
            depth=[(value >> (128 + 24 * lane)) & DEPTH_MASK for lane in range(4)],
            rgba=[(value >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)],
            last=bool((value >> 268) & 1),
            gap=(value >> 269) & 0xFF,
        )


def pixel_line(index, rgba):
    return f"{(index << 32) | rgba:0{PIXEL_HEX_DIGITS}x}"


def parse_pixel_line(line):
    text = line.strip()
    if len(text) != PIXEL_HEX_DIGITS:
        raise ValueError(f"pixel line has {len(text)} digits, expected {PIXEL_HEX_DIGITS}")
    value = int(text, 16)
    if value >> 42:
        raise ValueError("pixel line sets bits [43:42]")
    return value >> 32, value & 0xFFFFFFFF


# Resolver

@dataclass
class TileResult:
    pixels: list
    lists: list
    ctrl: int
    quads: int
    gap_cycles: int
    fragments: int
    appended: list
    dropped: list
    lane_dropped: int
    raised: int
    status: int
    tile_count: int
    drop_count: int

    @property
    def overflow(self):
        return self.raised & STATUS_OVERFLOW

    @property
    def lane_error(self):
        return (self.raised & STATUS_LANE_ERROR) >> 4

    @property
    def dropped_total(self):
        return sum(self.dropped)

    def pixel_lines(self):
        return [pixel_line(index, rgba) for index, rgba in self.pixels]


class Resolver:
    """Tile state, registers and per-tile results, one quad at a time."""

    def __init__(self, sort_width=SORT_WIDTH, drop_counter=False):
        if sort_width not in SORT_WIDTHS:
            raise ValueError(f"sort width {sort_width} not in {SORT_WIDTHS}")
        self.sort_width = sort_width
        self.drop_counter = drop_counter
        self.ctrl = CTRL_RESET
        self.status = 0
        self.tile_count = 0
        self.drop_count = 0
        self._start_tile()

    def _start_tile(self):
        self.lists = [[[] for _ in range(BANK_PIXELS)] for _ in range(BANKS)]
        self.nodes = [0] * BANKS
        self.dropped = [0] * BANKS
        self.lane_dropped = 0
        self.raised = 0
        self.quads = 0
        self.gap_cycles = 0
        self.fragments = 0
        self.tile_ctrl = self.ctrl

    # Register access from the ring
    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_STATUS:
            return self.status
        if address == REG_TILE_COUNT:
            return self.tile_count
        if address == REG_DROP_COUNT:
            return self.drop_count if self.drop_counter else 0
        raise KeyError(f"no register at 0x{address:02x}: error response")

    def write(self, address, value):
        if address == REG_CTRL:
            self.ctrl = value & CTRL_WRITABLE
        elif address == REG_STATUS:
            self.status = status_next(self.status, 0, value)
        elif address not in (REG_ID, REG_TILE_COUNT, REG_DROP_COUNT):
            raise KeyError(f"no register at 0x{address:02x}: error response")

    def _raise(self, bits):
        self.raised |= bits
        self.status = status_next(self.status, bits, 0)

    def push(self, quad):
        """Take one quad; return the TileResult when it is the tile's last."""
        if self.quads == 0:
            # Enable is sampled when the append phase opens, so only a tile's first quad can be refused.
            if not self.ctrl & CTRL_ENABLE:
                raise ValueError("quad offered while CTRL.enable is 0: quad_ready stays low")
            self.tile_ctrl = self.ctrl
            self.drop_count = 0
        self.quads += 1
        self.gap_cycles += quad.gap

        for lane in range(BANKS):
            if not (quad.lane_valid >> lane) & 1:
                continue
            self.fragments += 1
            index = quad.pixel[lane] & 0x3FF
            if lane_of(index) != lane:
                self.lane_dropped += 1
                if not self.ctrl & CTRL_LANE_ERROR_MASK:
                    self._raise(STATUS_LANE_ERROR)
                continue
            pixel_list = self.lists[lane][local_index(index)]
            if len(pixel_list) >= self.sort_width or self.nodes[lane] >= POOL_NODES:
                self.dropped[lane] += 1
                self.drop_count = min(DROP_COUNT_MAX, self.drop_count + 1)
                if not self.ctrl & CTRL_OVERFLOW_MASK:
                    self._raise(1 << lane)
                continue
            pixel_list.append((quad.depth[lane] & DEPTH_MASK, quad.rgba[lane] & 0xFFFFFFFF))
            self.nodes[lane] += 1

        if quad.last:
            return self._resolve()
        return None

    def _resolve(self):
        pixels = []
        lists = {}
        for index in output_order():
            fragments = self.lists[lane_of(index)][local_index(index)]
            pixels.append((index, resolve_pixel(fragments, self.sort_width)))
            lists[index] = list(fragments)

        self.tile_count = (self.tile_count + 1) & TILE_COUNT_MASK
        result = TileResult(
            pixels=pixels,
            lists=lists,
            ctrl=self.tile_ctrl,
            quads=self.quads,
            gap_cycles=self.gap_cycles,
            fragments=self.fragments,
            appended=list(self.nodes),
            dropped=list(self.dropped),
            lane_dropped=self.lane_dropped,
            raised=self.raised,
            status=self.status,
            tile_count=self.tile_count,
            drop_count=self.read(REG_DROP_COUNT),
        )
        self._start_tile()
        return result


def run_quads(quads, sort_width=SORT_WIDTH, tile_ctrl=None, drop_counter=False):
    """Resolve a quad stream; tile_ctrl gives CTRL for each tile, written before its first quad."""
    resolver = Resolver(sort_width, drop_counter)
    results = []
    starting = True
    for quad in quads:
        if starting and tile_ctrl is not None:
            resolver.write(REG_CTRL, tile_ctrl[len(results)])
        starting = False
        result = resolver.push(quad)
        if result is not None:
            results.append(result)
            starting = True
    if not starting:
        raise ValueError("quad stream ends without quad_last")
    return results


# Case files

def read_quads(path):
    with open(path) as handle:
        return [Quad.from_hex(line) for line in handle if line.strip()]


def read_meta(path):
    meta = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, separator, value = text.partition("=")
            if not separator:
                raise ValueError(f"{path}:{number}: no '=' in line")
            meta[key.strip()] = value.strip()
    return meta


def tile_ctrl_from_meta(meta):
    return [int(meta[f"tile{tile}.ctrl"], 0) for tile in range(int(meta["tiles"]))]


def meta_lines(results, sort_width):
    quads = sum(result.quads for result in results)
    cycles = sum(result.quads + result.gap_cycles for result in results) + 4200 * len(results)
    lines = [
        f"sort_width = {sort_width}",
        f"tiles = {len(results)}",
        f"quads = {quads}",
        f"pixels = {TILE_PIXELS * len(results)}",
        f"cycles_estimate = {cycles}",
    ]
    for tile, result in enumerate(results):
        prefix = f"tile{tile}."
        lines += [
            f"{prefix}ctrl = 0x{result.ctrl:x}",
            f"{prefix}quads = {result.quads}",
            f"{prefix}fragments = {result.fragments}",
        ]
        lines += [f"{prefix}appended{bank} = {result.appended[bank]}" for bank in range(BANKS)]
        lines += [f"{prefix}dropped{bank} = {result.dropped[bank]}" for bank in range(BANKS)]
        lines += [
            f"{prefix}dropped = {result.dropped_total}",
            f"{prefix}lane_dropped = {result.lane_dropped}",
        ]
        lines += [f"{prefix}overflow{bank} = {(result.overflow >> bank) & 1}" for bank in range(BANKS)]
        lines += [
            f"{prefix}lane_error = {result.lane_error}",
            f"{prefix}status = 0x{result.raised:02x}",
            f"{prefix}status_sticky = 0x{result.status:02x}",
            f"{prefix}tile_count = {result.tile_count}",
            f"{prefix}drop_count = {result.drop_count}",
        ]
    return lines


# Command line

def explain(results, tile, index, sort_width, out):
    fragments = results[tile].lists[index]
    x, y = pixel_xy(index)
    out.write(f"tile {tile} pixel {index} (x {x}, y {y}) bank {lane_of(index)} local {local_index(index)}\n")
    for position, (depth, rgba) in enumerate(fragments):
        out.write(f"  arrival {position:2d}  depth {depth:06x}  rgba {rgba:08x}\n")
    colours = sort_list(fragments, sort_width)
    accumulator = 0
    for start in range(0, sort_width, 4):
        group = colours[start:start + 4]
        reduced = reduce_group(group)
        accumulator = over(accumulator, reduced)
        listed = " ".join(f"{colour:08x}" for colour in group)
        out.write(f"  group {start // 4}  {listed}  -> {reduced:08x}  acc {accumulator:08x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case path without suffix, e.g. tests/cases/random")
    parser.add_argument("--sort-width", type=int, default=None)
    parser.add_argument("--check", action="store_true", help="compare with the case's pixels and meta files")
    parser.add_argument("--explain", metavar="TILE:INDEX", help="print one pixel's list, groups and result")
    args = parser.parse_args(argv)

    meta = read_meta(args.case + ".meta")
    sort_width = args.sort_width or int(meta.get("sort_width", SORT_WIDTH))
    results = run_quads(read_quads(args.case + ".quads.hex"), sort_width, tile_ctrl_from_meta(meta))
    pixels = [line for result in results for line in result.pixel_lines()]

    if args.explain:
        tile, _, index = args.explain.partition(":")
        explain(results, int(tile), int(index, 0), sort_width, sys.stdout)
        return 0

    if not args.check:
        sys.stdout.write("\n".join(pixels) + "\n")
        return 0

    with open(args.case + ".pixels.hex") as handle:
        expected = [line.strip() for line in handle if line.strip()]
    failures = 0
    if len(expected) != len(pixels):
        print(f"pixel count {len(pixels)}, file has {len(expected)}")
        failures += 1
    for number, (got, want) in enumerate(zip(pixels, expected)):
        if got != want:
            failures += 1
            if failures <= 10:
                print(f"line {number + 1}: model {got}, file {want}")
    for line in meta_lines(results, sort_width):
        key, _, value = line.partition(" = ")
        if meta.get(key) != value:
            failures += 1
            print(f"meta {key}: model {value}, file {meta.get(key)}")
    print(f"{args.case}: {'FAIL' if failures else 'PASS'} ({len(pixels)} pixels, {failures} mismatches)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
