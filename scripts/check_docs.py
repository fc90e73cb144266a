#!/usr/bin/env python3
"""Parse every reStructuredText file under a folder and fail on any warning."""

import pathlib
import sys

import docutils.core
import docutils.parsers.rst
from docutils.parsers.rst import Directive, directives


class Toctree(Directive):
    # Sphinx's toctree is not in plain docutils; accept it and check its entries exist.
    has_content = True
    option_spec = {"maxdepth": directives.unchanged, "caption": directives.unchanged}

    def run(self):
        folder = pathlib.Path(self.state.document.current_source).parent
        missing = [entry for entry in self.content if entry.strip() and not (folder / f"{entry.strip()}.rst").exists()]
        if missing:
            raise self.error(f"toctree entries without a file: {', '.join(missing)}")
        return []


directives.register_directive("toctree", Toctree)

failures = 0
files = sorted(pathlib.Path(sys.argv[1]).rglob("*.rst"))
for path in files:
    try:
        docutils.core.publish_doctree(
            path.read_text(), source_path=str(path),
            settings_overrides={"report_level": 2, "halt_level": 2, "warning_stream": sys.stderr})
    except Exception as error:
        failures += 1
        print(f"{path}: {error}")
print(f"{len(files) - failures} passed, {failures} failed")
sys.exit(1 if failures or not files else 0)
