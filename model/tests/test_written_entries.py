"""Decoded write flops of the working file against the schedule."""

import re

import pytest

from model import engine, schedule

ROM = schedule.ROM_PATH
PACKAGE = schedule.PACKAGE_PATH
WORKING_FILE = schedule.REPOSITORY / "rtl" / "huambo_working_file.sv"


@pytest.fixture(scope="module")
def destinations():
    _, rom = schedule.build(schedule.LANES)
    return engine.written_entries(rom, schedule.LANES)


def _package(source):
    """The lane count and the written entries of each lane, lane 0 first, from the package text."""
    lanes = re.search(r"localparam int ROM_LANES = (\d+);", source)
    block = re.search(r"WRITTEN_ENTRIES = \{(.*?)\};", source, re.S)
    assert lanes and block, "the schedule package has no ROM_LANES or no WRITTEN_ENTRIES"
    masks = [int(value.replace("_", ""), 16) for value in re.findall(r"\d+'h([0-9a-fA-F_]+)", block.group(1))]
    return int(lanes.group(1)), masks[::-1]


def _without_flop(masks, destinations):
    """Lane and entry of every write back that finds no decoded flop."""
    return [(lane, entry) for lane, entries in enumerate(destinations) for entry in sorted(entries)
            if lane >= len(masks) or not masks[lane] >> entry & 1]


def test_package_lanes():
    lanes, masks = _package(PACKAGE.read_text())
    rom_lanes = re.search(r"localparam int ROM_LANES = (\d+),", ROM.read_text())
    assert lanes == schedule.LANES == int(rom_lanes.group(1))
    assert len(masks) == lanes


def test_working_file_reads_package():
    source = WORKING_FILE.read_text()
    assert "huambo_schedule_pkg::WRITTEN_ENTRIES[lane][entry]" in source
    assert "LANES != huambo_schedule_pkg::ROM_LANES" in source


def test_every_write_back_has_a_flop(destinations):
    _, masks = _package(PACKAGE.read_text())
    for lane, entries in enumerate(destinations):
        print(f"lane {lane}: writes {len(entries)} entries, {bin(masks[lane]).count('1')} flops")
    missing = _without_flop(masks, destinations)
    assert not missing, f"write backs without a decoded flop (lane, entry): {missing}"


def test_every_flop_has_a_write_back(destinations):
    _, masks = _package(PACKAGE.read_text())
    spare = [(lane, entry) for lane, mask in enumerate(masks) for entry in range(mask.bit_length())
             if mask >> entry & 1 and entry not in destinations[lane]]
    assert not spare, f"decoded flops that no write back sets (lane, entry): {spare}"


def test_check_fails_on_a_cleared_flop(destinations):
    lanes, masks = _package(PACKAGE.read_text())
    entry = max(destinations[lanes - 1])
    width = engine.WRITABLE_LAST + 1
    digits = (width + 3) // 4
    needed = f"{width}'h{masks[lanes - 1]:0{digits}x}"
    cleared = f"{width}'h{masks[lanes - 1] & ~(1 << entry):0{digits}x}"
    source = PACKAGE.read_text()
    assert needed in source
    _, bad = _package(source.replace(needed, cleared, 1))
    assert _without_flop(bad, destinations) == [(lanes - 1, entry)]
