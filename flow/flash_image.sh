#!/bin/bash
# Pack the operational image and assemble the boot flash image:
# flow/flash_image.sh FALLBACK_BIT OPERATIONAL_CONFIG
set -euo pipefail
fallback_bit=${1:?fallback bitstream}
operational_config=${2:?operational textual configuration}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/flash_image
mkdir -p "$out"

python3 flow/stage.py pack-operational --inputs "$operational_config" \
    --outputs "$out/operational.bit" -- \
    ecppack --input "$operational_config" --bit "$out/operational.bit"

# ecpmulti puts the first bitstream at 0 and each next one at its address,
# sets every BOOTADDR to the following image and the last one back to 0, and
# turns on the multi-boot flag. The flash is the assumed 128 Mbit part.
ecpmulti --flashsize 128 --input "$fallback_bit" --input "$out/operational.bit" \
    --address 0x400000 --output "$out/multiboot.bin" > "$out/ecpmulti.log"
cat "$out/ecpmulti.log"

# The start record lets the fallback image load the operational one from
# the first power-on, without a record written by the DU.
python3 flow/check_flash_image.py "$out/multiboot.bin" --write-record "$out/flash.bin"
python3 flow/check_flash_image.py "$out/flash.bin" | tee "$out/check.txt"

# The check must refuse the same image with the operational bitstream one
# sector too high, and with the record's CRC one bit off.
python3 - "$out/flash.bin" "$out/flash_moved.bin" "$out/flash_bad_record.bin" <<'PYTHON'
import sys
image = bytearray(open(sys.argv[1], "rb").read())
moved = image[:0x400000] + b"\xff" * 0x10000 + image[0x400000:]
open(sys.argv[2], "wb").write(moved[:16 * 1024 * 1024])
image[0x7FFF0B] ^= 0x01
open(sys.argv[3], "wb").write(image)
PYTHON
for plant in moved bad_record; do
    if python3 flow/check_flash_image.py "$out/flash_$plant.bin" > "$out/check_$plant.txt"; then
        echo "flash_image: the check passed the planted image flash_$plant.bin"
        exit 1
    fi
    cat "$out/check_$plant.txt"
done
echo "flash_image: both planted images were refused as they must"
