#!/usr/bin/env python3
"""Keep the RTL file lists of design.json and designs/*.json in dependency order.

With --write the lists are rewritten from rtl/; without it the script fails where a list differs.
"""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KEYWORDS = {"module", "if", "for", "case", "begin", "end", "assign", "always", "always_ff", "always_comb",
            "generate", "function", "task", "logic", "wire", "reg", "input", "output", "inout", "else",
            "foreach", "while", "return", "typedef", "localparam", "parameter", "import", "initial"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def scan(folder):
    """{file: (defined names, used names)} for every SystemVerilog file of the folder."""
    found = {}
    for path in sorted(folder.glob("*.sv")):
        code = strip_comments(path.read_text(errors="replace"))
        defined = set(re.findall(r"^\s*(?:module|package|interface)\s+(\w+)", code, re.M))
        used = set(re.findall(r"\b(\w+)\s*::", code)) | set(re.findall(r"\bimport\s+(\w+)", code))
        used |= {name for name in re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", code, re.M | re.S)
                 if name not in KEYWORDS}
        found[path] = (defined, used - defined)
    return found


def ordered(folder, top):
    """The files that the top needs, packages first, each after the files that it uses."""
    files = scan(folder)
    owner = {name: path for path, (defined, _) in files.items() for name in defined}
    if top not in owner:
        raise SystemExit(f"no file in {folder.relative_to(ROOT)} defines {top}")
    result, visiting = [], set()

    def visit(path):
        if path in result:
            return
        if path in visiting:
            raise SystemExit(f"{path.name} depends on itself")
        visiting.add(path)
        needed = [owner[name] for name in sorted(files[path][1]) if name in owner]
        packages = [other for other in needed if re.search(r"^\s*package\b", other.read_text(), re.M)]
        for other in packages + [other for other in needed if other not in packages]:
            visit(other)
        visiting.discard(path)
        result.append(path)

    visit(owner[top])
    packages = [path for path in result if re.search(r"^\s*package\b", path.read_text(), re.M)]
    return [str(path.relative_to(ROOT)) for path in packages + [path for path in result if path not in packages]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", action="store_true", help="rewrite the lists")
    parser.add_argument("--print", dest="show", action="store_true", help="print the listed files of one design")
    parser.add_argument("designs", nargs="*", default=["design.json", *sorted(str(path.relative_to(ROOT)) for path in (ROOT / "designs").glob("*.json"))])
    arguments = parser.parse_args()
    if arguments.show:
        print(" ".join(json.loads((ROOT / arguments.designs[0]).read_text())["files"]))
        return 0
    failed = False
    for name in arguments.designs:
        path = ROOT / name
        design = json.loads(path.read_text())
        wanted = ordered(ROOT / "rtl", design["top"])
        if design["files"] == wanted:
            print(f"{name}: {len(wanted)} files in order")
            continue
        if arguments.write:
            design["files"] = wanted
            path.write_text(json.dumps(design, indent=2) + "\n")
            print(f"{name}: rewritten with {len(wanted)} files")
            continue
        failed = True
        print(f"{name}: files differ from rtl/\n  listed: {design['files']}\n  wanted: {wanted}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
