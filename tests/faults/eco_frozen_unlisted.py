#!/usr/bin/env python3
# deliberate test bug: one gate that the ECO removed is left out of the committed
# [frozen] exceptions
import re
from pathlib import Path

from built import fail

table = Path("signoff/mmse_eco1_frozen.toml")
text = table.read_text()
damaged, count = re.subn(r'^    "_\w+_",\n', "", text, count=1, flags=re.M)
if count != 1:
    fail(f"no removed gate listed in {table}")
table.write_text(damaged)
