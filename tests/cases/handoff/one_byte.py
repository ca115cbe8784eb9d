#!/usr/bin/env python3
# ----------------------------------------------------------------------
# one_byte.py                 File changed in one byte at its middle
# ----------------------------------------------------------------------
import sys
from pathlib import Path

path = Path(sys.argv[1])
data = bytearray(path.read_bytes())
middle = len(data) // 2
data[middle] ^= 0x01
path.write_bytes(bytes(data))
print(f"one_byte: byte {middle} of {path} changed")
