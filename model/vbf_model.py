#!/usr/bin/env python3
"""Bit-exact reference model of the Mothallah-VBF beamformer."""

import argparse
import sys
from dataclasses import dataclass, field

FRAC_BITS = 3

SLAB_X = 32
SLAB_Y = 16
SLAB_Z = 16
VOXELS = SLAB_X * SLAB_Y * SLAB_Z
CHANNELS = 64
SLICES = 4
SLICE_CHANNELS = CHANNELS // SLICES
SAMPLES = 1025
LAST_INDEX = 1023
SOURCES = 16

OUT_MIN = -32768
OUT_MAX = 32767


# Number formats

@dataclass(frozen=True)
class Format:
    frac_bits: int = FRAC_BITS

    def __post_init__(self):
        if not 1 <= self.frac_bits <= 3:
            raise ValueError(f"FRAC_BITS must be 1 to 3, not {self.frac_bits}")

    @property
    def one(self):
        return 1 << self.frac_bits

    @property
    def mag_bits(self):
        return 11 + self.frac_bits

    @property
    def mag_max(self):
        return (1 << self.mag_bits) - 1

    @property
    def root_bits(self):
        return 12 + self.frac_bits

    @property
    def root_stages(self):
        return 8 if self.frac_bits == 3 else 7

    @property
    def interpolated_bits(self):
        return 12 + self.frac_bits

    @property
    def slice_bits(self):
        return 16 + self.frac_bits

    @property
    def block_bits(self):
        return 18 + self.frac_bits


COORDINATE_BITS = 18
DELAY_BITS = 18
INDEX_BITS = 19
ACCUMULATOR_BITS = 32


def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} does not fit {bits} signed bits")
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Square root and saturation

def isqrt(value, root_bits):
    """Largest q with q * q <= value, resolved bit by bit from the top."""
    if not 0 <= value < (1 << (2 * root_bits)):
        raise ValueError(f"isqrt input {value} out of range for a {root_bits}-bit root")
    remainder = value
    root = 0
    bit = 1 << (2 * root_bits - 2)
    while bit:
        trial = root + bit
        if remainder >= trial:
            remainder -= trial
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def sat(value, fmt):
    return min(abs(value), fmt.mag_max)


def distance(a, b, fmt):
    """isqrt(sat(a)^2 + sat(b)^2) on the root width of fmt."""
    a = sat(a, fmt)
    b = sat(b, fmt)
    root = isqrt(a * a + b * b, 2 * fmt.root_stages)
    if root >> fmt.root_bits:
        raise OverflowError(f"root {root} does not fit {fmt.root_bits} bits")
    return root


# Registers

@dataclass(frozen=True)
class Register:
    name: str
    bits: int
    reset: int
    signed: bool = False


REGISTERS = {
    0x02: Register("COMPOUND", 4, 0),
    0x03: Register("OUT_SHIFT", 4, 0),
    0x04: Register("WINDOW", 10, 1),
    0x05: Register("APERTURE", 12, 0xFFF),
    0x06: Register("PITCH", 10, 0),
    0x07: Register("ORIGIN", 16, 0, True),
    0x08: Register("MASK0", 16, 0xFFFF),
    0x09: Register("MASK1", 16, 0xFFFF),
    0x0A: Register("MASK2", 16, 0xFFFF),
    0x0B: Register("MASK3", 16, 0xFFFF),
    0x0C: Register("X0", 16, 0, True),
    0x0D: Register("Y0", 16, 0, True),
    0x0E: Register("Z0", 16, 0, True),
    0x0F: Register("DX", 10, 0),
    0x10: Register("DY", 10, 0),
    0x11: Register("DZ", 10, 0),
}
for _source in range(SOURCES):
    _base = 0x40 + 4 * _source
    REGISTERS[_base + 0] = Register(f"LAT[{_source}]", 16, 0, True)
    REGISTERS[_base + 1] = Register(f"DEPTH[{_source}]", 16, 0)
    REGISTERS[_base + 2] = Register(f"CORR[{_source}]", 16, 0, True)
    REGISTERS[_base + 3] = Register(f"ORIENT[{_source}]", 1, 0)

ADDRESS = {register.name: address for address, register in REGISTERS.items()}


@dataclass(frozen=True)
class Source:
    lat: int
    depth: int
    corr: int
    orient: int


