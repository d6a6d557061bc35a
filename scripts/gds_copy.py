#!/usr/bin/env python3
"""Copy a GDS file unless the target differs from it only in date stamps.

The GDS writer stamps the time of writing into the library and structure
headers (BGNLIB and BGNSTR records), so a layout merged again from the same
DEF differs from the last one in those bytes alone. Stages downstream restart
when an input's content changes; keeping the old copy when nothing but the
stamps changed keeps them from restarting for no reason.

    gds_copy.py SOURCE TARGET          copy, or keep TARGET, and say which
    gds_copy.py --compare A B          exit 0 if equal apart from stamps, 1 if not
"""
import shutil
import struct
import sys

# Record types whose data is the modification and access dates
DATED = {0x01, 0x05}  # BGNLIB, BGNSTR


def records(data):
    """Yield (offset, length, type) of each record; raise on a broken stream."""
    offset = 0
    size = len(data)
    while offset < size:
        if offset + 4 > size:
            raise ValueError(f"truncated record header at byte {offset}")
        length, rtype = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > size:
            raise ValueError(f"bad record length {length} at byte {offset}")
        yield offset, length, rtype
        offset += length
        if rtype == 0x04:  # ENDLIB: the rest is padding
            return


def same_apart_from_stamps(a, b):
    """True if the two streams are equal in every byte outside the dates."""
    if len(a) != len(b):
        return False
    if a == b:
        return True
    end = 0
    for offset, length, rtype in records(a):
        end = offset + length
        if a[offset:offset + 4] != b[offset:offset + 4]:
            return False
        if rtype in DATED:
            continue
        if a[offset + 4:offset + length] != b[offset + 4:offset + length]:
            return False
    return a[end:] == b[end:]


def read(path):
    with open(path, "rb") as stream:
        return stream.read()


def main(argv):
    if len(argv) == 4 and argv[1] == "--compare":
        return 0 if same_apart_from_stamps(read(argv[2]), read(argv[3])) else 1
    if len(argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    source, target = argv[1], argv[2]
    new = read(source)
    try:
        old = read(target)
    except FileNotFoundError:
        old = None
    keep = old is not None and same_apart_from_stamps(new, old)
    if keep:
        print(f"gds copy: {target} kept, {source} differs from it in date stamps only")
    else:
        shutil.copyfile(source, target)
        print(f"gds copy: {source} -> {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
