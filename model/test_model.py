"""Reference model tests"""

from fractions import Fraction

import numpy as np
import pytest

import cs_model as model
import make_cases

PULSAR_FREQUENCY = round(2**80 / 16500)


def hertz_per_second(value):
    """Derivative word for a rate change in Hz/s"""
    return round(value / model.SLOT_RATE**2 * 2**80)


def random_link(seed, rotations, rms=32.0):
    generator = np.random.RandomState(seed)
    return make_cases.gaussian_link(generator, rotations, rms)


def test_register_writes_reload_configuration():
    configuration = model.Configuration(
        phase=0x0123456789ABCDEF,
        frequency=0xFEDC_BA98_7654_3210_0F1E,
        derivative=-123456,
        offsets=(1, 0x80000000, 0xFFFFFFFF, 0x12345678),
        shift=5,
        subint=17,
    )
    assert model.Configuration.from_writes(configuration.writes()) == configuration

    # Check field widths and reset values
    reloaded = model.Configuration.from_writes([(0x03, 0), (0x04, 0xF), (0x09, 0xABCD1234), (0x0A, 0xFFFFFFFF), (0x20, 5)])
    assert reloaded.rotations_per_subint == 1
    assert reloaded.shift == 7
    assert reloaded.frequency == 0x1234 << 64
    assert reloaded.derivative == -1
    assert model.Configuration.from_writes([]).subint == 1


def test_shift_rounds_half_up():
    values = np.array([-32768, -3, -2, -1, 0, 1, 2, 3, 32768, 32767])
    assert model.shift_products(values, 0).tolist() == values.tolist()
    assert model.shift_products(values, 1).tolist() == [-16384, -1, -1, 0, 0, 1, 1, 2, 16384, 16384]
    assert model.shift_products(values, 7).tolist() == [-256, 0, 0, 0, 0, 0, 0, 0, 256, 256]


