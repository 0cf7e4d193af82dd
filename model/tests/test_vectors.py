"""Committed vectors against the generator."""

import filecmp

from model import vectors


def test_cases_up_to_date(tmp_path):
    vectors.main(["--output", str(tmp_path)])
    for name in vectors.RUNS:
        for file in ("params.hex", "coefs.hex", "blocks.hex", "expect.hex", "lb.hex", "measured.hex"):
            generated = tmp_path / name / file
            committed = vectors.OUTPUT / name / file
            assert committed.exists(), f"{committed} is missing"
            assert filecmp.cmp(generated, committed, shallow=False), f"{committed} is out of date"


def test_record_layout(tmp_path):
    vectors.main(["--output", str(tmp_path), "tags"])
    folder = tmp_path / "tags"
    params = [int(line, 16) for line in (folder / "params.hex").read_text().split()]
    blocks = (folder / "blocks.hex").read_text().split()
    expect = (folder / "expect.hex").read_text().split()
    assert len(blocks) == 5 * params[2]
    assert len(expect) == 3 * params[3]
    assert all(len(line) == 32 for line in blocks + expect)
    beats = [(int(blocks[5 * index], 16) >> 16) & 0xF for index in range(params[2])]
    assert params[3] == beats.count(4) and min(beats) >= 1
