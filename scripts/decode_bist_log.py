"""Generator of doc/bist_log.rst: decodes the BIST_LOG lines that the testbench prints
as it reads the fail log over the ring.

   python3 scripts/decode_bist_log.py --bist-ctrl 0 --out doc/bist_log.rst LOG [LOG ...]
"""
import argparse
import re
import sys

MACROS = ["T0", "T1", "T2", "T3", "M0", "M1"] + [f"P{index}" for index in range(8)]
WIDTHS = [64] * 4 + [32] * 2 + [16] * 8
PASS_CYCLES = 5122
STAMP_OFFSET = 8
LINE = re.compile(r"^BIST_LOG (\d+) ([0-9a-f]{8}) ([0-9a-f]{8})$")


class DecodeError(Exception):
    pass


def passes(backgrounds):
    order = []
    for macro in range(len(MACROS)):
        for port in ((0, 1) if MACROS[macro].startswith("P") else (0,)):
            for background in backgrounds:
                order.append((macro, port, background))
    return order


def march_read(index):
    # element, expected value, word address of the read with this operation index
    if 512 <= index < 1536 and index % 2 == 0:
        return "M1", 0, (index - 512) // 2
    if 1536 <= index < 2560 and index % 2 == 0:
        return "M2", 1, (index - 1536) // 2
    if 2560 <= index < 3584 and index % 2 == 0:
        return "M3", 0, 511 - (index - 2560) // 2
    if 3584 <= index < 4608 and index % 2 == 0:
        return "M4", 1, 511 - (index - 3584) // 2
    if 4608 <= index < 5120:
        return "M5", 0, index - 4608
    return None


def expected_bit(background, value, address, bit):
    if background == "solid":
        pattern = 0
    else:
        pattern = (address & 1) if bit % 2 else 1 - (address & 1)
    return pattern ^ value


def read_logs(paths):
    logs = []
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise DecodeError(f"cannot read {path}: {error}")
        entries = []
        for line in lines:
            if not line.startswith("BIST_LOG"):
                continue
            match = LINE.match(line)
            if not match:
                raise DecodeError(f"{path}: line not parsed: {line}")
            if int(match.group(1)) != len(entries):
                raise DecodeError(f"{path}: entry {match.group(1)} out of order")
            entries.append((int(match.group(2), 16), int(match.group(3), 16)))
        if not entries:
            raise DecodeError(f"{path}: no BIST_LOG lines")
        logs.append(entries)
    for path, entries in zip(paths[1:], logs[1:]):
        if entries != logs[0]:
            raise DecodeError(f"{path} read another log than {paths[0]}")
    return logs[0]


def decode(number, word0, word1, order):
    if word0 >> 29 or word1 >> 24:
        raise DecodeError(f"entry {number}: bits above the fields are set ({word0:08x} {word1:08x})")
    stamp = word0 & 0xFFFFFF
    macro = (word0 >> 24) & 0xF
    port = (word0 >> 28) & 1
    address = word1 & 0x1FF
    first = (word1 >> 9) & 0x3F
    second = (word1 >> 15) & 0x3F
    resolved = (word1 >> 21) & 0x3
    more = (word1 >> 23) & 1
    if macro >= len(MACROS) or resolved == 0 or resolved == 3 or (more and resolved != 2):
        raise DecodeError(f"entry {number}: fields out of range ({word0:08x} {word1:08x})")

    pass_number, index = divmod(stamp - STAMP_OFFSET, PASS_CYCLES)
    if stamp < STAMP_OFFSET or pass_number >= len(order):
        raise DecodeError(f"entry {number}: stamp {stamp} lies outside the run")
    pass_macro, pass_port, background = order[pass_number]
    read = march_read(index)
    if read is None:
        raise DecodeError(f"entry {number}: stamp {stamp} is operation {index} of pass {pass_number}, not a read")
    element, value, read_address = read
    if (pass_macro, pass_port, read_address) != (macro, port, address):
        raise DecodeError(f"entry {number}: stamp {stamp} reads {MACROS[pass_macro]} port {pass_port} word "
                          f"{read_address}, the entry names {MACROS[macro]} port {port} word {address}")

    bits = [first] if resolved == 1 else [first, second]
    if any(bit >= WIDTHS[macro] for bit in bits) or (resolved == 2 and second <= first):
        raise DecodeError(f"entry {number}: bit positions {bits} do not fit {MACROS[macro]}")
    read_values = {1 - expected_bit(background, value, address, bit) for bit in bits}
    read_text = f"read {read_values.pop()}" if len(read_values) == 1 else "read 0 and 1"
    if more:
        bits_text = f"{bits[0]}, {bits[1]} and more"
    elif resolved == 2:
        bits_text = f"{bits[0]} and {bits[1]}"
    else:
        bits_text = str(bits[0])
    return [str(number), f"``{word0:08X}``", f"``{word1:08X}``", MACROS[macro], "AB"[port], str(address),
            f"{bits_text}, {read_text}", f"{stamp:,}", f"{pass_number}, {element} r{value}, {background}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bist-ctrl", type=int, choices=(0, 1, 2, 3), required=True,
                        help="BIST_CTRL bits 1:0 of the run")
    parser.add_argument("--out", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    backgrounds = [["solid"], ["checkerboard"], ["solid", "checkerboard"], ["solid", "checkerboard"]][args.bist_ctrl]
    try:
        entries = read_logs(args.logs)
        order = passes(backgrounds)
        rows = [decode(number, word0, word1, order) for number, (word0, word1) in enumerate(entries)]
    except DecodeError as error:
        print(f"decode bist log: FAIL {error}")
        return 1

    header = ["Entry", "Word 0", "Word 1", "Memory", "Port", "Word", "Failing bits", "Stamp (cycle)",
              "Pass, element, background"]
    lines = [".. Generated by scripts/decode_bist_log.py from the BIST_LOG lines of a testbench log. Do not edit.",
             "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"decode bist log: {len(rows)} entries written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
