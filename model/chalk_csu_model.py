#!/usr/bin/env python3
# Chalk-CSU reference model

import argparse
import sys

X_BITS = 17
Y_BITS = 17
Z_BITS = 20
FRACTION_BITS = 12
GRID = 32
PLANES = 256
WORDS = 128
WEIGHT_DIVISOR = 100663296
MASK32 = 0xFFFFFFFF


def weights(t):
    numerators = (
        (4096 - t) ** 3,
        3 * t ** 3 - 6 * 4096 * t ** 2 + 4 * 4096 ** 3,
        -3 * t ** 3 + 3 * 4096 * t ** 2 + 3 * 4096 ** 2 * t + 4096 ** 3,
        t ** 3,
    )
    return tuple(n // WEIGHT_DIVISOR for n in numerators)


def products(q, wz, wy, wx):
    """Return P3[dz][dy][dx], each truncated toward minus infinity."""
    result = []
    for dz in range(4):
        p1 = (q * wz[dz]) >> 4
        rows = []
        for dy in range(4):
            p2 = (p1 * wy[dy]) >> 12
            rows.append([(p2 * wx[dx]) >> 12 for dx in range(4)])
        result.append(rows)
    return result


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class Particle:
    def __init__(self, x, y, z, q, last=False, pad=0):
        self.x = x & ((1 << X_BITS) - 1)
        self.y = y & ((1 << Y_BITS) - 1)
        self.z = z & ((1 << Z_BITS) - 1)
        self.q = to_signed(q, 16)
        self.last = bool(last)
        self.pad = pad

    def tdata(self):
        word = self.pad & ~((0x1FFFF) | (0x1FFFF << 32) | (0xFFFFF << 64) | (0xFFFF << 96))
        word &= (1 << 128) - 1
        word |= self.x
        word |= self.y << 32
        word |= self.z << 64
        word |= (self.q & 0xFFFF) << 96
        return word

    @classmethod
    def from_tdata(cls, tdata, last=False):
        return cls(tdata & 0x1FFFF, (tdata >> 32) & 0x1FFFF, (tdata >> 64) & 0xFFFFF,
                   (tdata >> 96) & 0xFFFF, last, tdata)


class Origin:
    def __init__(self, x=0, y=0, z=0):
        self.x = x & ((1 << X_BITS) - 1)
        self.y = y & ((1 << Y_BITS) - 1)
        self.z = z & ((1 << Z_BITS) - 1)


# clk edges from Rl, the cfg_clk edge that first samples cfg_rst_n low, to the edge that clears the ORIGIN registers
ORIGIN_CLEAR_EDGE = 2


def origin_after_config_reset(origin, edge):
    """Return the origin of a frame whose first beat is accepted at clk edge Rl + edge.

    The registered config reset clears the ORIGIN registers at the next cfg_clk edge, Rl + 2, so a frame opened at
    that edge or before still takes the old value. A write accepted at Rl is undone by the reset and never shows.
    """
    if edge <= ORIGIN_CLEAR_EDGE:
        return Origin(origin.x, origin.y, origin.z)
    return Origin()


def grid_position(particle, origin):
    """Return (ix, tx, iy, ty, iz, tz) after origin subtraction."""
    x = (particle.x - origin.x) % (1 << X_BITS)
    y = (particle.y - origin.y) % (1 << Y_BITS)
    z = (particle.z - origin.z) % (1 << Z_BITS)
    return (x >> FRACTION_BITS, x & 0xFFF, y >> FRACTION_BITS, y & 0xFFF,
            z >> FRACTION_BITS, z & 0xFFF)


class RetiredPlane:
    def __init__(self, plane, points, frame_last):
        self.plane = plane
        self.points = points
        self.frame_last = frame_last

    def word(self, index):
        y = index // 4
        x0 = 8 * (index % 4)
        value = 0
        for k in range(8):
            value |= (self.points[y * GRID + x0 + k] & MASK32) << (32 * k)
        return value

    def words(self):
        return [self.word(n) for n in range(WORDS)]

    def beats(self):
        """Yield (tdata, tlast, tuser) for the plane's 128 beats."""
        tuser = self.plane | (int(self.frame_last) << 8)
        for n in range(WORDS):
            yield self.word(n), int(n == WORDS - 1), tuser


class ChargeSpreader:
    """Particle-level model of the block, with software dropping every held particle.

    With auto_drop set, an out-of-order particle is dropped at once instead of being held. The grid and the
    counters come out the same either way, so the setting shows only in held, auto_dropped and last_outcome.
    """

    def __init__(self, auto_drop=False):
        self.auto_drop = auto_drop
        self.reset()

    # core reset, which keeps CONTROL.AUTO_DROP
    def reset(self):
        self.frame_open = False
        self.base = 0
        self.origin = Origin()
        self.open_planes = {}
        self.particles = 0
        self.out_of_order = 0
        self.planes = 0
        self.frames = 0
        self.held = 0
        self.auto_dropped = 0
        self.last_outcome = None

    # config reset, which leaves the origin of an open frame alone
    def config_reset(self):
        self.auto_drop = False

    # CONTROL write with wstrb[0] set, which writes AUTO_DROP from bit 1 whether or not DROP is set
    def write_control(self, value):
        self.auto_drop = bool(value & 2)

    def _open(self, plane):
        self.open_planes[plane % PLANES] = [0] * (GRID * GRID)

    def _retire(self, frame_last=False):
        plane = self.base
        retired = RetiredPlane(plane, self.open_planes.pop(plane), frame_last)
        self.base = (self.base + 1) % PLANES
        self.planes += 1
        if frame_last:
            self.frames += 1
        return retired

    def _flush(self):
        retired = [self._retire(frame_last=(n == 3)) for n in range(4)]
        self.frame_open = False
        return retired

    def push(self, particle, origin=None):
        """Take one particle; return (accepted, retired planes)."""
        retired = []

        # open a frame
        if not self.frame_open:
            self.origin = origin if origin is not None else Origin()
            iz = grid_position(particle, self.origin)[4]
            self.base = (iz - 1) % PLANES
            self.open_planes = {}
            for dz in range(4):
                self._open(self.base + dz)
            self.frame_open = True

        ix, tx, iy, ty, iz, tz = grid_position(particle, self.origin)
        k = (iz - 1 - self.base) % PLANES

        # drop an out-of-order particle, at once or after software's DROP
        if k >= 128:
            self.out_of_order += 1
            if self.auto_drop:
                self.auto_dropped += 1
                self.last_outcome = "dropped"
            else:
                self.held += 1
                self.last_outcome = "held"
            if particle.last:
                retired.extend(self._flush())
            return False, retired

        # advance the window
        for _ in range(k):
            retired.append(self._retire())
            self._open(self.base + 3)

        # add the stencil
        stencil = products(particle.q, weights(tz), weights(ty), weights(tx))
        for dz in range(4):
            points = self.open_planes[(iz - 1 + dz) % PLANES]
            for dy in range(4):
                y = (iy - 1 + dy) % GRID
                for dx in range(4):
                    x = (ix - 1 + dx) % GRID
                    index = y * GRID + x
                    points[index] = (points[index] + stencil[dz][dy][dx]) & MASK32
        self.particles += 1
        self.last_outcome = "added"

        # flush at frame end
        if particle.last:
            retired.extend(self._flush())
        return True, retired


def read_particles(path):
    particles = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            value = int(line, 16)
            particles.append(Particle.from_tdata(value & ((1 << 128) - 1), (value >> 128) & 1))
    return particles


def main(argv=None):
    parser = argparse.ArgumentParser(description="Spread particles and print the grid beats.")
    parser.add_argument("particles", help="hex file, one particle a line as {tlast, tdata[127:0]}")
    parser.add_argument("--origin", nargs=3, type=lambda text: int(text, 0), default=(0, 0, 0),
                        metavar=("X", "Y", "Z"), help="ORIGIN_X, ORIGIN_Y, ORIGIN_Z register values")
    parser.add_argument("--summary", action="store_true", help="print one line per plane instead of beats")
    parser.add_argument("--auto-drop", action="store_true", help="CONTROL.AUTO_DROP set for the whole stream")
    arguments = parser.parse_args(argv)

    model = ChargeSpreader(auto_drop=arguments.auto_drop)
    origin = Origin(*arguments.origin)
    for particle in read_particles(arguments.particles):
        _, retired = model.push(particle, origin)
        for plane in retired:
            if arguments.summary:
                total = sum(to_signed(point, 32) for point in plane.points)
                print(f"plane {plane.plane:3d} frame_last {int(plane.frame_last)} sum {total}")
                continue
            for tdata, tlast, tuser in plane.beats():
                print(f"{tdata:064x} {tlast} {tuser:03x}")
    summary = (f"particles {model.particles} out_of_order {model.out_of_order} planes {model.planes} "
               f"frames {model.frames}")
    if arguments.auto_drop:
        summary += f" auto_dropped {model.auto_dropped}"
    print(summary, file=sys.stderr)


if __name__ == "__main__":
    main()
