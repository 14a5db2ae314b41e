#!/usr/bin/env python3
"""Print the RTL files of a module's hierarchy, packages first.

Every module and package stands in a file of its own name in the RTL folder.
"""
import re
import sys
from pathlib import Path


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    folder, top = Path(sys.argv[1]), sys.argv[2]
    sources = {path.stem: strip_comments(path.read_text()) for path in sorted(folder.glob("*.sv"))}
    if top not in sources:
        sys.exit(f"rtl_files: no {top}.sv in {folder}")
    packages = {name for name, text in sources.items() if re.search(rf"^\s*package\s+{name}\b", text, re.M)}
    found, queue = [], [top]
    while queue:
        name = queue.pop(0)
        if name in found:
            continue
        found.append(name)
        for other in sources:
            if other in found or other == name:
                continue
            used = rf"\b{other}\s*::" if other in packages else rf"^\s*{other}\s*(#\s*\(|[A-Za-z_]\w*\s*(\[|\())"
            if re.search(used, sources[name], re.M):
                queue.append(other)
    ordered = [name for name in found if name in packages] + [name for name in found if name not in packages]
    print(" ".join(str(folder / f"{name}.sv") for name in ordered))


if __name__ == "__main__":
    main()
