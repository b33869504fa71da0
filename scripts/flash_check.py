#!/usr/bin/env python3
"""Configuration flash image check"""

import argparse
import hashlib
import re
import sys

PAGE = 256
PREAMBLE = b"\xff\xff\xbd\xb3"
IDCODE_LFE5U_85F = 0x41113043
FRAME_BYTES = 1136 // 8
EBR_FRAME_BYTES = 9
MULTIBOOT = 1 << 20

DUMMY = 0xFF
SPI_MODE = 0x79
LSC_RESET_CRC = 0x3B
VERIFY_ID = 0xE2
LSC_PROG_CNTRL0 = 0x22
LSC_INIT_ADDRESS = 0x46
LSC_PROG_INCR_RTI = 0x82
LSC_PROG_INCR_CMP = 0xB8
LSC_WRITE_COMP_DIC = 0x02
ISC_PROGRAM_USERCODE = 0xC2
LSC_EBR_ADDRESS = 0xF6
LSC_EBR_WRITE = 0xB2
ISC_PROGRAM_DONE = 0x5E
JUMP = 0x7E


def number(text):
    return int(text, 0)


def crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x8005 if crc & 0x8000 else crc << 1) & 0xFFFF
        table.append(crc)
    return table


CRC_TABLE = crc_table()


class ParseError(Exception):
    pass


class Overrun(ParseError):
    pass


class Reader:
    """Walk a bitstream's commands, keeping its CRC-16 as the device does"""

    def __init__(self, flash, position, limit):
        self.flash = flash
        self.position = position
        self.limit = limit
        self.crc = 0
        self.checked = 0
        self.bad = []

    def take(self, count):
        # Stop at the next region, because a bitstream that reaches it
        # overlaps whatever is placed there.
        end = self.position + count
        if end > self.limit:
            raise Overrun(f"runs past 0x{self.limit:06X} without a DONE command")
        data = self.flash[self.position:end]
        crc = self.crc
        for byte in data:
            crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
        self.crc = crc
        self.position = end
        return data

    def word(self):
        return int.from_bytes(self.take(4), "big")

    def check_crc(self):
        if self.position + 2 > self.limit:
            raise Overrun(f"runs past 0x{self.limit:06X} inside a CRC")
        stored = int.from_bytes(self.flash[self.position:self.position + 2], "big")
        if stored != self.crc:
            self.bad.append(self.position)
        self.checked += 1
        self.position += 2
        self.crc = 0


def parse(flash, start, limit):
    """Read one bitstream from its preamble to its DONE command"""
    info = {"idcode": None, "usercode": None, "ctrl0": None, "spi_mode": None,
            "frames": 0, "ebr_blocks": 0}
    reader = Reader(flash, start + len(PREAMBLE), limit)
    while True:
        if reader.position >= limit:
            raise Overrun(f"runs past 0x{limit:06X} without a DONE command")
        opcode = flash[reader.position]
        if opcode == DUMMY:
            reader.position += 1
            continue
        address = reader.position
        reader.take(1)

        if opcode == SPI_MODE:
            info["spi_mode"] = reader.take(3)[0]
        elif opcode == LSC_RESET_CRC:
            reader.take(3)
            reader.crc = 0
        elif opcode == VERIFY_ID:
            reader.take(3)
            info["idcode"] = reader.word()
        elif opcode == LSC_PROG_CNTRL0:
            reader.take(3)
            info["ctrl0"] = reader.word()
        elif opcode == LSC_INIT_ADDRESS:
            reader.take(3)
        elif opcode == LSC_PROG_INCR_RTI:
            flags, high, low = reader.take(3)
            count = high << 8 | low
            crc_on = bool(flags & 0x80)
            every_frame = crc_on and not flags & 0x40
            for frame in range(count):
                reader.take(FRAME_BYTES)
                if every_frame or (crc_on and frame == count - 1):
                    reader.check_crc()
                reader.take(flags & 0x0F)
            info["frames"] += count
        elif opcode in (LSC_PROG_INCR_CMP, LSC_WRITE_COMP_DIC):
            raise ParseError(f"compressed data at 0x{address:06X}, which this check does not decode")
        elif opcode == ISC_PROGRAM_USERCODE:
            flags = reader.take(3)[0]
            info["usercode"] = reader.word()
            if flags & 0x80:
                reader.check_crc()
            reader.crc = 0
        elif opcode == LSC_EBR_ADDRESS:
            reader.take(7)
        elif opcode == LSC_EBR_WRITE:
            flags, high, low = reader.take(3)
            reader.take(EBR_FRAME_BYTES * (high << 8 | low))
            if flags & 0x80:
                reader.check_crc()
            info["ebr_blocks"] += 1
        elif opcode == ISC_PROGRAM_DONE:
            flags = reader.take(3)[0]
            if flags & 0x80:
                reader.check_crc()
            break
        else:
            raise ParseError(f"unknown command 0x{opcode:02X} at 0x{address:06X}")

    # take the trailing dummy bytes as part of the image
    end = reader.position
    while end < min(limit, reader.position + 4) and flash[end] == DUMMY:
        end += 1
    info.update(end=end, crc_checked=reader.checked, crc_bad=reader.bad)
    return info


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1


