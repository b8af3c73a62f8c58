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
    assert model.clamped
    for estimate in estimates(model.outputs):
        assert np.all(np.isfinite(estimate))


@pytest.mark.xfail(strict=True, reason="listed miss: FP32 clamps pivots at P/R above 1e7 and the estimate diverges")
def test_stiff_case_follows_float64(generated):
    """Listed miss: at P/R above 1e7 the FP32 factor clamps pivots and the estimate diverges."""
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


@pytest.mark.xfail(strict=True, reason="listed miss: 7,113 counted update cycles against the 7,000-cycle margin aim")
def test_update_cycles_at_four_lanes(generated):
    """Listed miss: the counted update takes 7,113 cycles against 7,000."""
    directory, summary = generated
    assert max(summary[4]["workload"].update_cycles) <= 7000


@pytest.mark.xfail(strict=True, reason="listed miss: 7,367 counted sample cycles against the 7,300-cycle margin aim")
def test_sample_cycles_at_four_lanes(generated):
    """Listed miss: strobe to end of update takes 7,367 cycles against 7,300."""
    directory, summary = generated
    assert max(summary[4]["workload"].sample_cycles) <= 7300


def test_sample_fits_the_period_at_every_lane_count(generated):
    directory, summary = generated
    for lanes in cases.ALL_LANES:
        assert max(summary[lanes]["workload"].sample_cycles) <= 7750


@pytest.mark.xfail(strict=True, reason="listed miss: the eight-lane program takes 4,411 update cycles against 3,600")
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
