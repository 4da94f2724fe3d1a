#!/usr/bin/env python3

import hashlib
import sys
from pathlib import Path


def main():
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = Path(name)
        digest.update(name.encode())
        digest.update(path.read_bytes())
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
