"""Test vector generator"""

import argparse
import os
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import cs_model as model

# Case kinds in info.hex
EXACT = 0
PERIODIC = 1
FILL = 2

SEEDS = {
    "workload": 1101,
    "flush": 1102,
    "derivative": 1103,
    "saturation": 1104,
    "periodic": 1105,
    "clamp": 1106,
}

BIN_WIDTH = 1 << 25
DEFAULT_OUTPUT = Path(__file__).resolve().parents[1] / "tests" / "cases"


def shortest_subint():
    """Fewest rotations in which a dump at full ready ends before the next swap"""
    # A dump sends one beat a cycle once the swap's flush has been written, so it lasts a little over
    # DUMP_WORDS cycles. At two lag units that is just over 8 rotations of 4096 cycles.
    return model.DUMP_WORDS // model.ROTATION_CYCLES + 1


SUBINT = shortest_subint()

# Sub-integrations of the saturation case: a short one with a dump, then a fill of set A that never swaps
SHORT_SUBINT = 3
FILL_SUBINT = 512
PREACC_MAX = (1 << 24) - 1

# Sub-integration of the clamp case, the shortest in which every lag of engines 0 to 2 clamps
CLAMP_SUBINT = 261


@dataclass
class Case:
    """One generated case"""

    name: str
    kind: int
    configuration: model.Configuration
    link: np.ndarray
    dumps: int
    notes: list = field(default_factory=list)
    edge_offsets: tuple = ()
    clamp_rotation: int = 0

    @property
    def rotations(self):
        """Run length up to and including the last swap"""
        return self.configuration.rotations_per_subint * self.dumps + 1


