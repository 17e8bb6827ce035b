"""Cyclic spectrometer reference model"""

from dataclasses import dataclass, field

import numpy as np

# Sizes
CHANNELS = 4
LAGS = 32
BINS = 128
BLOCK = 256
ROTATION_WORDS = CHANNELS * BLOCK
DUMP_WORDS = CHANNELS * LAGS * BINS * 2

# Timing at two lag units
LAG_UNITS = 2
SLOT_CYCLES = -(-LAGS // LAG_UNITS)
CORE_HZ = 88.0e6
SLOT_RATE = CORE_HZ / SLOT_CYCLES
ROTATION_CYCLES = BLOCK * SLOT_CYCLES

# Word widths
PHASE_MASK = (1 << 64) - 1
FREQUENCY_MASK = (1 << 80) - 1
WORD_MASK = (1 << 32) - 1
ACCUMULATOR_MIN = -(1 << 31)
ACCUMULATOR_MAX = (1 << 31) - 1

# Register addresses
REGISTERS = {
    "ID": 0x00,
    "CTRL": 0x01,
    "STATUS": 0x02,
    "SUBINT": 0x03,
    "SHIFT": 0x04,
    "PHASE_LO": 0x05,
    "PHASE_HI": 0x06,
    "FREQ_0": 0x07,
    "FREQ_1": 0x08,
    "FREQ_2": 0x09,
    "FDOT": 0x0A,
    "OFFSET0": 0x0B,
    "OFFSET1": 0x0C,
    "OFFSET2": 0x0D,
    "OFFSET3": 0x0E,
    "DROPS": 0x0F,
    "SUBINTS": 0x10,
    "DUMP_ROTATIONS": 0x11,
    "DUMP_GAPS": 0x12,
    "SLOTS": 0x13,
    "BUSY_CYCLES": 0x14,
}

# Sticky status bits
STATUS_SATURATED = 1 << 9
STATUS_SWAP_LATE = 1 << 11

# Lag window index of x(t - k) for slot t and lag k
WINDOW = np.arange(BLOCK)[:, None] - np.arange(LAGS)[None, :] + (LAGS - 1)


@dataclass
class Configuration:
    """Run configuration latched at run start"""

    phase: int = 0
    frequency: int = 0
    derivative: int = 0
    offsets: tuple = (0, 0, 0, 0)
    shift: int = 0
    subint: int = 1

    @property
    def rotations_per_subint(self):
        return max(self.subint, 1)

    def writes(self):
        """Register writes that load this configuration"""
        values = {
            "SUBINT": self.subint & 0xFFFFFF,
            "SHIFT": self.shift & 0x7,
            "PHASE_LO": self.phase & WORD_MASK,
            "PHASE_HI": (self.phase >> 32) & WORD_MASK,
            "FREQ_0": self.frequency & WORD_MASK,
            "FREQ_1": (self.frequency >> 32) & WORD_MASK,
            "FREQ_2": (self.frequency >> 64) & 0xFFFF,
            "FDOT": self.derivative & WORD_MASK,
        }
        for channel in range(CHANNELS):
            values[f"OFFSET{channel}"] = self.offsets[channel] & WORD_MASK
        return [(REGISTERS[name], value) for name, value in values.items()]

    @classmethod
    def from_writes(cls, writes):
        """Configuration after register writes from reset"""
        stored = {name: 0 for name in REGISTERS}
        stored["SUBINT"] = 1
        names = {address: name for name, address in REGISTERS.items()}
        for address, data in writes:
            name = names.get(address)
            if name is not None:
                stored[name] = data & WORD_MASK

        # Apply field widths
        derivative = stored["FDOT"]
        if derivative >= 1 << 31:
            derivative -= 1 << 32
        return cls(
            phase=(stored["PHASE_HI"] << 32) | stored["PHASE_LO"],
            frequency=((stored["FREQ_2"] & 0xFFFF) << 64) | (stored["FREQ_1"] << 32) | stored["FREQ_0"],
            derivative=derivative,
            offsets=tuple(stored[f"OFFSET{channel}"] for channel in range(CHANNELS)),
            shift=stored["SHIFT"] & 0x7,
            subint=stored["SUBINT"] & 0xFFFFFF,
        )


class Predictor:
    """Phase predictor with 48 fractional phase bits and 80 frequency bits"""

    def __init__(self, phase, frequency, derivative):
        self.phase = phase & PHASE_MASK
        self.frequency = frequency & FREQUENCY_MASK
        self.derivative = derivative

    def step(self):
        self.phase = (self.phase + (self.frequency >> 32)) & PHASE_MASK
        self.frequency = (self.frequency + self.derivative) & FREQUENCY_MASK

    def jump(self):
        """Step over one dropped rotation at once"""
        advance = (256 * self.frequency + 32640 * self.derivative) >> 32
        self.phase = (self.phase + advance) & PHASE_MASK
        self.frequency = (self.frequency + 256 * self.derivative) & FREQUENCY_MASK

    def rotation(self):
        """Phases of the 256 slots of one rotation"""
        phases = []
        for _ in range(BLOCK):
            phases.append(self.phase)
            self.step()
        return phases


def phase_fraction(phase):
    """Phase bits 47 to 16"""
    return (phase >> 16) & WORD_MASK


def slot_bins(phases, offsets):
    """Bins of each channel for a list of slot phases"""
    fractions = (np.array(phases, dtype=np.uint64) >> np.uint64(16)) & np.uint64(WORD_MASK)
    bins = np.empty((CHANNELS, len(phases)), dtype=np.int64)
    for channel in range(CHANNELS):
        shifted = (fractions + np.uint64(offsets[channel])) & np.uint64(WORD_MASK)
        bins[channel] = (shifted >> np.uint64(25)).astype(np.int64)
    return bins


def split_samples(link):
    """In-phase and quadrature parts, shape (rotation, channel, index)"""
    words = np.asarray(link, dtype=np.uint16).reshape(-1, CHANNELS, BLOCK)
    inphase = (words >> 8).astype(np.uint8).view(np.int8).astype(np.int64)
    quadrature = (words & 0xFF).astype(np.uint8).view(np.int8).astype(np.int64)
    return inphase, quadrature


def join_samples(inphase, quadrature):
    """Link words from in-phase and quadrature parts"""
    high = (np.asarray(inphase).astype(np.int64) & 0xFF) << 8
    low = np.asarray(quadrature).astype(np.int64) & 0xFF
    return (high | low).astype(np.uint16)


def shift_products(values, shift):
    """Rounded arithmetic right shift of lag products"""
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def rotation_products(inphase, quadrature, rotation, gap, shift):
    """Shifted lag products of one rotation, shape (channel, slot, lag, part)"""
    count = inphase.shape[0]
    current = rotation % count
    previous = (rotation - 1) % count

    # Fill the lag window, empty after a gap
    if gap:
        history_inphase = np.zeros((CHANNELS, LAGS - 1), dtype=np.int64)
        history_quadrature = np.zeros((CHANNELS, LAGS - 1), dtype=np.int64)
    else:
        history_inphase = inphase[previous, :, BLOCK - LAGS + 1:]
        history_quadrature = quadrature[previous, :, BLOCK - LAGS + 1:]
    window_inphase = np.concatenate([history_inphase, inphase[current]], axis=1)
    window_quadrature = np.concatenate([history_quadrature, quadrature[current]], axis=1)
    delayed_inphase = window_inphase[:, WINDOW]
    delayed_quadrature = window_quadrature[:, WINDOW]

    # Multiply by the conjugate of the delayed sample
    now_inphase = inphase[current][:, :, None]
    now_quadrature = quadrature[current][:, :, None]
    real = now_inphase * delayed_inphase + now_quadrature * delayed_quadrature
    imaginary = now_quadrature * delayed_inphase - now_inphase * delayed_quadrature
    return shift_products(np.stack([real, imaginary], axis=-1), shift)


def saturating_add(accumulator, values):
    """Clamped sum and whether a clamp happened"""
    total = accumulator + values
    clamped = np.clip(total, ACCUMULATOR_MIN, ACCUMULATOR_MAX)
    return clamped, bool(np.any(clamped != total))


def dump_stream(accumulator):
    """Dump words of one set, accumulator shape (channel, bin, lag, part)"""
    ordered = accumulator.transpose(0, 2, 1, 3).reshape(-1)
    return (ordered & WORD_MASK).astype(np.uint32)


def to_signed(stream):
    """Signed values of 32-bit dump words"""
    values = np.asarray(stream, dtype=np.int64)
    return np.where(values >= 1 << 31, values - (1 << 32), values)


@dataclass
class Dump:
    """One dump stream and the registers read with it"""

    stream: np.ndarray
    rotations: int
    gaps: int
    swap_rotation: int
    late: bool
    saturated: bool


@dataclass
class RunResult:
    """Dumps and status of one run"""

    dumps: list = field(default_factory=list)
    drops: int = 0
    subints: int = 0
    slots: int = 0
    saturated: bool = False
    swap_late: bool = False
    first_saturation: int = None
    bin_changes: list = field(default_factory=lambda: [[] for _ in range(CHANNELS)])
    shortest_bin: int = None

    def registers(self):
        """Status registers at the end of the run"""
        status = 0
        if self.saturated:
            status |= STATUS_SATURATED
        if self.swap_late:
            status |= STATUS_SWAP_LATE
        last = self.dumps[-1] if self.dumps else None
        return {
            REGISTERS["STATUS"]: status,
            REGISTERS["DROPS"]: self.drops,
            REGISTERS["SUBINTS"]: self.subints,
            REGISTERS["DUMP_ROTATIONS"]: last.rotations if last else 0,
            REGISTERS["DUMP_GAPS"]: last.gaps if last else 0,
            REGISTERS["SLOTS"]: self.slots & WORD_MASK,
        }


def run(configuration, link, rotations, drops=(), swap_delays=None):
    """Run a number of link rotations from run start

    drops holds the numbers of dropped rotations. swap_delays[n] holds how many
    rotations swap n waited for the dump before it.
    """
    inphase, quadrature = split_samples(link)
    dropped = set(drops)
    delays = list(swap_delays or [])
    if 0 in dropped:
        raise ValueError("rotation 0 of a run is never dropped")
    if delays and delays[0] != 0:
        raise ValueError("the first swap of a run never waits for a dump")

    predictor = Predictor(configuration.phase, configuration.frequency, configuration.derivative)
    accumulator = np.zeros((CHANNELS, 2, BINS, LAGS, 2), dtype=np.int64)
    result = RunResult()
    products_cache = {}

    # Sub-integration state
    active = 0
    start = 0
    accepted = 0
    gaps = 0
    waited = False
    set_saturated = False

    # Bin tracking
    gap = True
    last_bins = None
    last_change = [None] * CHANNELS

    for rotation in range(rotations):

        # Drop a rotation in all engines
        if rotation in dropped:
            predictor.jump()
            result.drops += 1
            gap = True
            continue

        # Swap at a rotation start
        swap = len(result.dumps)
        delay = delays[swap] if swap < len(delays) else 0
        due = start + configuration.rotations_per_subint
        if rotation >= due + delay:
            stream = dump_stream(accumulator[:, active])
            result.dumps.append(Dump(stream, accepted, gaps, rotation, waited, set_saturated))
            result.swap_late |= waited
            result.subints += 1
            accumulator[:, active] = 0
            active ^= 1
            start = rotation
            accepted = 0
            gaps = 0
            waited = False
            set_saturated = False
        elif rotation >= due:
            waited = True

        # Form products and bins
        key = (rotation % inphase.shape[0], gap)
        if key not in products_cache:
            products_cache[key] = rotation_products(inphase, quadrature, rotation, gap, configuration.shift)
        products = products_cache[key]
        bins = slot_bins(predictor.rotation(), configuration.offsets)

        for channel in range(CHANNELS):

            # Close groups at the rotation start and at bin changes
            changes = np.flatnonzero(np.diff(bins[channel])) + 1
            starts = np.concatenate([[0], changes])
            sums = np.add.reduceat(products[channel], starts, axis=0)

            # Add each group once with saturation
            for group, first in enumerate(starts):
                target = accumulator[channel, active, bins[channel, first]]
                total, clamped = saturating_add(target, sums[group])
                target[:] = total
                if clamped:
                    set_saturated = True
                    result.saturated = True
                    if result.first_saturation is None:
                        result.first_saturation = rotation

            # Record bin changes between issued slots
            base = rotation * BLOCK
            recorded = changes
            if last_bins is not None and bins[channel, 0] != last_bins[channel]:
                recorded = np.concatenate([[0], changes])
            for index in recorded:
                slot = base + int(index)
                result.bin_changes[channel].append((slot, int(bins[channel, index])))
                if last_change[channel] is not None:
                    length = slot - last_change[channel]
                    if result.shortest_bin is None or length < result.shortest_bin:
                        result.shortest_bin = length
                last_change[channel] = slot

        # Count the rotation
        last_bins = bins[:, -1].copy()
        accepted += 1
        gaps += int(gap)
        result.slots += BLOCK
        gap = False

    return result


def periodic_streams(configuration, link):
    """Full and gap streams of a case whose rotations are all alike"""
    inphase, quadrature = split_samples(link)
    if configuration.frequency or configuration.derivative or inphase.shape[0] != 1:
        raise ValueError("a periodic case needs FREQ 0, FDOT 0 and one rotation")
    predictor = Predictor(configuration.phase, 0, 0)
    bins = slot_bins(predictor.rotation(), configuration.offsets)

    # Add product by product, once with a full window and once after a gap
    sums = {}
    for gap in (False, True):
        products = rotation_products(inphase, quadrature, 0, gap, configuration.shift)
        sums[gap] = np.zeros((CHANNELS, BINS, LAGS, 2), dtype=np.int64)
        for channel in range(CHANNELS):
            np.add.at(sums[gap][channel], bins[channel], products[channel])
    return dump_stream(sums[False]), dump_stream(sums[False] - sums[True])
