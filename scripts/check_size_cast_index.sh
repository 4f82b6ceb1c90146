#!/bin/sh
# Usage: check_size_cast_index.sh FILE...
# Fails on any select whose index is a size cast, such as a[4'(p - 1)]. Yosys reads
# the cast as signed and selects nothing for the upper half of the range, while
# Verilator wraps it, so the two simulate different hardware.

if [ $# -eq 0 ]; then
    echo "no source file given"
    exit 2
fi

status=0
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file does not exist"
        status=1
        continue
    fi
    if grep -nE "\[[[:space:]]*[0-9]+'[[:space:]]*\(" "$file" | sed "s|^|$file:|" | grep .; then
        status=1
    fi
done

if [ $status -ne 0 ]; then
    echo "FAIL: a size cast is used as a select index; assign it to an unsigned variable first"
    exit 1
fi
echo "PASS: no size cast used as a select index in $# files"
