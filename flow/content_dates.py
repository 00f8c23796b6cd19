"""Give every unchanged source file back the date of its last content change.

Make decides by dates, but a fresh checkout dates every file now. This keeps a record of each file's
content hash and date in the build folder; a file whose content matches the record gets the recorded date
back, so make redoes a stage only when the content of its inputs changed.
"""

import hashlib
import json
import os
import sys


def main():
    record_path = sys.argv[1]
    folders = sys.argv[2:]
    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except (OSError, ValueError):
        record = {}

    seen = {}
    for folder in folders:
        for root, _, names in os.walk(folder):
            for name in sorted(names):
                path = os.path.join(root, name)
                if not os.path.isfile(path) or "__pycache__" in path:
                    continue
                with open(path, "rb") as handle:
                    digest = hashlib.sha1(handle.read()).hexdigest()
                known = record.get(path)
                if known and known[0] == digest:
                    os.utime(path, (known[1], known[1]))
                    seen[path] = known
                else:
                    seen[path] = [digest, os.stat(path).st_mtime]

    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    with open(record_path, "w") as handle:
        json.dump(seen, handle, indent=0, sort_keys=True)


if __name__ == "__main__":
    main()
