#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="write a mutated copy of the RTL")
    parser.add_argument("mutant", help="mutant description (.toml)")
    parser.add_argument("files", help="file list of the original RTL, one source a line")
    parser.add_argument("out", help="folder for the copy and its file list")
    arguments = parser.parse_args()

    mutant = tomllib.loads(pathlib.Path(arguments.mutant).read_text())
    sources = [line.strip() for line in pathlib.Path(arguments.files).read_text().splitlines()
               if line.strip() and not line.lstrip().startswith("#")]
    target = mutant["source"]
    if target not in sources:
        sys.exit(f"apply: {target} is not in {arguments.files}")

    out = pathlib.Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # each edit must find its text exactly once, or the RTL has moved under the description
    text = pathlib.Path(target).read_text()
    for number, edit in enumerate(mutant["edit"], start=1):
        count = text.count(edit["find"])
        if count != 1:
            sys.exit(f"apply: edit {number} of {arguments.mutant} finds its text {count} times in {target}")
        text = text.replace(edit["find"], edit["replace"])

    copies = []
    for source in sources:
        copy = out / pathlib.Path(source).name
        if source == target:
            copy.write_text(text)
        else:
            shutil.copyfile(source, copy)
        copies.append(str(copy.resolve()))
    (out / "files.f").write_text("\n".join(copies) + "\n")
    print(f"apply: {mutant['mutation']} ({target}:{mutant['line']})")


if __name__ == "__main__":
    main()
