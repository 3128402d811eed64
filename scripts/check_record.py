#!/usr/bin/env python3
"""Check built files against a release record of SHA-256 checksums."""

import argparse
import hashlib
import sys

# Summary lines that later releases added to the head of the path reports. A report's body is the
# report without them, so that a report rebuilt with the new head still compares with its record.
HEAD_LINES = ("period ", "parasitics ")


def digest(path, kind):
    """Return the SHA-256 of a whole file, or of a report's body."""
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        if kind == "file":
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
        else:
            for line in handle:
                if not line.decode("utf-8", "replace").startswith(HEAD_LINES):
                    sha.update(line)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="lines of 'SHA-256 KIND PATH', KIND file or body")
    parser.add_argument("--dir", required=True, help="folder that the record's paths start from")
    args = parser.parse_args()

    entries = []
    with open(args.record) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("file", "body") or len(fields[0]) != 64:
                print(f"check_record: FAIL {args.record}:{number} unread line: {line.rstrip()}")
                return 1
            entries.append(fields)
    if not entries:
        print(f"check_record: FAIL {args.record} has no entries")
        return 1

    failed = 0
    for expected, kind, path in entries:
        full = f"{args.dir}/{path}"
        try:
            found = digest(full, kind)
        except OSError as error:
            print(f"check_record: FAIL {path}: {error.strerror}")
            failed += 1
            continue
        if found != expected:
            print(f"check_record: FAIL {path}: {kind} checksum {found[:16]} against {expected[:16]} in the record")
            failed += 1
        else:
            print(f"check_record: {path} {kind} matches")
    if failed:
        print(f"check_record: FAIL, {failed} of {len(entries)} files differ from {args.record}")
        return 1
    print(f"check_record: PASS, {len(entries)} files match {args.record}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