def random_bits(generator, bits):
    """Random unsigned integer of a number of bits"""
    value = 0
    for _ in range((bits + 15) // 16):
        value = (value << 16) | int(generator.randint(0, 1 << 16))
    return value & ((1 << bits) - 1)


def gaussian_link(generator, rotations, rms=32.0):
    """Gaussian samples clipped to 8 bits, shape (rotation, word)"""
    values = generator.normal(0.0, rms, size=(rotations, 2, model.ROTATION_WORDS))
    values = np.clip(np.round(values), -128, 127).astype(np.int64)
    return model.join_samples(values[:, 0], values[:, 1])


def centred_offsets(phase, bins):
    """Offsets that put each channel in the middle of its bin"""
    fraction = model.phase_fraction(phase)
    return tuple((bin_number * BIN_WIDTH + BIN_WIDTH // 2 - fraction) & model.WORD_MASK for bin_number in bins)


def run_phases(configuration, rotations):
    """Slot phases of a run without drops"""
    predictor = model.Predictor(configuration.phase, configuration.frequency, configuration.derivative)
    phases = []
    for _ in range(rotations):
        phases.extend(predictor.rotation())
    return phases


def describe_rate(configuration):
    """Frequency and derivative in user units"""
    lines = []
    if configuration.frequency:
        slots_per_turn = 2**80 / configuration.frequency
        lines.append(
            f"FREQ 0x{configuration.frequency:020X}: {slots_per_turn:.1f} slots per turn, "
            f"{slots_per_turn / model.BINS:.2f} slots per bin, period {slots_per_turn / model.SLOT_RATE * 1e3:.4f} ms"
        )
    else:
        lines.append("FREQ 0")
    hertz_per_second = configuration.derivative * model.SLOT_RATE**2 / 2**80
    lines.append(f"FDOT {configuration.derivative} (0x{configuration.derivative & model.WORD_MASK:08X}): {hertz_per_second:.3e} Hz/s")
    return lines


def slot_name(slot):
    rotation, index = divmod(slot, model.BLOCK)
    return f"slot {slot} (rotation {rotation} index {index})"


def workload_case():
    """Sustained run with a 1.5 ms pulsar"""
    generator = np.random.RandomState(SEEDS["workload"])
    frequency = round(2**80 / (1.5e-3 * model.SLOT_RATE))
    derivative = -round(1e-3 / model.SLOT_RATE**2 * 2**80)
    phase = random_bits(generator, 64)
    offsets = tuple(random_bits(generator, 32) for _ in range(model.CHANNELS))
    configuration = model.Configuration(phase, frequency, derivative, offsets, shift=3, subint=SUBINT)
    dumps = 3
    link = gaussian_link(generator, SUBINT * dumps + 1)
    return Case("workload", EXACT, configuration, link, dumps, notes=["samples Gaussian, rms 32 per part, clipped to 8 bits"])


def flush_case():
    """Bin changes next to the first swap"""
    generator = np.random.RandomState(SEEDS["flush"])
    frequency = (1 << 80) // (129 * model.BINS)
    phase = random_bits(generator, 64)
    targets = [int(bin_number) for bin_number in generator.choice(model.BINS, model.CHANNELS, replace=False)]
    positions = (-2, -1, 1, 3)
    subint = SUBINT
    dumps = 2

    # Place each bin edge half a slot before the chosen slot
    configuration = model.Configuration(phase, frequency, 0, (0, 0, 0, 0), shift=7, subint=subint)
    phases = run_phases(configuration, subint * dumps + 1)
    swap_slot = subint * model.BLOCK
    step = (frequency >> 32) >> 16
    offsets = []
    for position, target in zip(positions, targets):
        fraction = model.phase_fraction(phases[swap_slot + position])
        offsets.append((target * BIN_WIDTH + step // 2 - fraction) & model.WORD_MASK)
    configuration.offsets = tuple(offsets)

    link = gaussian_link(generator, subint * dumps + 1)
    notes = [
        "samples Gaussian, rms 32 per part, clipped to 8 bits",
        f"bin edges placed at swap slot {swap_slot} plus {', '.join(f'{position:+d}' for position in positions)} for engines 0 to 3",
    ]
    return Case("flush", EXACT, configuration, link, dumps, notes, positions)


def derivative_case():
    """Bins that move through the derivative alone"""
    generator = np.random.RandomState(SEEDS["derivative"])
    derivative = (1 << 31) - 1 - 3166
    phase = random_bits(generator, 64)
    targets = [int(bin_number) for bin_number in generator.choice(model.BINS, model.CHANNELS, replace=False)]
    goals = (600, 1100, 1600, 2100)
    subint = SUBINT
    dumps = 1

    # Put each bin edge on a slot where phase bit 16 upward steps
    configuration = model.Configuration(phase, 0, derivative, (0, 0, 0, 0), shift=2, subint=subint)
    phases = run_phases(configuration, subint * dumps + 1)
    fractions = [model.phase_fraction(value) for value in phases]
    offsets = []
    for goal, target in zip(goals, targets):
        crossing = next(slot for slot in range(goal, len(phases)) if fractions[slot] != fractions[slot - 1])
        offsets.append((target * BIN_WIDTH - fractions[crossing]) & model.WORD_MASK)
    configuration.offsets = tuple(offsets)

    link = gaussian_link(generator, subint * dumps + 1)
    notes = ["samples Gaussian, rms 32 per part, clipped to 8 bits"]
    return Case("derivative", EXACT, configuration, link, dumps, notes)


def saturation_case():
    """Every product at its largest, in a short sub-integration and in a fill of set A up to its clamp"""
    generator = np.random.RandomState(SEEDS["saturation"])
    phase = random_bits(generator, 64)
    bins = [int(bin_number) for bin_number in generator.choice(model.BINS, model.CHANNELS, replace=False)]
    configuration = model.Configuration(phase, 0, 0, centred_offsets(phase, bins), shift=0, subint=SHORT_SUBINT)
    link = model.join_samples(np.full((1, model.ROTATION_WORDS), -128), np.full((1, model.ROTATION_WORDS), -128))
    notes = [
        "samples all -128-128j",
        f"engine bins {bins}",
        f"the fill runs with SUBINT {FILL_SUBINT}, longer than the run, so set A never swaps",
    ]
    return Case("saturation", FILL, configuration, link, dumps=1, notes=notes)


def fill_configuration(configuration):
    """The saturation case's configuration for its fill"""
    return model.Configuration(configuration.phase, 0, 0, configuration.offsets, configuration.shift, FILL_SUBINT)


def turning_samples(amplitude):
    """Samples amplitude (1 + j) turned a quarter turn a slot, in-phase and quadrature parts"""
    quarter = np.arange(model.BLOCK) % 4
    inphase = amplitude * np.array([1, -1, -1, 1])[quarter]
    quadrature = amplitude * np.array([1, 1, -1, -1])[quarter]
    return inphase, quadrature


def clamp_case():
    """One set filled past its clamp, both signs in both halves, beside sums just below it"""
    generator = np.random.RandomState(SEEDS["clamp"])
    phase = random_bits(generator, 64)
    bins = [int(bin_number) for bin_number in generator.choice(model.BINS, model.CHANNELS, replace=False)]
    configuration = model.Configuration(phase, 0, 0, centred_offsets(phase, bins), shift=0, subint=CLAMP_SUBINT)

    # One pattern a channel
    steady = np.full(model.BLOCK, -128)
    alternating = np.where(np.arange(model.BLOCK) % 2 == 0, -128, 127)
    turning_inphase, turning_quadrature = turning_samples(127)
    below_inphase, below_quadrature = turning_samples(126)
    inphase = np.concatenate([steady, alternating, turning_inphase, below_inphase])
    quadrature = np.concatenate([steady, alternating, turning_quadrature, below_quadrature])
    link = model.join_samples(inphase[None, :], quadrature[None, :])
    notes = [
        "engine 0: samples all -128-128j, every real sum clamps at the top",
        "engine 1: -128-128j and 127+127j in turn, even lags clamp at the top and odd lags at the bottom",
        "engine 2: 127+127j turned a quarter turn a slot, real and imaginary sums clamp at both ends",
        "engine 3: as engine 2 at 126+126j, every sum just below the clamp",
        f"engine bins {bins}",
    ]
    return Case("clamp", EXACT, configuration, link, dumps=1, notes=notes)


def report_clamp(case, result):
    """Show where the dumped set clamps, engine by engine"""
    dump = result.dumps[0]
    if not dump.saturated:
        raise SystemExit("clamp: the dumped set never clamped")
    case.clamp_rotation = result.first_saturation + 1
    print(f"  first clamp in the sums of rotation {result.first_saturation}, added at slot 0 of rotation {case.clamp_rotation}")
    values = model.to_signed(dump.stream).reshape(model.CHANNELS, model.LAGS, model.BINS, 2)
    bins = model.slot_bins([case.configuration.phase], case.configuration.offsets)[:, 0]
    limits = {"7FFFFFFF": model.ACCUMULATOR_MAX, "80000000": model.ACCUMULATOR_MIN}

    # Every lag of engines 0 to 2 at a clamp, engine 3 within 2% of it in every lag
    for engine in range(model.CHANNELS):
        sums = values[engine, :, bins[engine]]
        clamped = np.isin(sums, list(limits.values()))
        if engine < 3 and not clamped.any(axis=1).all():
            raise SystemExit(f"clamp: engine {engine} has a lag below the clamp")
        if engine == 3 and (clamped.any() or np.abs(sums).max(axis=1).min() < 0.98 * model.ACCUMULATOR_MAX):
            raise SystemExit("clamp: engine 3 is not just below the clamp in every lag")
        counts = ", ".join(f"{int((sums == limit).sum())} at {name}" for name, limit in limits.items())
        print(f"  engine {engine}, bin {bins[engine]}: {counts}, largest other {int(np.abs(sums[~clamped]).max(initial=0))}")

    # Both clamps in both halves
    for part, half in enumerate(("real", "imaginary")):
        for name, limit in limits.items():
            if not (values[..., part] == limit).any():
                raise SystemExit(f"clamp: no {half} word at {name}")


def periodic_case():
    """One rotation repeated, for drops, restarts and stalls"""
    generator = np.random.RandomState(SEEDS["periodic"])
    phase = random_bits(generator, 64)
    bins = [int(bin_number) for bin_number in generator.choice(model.BINS, model.CHANNELS, replace=False)]
    configuration = model.Configuration(phase, 0, 0, centred_offsets(phase, bins), shift=1, subint=SUBINT)
    link = gaussian_link(generator, 1)
    notes = ["samples Gaussian, rms 32 per part, clipped to 8 bits", f"engine bins {bins}"]
    return Case("periodic", PERIODIC, configuration, link, dumps=0, notes=notes)


def print_parameters(case):
    """Print the settings of a case"""
    configuration = case.configuration
    print(f"{case.name}: SUBINT {configuration.subint}, SHIFT {configuration.shift}, R {len(case.link)}, D {case.dumps}")
    print(f"  PHASE 0x{configuration.phase:016X}")
    for line in describe_rate(configuration):
        print(f"  {line}")
    offsets = " ".join(f"0x{offset:08X}" for offset in configuration.offsets)
    print(f"  OFFSET0-3 {offsets}")
    for line in case.notes:
        print(f"  {line}")


def check_exact(case, result):
    """Check that a run gives what the case needs"""
    if len(result.dumps) != case.dumps:
        raise SystemExit(f"{case.name}: {len(result.dumps)} dumps, expected {case.dumps}")
    if result.swap_late or result.drops:
        raise SystemExit(f"{case.name}: unexpected late swap or drop")
    if result.shortest_bin is not None and result.shortest_bin < 5:
        raise SystemExit(f"{case.name}: bin of {result.shortest_bin} slots, a third flush could overrun")
    for dump in result.dumps:
        print(f"  dump at rotation {dump.swap_rotation}: DUMP_ROTATIONS {dump.rotations}, DUMP_GAPS {dump.gaps}, saturated {int(dump.saturated)}")
    print(f"  end of run: SUBINTS {result.subints}, SLOTS {result.slots}, SATURATED {int(result.saturated)}")
    if result.shortest_bin is not None:
        print(f"  shortest bin {result.shortest_bin} slots")


def report_flush(case, result):
    """Print the bin changes near swaps and rotation starts"""
    swap_slot = case.configuration.rotations_per_subint * model.BLOCK
    for engine, position in enumerate(case.edge_offsets):
        changes = dict(result.bin_changes[engine])
        slot = swap_slot + position
        if slot not in changes or any(other in changes for other in range(swap_slot - 4, swap_slot + 5) if other != slot):
            raise SystemExit(f"flush: engine {engine} has no single bin change at swap offset {position:+d}")
        print(f"  engine {engine}: bin {(changes[slot] - 1) % model.BINS} to {changes[slot]} at {slot_name(slot)}, offset {position:+d} from the first swap")

    # List changes within four slots of a rotation start
    for engine in range(model.CHANNELS):
        near = []
        for slot, _ in result.bin_changes[engine]:
            rotation = (slot + model.BLOCK // 2) // model.BLOCK
            offset = slot - rotation * model.BLOCK
            if abs(offset) <= 4 and 0 < rotation < case.rotations:
                near.append(f"{rotation}{offset:+d}")
        print(f"  engine {engine}: bin changes near rotation starts (rotation+offset) {' '.join(near)}")


def report_derivative(case, result):
    """Show that only the derivative moves the bins"""
    configuration = case.configuration
    still = model.Configuration(configuration.phase, 0, 0, configuration.offsets, configuration.shift, configuration.subint)
    bins = model.slot_bins(run_phases(still, case.rotations), configuration.offsets)
    if np.any(bins != bins[:, :1]):
        raise SystemExit("derivative: bins move with FDOT 0")
    print(f"  with FDOT 0 the engines stay in bins {bins[:, 0].tolist()} for all {bins.shape[1]} slots")

    dumped = case.dumps * configuration.rotations_per_subint * model.BLOCK
    for engine in range(model.CHANNELS):
        changes = result.bin_changes[engine]
        if len(changes) != 1 or changes[0][0] >= dumped:
            raise SystemExit(f"derivative: engine {engine} has bin changes {changes}")
        slot, new_bin = changes[0]
        print(f"  engine {engine}: bin {bins[engine, 0]} to {new_bin} at {slot_name(slot)}")


def report_groups(case, result):
    """Show that the short sub-integration's sums need the transfer at every rotation start"""
    values = model.to_signed(result.dumps[0].stream).reshape(model.CHANNELS, model.LAGS, model.BINS, 2)
    smallest = int(np.abs(values[..., 0]).max(axis=2).min())
    if smallest <= PREACC_MAX:
        raise SystemExit(f"saturation: a lag sums to {smallest}, which a 25-bit group holds")
    print(f"  every lag sums to at least {smallest} in its bin, more than a 25-bit group holds ({PREACC_MAX})")


def report_fill(case):
    """Find where the fill first clamps, lag 0 first"""
    configuration = fill_configuration(case.configuration)
    result = model.run(configuration, case.link, configuration.rotations_per_subint)
    if result.dumps or not result.saturated:
        raise SystemExit("saturation: set A swapped or never clamped")
    case.clamp_rotation = result.first_saturation + 1
    if case.clamp_rotation + 4 > configuration.rotations_per_subint or 2 * case.clamp_rotation != FILL_SUBINT:
        raise SystemExit(f"saturation: the bench's fill with SUBINT {2 * case.clamp_rotation} would reach the swap")
    print(f"  first clamp in the sums of rotation {result.first_saturation}, added at slot 0 of rotation {case.clamp_rotation}")

    # Dump set A just after each of the first two clamping transfers
    bins = model.slot_bins([configuration.phase], configuration.offsets)[:, 0]
    for rotations in (case.clamp_rotation, case.clamp_rotation + 1):
        early = model.Configuration(configuration.phase, 0, 0, configuration.offsets, configuration.shift, rotations)
        dump = model.run(early, case.link, rotations + 1).dumps[0]
        values = model.to_signed(dump.stream).reshape(model.CHANNELS, model.LAGS, model.BINS, 2)
        engines = np.arange(model.CHANNELS)
        clamped = [lag for lag in range(model.LAGS) if (values[engines, lag, bins, 0] == model.ACCUMULATOR_MAX).all()]
        if not clamped or clamped != list(range(len(clamped))):
            raise SystemExit(f"saturation: lags {clamped} clamped after rotation {rotations}")
        held = "lag 0 alone" if len(clamped) == 1 else f"lags 0 to {clamped[-1]}"
        print(f"  after the transfer at rotation {rotations}: {held} at the clamp in every engine")


def hex_file(path, name, lines):
    """Write a hex file behind its header line"""
    header = f"// generated by model/make_cases.py {name}, do not edit"
    path.write_text("\n".join([header] + lines) + "\n")


def stream_lines(stream):
    return [f"{word:08X}" for word in stream.tolist()]


def write_case(case, directory, streams):
    """Write the files of one case"""
    folder = directory / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.hex"):
        old.unlink()

    # Register writes, then the end marker
    writes = [f"{address:02X}{value:08X}" for address, value in case.configuration.writes()]
    hex_file(folder / "regs.hex", case.name, writes + ["FF00000000"])

    # Link rotations and case information
    hex_file(folder / "link.hex", case.name, [f"{word:04X}" for word in case.link.reshape(-1).tolist()])
    info = [len(case.link), case.dumps, case.kind, case.configuration.subint, case.clamp_rotation]
    hex_file(folder / "info.hex", case.name, [f"{word:08X}" for word in info])

    # Expected streams
    for file_name, stream in streams.items():
        hex_file(folder / file_name, case.name, stream_lines(stream))
    return sum(path.stat().st_size for path in folder.glob("*.hex"))


def generate(name, directory):
    """Build, run and write one case"""
    started = time.perf_counter()
    case = CASES[name]()
    print_parameters(case)

    # Check the register writes reload the same configuration
    reloaded = model.Configuration.from_writes(case.configuration.writes())
    if reloaded != case.configuration:
        raise SystemExit(f"{name}: register writes do not reload the configuration")

    if case.kind == PERIODIC:
        full, gap = model.periodic_streams(case.configuration, case.link)
        largest = np.abs(model.to_signed(full)).max() + np.abs(model.to_signed(gap)).max()
        print(f"  full and gap streams formed, no saturation for at least {model.ACCUMULATOR_MAX // largest} rotations per dump")
        streams = {"full.hex": full, "gap.hex": gap}
    else:
        print(f"  running the model over {case.rotations} rotations")
        result = model.run(case.configuration, case.link, case.rotations)
        check_exact(case, result)
        if name == "flush":
            report_flush(case, result)
        if name == "derivative":
            report_derivative(case, result)
        if name == "clamp":
            report_clamp(case, result)
        elif result.saturated:
            raise SystemExit(f"{name}: unexpected saturation")
        if case.kind == FILL:
            report_groups(case, result)
            report_fill(case)
        streams = {"dump.hex": np.concatenate([dump.stream for dump in result.dumps])}

    size = write_case(case, directory, streams)
    print(f"  wrote {os.path.relpath(directory / name)} ({size} bytes) in {time.perf_counter() - started:.2f} s")
    return size


CASES = {
    "workload": workload_case,
    "flush": flush_case,
    "derivative": derivative_case,
    "saturation": saturation_case,
    "periodic": periodic_case,
    "clamp": clamp_case,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors")
    parser.add_argument("names", nargs="*", help="cases to write, all when none are named")
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT, help="folder of the case folders")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.names if name not in CASES]
    if unknown:
        parser.error(f"unknown cases {' '.join(unknown)}, choose from {' '.join(CASES)}")

    started = time.perf_counter()
    print(f"SUBINT {SUBINT}: a dump of {model.DUMP_WORDS} beats at one a cycle outlasts {SUBINT - 1} rotations of {model.ROTATION_CYCLES} cycles")
    total = 0
    for name in arguments.names or list(CASES):
        total += generate(name, arguments.output)
    print(f"all cases: {total} bytes in {time.perf_counter() - started:.2f} s")


if __name__ == "__main__":
    main()
