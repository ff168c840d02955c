"""Rewrite a stage's stamp only when the content of its inputs changes."""

import argparse
import hashlib
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE that the stage depends on")
    parser.add_argument("--json-without", action="append", default=[],
                        help="a key of the JSON inputs that the stage doesn't read, left out of their hash")
    arguments = parser.parse_args()

    lines = []
    for setting in sorted(arguments.setting):
        lines.append(f"setting {setting}")
    for name in arguments.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        content = path.read_bytes()
        if arguments.json_without and path.suffix == ".json":
            document = json.loads(content)
            for key in arguments.json_without:
                document.pop(key, None)
            content = json.dumps(document, sort_keys=True).encode()
            name = f"{name} without {', '.join(sorted(arguments.json_without))}"
        digest = hashlib.sha256(content).hexdigest()
        lines.append(f"{digest}  {name}")
    text = "\n".join(lines) + "\n"

    stamp = pathlib.Path(arguments.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
