# Link line CRC

import zlib

import pytest

from case_files import TYPE_BMODE, TYPE_PA, link_lines, parse_stimulus

REFLECTED_POLYNOMIAL = 0xEDB88320


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (REFLECTED_POLYNOMIAL if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def line_image(line):
    """The 16 header bytes and 640 samples in column order, as the CRC covers them."""
    header = bytes([line.line_type, line.slot]) + line.number.to_bytes(2, "little") + line.k.to_bytes(2, "little")
    header += line.tag.to_bytes(2, "little") + bytes(8)
    return header + line.samples


@pytest.fixture(scope="module")
def sample_lines(stimulus_case):
    lines = link_lines(parse_stimulus((stimulus_case / "stim.txt").read_text()))
    bmode = [line for line in lines if line.line_type == TYPE_BMODE][:6]
    pa = [line for line in lines if line.line_type == TYPE_PA][:6]
    assert bmode and pa
    return bmode + pa


def test_check_value():
    assert crc32(b"123456789") == 0xCBF43926
    assert crc32(b"") == 0


def test_line_crc(sample_lines):
    for line in sample_lines:
        image = line_image(line)
        assert len(image) == 656
        assert crc32(image) == zlib.crc32(image), f"stim.txt line {line.position}"


def test_single_bit_error_changes_the_crc(sample_lines):
    image = bytearray(line_image(sample_lines[0]))
    good = crc32(bytes(image))
    for bit in (0, 7, 8 * 6 + 3, 8 * 16, 8 * 400 + 5, 8 * 655 + 7):
        image[bit // 8] ^= 1 << (bit % 8)
        assert crc32(bytes(image)) != good, f"bit {bit}"
        image[bit // 8] ^= 1 << (bit % 8)
