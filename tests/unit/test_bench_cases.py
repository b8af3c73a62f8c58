"""The committed expected values of the block bench's short-program cases are current."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_bench_cases  # noqa: E402

CASES = os.path.join(HERE, "..", "cases")


def test_committed_files_match_the_generator():
    stale = []
    for name, lines in gen_bench_cases.all_files().items():
        path = os.path.join(CASES, name)
        if not os.path.exists(path) or open(path).read() != gen_bench_cases.text_of(lines):
            stale.append(name)
    assert not stale, "run make bench-cases: stale or missing %s" % ", ".join(stale)


def test_back_edge_programs_keep_the_distances_exactly():
    """One idle cycle less at the back-edge breaks each program, so the cases test the edge."""
    import isa
    import machine
    writes = gen_bench_cases.back_edge_load()
    for lanes in gen_bench_cases.LANE_COUNTS:
        for build in (gen_bench_cases.program_fma, gen_bench_cases.program_loop):
            words = build(lanes)
            start = next(k for k, word in enumerate(words) if isinstance(word, int))
            length = (words[start] >> 24 & 0xFF) + 1
            last = start + length
            shorter = list(words)
            assert shorter[last].op == isa.WAIT or shorter[last].op == isa.NOP
            if shorter[last].op == isa.NOP:
                last -= 2          # the WAIT before the LOOP of the skipped-LOOP block
            bits = shorter[last].low_bits
            shorter[last] = isa.control(isa.WAIT, bits - 1)
            try:
                gen_bench_cases.run_program(lanes, shorter, writes)
            except machine.ScheduleError:
                continue
            raise AssertionError("%s at %d lanes still runs with one cycle less" % (build.__name__, lanes))
