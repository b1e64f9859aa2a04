#!/usr/bin/env python3
# deliberate test bug: FIRST_FAULT takes bit 30 of its subband number as 0 in the
# ECO's copy of the RTL
from built import rewrite

rewrite("build/mmse_eco1/source/rtl/apb_regs.sv",
        lambda text: text.replace("subband_count[30:0]", "{1'b0, subband_count[29:0]}"))
