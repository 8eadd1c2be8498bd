import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cfp_model as model  # noqa: E402
import gen_cases  # noqa: E402

LINES = dict(gen_cases.build_lines())


def test_rank_three_is_reported_as_two():
    assert [model.line_rank(rank) for rank in range(4)] == [0, 1, 2, 2]


def test_rank_three_runs_as_two():
    for name in ("FLOW", "CLUTTER_60DB"):
        assert model.process_line(LINES[name], 3)[0] == model.process_line(LINES[name], 2)[0]


def test_status_rank_field():
    for rank in range(4):
        word = model.status_word(1, rank, 0x1F, 0xFF, 0xFFFF)
        assert (word >> 29) & 0x3 == model.line_rank(rank)
        assert word & ~(0x3 << 29) == 0x9FFF_FFFF
    assert model.status_word(0, 0, 0, 0, 0) == 0


def test_id_version():
    assert model.ID_VERSION == 0x02
    assert model.id_word(1) == 0xCFD0_0102


def test_bench_reads_version_from_cases():
    text = (ROOT / "tests" / "cases" / "cases.svh").read_text()
    match = re.search(r"localparam logic \[7:0\] ID_VERSION = 8'h([0-9a-f]{2});", text)
    assert match and int(match.group(1), 16) == model.ID_VERSION
