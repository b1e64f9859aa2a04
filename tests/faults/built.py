"""Rewrite of a built file for the planted faults."""

import os
import sys
from pathlib import Path


def build_dir():
    """The build folder of the layout: build/mmse, or the first argument"""
    return Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/mmse")


def fail(text):
    print(f"fault not planted: {text}")
    sys.exit(1)


def rewrite(path, edit):
    """Apply edit to the text of a built file, which must change."""
    path = Path(path)
    if not path.is_file():
        fail(f"no {path}")
    if path.parent.is_symlink():
        fail(f"{path.parent} is a link, so the damage would reach the build it points to")
    text = path.read_text()
    damaged = edit(text)
    if damaged == text:
        fail(f"{path} unchanged")

    # The damaged copy replaces the file by a rename, so a linked or hard-linked
    # original is never written through.
    temporary = path.with_name(path.name + ".fault")
    temporary.write_text(damaged)
    os.replace(temporary, path)