def check_image(tally, flash, name, address, limit, expected):
    """Check one bitstream in its region, returning where it ends, or None
    if it did not parse, or the region's limit if it ran past it"""
    region = flash[address:limit]
    preamble = region.find(PREAMBLE, 0, 4096)
    erased = region[:PAGE] == b"\xff" * PAGE
    tally.check(f"{name} preamble", preamble >= PAGE and erased,
                f"0xFFFFBDB3 at 0x{address + preamble:06X}" if preamble >= 0
                else f"none in the first 4 KB after 0x{address:06X}")
    if preamble < 0:
        tally.check(f"{name} bitstream", False, "not parsed, no preamble")
        return None

    try:
        info = parse(flash, address + preamble, limit)
    except Overrun as error:
        tally.check(f"{name} bitstream", False, str(error))
        return limit + 1
    except ParseError as error:
        tally.check(f"{name} bitstream", False, str(error))
        return None

    tally.check(f"{name} idcode", info["idcode"] == IDCODE_LFE5U_85F,
                f"0x{info['idcode'] or 0:08X}, LFE5U-85F is 0x{IDCODE_LFE5U_85F:08X}")
    bad = info["crc_bad"]
    tally.check(f"{name} crc", info["crc_checked"] > 0 and not bad,
                f"{info['crc_checked'] - len(bad)} of {info['crc_checked']} CRC-16 blocks match"
                + (f", first bad CRC at 0x{bad[0]:06X}" if bad else ""))
    length = info["end"] - (address + PAGE)
    tally.check(f"{name} length", info["end"] <= limit,
                f"{length} bytes from 0x{address + PAGE:06X} to 0x{info['end']:06X}, "
                f"{info['frames']} frames, {info['ebr_blocks']} block RAM blocks")
    if expected.get("usercode") is not None:
        tally.check(f"{name} usercode", info["usercode"] == expected["usercode"],
                    f"0x{info['usercode'] or 0:08X}, expected 0x{expected['usercode']:08X}")
    if expected.get("bitstream"):
        with open(expected["bitstream"], "rb") as handle:
            packed = handle.read()
        tally.check(f"{name} contents", bytes(flash[address + PAGE:info["end"]]) == packed,
                    f"against {expected['bitstream']}, {len(packed)} bytes")
    expected["sha256"] = hashlib.sha256(flash[address + PAGE:info["end"]]).hexdigest()
    print(f"info {name}: sha256 {expected['sha256']}")
    print(f"info {name}: ctrl0 0x{info['ctrl0'] or 0:08X}, multiboot "
          f"{'on' if (info['ctrl0'] or 0) & MULTIBOOT else 'off'}, SPI mode "
          f"{'none' if info['spi_mode'] is None else hex(info['spi_mode'])}")
    return info["end"]


