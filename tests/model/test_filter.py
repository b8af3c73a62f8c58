import numpy as np
import pytest

import cases
import fp32
import isa
import kalman

# The bit-exact estimate must stay within this fraction of the float64 filter's own standard
# deviation of every state, for every clean sample of the workload and errors cases.
TOLERANCE = 0.01


def estimates(outputs):
    return [np.array([fp32.b2f((word >> (32 * half)) & 0xFFFFFFFF)
                      for word in words for half in (0, 1)]) for _, words in outputs]


@pytest.mark.parametrize("case", ["workload", "errors"])
def test_model_follows_float64(generated, case):
    directory, summary = generated
    model = summary[cases.DEFAULT_LANES][case]
    system = cases.build_system(case)
    commands, readings, x0 = cases.trajectory(case, system, 10)
    samples = cases.sample_words(commands, readings, case)
    reference = kalman.Filter(system, x0)
    for (error, _), estimate, values in zip(model.outputs, estimates(model.outputs), samples):
        command = np.array([fp32.b2f(v) for v in values[:6]])
        reading = np.array([fp32.b2f(v) for v in values[6:]])
        expected, flagged = reference.sample(command, reading)
        assert error == int(flagged)
        sigma = np.sqrt(np.diag(reference.P))
        assert np.max(np.abs(estimate - expected) / sigma) < TOLERANCE


def test_errors_flag_exactly_the_faulty_samples(generated):
    directory, summary = generated
    flags = [error for error, _ in summary[cases.DEFAULT_LANES]["errors"].outputs]
    assert flags == [0, 0, 1, 0, 1, 0, 1, 0, 1, 0]


def test_stiff_case_stays_finite(generated):
    directory, summary = generated
    model = summary[cases.DEFAULT_LANES]["stiff"]
    assert not model.clamped
    for estimate in estimates(model.outputs):
        assert np.all(np.isfinite(estimate))


@pytest.mark.parametrize("lanes", cases.ALL_LANES)
def test_stiff_case_commits_every_update(generated, lanes):
    """After a start at P⁻/R = 1e8 every update, the first included, performs the FLIP."""
    directory, summary = generated
    model = summary[lanes]["stiff"]
    assert len(model.update_cycles) == len(model.outputs) + 1
    assert model.flips == len(model.update_cycles)


def test_stiff_case_flags_no_clean_sample(generated):
    directory, summary = generated
    assert [error for error, _ in summary[cases.DEFAULT_LANES]["stiff"].outputs] == [0] * 10


@pytest.mark.parametrize("lanes", [4, 12])
def test_stiff_start_at_1e8_times_r(generated, lanes):
    """R = 1e-12 on the diagonal, initial position covariance 1e-4 (1e8 R), 16 clean samples:
    all 17 updates commit, no pivot is clamped and no sample is flagged."""
    directory, summary = generated
    system = cases.build_system("stiff", sensor_sigma=1e-6, position_sigma=1e-2)
    commands, readings, x0 = cases.trajectory("stiff", system, 16)
    samples = cases.sample_words(commands, readings, "stiff")
    words = summary[lanes]["program"]
    model = cases.new_machine(lanes, words, cases.software_image(system, x0, words))
    outputs = model.run(samples)
    assert [error for error, _ in outputs] == [0] * 16
    assert model.flips == len(model.update_cycles) == 17
    assert not model.clamped
    for estimate in estimates(outputs):
        assert np.all(np.isfinite(estimate))


@pytest.mark.xfail(strict=True, reason="listed miss: at P⁻/R = 1e8 FP32 rounds S more coarsely than R, and the first estimates differ from float64 by up to 4 % of sigma")
def test_stiff_case_follows_float64(generated):
    """Listed miss: at P⁻/R = 1e8 the FP32 update rounds S more coarsely than R; the estimates
    differ from the float64 filter's by up to 4 % of sigma at the first sample, falling to 1 %
    by the fifth."""
    directory, summary = generated
    model = summary[cases.DEFAULT_LANES]["stiff"]
    system = cases.build_system("stiff")
    commands, readings, x0 = cases.trajectory("stiff", system, 10)
    reference = kalman.Filter(system, x0)
    for estimate, command, reading in zip(estimates(model.outputs), commands, readings):
        expected, _ = reference.sample(command, reading)
        sigma = np.sqrt(np.diag(reference.P))
        assert np.max(np.abs(estimate - expected) / sigma) < TOLERANCE


def test_errors_case_clamps_a_pivot(generated):
    directory, summary = generated
    assert summary[cases.DEFAULT_LANES]["errors"].clamped


def test_identical_estimates_at_every_lane_count(generated):
    directory, summary = generated
    reference = summary[cases.DEFAULT_LANES]
    for lanes in cases.ALL_LANES:
        for case in cases.CASES:
            assert summary[lanes][case].outputs == reference[case].outputs


def test_identical_gain_and_covariance_at_every_lane_count(generated):
    directory, summary = generated
    for case in cases.CASES:
        reference = cases.readback(summary[cases.DEFAULT_LANES][case])
        for lanes in cases.ALL_LANES:
            assert cases.readback(summary[lanes][case]) == reference


@pytest.mark.parametrize("lanes", cases.ALL_LANES)
def test_schedule_fits_table(generated, lanes):
    directory, summary = generated
    assert summary[lanes]["words"] <= isa.TABLE_WORDS


@pytest.mark.xfail(strict=True, reason="listed miss: 7,073 counted update cycles against the 7,000-cycle margin aim")
def test_update_cycles_at_four_lanes(generated):
    """Listed miss: the counted update takes 7,073 cycles against 7,000."""
    directory, summary = generated
    assert max(summary[4]["workload"].update_cycles) <= 7000


@pytest.mark.xfail(strict=True, reason="listed miss: 7,327 counted sample cycles against the 7,300-cycle margin aim")
def test_sample_cycles_at_four_lanes(generated):
    """Listed miss: strobe to end of update takes 7,327 cycles against 7,300."""
    directory, summary = generated
    assert max(summary[4]["workload"].sample_cycles) <= 7300


def test_sample_fits_the_period_at_every_lane_count(generated):
    directory, summary = generated
    for lanes in cases.ALL_LANES:
        assert max(summary[lanes]["workload"].sample_cycles) <= 7750


@pytest.mark.xfail(strict=True, reason="listed miss: the eight-lane program takes 4,385 update cycles against 3,600")
def test_update_cycles_at_eight_lanes(generated):
    """Listed miss: the counted update exceeds the 3,600-cycle goal at eight lanes."""
    directory, summary = generated
    assert max(summary[8]["workload"].update_cycles) <= 3600


@pytest.mark.parametrize("lanes,limit", [
    (4, 300),
    (7, 300),
    pytest.param(8, 160, marks=pytest.mark.xfail(strict=True, reason="listed miss: 198 cycles at eight lanes")),
    pytest.param(12, 160, marks=pytest.mark.xfail(strict=True, reason="listed miss: 243 cycles at twelve lanes")),
])
def test_latency(generated, lanes, limit):
    """Listed miss at 8 and 12 lanes: the counted latency exceeds 160."""
    directory, summary = generated
    assert max(summary[lanes]["workload"].latencies) <= limit
