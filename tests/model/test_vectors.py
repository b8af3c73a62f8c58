import os

import cases

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases")
NAMES = ("workload", "errors", "stiff")


def tree(directory):
    files = {}
    for case in NAMES:
        for name in sorted(os.listdir(os.path.join(directory, case))):
            with open(os.path.join(directory, case, name)) as handle:
                files[(case, name)] = handle.read()
    for name in sorted(os.listdir(directory)):
        if name.startswith("schedule_l"):
            with open(os.path.join(directory, name)) as handle:
                files[("", name)] = handle.read()
    return files


def test_committed_vectors_match_a_fresh_generation(generated):
    directory, summary = generated
    assert tree(CASES) == tree(str(directory))


def test_vector_line_formats():
    for case in NAMES:
        lines = {}
        for name in ("count.hex", "load.hex", "samples.hex", "expected.hex", "readback.hex"):
            with open(os.path.join(CASES, case, name)) as handle:
                lines[name] = [line.strip() for line in handle if not line.startswith("//")]
        loads, samples, reads, lanes = (int(value, 16) for value in lines["count.hex"])
        assert len(lines["load.hex"]) == loads
        assert len(lines["samples.hex"]) == 9 * samples
        assert len(lines["expected.hex"]) == 12 * samples
        assert len(lines["readback.hex"]) == reads
        assert all(len(line) == 12 for line in lines["load.hex"] + lines["readback.hex"])
        assert all(len(line) == 16 for line in lines["samples.hex"])
        assert all(len(line) == 17 for line in lines["expected.hex"])
        assert lanes == cases.DEFAULT_LANES


def test_schedule_files():
    for lanes in cases.ALL_LANES:
        with open(os.path.join(CASES, "schedule_l%d.hex" % lanes)) as handle:
            lines = handle.read().splitlines()
        assert lines[0] == "// " + cases.HEADER
        assert len(lines) == 257
        assert all(len(line) == 12 and int(line, 16) < 1 << 48 for line in lines[1:])
