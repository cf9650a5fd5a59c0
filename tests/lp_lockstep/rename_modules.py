#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package)\s+(?:automatic\s+|static\s+)?(\w+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL set with every module and package renamed by a prefix.")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True, help="folder for the renamed copies")
    parser.add_argument("--list", required=True, help="file list written with the copies in order")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    sources = [pathlib.Path(name) for name in arguments.files]
    texts = {}
    for source in sources:
        if not source.is_file():
            sys.exit(f"rename_modules: no file {source}")
        texts[source] = source.read_text()

    names = set()
    for text in texts.values():
        names.update(DECLARATION.findall(text))
    if not names:
        sys.exit("rename_modules: no module or package declared")

    # One pass over whole words, so that a name inside a longer identifier is left alone
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    written = []
    for source in sources:
        target = output / source.name
        if target in written:
            sys.exit(f"rename_modules: two files named {source.name}")
        target.write_text(pattern.sub(lambda match: arguments.prefix + match.group(1), texts[source]))
        written.append(target)

    # Every declared name must be gone from the copies
    for target in written:
        for name in DECLARATION.findall(target.read_text()):
            if not name.startswith(arguments.prefix):
                sys.exit(f"rename_modules: {name} in {target} kept its name")

    pathlib.Path(arguments.list).write_text("".join(f"{target.resolve()}\n" for target in written))
    print(f"rename_modules: {len(names)} names renamed in {len(written)} files")


if __name__ == "__main__":
    main()