@pytest.mark.parametrize("derivative", [hertz_per_second(1e-5), -(1 << 31), (1 << 31) - 1])
def test_predictor_matches_exact_phase(derivative):
    phase = 0x7A3C_51E0_9D42_B6F8
    predictor = model.Predictor(phase, PULSAR_FREQUENCY, derivative)
    slots = 1 << 18

    # Compare each rotation start with the exact quadratic phase
    for rotation in range(slots // model.BLOCK + 1):
        slot = rotation * model.BLOCK
        exact = Fraction(phase, 2**48) + Fraction(PULSAR_FREQUENCY * slot + derivative * slot * (slot - 1) // 2, 2**80)
        error = (exact - Fraction(predictor.phase, 2**48)) % (1 << 16)
        assert 0 <= error < Fraction(max(slot, 1), 2**48)
        assert predictor.frequency == PULSAR_FREQUENCY + derivative * slot
        predictor.rotation()


def test_derivative_of_ten_microhertz_per_second_moves_bin():
    derivative = hertz_per_second(1e-5)
    slot = 1 << 19

    # Place the phase without derivative just below a bin edge at the slot
    lift = derivative * slot * (slot - 1) // 2 // 2**32
    still = (PULSAR_FREQUENCY >> 32) * slot
    phase = ((77 << 41) - lift // 2 - still) & model.PHASE_MASK

    bins = []
    for rate in (0, derivative):
        predictor = model.Predictor(phase, PULSAR_FREQUENCY, rate)
        for _ in range(slot // model.BLOCK):
            predictor.rotation()
        bins.append(model.slot_bins([predictor.phase], (0, 0, 0, 0))[0, 0])

        # Check the bin against the exact phase
        exact = Fraction(phase, 2**48) + Fraction(PULSAR_FREQUENCY * slot + rate * slot * (slot - 1) // 2, 2**80)
        assert int((exact % 1) * model.BINS) == bins[-1]
    assert bins == [76, 77]


def single_steps(phase, frequency, derivative):
    predictor = model.Predictor(phase, frequency, derivative)
    for _ in range(model.BLOCK):
        predictor.step()
    return predictor


def test_jump_within_bound_of_single_steps():
    generator = np.random.RandomState(7)
    trials = []
    for _ in range(400):
        trials.append((make_cases.random_bits(generator, 64), make_cases.random_bits(generator, 80), make_cases.random_bits(generator, 32) - (1 << 31)))

    # Add frequencies that wrap during the rotation
    trials.append((0, 100, -(1 << 31)))
    trials.append((0, model.FREQUENCY_MASK - 100, (1 << 31) - 1))
    trials.append((model.PHASE_MASK, 0, 0))

    for phase, frequency, derivative in trials:
        stepped = single_steps(phase, frequency, derivative)
        jumped = model.Predictor(phase, frequency, derivative)
        jumped.jump()
        assert jumped.frequency == stepped.frequency

        # Jump lands 0 to 255 units of 2^-48 turn ahead
        excess = (jumped.phase - stepped.phase) & model.PHASE_MASK
        assert excess & ((1 << 48) - 1) < model.BLOCK
        wraps = any(not 0 <= frequency + index * derivative <= model.FREQUENCY_MASK for index in range(model.BLOCK))
        if not wraps:
            assert excess < model.BLOCK

            # Excess is the carry of the dropped low frequency bits
            dropped = sum((frequency + index * derivative) & model.WORD_MASK for index in range(model.BLOCK))
            assert excess == dropped >> 32


def reference_run(configuration, link, rotations, drops):
    """Step slot by slot and add product by product"""
    words = np.asarray(link).reshape(-1, model.CHANNELS, model.BLOCK)
    phase = configuration.phase
    frequency = configuration.frequency
    derivative = configuration.derivative
    shift = configuration.shift
    accumulator = np.zeros((2, model.CHANNELS, model.BINS, model.LAGS, 2), dtype=np.int64)
    history = [[] for _ in range(model.CHANNELS)]
    dumps = []
    active = 0
    start = 0
    accepted = 0
    gaps = 0
    gap = True

    for rotation in range(rotations):
        if rotation in drops:
            phase = (phase + ((256 * frequency + 32640 * derivative) >> 32)) % 2**64
            frequency = (frequency + 256 * derivative) % 2**80
            gap = True
            continue

        # Swap at the first accepted rotation due
        if rotation >= start + configuration.rotations_per_subint:
            dumps.append((accumulator[active].copy(), accepted, gaps))
            accumulator[active] = 0
            active = 1 - active
            start = rotation
            accepted = 0
            gaps = 0
        if gap:
            history = [[] for _ in range(model.CHANNELS)]
        accepted += 1
        gaps += gap
        gap = False

        for index in range(model.BLOCK):
            for channel in range(model.CHANNELS):
                word = int(words[rotation % len(words), channel, index])
                sample = ((word >> 8) - ((word >> 8) & 0x80) * 2, (word & 0xFF) - (word & 0x80) * 2)
                position = (((phase >> 16) + configuration.offsets[channel]) % 2**32) >> 25
                window = history[channel] + [sample]
                for lag in range(min(model.LAGS, len(window))):
                    older = window[-1 - lag]
                    real = sample[0] * older[0] + sample[1] * older[1]
                    imaginary = sample[1] * older[0] - sample[0] * older[1]
                    if shift:
                        real = (real + (1 << (shift - 1))) >> shift
                        imaginary = (imaginary + (1 << (shift - 1))) >> shift
                    accumulator[active, channel, position, lag, 0] += real
                    accumulator[active, channel, position, lag, 1] += imaginary
                history[channel] = window[-(model.LAGS - 1):]
            phase = (phase + (frequency >> 32)) % 2**64
            frequency = (frequency + derivative) % 2**80

    return [(model.dump_stream(sums), accepted, gaps) for sums, accepted, gaps in dumps]


def test_grouping_matches_product_accumulation():
    configuration = model.Configuration(
        phase=0x5DE1_0C4B_93A7_2E68,
        frequency=(1 << 80) // (model.BINS * 7) + 0x1234_5678,
        derivative=-(1 << 31),
        offsets=(0x0, 0x4000_0000, 0x8123_4567, 0xF000_0001),
        shift=2,
        subint=2,
    )
    link = random_link(11, 3)
    drops = {2, 5}
    result = model.run(configuration, link, 8, drops)
    expected = reference_run(configuration, link, 8, drops)

    assert not result.saturated
    assert [dump.swap_rotation for dump in result.dumps] == [3, 6]
    assert len(result.dumps) == len(expected)
    for dump, (stream, accepted, gaps) in zip(result.dumps, expected):
        assert (dump.rotations, dump.gaps) == (accepted, gaps)
        assert np.array_equal(dump.stream, stream)


def test_lag_window_cleared_at_run_start_and_after_drop():
    link = model.join_samples(np.ones((1, model.ROTATION_WORDS)), np.zeros((1, model.ROTATION_WORDS)))
    configuration = model.Configuration(offsets=(0, 0, 0, 0), subint=1)
    result = model.run(configuration, link, 6, drops={2, 3})

    # Lag k after a gap has 256 - k products of value 1
    lags = np.arange(model.LAGS)
    for dump, count in zip(result.dumps, [model.BLOCK - lags, np.full(model.LAGS, model.BLOCK), model.BLOCK - lags]):
        values = model.to_signed(dump.stream).reshape(model.CHANNELS, model.LAGS, model.BINS, 2)
        assert np.array_equal(values[:, :, 0, 0], np.tile(count, (model.CHANNELS, 1)))
        assert not values[:, :, 1:].any()
        assert not values[..., 1].any()
    assert [dump.gaps for dump in result.dumps] == [1, 0, 1]
    assert result.drops == 2


def expected_swaps(rotations, subint, drops, delays):
    """Swap rotations, counts and lateness from the swap rule"""
    swaps = []
    start = 0
    for rotation in range(rotations):
        if rotation in drops:
            continue
        delay = delays[len(swaps)] if len(swaps) < len(delays) else 0
        if rotation >= start + subint + delay:
            accepted = [r for r in range(start, rotation) if r not in drops]
            gaps = [r for r in accepted if r == 0 or r - 1 in drops]
            first_due = min(r for r in range(start + subint, rotation + 1) if r not in drops)
            swaps.append((rotation, len(accepted), len(gaps), first_due != rotation))
            start = rotation
    return swaps


def test_periodic_identity():
    case = make_cases.periodic_case()
    full, gap = (model.to_signed(stream) for stream in model.periodic_streams(case.configuration, case.link))
    assert len(full) == len(gap) == model.DUMP_WORDS
    rotations = 130
    drops = {5, 17, 18, 34, 40, 41, 42, 77, 101}
    delays = [0, 3, 0, 1, 0, 2]
    result = model.run(case.configuration, case.link, rotations, drops, delays)

    swaps = expected_swaps(rotations, case.configuration.rotations_per_subint, drops, delays)
    assert [(dump.swap_rotation, dump.rotations, dump.gaps, dump.late) for dump in result.dumps] == swaps
    assert result.drops == len(drops)
    assert result.subints == len(swaps)
    assert result.swap_late
    assert any(dump.gaps > 1 for dump in result.dumps)

    # Each dump is A full rotations less G gap parts
    for dump in result.dumps:
        expected = (dump.rotations * full - dump.gaps * gap) & model.WORD_MASK
        assert np.array_equal(dump.stream, expected)


def test_timing_at_two_lag_units():
    assert (model.SLOT_CYCLES, model.ROTATION_CYCLES) == (16, 4096)
    assert model.SLOT_RATE == 5.5e6
    assert make_cases.SUBINT == 9
    assert (make_cases.SUBINT - 1) * model.ROTATION_CYCLES <= model.DUMP_WORDS < make_cases.SUBINT * model.ROTATION_CYCLES


def test_saturation_clamps():
    case = make_cases.saturation_case()
    configuration = make_cases.fill_configuration(case.configuration)
    rotations = 260
    result = model.run(configuration, case.link, rotations)
    assert not result.dumps
    assert result.saturated
    assert result.first_saturation == 255
    assert result.registers()[model.REGISTERS["STATUS"]] == model.STATUS_SATURATED
    assert rotations < configuration.rotations_per_subint

    # Lag 0 clamps one rotation before the lags that lost products to the empty window
    bins = model.slot_bins([configuration.phase], configuration.offsets)[:, 0]
    for length, clamped in ((255, 0), (256, 1), (257, model.LAGS)):
        early = model.Configuration(configuration.phase, 0, 0, configuration.offsets, 0, length)
        dump = model.run(early, case.link, length + 1).dumps[0]
        assert dump.saturated == (clamped > 0)
        values = model.to_signed(dump.stream).reshape(model.CHANNELS, model.LAGS, model.BINS, 2)
        for channel, bin_number in enumerate(bins):
            assert (values[channel, :clamped, bin_number, 0] == model.ACCUMULATOR_MAX).all()
            assert (values[channel, clamped:, bin_number, 0] < model.ACCUMULATOR_MAX).all()
            values[channel, :, bin_number, 0] = 0
        assert not values.any()


def test_saturation_clamps_both_ways():
    # Alternate signs so that odd lags are negative
    parts = np.where(np.arange(model.ROTATION_WORDS) % 2 == 0, 127, -128)[None, :]
    link = model.join_samples(parts, parts)
    configuration = model.Configuration(offsets=(0, 0, 0, 0), subint=300)
    result = model.run(configuration, link, 301)

    values = model.to_signed(result.dumps[0].stream).reshape(model.CHANNELS, model.LAGS, model.BINS, 2)
    assert (values[:, 0::2, 0, 0] == model.ACCUMULATOR_MAX).all()
    assert (values[:, 1::2, 0, 0] == model.ACCUMULATOR_MIN).all()
    assert not values[..., 1].any()
    assert result.dumps[0].saturated


def test_clamp_case_is_shortest():
    case = make_cases.clamp_case()
    result = model.run(case.configuration, case.link, case.rotations)
    make_cases.report_clamp(case, result)
    assert case.clamp_rotation == 256

    # One rotation fewer leaves a lag of engine 2 below the clamp
    shorter = model.Configuration(case.configuration.phase, 0, 0, case.configuration.offsets, 0, make_cases.CLAMP_SUBINT - 1)
    case.configuration = shorter
    with pytest.raises(SystemExit, match="engine 2 has a lag below the clamp"):
        make_cases.report_clamp(case, model.run(shorter, case.link, case.rotations))


def test_saturating_add_stops_at_limits():
    accumulator = np.array([model.ACCUMULATOR_MAX - 5, model.ACCUMULATOR_MIN + 5, 0])
    total, clamped = model.saturating_add(accumulator, np.array([5, -5, 1 << 24]))
    assert total.tolist() == [model.ACCUMULATOR_MAX, model.ACCUMULATOR_MIN, 1 << 24]
    assert not clamped
    total, clamped = model.saturating_add(total, np.array([1, 0, 0]))
    assert total[0] == model.ACCUMULATOR_MAX
    assert clamped
