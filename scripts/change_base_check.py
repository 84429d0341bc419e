#!/usr/bin/env python3
# Check a metal-only change's base against its release's hand-off manifest
#
# A metal-only change is metal-only against the masks of a release only if
# its base is that release's layout, byte for byte. The manifest of the
# release names the SHA-256 of each level's final database and of its GDS.
# This check compares the base that the change stage was given with those,
# and fails on any difference, on a missing manifest or on a manifest line
# that it cannot read.

import argparse
import hashlib
import re
import sys
from pathlib import Path

TAG = "change_base"
REVISION = {"opa_slice": "base", "opa_top": "base", "opa_top_rev2": "rev2"}
GDS_ROW = {"opa_slice": "opa_slice/opa_slice.gds", "opa_top": "opa_top/opa_top.gds",
           "opa_top_rev2": "opa_top/opa_top.gds"}
RELEASE = re.compile(r"\d+\.\d+")


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path, level):
    """Return {label: (bytes, sha256)} of the level's database and GDS."""
    if not path.is_file():
        raise CheckError(f"no manifest {path}")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if line.startswith("# database "):
            if len(words) != 6 or not words[4].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", words[5]):
                raise CheckError(f"{path}:{number}: unreadable database line: {line}")
            if words[2] == level:
                found["database"] = (int(words[4]), words[5])
        elif words and words[0] == GDS_ROW[level]:
            if len(words) != 3 or not words[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", words[2]):
                raise CheckError(f"{path}:{number}: unreadable file line: {line}")
            found["gds"] = (int(words[1]), words[2])
    for label, what in (("database", f"'# database {level}' line"), ("gds", f"{GDS_ROW[level]} line")):
        if label not in found:
            raise CheckError(f"{path} has no {what}, so the base cannot be checked against it")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="release that the change names, such as 1.2")
    parser.add_argument("--level", required=True, choices=sorted(REVISION))
    parser.add_argument("--database", required=True, type=Path, help="the base database that the change starts from")
    parser.add_argument("--gds", required=True, type=Path, help="the base's GDS")
    parser.add_argument("--manifests", default="runs", type=Path, help="folder of the releases' manifests")
    args = parser.parse_args()

    try:
        if not RELEASE.fullmatch(args.release):
            raise CheckError(f"release {args.release!r} is not of the form 1.2")
        manifest = args.manifests / f"handoff_manifest_{args.release}_{REVISION[args.level]}.txt"
        expected = read_manifest(manifest, args.level)
        differ = []
        for label, path in (("database", args.database), ("gds", args.gds)):
            if not path.is_file():
                raise CheckError(f"missing {label} {path}")
            size, digest = path.stat().st_size, sha256(path)
            want_size, want_digest = expected[label]
            same = digest == want_digest and size == want_size
            print(f"{TAG}: {args.level} {label} {path}: {size} bytes, sha256 {digest[:16]}; "
                  f"release {args.release}: {want_size} bytes, sha256 {want_digest[:16]}: {'same' if same else 'DIFFERS'}")
            if not same:
                differ.append(str(path))
    except CheckError as error:
        print(f"{TAG}: ERROR {error}")
        print(f"{TAG}: FAIL")
        return 1
    if differ:
        print(f"{TAG}: FAIL: the base is not release {args.release}'s layout of {args.level}; "
              f"these files differ from {manifest}: {', '.join(differ)}")
        return 1
    print(f"{TAG}: PASS: the base is release {args.release}'s layout of {args.level} ({manifest})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
