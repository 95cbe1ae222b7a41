#!/usr/bin/env python3
"""Renders the project's reStructuredText documents with docutils and fails on any warning.

A table whose text crosses a column margin, a short title underline or a broken reference renders
wrongly or not at all, so each is counted. Prints 'check render COUNT' and exits 1 when COUNT is not
zero; a file that cannot be read counts too.

    python3 scripts/check_docs.py            every document of the project
    python3 scripts/check_docs.py FILE ...   the files named
"""

import glob
import io
import os
import sys

try:
    import docutils.core
    import docutils.utils
except ImportError:
    print("check_docs: docutils is not installed, nothing was rendered")
    print("check render 1")
    sys.exit(1)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PATTERNS = ("doc/*.rst", "runs/*.rst", "flow/*/README.rst", "tests/cases/*/README.rst")


def render(path):
    """The messages of warning level and above that rendering the file gives."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    stream = io.StringIO()
    docutils.core.publish_doctree(
        text, source_path=path,
        settings_overrides={"report_level": docutils.utils.Reporter.WARNING_LEVEL,
                            "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
                            "warning_stream": stream})
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def main():
    files = sys.argv[1:] or sorted(path for pattern in PATTERNS
                                   for path in glob.glob(os.path.join(ROOT, pattern)))
    if not files:
        print("check_docs: no document found")
        print("check render 1")
        return 1
    failed = 0
    for path in files:
        name = os.path.relpath(path, ROOT)
        try:
            messages = render(path)
        except (OSError, UnicodeDecodeError) as error:
            messages = [f"cannot read: {error}"]
        if messages:
            failed += 1
            print(f"  render  {name}: {messages[0]}")
    print(f"  render  {len(files)} documents rendered")
    print(f"check render {failed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