def read_provenance(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            values[key] = value
    return values


def source_version(path):
    """VERSION_VALUE as the RTL source gives it, or None"""
    with open(path) as handle:
        found = re.findall(r"localparam\s+VERSION_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", handle.read())
    return int(found[0].replace("_", ""), 16) if len(found) == 1 else None


def check_sources(tally, args, golden_sha256):
    """Golden image provenance and the VERSION of each image's sources"""
    if args.golden_provenance:
        try:
            source = read_provenance(args.golden_provenance)
        except OSError as error:
            source = {}
            print(f"info golden provenance: {error}")
        commit = source.get("commit", "none")
        tree = source.get("tree", "not recorded")
        tally.check("golden commit", commit == args.golden_commit and tree.startswith("unmodified"),
                    f"built from {commit}, tree {tree}, the golden image must come from "
                    f"{args.golden_commit}")
        recorded = source.get("golden_sha256", "none")
        tally.check("golden sha256", golden_sha256 is not None and recorded == golden_sha256,
                    f"image in the flash {golden_sha256 or 'not read'}, golden flow {recorded}")
        version = source.get("version", "none")
        tally.check("golden version", version.lower() == f"0x{args.golden_version:08x}",
                    f"VERSION {version} in the sources of {commit[:7]}, expected "
                    f"0x{args.golden_version:08X} (a source check)")
    if args.field_source:
        try:
            version = source_version(args.field_source)
        except OSError as error:
            version = None
            print(f"info field version: {error}")
        tally.check("field version", version == args.field_version,
                    f"VERSION {'unreadable' if version is None else f'0x{version:08X}'} in "
                    f"{args.field_source}, expected 0x{args.field_version:08X} (a source check)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image")
    parser.add_argument("--size", type=number, required=True, help="flash size in bytes")
    parser.add_argument("--field", type=number, required=True, help="field image address")
    parser.add_argument("--golden", type=number, required=True, help="golden image address")
    parser.add_argument("--field-usercode", type=number)
    parser.add_argument("--golden-usercode", type=number)
    parser.add_argument("--field-bit", help="packed field bitstream to compare with")
    parser.add_argument("--golden-bit", help="packed golden bitstream to compare with")
    parser.add_argument("--golden-provenance", help="provenance file of the golden flow")
    parser.add_argument("--golden-commit", help="commit the golden image must be built from")
    parser.add_argument("--golden-version", type=number, help="VERSION of the golden sources")
    parser.add_argument("--field-source", help="RTL file holding the field image's VERSION")
    parser.add_argument("--field-version", type=number, help="VERSION of the field sources")
    args = parser.parse_args()
    if args.golden_provenance and (args.golden_commit is None or args.golden_version is None):
        parser.error("--golden-provenance needs --golden-commit and --golden-version")
    if args.field_source and args.field_version is None:
        parser.error("--field-source needs --field-version")

    with open(args.image, "rb") as handle:
        flash = handle.read()
    tally = Tally()
    jump_address = args.size - PAGE
    print(f"flash check: {args.image}, {len(flash)} bytes")

    # check the layout before reading the images
    tally.check("flash size", len(flash) == args.size,
                f"image {len(flash)} bytes, flash {args.size} bytes")
    ordered = args.field < args.golden < jump_address
    tally.check("layout", ordered and args.field == 0 and args.golden % 0x10000 == 0,
                f"field 0x{args.field:06X}, golden 0x{args.golden:06X}, jump 0x{jump_address:06X}, "
                "in that order, the field image at 0 and the golden on a 64 KB boundary")
    if len(flash) != args.size or not ordered:
        print(f"{tally.passed} passed, {tally.failed + 1} failed (layout not checkable)")
        return 1

    # check the jump command in the last page
    page = flash[jump_address:]
    start = page.find(PREAMBLE)
    target = None
    if start >= 0:
        command = page.find(bytes([JUMP, 0, 0, 0]), start)
        if command >= 0 and command + 8 <= len(page):
            target = int.from_bytes(page[command + 5:command + 8], "big")
    tally.check("jump command", target == args.golden,
                f"at 0x{jump_address:06X}, jumps to "
                + (f"0x{target:06X}" if target is not None else "nothing")
                + f", golden image at 0x{args.golden:06X}")

    # check each image in its region
    field = {"usercode": args.field_usercode, "bitstream": args.field_bit}
    golden = {"usercode": args.golden_usercode, "bitstream": args.golden_bit}
    field_end = check_image(tally, flash, "field", args.field, args.golden, field)
    golden_end = check_image(tally, flash, "golden", args.golden, jump_address, golden)
    check_sources(tally, args, golden.get("sha256"))

    # check that nothing else is written between the images
    overruns = [f"{name} image runs past 0x{limit:06X}"
                for name, end, limit in (("field", field_end, args.golden),
                                         ("golden", golden_end, jump_address))
                if end is not None and end > limit]
    if overruns:
        tally.check("no overlap", False, ", ".join(overruns))
    elif field_end is None or golden_end is None:
        tally.check("no overlap", False, "not decided, an image did not parse")
    else:
        gaps = [(field_end, args.golden), (golden_end, jump_address)]
        written = [f"0x{first:06X}" for first, last in gaps
                   if flash[first:last] != b"\xff" * (last - first)]
        tally.check("no overlap", not written,
                    f"field ends 0x{field_end:06X}, golden ends 0x{golden_end:06X}, "
                    + (f"data after the image at {', '.join(written)}" if written
                       else "erased up to the next region"))
        tally.check("inside the flash", golden_end <= jump_address < args.size,
                    f"last image byte 0x{golden_end - 1:06X}, jump page 0x{jump_address:06X}, "
                    f"flash end 0x{args.size - 1:06X}")

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
