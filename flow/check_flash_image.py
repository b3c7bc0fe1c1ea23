#!/usr/bin/env python3
"""Check the assembled boot flash image, its layout and start record, or write the record into it."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
import zlib

FLASH_BYTES = 16 * 1024 * 1024
FALLBACK_ADDRESS = 0x000000
OPERATIONAL_ADDRESS = 0x400000
RECORD_ADDRESS = 0x7FFF00
RECORD_MAGIC = 0x424F4F54
RECORD_BYTES = 12
PAD_BYTES = 256
IDCODE = 0x41113043
PART = "LFE5U-85F-7CABGA554"
MULTIBOOT_FLAG = 0x00100000

RESET_CRC = 0x3B
VERIFY_ID = 0xE2
PROG_CNTRL0 = 0x22
INIT_ADDRESS = 0x46
PROG_INCR_RTI = 0x82
DUMMY = 0xFF


class LayoutError(Exception):
    pass


def parse_header(image, address, name):
    """Check one bitstream's pad, metadata, preamble, IDCODE and multi-boot flag."""
    pad = image[address:address + PAD_BYTES]
    if len(pad) != PAD_BYTES or any(byte != 0xFF for byte in pad):
        raise LayoutError(f"{name}: the {PAD_BYTES} bytes at 0x{address:06X} are not all 0xFF")

    position = address + PAD_BYTES
    if image[position:position + 2] != b"\xff\x00":
        raise LayoutError(f"{name}: no bitstream header at 0x{position:06X} "
                          f"(found {image[position:position + 2].hex()})")
    position += 2
    metadata = []
    while image[position] != 0xFF:
        end = image.index(b"\x00", position)
        metadata.append(image[position:end].decode("ascii", "replace"))
        position = end + 1
    if not any(PART in entry for entry in metadata):
        raise LayoutError(f"{name}: metadata does not name {PART}: {metadata}")
    position += 1

    while image[position] == DUMMY:
        position += 1
    if image[position - 2:position + 2] != b"\xff\xff\xbd\xb3":
        raise LayoutError(f"{name}: no preamble FF FF BD B3 at 0x{position - 2:06X}")
    preamble = position - 2
    position += 2

    idcode = None
    control = None
    while True:
        command = image[position]
        if command == DUMMY:
            position += 1
        elif command in (RESET_CRC, INIT_ADDRESS):
            position += 4
        elif command == VERIFY_ID:
            idcode = int.from_bytes(image[position + 4:position + 8], "big")
            position += 8
        elif command == PROG_CNTRL0:
            control = int.from_bytes(image[position + 4:position + 8], "big")
            position += 8
        elif command == PROG_INCR_RTI:
            break
        else:
            raise LayoutError(f"{name}: unexpected command 0x{command:02X} at 0x{position:06X}")
    if idcode != IDCODE:
        raise LayoutError(f"{name}: IDCODE {idcode if idcode is None else hex(idcode)}, expected 0x{IDCODE:08X}")
    if control is None or not control & MULTIBOOT_FLAG:
        raise LayoutError(f"{name}: control register 0 {control if control is None else hex(control)} "
                          "lacks the multi-boot flag")
    return preamble


def boot_address(image, start, end, name):
    """Unpack one bitstream with ecpunpack and return its BOOTADDR in bytes."""
    with tempfile.TemporaryDirectory() as folder:
        bitstream = os.path.join(folder, "image.bit")
        config = os.path.join(folder, "image.config")
        with open(bitstream, "wb") as handle:
            handle.write(image[start + PAD_BYTES:end])
        result = subprocess.run(["ecpunpack", bitstream, config], capture_output=True, text=True)
        if result.returncode != 0:
            raise LayoutError(f"{name}: ecpunpack failed: {result.stderr.strip()[-400:]}")
        text = open(config).read()
    # ecpunpack leaves out a word at its default, so no BOOTADDR line means 0.
    match = re.search(r"^\.tile \S+:EFB1_PICB1\n(?:.+\n)*?word: BOOTADDR ([01]+)$", text, re.MULTILINE)
    if not match:
        return 0
    return int(match.group(1), 2) << 16


def last_used_byte(image, start, end):
    position = end
    while position > start and image[position - 1] == 0xFF:
        position -= 1
    return position


