# Markermeer-MMSE constraints for the layout flow

source constraints/func.sdc

# Scan enable freed
# The flow must repair hold on the shift paths as well as the functional ones,
# so scan_en is released here and the scan flops' scan inputs are timed on clk.
# Signoff holds it again in each mode.
unset_case_analysis [get_ports scan_en]