@dataclass(frozen=True)
class Settings:
    compound: int
    out_shift: int
    window: int
    aperture: int
    pitch: int
    origin: int
    mask: int
    x0: int
    y0: int
    z0: int
    dx: int
    dy: int
    dz: int
    sources: tuple

    @property
    def compound_length(self):
        return self.compound + 1

    def enabled(self, channel):
        return (self.mask >> channel) & 1 == 1


class RegisterFile:
    """Datapath registers as the host writes them (CONTROL and STATUS are not kept)."""

    def __init__(self):
        self.values = {address: register.reset for address, register in REGISTERS.items()}

    def write(self, address, data):
        register = REGISTERS.get(address & 0xFF)
        if register is not None:
            self.values[address & 0xFF] = data & ((1 << register.bits) - 1)

    def value(self, name):
        address = ADDRESS[name]
        register = REGISTERS[address]
        raw = self.values[address]
        return to_signed(raw, register.bits) if register.signed else raw

    def settings(self):
        mask = 0
        for word in range(4):
            mask |= self.value(f"MASK{word}") << (16 * word)
        sources = tuple(
            Source(self.value(f"LAT[{s}]"), self.value(f"DEPTH[{s}]"),
                   self.value(f"CORR[{s}]"), self.value(f"ORIENT[{s}]"))
            for s in range(SOURCES))
        return Settings(
            compound=self.value("COMPOUND"), out_shift=self.value("OUT_SHIFT"),
            window=self.value("WINDOW"), aperture=self.value("APERTURE"),
            pitch=self.value("PITCH"), origin=self.value("ORIGIN"), mask=mask,
            x0=self.value("X0"), y0=self.value("Y0"), z0=self.value("Z0"),
            dx=self.value("DX"), dy=self.value("DY"), dz=self.value("DZ"),
            sources=sources)


# Samples

def sample(seed, transmit, channel, index):
    mask = 0xFFFFFFFF
    h = (seed * 0x9E3779B1 + transmit * 0x85EBCA77
         + channel * 0xC2B2AE3D + index * 0x27D4EB2F) & mask
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & mask
    h ^= h >> 12
    return to_signed(h >> 20, 12)


def transmit_samples(seed, transmit):
    return [[sample(seed, transmit, channel, index) for index in range(SAMPLES)]
            for channel in range(CHANNELS)]


# Geometry