def check_record(image, length, crc):
    """The start record at 0x7FFF00 must name the operational image as CHECK computes it."""
    record = image[RECORD_ADDRESS:RECORD_ADDRESS + RECORD_BYTES]
    if len(record) != RECORD_BYTES or record == b"\xff" * RECORD_BYTES:
        raise LayoutError(f"no start record at 0x{RECORD_ADDRESS:06X}")
    magic, record_length, record_crc = (int.from_bytes(record[i:i + 4], "big") for i in (0, 4, 8))
    if magic != RECORD_MAGIC:
        raise LayoutError(f"start record magic 0x{magic:08X}, expected 0x{RECORD_MAGIC:08X}")
    if (record_length, record_crc) != (length, crc):
        raise LayoutError(f"start record gives length 0x{record_length:06X} and CRC 0x{record_crc:08X}, "
                          f"the image has 0x{length:06X} and 0x{crc:08X}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image")
    parser.add_argument("--write-record", metavar="OUTPUT",
                        help="check the layout of an image without a record, then write it with its record")
    args = parser.parse_args()

    try:
        image = open(args.image, "rb").read()
    except OSError as error:
        sys.exit(f"check_flash_image: cannot read {args.image}: {error}")

    try:
        if len(image) > FLASH_BYTES:
            raise LayoutError(f"image is {len(image)} bytes, more than the flash's {FLASH_BYTES}")
        if len(image) <= OPERATIONAL_ADDRESS + PAD_BYTES:
            raise LayoutError(f"image is {len(image)} bytes and ends before the operational image")

        fallback_preamble = parse_header(image, FALLBACK_ADDRESS, "fallback")
        operational_preamble = parse_header(image, OPERATIONAL_ADDRESS, "operational")
        fallback_end = last_used_byte(image, FALLBACK_ADDRESS, OPERATIONAL_ADDRESS)
        operational_end = last_used_byte(image, OPERATIONAL_ADDRESS, min(len(image), RECORD_ADDRESS))
        if operational_end == RECORD_ADDRESS:
            raise LayoutError(f"operational image runs into the start record's page at 0x{RECORD_ADDRESS:06X}")
        after_record = image[RECORD_ADDRESS + RECORD_BYTES:]
        if any(byte != 0xFF for byte in after_record):
            first = next(index for index, byte in enumerate(after_record) if byte != 0xFF)
            raise LayoutError(f"data at 0x{RECORD_ADDRESS + RECORD_BYTES + first:06X}, "
                              "after the start record")

        fallback_next = boot_address(image, FALLBACK_ADDRESS, OPERATIONAL_ADDRESS, "fallback")
        operational_next = boot_address(image, OPERATIONAL_ADDRESS, operational_end, "operational")
        if fallback_next != OPERATIONAL_ADDRESS:
            raise LayoutError(f"fallback image boots next from 0x{fallback_next:06X}, "
                              f"expected 0x{OPERATIONAL_ADDRESS:06X}")
        if operational_next != FALLBACK_ADDRESS:
            raise LayoutError(f"operational image boots next from 0x{operational_next:06X}, "
                              f"expected 0x{FALLBACK_ADDRESS:06X}")
        length = operational_end - OPERATIONAL_ADDRESS
        crc = zlib.crc32(image[OPERATIONAL_ADDRESS:operational_end]) & 0xFFFFFFFF
        if args.write_record:
            if any(byte != 0xFF for byte in image[RECORD_ADDRESS:RECORD_ADDRESS + RECORD_BYTES]):
                raise LayoutError(f"the image already holds data at 0x{RECORD_ADDRESS:06X}")
        else:
            check_record(image, length, crc)
    except (LayoutError, IndexError, ValueError) as error:
        print(f"check_flash_image: FAIL {error}")
        sys.exit(1)

    print(f"fallback     preamble at 0x{fallback_preamble:06X}, last byte 0x{fallback_end - 1:06X}, "
          f"next boot 0x{fallback_next:06X}")
    print(f"operational  preamble at 0x{operational_preamble:06X}, last byte 0x{operational_end - 1:06X}, "
          f"next boot 0x{operational_next:06X}")
    print(f"CHECK values: FLASH_LENGTH 0x{length:06X}, FLASH_CRC 0x{crc:08X}")
    if args.write_record:
        record = b"".join(value.to_bytes(4, "big") for value in (RECORD_MAGIC, length, crc))
        padded = bytearray(image) + b"\xff" * max(0, RECORD_ADDRESS + RECORD_BYTES - len(image))
        padded[RECORD_ADDRESS:RECORD_ADDRESS + RECORD_BYTES] = record
        with open(args.write_record, "wb") as handle:
            handle.write(padded)
        print(f"start record written at 0x{RECORD_ADDRESS:06X} into {args.write_record}")
    else:
        print(f"start record at 0x{RECORD_ADDRESS:06X} matches")
    print("check_flash_image: 1 passed, 0 failed")


if __name__ == "__main__":
    main()