def voxel_indices(voxel):
    return voxel % SLAB_X, (voxel // SLAB_X) % SLAB_Y, voxel // (SLAB_X * SLAB_Y)


def voxel_coordinates(settings, voxel):
    ix, iy, iz = voxel_indices(voxel)
    x = settings.x0 + ix * settings.dx
    y = settings.y0 + iy * settings.dy
    z = settings.z0 + iz * settings.dz
    for name, value in (("x", x), ("y", y), ("z", z)):
        check_signed(value, COORDINATE_BITS, name)
    return x, y, z


def element_position(settings, channel):
    return settings.origin + channel * settings.pitch


def receive_axes(source, x, y):
    """Return (u, w): u along the receive elements, w across them."""
    return (x, y) if source.orient == 0 else (y, x)


def window_offset(settings, fmt):
    return max(settings.window, 1) * fmt.one


def transmit_distance(source, w, z, fmt):
    return distance(w - source.lat, z + source.depth, fmt)


def voxel_delay(settings, source, w, z, fmt):
    delay = transmit_distance(source, w, z, fmt) + source.corr - window_offset(settings, fmt)
    return check_signed(delay, DELAY_BITS, "voxel delay B")


def aperture_half(settings, z, fmt):
    return min((sat(z, fmt) * settings.aperture) >> 8, fmt.mag_max)


def receive_distance(u, z, element, fmt):
    return distance(u - element, z, fmt)


def phase_offset(phase, fmt):
    return (phase << fmt.frac_bits) >> 2


# Channels

@dataclass(frozen=True)
class Transmit:
    source: int
    phases: tuple = (0, 0, 0, 0)

    def __post_init__(self):
        if not 0 <= self.source < SOURCES:
            raise ValueError(f"source {self.source} out of range")
        if len(self.phases) != SLICES or not all(0 <= p <= 3 for p in self.phases):
            raise ValueError(f"phases {self.phases} must be four values 0 to 3")


@dataclass(frozen=True)
class ChannelTerm:
    channel: int
    enabled: bool
    inside_aperture: bool
    inside_window: bool
    receive: int
    gather: int
    index: int
    weight: int

    @property
    def active(self):
        return self.enabled and self.inside_aperture and self.inside_window


def channel_terms(settings, transmit, voxel, fmt=Format()):
    """Index, weight and activity of every channel, straight from the formulas."""
    source = settings.sources[transmit.source]
    x, y, z = voxel_coordinates(settings, voxel)
    u, w = receive_axes(source, x, y)
    delay = voxel_delay(settings, source, w, z, fmt)
    half = aperture_half(settings, z, fmt)

    terms = []
    for channel in range(CHANNELS):
        element = element_position(settings, channel)
        receive = receive_distance(u, z, element, fmt)
        gather = delay + receive - phase_offset(transmit.phases[channel // SLICE_CHANNELS], fmt)
        check_signed(gather, INDEX_BITS, "gather index")
        index = gather >> fmt.frac_bits
        terms.append(ChannelTerm(
            channel=channel,
            enabled=settings.enabled(channel),
            inside_aperture=sat(u - element, fmt) <= half,
            inside_window=gather >= 0 and index <= LAST_INDEX,
            receive=receive,
            gather=gather,
            index=index,
            weight=gather & (fmt.one - 1)))
    return terms


def channel_value(term, channel_samples, fmt=Format()):
    if not term.active:
        return 0
    low = channel_samples[term.index]
    high = channel_samples[term.index + 1]
    return low * (fmt.one - term.weight) + high * term.weight


def slice_sums(settings, transmit, samples, voxel, fmt=Format()):
    terms = channel_terms(settings, transmit, voxel, fmt)
    sums = [0] * SLICES
    for term in terms:
        value = check_signed(channel_value(term, samples[term.channel], fmt),
                             fmt.interpolated_bits, "interpolated sample")
        sums[term.channel // SLICE_CHANNELS] += value
    for k, value in enumerate(sums):
        check_signed(value, fmt.slice_bits, f"slice sum S{k}")
    return sums


def block_sum(sums, fmt=Format()):
    return check_signed(sum(sums), fmt.block_bits, "block sum T")


# Pass over the slab

@dataclass
class Statistics:
    channels: int = 0
    element_masked: int = 0
    aperture_masked: int = 0
    window_below: int = 0
    window_above: int = 0
    active: int = 0
    saturated_high: int = 0
    saturated_low: int = 0
    per_transmit_active: list = field(default_factory=list)

    @property
    def window_masked(self):
        return self.window_below + self.window_above

    @property
    def saturated(self):
        return self.saturated_high + self.saturated_low

    def lines(self):
        return [
            f"channel terms       {self.channels}",
            f"active              {self.active}",
            f"masked by MASK      {self.element_masked}",
            f"masked by aperture  {self.aperture_masked}",
            f"masked by window    {self.window_masked} "
            f"({self.window_below} below 0, {self.window_above} above 1023)",
            f"outputs saturated   {self.saturated} "
            f"({self.saturated_high} at {OUT_MAX}, {self.saturated_low} at {OUT_MIN})",
        ]


def transmit_block_sums(settings, transmit, samples, fmt=Format(), statistics=None):
    """Block sum T of every voxel for one transmit.

    The receive distances only depend on (u, z, channel) and the voxel delay on
    (w, z), so both are tabled once and each voxel only adds and interpolates.
    """
    source = settings.sources[transmit.source]
    frac_bits = fmt.frac_bits
    one = fmt.one
    weight_mask = one - 1
    limit = (LAST_INDEX + 1) << frac_bits

    # coordinate tables
    x_values = [voxel_coordinates(settings, ix)[0] for ix in range(SLAB_X)]
    y_values = [voxel_coordinates(settings, iy * SLAB_X)[1] for iy in range(SLAB_Y)]
    z_values = [voxel_coordinates(settings, iz * SLAB_X * SLAB_Y)[2] for iz in range(SLAB_Z)]
    u_values, w_values = receive_axes(source, x_values, y_values)

    # transmit side
    delays = [[voxel_delay(settings, source, w, z, fmt) for z in z_values] for w in w_values]
    halves = [aperture_half(settings, z, fmt) for z in z_values]
    offsets = [phase_offset(transmit.phases[channel // SLICE_CHANNELS], fmt)
               for channel in range(CHANNELS)]

    # receive side, channels that pass MASK and the aperture
    gathers = {}
    masked = {}
    spans = {}
    for iu, u in enumerate(u_values):
        for iz, z in enumerate(z_values):
            per_slice = [[] for _ in range(SLICES)]
            element_masked = 0
            aperture_masked = 0
            relative = []
            for channel in range(CHANNELS):
                element = element_position(settings, channel)
                offset = receive_distance(u, z, element, fmt) - offsets[channel]
                relative.append(offset)
                if not settings.enabled(channel):
                    element_masked += 1
                elif sat(u - element, fmt) > halves[iz]:
                    aperture_masked += 1
                else:
                    per_slice[channel // SLICE_CHANNELS].append((samples[channel], offset))
            gathers[iu, iz] = per_slice
            masked[iu, iz] = (element_masked, aperture_masked)
            spans[iu, iz] = (min(relative), max(relative))

    # voxel loop
    slice_min = -(1 << (fmt.slice_bits - 1))
    slice_max = (1 << (fmt.slice_bits - 1)) - 1
    orient = source.orient
    below = 0
    above = 0
    element_masked = 0
    aperture_masked = 0
    totals = []
    for voxel in range(VOXELS):
        ix, iy, iz = voxel_indices(voxel)
        iu, iw = (ix, iy) if orient == 0 else (iy, ix)
        delay = delays[iw][iz]
        per_slice = gathers[iu, iz]
        element_count, aperture_count = masked[iu, iz]
        element_masked += element_count
        aperture_masked += aperture_count
        low, high = spans[iu, iz]
        check_signed(delay + low, INDEX_BITS, "gather index")
        check_signed(delay + high, INDEX_BITS, "gather index")

        total = 0
        for entries in per_slice:
            slice_total = 0
            for channel_samples, offset in entries:
                gather = delay + offset
                if gather < 0:
                    below += 1
                    continue
                if gather >= limit:
                    above += 1
                    continue
                index = gather >> frac_bits
                weight = gather & weight_mask
                slice_total += (channel_samples[index] * (one - weight)
                                + channel_samples[index + 1] * weight)
            if not slice_min <= slice_total <= slice_max:
                check_signed(slice_total, fmt.slice_bits, "slice sum")
            total += slice_total
        totals.append(check_signed(total, fmt.block_bits, "block sum T"))

    if statistics is not None:
        active = VOXELS * CHANNELS - element_masked - aperture_masked - below - above
        statistics.channels += VOXELS * CHANNELS
        statistics.element_masked += element_masked
        statistics.aperture_masked += aperture_masked
        statistics.window_below += below
        statistics.window_above += above
        statistics.active += active
        statistics.per_transmit_active.append(active)
    return totals


# Compounding and output

# Release 1.1 rounds half up, release 1.2 half to even.
ROUNDING_RULES = ("half_up", "half_even")
ROUNDING = "half_up"


def rounded_shift(accumulator, shift, rounding=ROUNDING):
    """accumulator / 2^shift rounded to the nearest integer, ties by the rule."""
    if rounding not in ROUNDING_RULES:
        raise ValueError(f"rounding must be one of {', '.join(ROUNDING_RULES)}, not {rounding}")
    if shift == 0:
        return accumulator
    quotient = accumulator >> shift
    remainder = accumulator - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (rounding == "half_up" or quotient & 1)):
        quotient += 1
    return quotient


def output_word(accumulator, shift, rounding=ROUNDING):
    return max(OUT_MIN, min(OUT_MAX, rounded_shift(accumulator, shift, rounding)))


def compound_accumulators(settings, transmits, seed, fmt=Format(), statistics=None):
    """Accumulator value A of every voxel after the last transmit of the compound."""
    if len(transmits) != settings.compound_length:
        raise ValueError(f"COMPOUND gives {settings.compound_length} transmits, "
                         f"the case has {len(transmits)}")
    accumulators = [0] * VOXELS
    for t, transmit in enumerate(transmits):
        samples = transmit_samples(seed, t)
        totals = transmit_block_sums(settings, transmit, samples, fmt, statistics)
        accumulators = [check_signed(a + b, ACCUMULATOR_BITS, "accumulator")
                        for a, b in zip(accumulators, totals)]
    return accumulators


def compound(settings, transmits, seed, fmt=Format(), statistics=None, rounding=ROUNDING):
    """Slab words O that the last pass of the compound sends."""
    accumulators = compound_accumulators(settings, transmits, seed, fmt, statistics)

    words = []
    for accumulator in accumulators:
        shifted = rounded_shift(accumulator, settings.out_shift, rounding)
        if statistics is not None:
            if shifted > OUT_MAX:
                statistics.saturated_high += 1
            elif shifted < OUT_MIN:
                statistics.saturated_low += 1
        words.append(output_word(accumulator, settings.out_shift, rounding))
    return words


# Case files

@dataclass
class Case:
    seed: int
    writes: list
    transmits: list

    def settings(self):
        registers = RegisterFile()
        for address, data in self.writes:
            registers.write(address, data)
        return registers.settings()


def pack_transmit(transmit):
    word = transmit.source << 8
    for k, phase in enumerate(transmit.phases):
        word |= phase << (2 * k)
    return word


def unpack_transmit(word):
    return Transmit((word >> 8) & 0xF, tuple((word >> (2 * k)) & 3 for k in range(SLICES)))


def setup_words(case):
    words = [case.seed & 0xFFFFFFFF, len(case.writes)]
    words += [((address & 0xFF) << 16) | (data & 0xFFFF) for address, data in case.writes]
    words.append(len(case.transmits))
    words += [pack_transmit(transmit) for transmit in case.transmits]
    return words


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def write_hex(path, words):
    with open(path, "w") as handle:
        handle.writelines(f"{word & 0xFFFFFFFF:08x}\n" for word in words)


def read_setup(path):
    words = read_hex(path)
    seed = words[0]
    count = words[1]
    writes = [((word >> 16) & 0xFF, word & 0xFFFF) for word in words[2:2 + count]]
    position = 2 + count
    length = words[position]
    transmits = [unpack_transmit(word) for word in words[position + 1:position + 1 + length]]
    if len(transmits) != length or len(words) != position + 1 + length:
        raise ValueError(f"{path}: {len(words)} words do not match the counts inside")
    return Case(seed, writes, transmits)


def expect_words(case, fmt=Format(), statistics=None, rounding=ROUNDING):
    return [word & 0xFFFF for word in compound(case.settings(), case.transmits, case.seed,
                                               fmt, statistics, rounding)]


# Command line

def command_expect(arguments):
    fmt = Format(arguments.frac_bits)
    case = read_setup(arguments.setup)
    statistics = Statistics()
    write_hex(arguments.expect, expect_words(case, fmt, statistics, arguments.rounding))
    print("\n".join(statistics.lines()))


def command_voxel(arguments):
    fmt = Format(arguments.frac_bits)
    case = read_setup(arguments.setup)
    settings = case.settings()
    transmit = case.transmits[arguments.transmit]
    samples = transmit_samples(case.seed, arguments.transmit)
    source = settings.sources[transmit.source]
    x, y, z = voxel_coordinates(settings, arguments.voxel)
    u, w = receive_axes(source, x, y)
    print(f"voxel {arguments.voxel}: x {x} y {y} z {z}, source {transmit.source}, "
          f"phases {transmit.phases}")
    print(f"B {voxel_delay(settings, source, w, z, fmt)}  H {aperture_half(settings, z, fmt)}")
    print("  n   R      I      i  f  mask aper win  value")
    for term in channel_terms(settings, transmit, arguments.voxel, fmt):
        value = channel_value(term, samples[term.channel], fmt)
        print(f"{term.channel:3d} {term.receive:5d} {term.gather:6d} {term.index:6d} "
              f"{term.weight:2d}  {int(term.enabled):4d} {int(term.inside_aperture):4d} "
              f"{int(term.inside_window):3d} {value:6d}")
    sums = slice_sums(settings, transmit, samples, arguments.voxel, fmt)
    print(f"slice sums {sums}  T {block_sum(sums, fmt)}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frac-bits", type=int, default=FRAC_BITS, choices=(1, 2, 3))
    parser.add_argument("--rounding", default=ROUNDING, choices=ROUNDING_RULES,
                        help=f"rule for ties of the output word, default {ROUNDING}")
    commands = parser.add_subparsers(dest="command", required=True)

    expect = commands.add_parser("expect", help="write the expected slab of a setup file")
    expect.add_argument("setup")
    expect.add_argument("expect")
    expect.set_defaults(run=command_expect)

    voxel = commands.add_parser("voxel", help="print the channel terms of one voxel")
    voxel.add_argument("setup")
    voxel.add_argument("voxel", type=int)
    voxel.add_argument("--transmit", type=int, default=0)
    voxel.set_defaults(run=command_voxel)

    arguments = parser.parse_args(argv)
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
